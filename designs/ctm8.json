{
  "top": "ctm8_top",
  "files": [
    "rtl/ctm_sync.sv",
    "rtl/ctm_reset_sync.sv",
    "rtl/ctm_clock_gate.sv",
    "rtl/ctm_sram_256x32.sv",
    "rtl/ctm_sram_512x32.sv",
    "rtl/ctm_sram_1024x8.sv",
    "rtl/ctm_ring_node.sv",
    "rtl/ctm_config.sv",
    "rtl/ctm_cluster_finder.sv",
    "rtl/ctm_cluster_buffer.sv",
    "rtl/ctm_track_input.sv",
    "rtl/ctm_extrapolator.sv",
    "rtl/ctm_match_array.sv",
    "rtl/ctm_arbiter.sv",
    "rtl/ctm_combiner.sv",
    "rtl/ctm_output_queue.sv",
    "rtl/ctm_top.sv",
    "rtl/ctm8_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctm_tb",
    "files": [
      "tb/ctm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=sync",
      "+test=stall",
      "+test=syncloss",
      "+test=resets",
      "+test=ring",
      "+test=toggle",
      "+test=run_tables",
      "+test=thresholds",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": [
      "CTM_DUT=ctm8_top"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ctm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ctm8/setup.tcl",
    "sdc": [
      "constraints/ctm_func.sdc",
      "constraints/ctm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Primary trigger of the electromagnetic calorimeter of the COMET experiment (dissertation abstract), chapter 3",
      "Development of a new neutral trigger algorithm for the CMD-3 detector, clustering algorithm"
    ]
  }
}
