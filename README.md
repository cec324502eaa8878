# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

The same frozen RTL is built as two hard blocks by one flow library:

| Block | Top and cell | Slots | SRAMs | Cells | Die |
|---|---|---|---|---|---|
| `ctm` | `ctm_top` | 6 | 8 | 35,547 | 2679.105 x 1786.070 um |
| `ctm8` | `ctm8_top` | 8 | 10 | 40,343 | 2942.280 x 1961.520 um |

![ctm8, closure run r17, final database, placement density](runs/r17_ctm8_final.png)

**Release 1.2** adds `ctm8`, the planned eight-slot build, beside `ctm` as released in 1.1. Both come from the
closure run r17, a fresh clone with `build/` a link to an empty cache folder and `make signoff THREADS=7`, which
builds both blocks side by side. r17 was restarted in its clone after two faults of the both-block target at its
start, `ctm8` once more from its tree stage, and `ctm8`'s ECO stage onward ran again at 67a8eb3 on a copy of its
build after a hold miss of 1.3 ps; `runs/r17_release.rst` gives each restart and its commit. For `ctm8` the whole
sign-off then ended `SIGNOFF PASS ctm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and
the release run on the same result `SIGNOFF PASS ctm8: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Of its project checks, the clock report fails on the
falling edge's skew at ss (0.732 ns against 0.6 ns) and the stage margins on one endpoint (2.487 ns against
2.3 ns); both stay open in `signoff/pending` with cause and attempts. The RC table passed on `ctm8` (4.61%
worst), its first score on another block.

`ctm` is unchanged: r17 repeated release 1.1 on the two-block flow library figure for figure (as r16 had, at
c12cfbd), with `SIGNOFF PASS ctm: 29 passed`, `runs/signoff.csv` unchanged for `ctm`, and the release run
`SIGNOFF PASS ctm: 30 passed`. `ctm`'s picture is `runs/r14_final.png`.

## Targets and results

### ctm (release 1.1, r14 and r15; repeated by r16 and r17)

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.397 ns on sign-off's extraction | r14, r15 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.086 ns | r14, r15 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload`, r14 and r15 sign-offs |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload`, r14 and r15 sign-offs |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,547 cells at NSLOT 6, 8 SRAMs | r14, r15 |
| Clock insertion delay | at most 3.5 ns | 3.415 ns at ss, 1.936 ns at tt, 1.287 ns at ff, routed, on sign-off's SPEF | r14, r15 |
| Clock skew | at most 0.6 ns | 0.432 ns at ss, 0.245 ns at tt, 0.156 ns at ff | r14, r15 |
| Clock slew | at most 150 ps at tt | 115.1 ps worst register clock pin | r14, r15 |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 0 pins over at any corner (worst 0.674 ns at ss); no capacitance miss | r14, r15 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% | r14, r15 |
| Routing | signals met1 to met4, grid met4 and met5; no opens | 0 router markers, 0 DRC, 0 antenna, no open net | r14, r15 |
| Static IR drop | at most 3% per rail | VDD 2.11%, VSS 1.15% (SRAMs at 4 mW, estimate) | r14, r15 |
| Power | reported | 107.4 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) | r14, r15 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 8.19% worst, 3.68% at the 95th percentile, 1 of 200 paths beyond 5% (missed after three tables) | r14, r15 |
| Stage margins | no endpoint loses more than its stage's margin | worst 4.878, 1.626, 1.718 and 0.871 ns against 5.0, 1.8, 1.8 and 1.3 ns, both modes | r14, r15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off (29 passed) and the release run (30 passed) | r14, r15 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates. The clock skew at tt
is the larger of the rising and falling edges' (0.239 and 0.245 ns).

### ctm8 (release 1.2, r17)

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.644 ns on sign-off's extraction | r17 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.101 ns | r17 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload` on `ctm8_top` |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload` on `ctm8_top` |
| Size | 10 SRAMs, NSLOT 8; at most 80,000 cells | 40,343 cells, 10 SRAMs | r17 |
| Clock insertion delay | at most 3.5 ns | 3.440 ns at ss, 2.011 ns at tt, 1.368 ns at ff, routed, on sign-off's SPEF | r17 |
| Clock skew | at most 0.6 ns | 0.559 ns at ss rising, **0.732 ns falling (over)**; 0.336 and 0.433 ns at tt, 0.224 and 0.294 ns at ff | r17 |
| Clock slew | at most 150 ps at tt | 118.9 ps worst register clock pin | r17 |
| Slew and capacitance | 0.75 ns; Liberty capacitance | electrical group passed | r17 |
| Outline | 3:2, 46% starting utilization, 5.70 to 5.83 mm2 | 2942.280 x 1961.520 um, 5.771 mm2, 46.01% | r17 |
| Routing | met1 to met4 signals; no opens | 0 router markers, 0 DRC, 0 antenna | r17 |
| Static IR drop | at most 3% per rail | 1.60% worst rail (SRAMs at 4 mW, estimate) | r17 |
| Power | reported | 133.5 mW on the workload at tt (estimate) | r17 |
| RC fit | within 5%, 200 worst paths | 4.61% worst, 2.59% at the 95th percentile, none beyond 5% | r17 |
| Stage margins | no endpoint over its stage's margin | 5.048, 1.655, 2.487 and 0.798 ns against 5.6, 1.8, 2.3 and 1.3 ns: one endpoint over (listed) | r17 |
| Clock tree before routing | at most 3.20 ns and 0.43 ns at ss on the estimate | 3.188 ns and 0.414 ns rising, 0.456 ns falling (listed in the record) | r17 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off (29 passed) and the release run (30 passed) | r17 |

## Release 1.2

| Change | Where | Figure |
|---|---|---|
| Two blocks from one flow library: `make BLOCK=ctm8`, `make signoff` builds both | `Makefile`, `flow/lib/`, `flow/BLOCK/` | no shared script names a block; `ctm` repeats r15 exactly (r16, r17) |
| `ctm8_top`: the frozen core at `NSLOT` = 8, its design description, sign-off configuration and bench cases | `rtl/ctm8_top.sv`, `designs/ctm8.json`, `signoff/ctm8.toml` | bench 8 cycles per frame, latency 30; mutants 28/30 and 19/20 |
| Bench: two added checks kill two survivors | `tb/ctm_tb.sv` | ctm8 survivors 3, ctm 2 (within the bars) |
| Banded floorplan with four slots in rows A and B, outline by the rule | `flow/lib/floorplan_bands.tcl`, `flow/ctm8/setup.tcl` | 5.771 mm2, 46.01% at floorplan |
| ctm8 tree: no large level, last trunk inverter doubled | `flow/ctm8/clock.tcl`, `flow/lib/clock_tree.tcl` | tree stage 3.188 ns, 0.414 ns at ss (t-c0 with ctm's tree: 3.362 ns) |
| Stage margins per block, ctm8's from their causes | `flow/ctm8/margins.json` | 5.6, 1.8, 2.3, 1.3 ns |
| SRAM read-capture slack and access allowance, congestion by band | `scripts/sram_read_paths.tcl`, `scripts/congestion_bands.py` | see the specification |

## Status of release 1.2

`ctm` is closed as in release 1.1, with the RC table's score (8.19%) open; r16 and r17 repeated it on the
two-block library.

`ctm8`, closed by r17's sign-off and project checks: every sign-off group (setup +1.644 ns at ss and hold +0.101 ns at ff on sign-off's extraction, electrical, clocks, routing, DRC, LVS, antenna, IR, power, equivalence, RTL comparison, bench, coverage, mutants); clock insertion at every corner and skew on the rising edge at every corner and on the falling edge at tt and ff; the RC table (4.61%); the SRAM read paths (+4.105 ns at ss); scan shift through all eight chains; the reset simulation; the floorplan check.

`ctm8`, open, each in `signoff/pending` with figure, cause and attempts:

- Clock skew on the falling edge at ss, 0.732 ns against 0.6 ns on sign-off's parasitics (rising edge
  0.559 ns). The tree stage and the ECO stage's balance act on the rising edge only, and a sink's falling
  arrival runs up to 0.18 ns earlier than its rising one on some branches and not on others. The tree stage
  already read 0.456 ns falling against 0.414 ns rising.
- One endpoint over its stage margin: `u_ctm.u_cluster_finder.div_x_rem[4][11]` lost 2.487 ns from the tree to the
  global route against 2.3 ns, to two 1.2 ns hold delay cells of the global-route stage, and ended at +1.462 ns.

Weaknesses seen and not yet fixed:

- `ctm8`'s gated branches are 1.497 ns from gate to latest register at ss, only 0.03 ns faster than `ctm`'s: gated
  leaves of 32 registers made them 0.22 ns faster but broke the 150 ps clock slew limit at tt, so the insertion
  came from doubling the last trunk inverter instead.
- The ECO stage's slew repair can put a buffer on a clock net after hold repair; `ctm8` repairs hold again after
  it (`hold_after_slew`), `ctm` does not and met hold in r14 to r17.
- Mutant survivors: `ctm` 2, `ctm8` 3, within the bars; four need new generated cases, one is reasoned
  unobservable (specification, Verification).
- From release 1.1: `cand_ready` reaches flip-flops through two and three gates against the one-gate input rule;
  the router leaves an antenna split's input and a clock net open without a marker, which the stages' checks route
  again; the antenna rounds clear decap cells and the dynamic drop was not analysed; `make views` with another
  `THREADS` than the build's rebuilds every stage.

## Release 1.1

Release 1.1 is `ctm` from the closure run r14 (`runs/r14_closure.rst`), repeated exactly by r15
(`runs/r15_repeat.rst`): `SIGNOFF PASS` from the whole sign-off (29 passed) and the release run (30 passed), with
the RC table's score (8.19%) open. Release 1.0 was the closure run r11 (`runs/r11_closure.rst`).

## Using the repository

You need the installed tools of the flow machine: the `signoff` command (the project's sign-off, required), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen and Python 3, and the sky130A kit
in `$PDK_ROOT`. `.ci/run` checks for them.

The test command, run by CI, is

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage, mutants) for both blocks,
and for `ctm` the flow from synthesis through placement with the floorplan check and `signoff run --early` on the
placed database. It ends with a line `ci: N passed, N failed` and takes about 13 minutes. It leaves to
`make signoff` everything past `ctm`'s placement: `ctm8`'s flow, both blocks' tree, routing and ECO stages, the
whole sign-off with its layout, timing and power groups, and the project checks.

Every target takes the block as `BLOCK=ctm` (the default) or `BLOCK=ctm8`; the build folder is `build/BLOCK`.

| Command | What it does |
|---|---|
| `make synth` | technology set-up from the kit, then synthesis into `build/BLOCK/synth.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching and fanout trees |
| `make cts` | clock tree and post-tree repair |
| `make grt route eco` | global route with repair, detailed route with antenna repair, a check of every net and extraction, the ECO stage (`make signoff` finishes from it; `FINISH_FROM = 5_route` skips it) |
| `make finish gds` | filler, the final database and netlist, and the GDS |
| `make views` | hand-off views into `build/BLOCK/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode |
| `make signoff` | everything to GDS, then the whole sign-off with `--record` and the project's own checks; without `BLOCK`, both blocks side by side, logs in `build/BLOCK.log` |
| `make clock-report` | insertion delay, skew and SRAM clock arrivals per corner on sign-off's extracted parasitics |
| `make clock-report-tree` | the same on the tree stage's placement estimate |
| `make sram-paths` | setup slack of the SRAM read-capture paths at ss on sign-off's parasitics, and how far the access may grow |
| `make congestion` | global route of the placed block, its congestion map and a summary by floorplan band |
| `make scan-shift-sim` | shifts patterns through all eight chains of the stitched netlist |
| `make reset-xsim` | four-state reset simulation of the RTL and the netlist in Icarus |
| `make stage-margins` | every endpoint's setup loss between stages, in both modes, against `flow/BLOCK/margins.json` |
| `make rc-check` | the fitted RC table scored on the run's own 200 worst setup paths |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Every stage writes its database, a report of the 200 worst setup paths and the slack of every endpoint in both
modes into `build/BLOCK/`, and reruns only when the content of its inputs or the thread count changes. Give every
`make` target on one build the `THREADS` that built it: `make views` with its default of 8 after
`make signoff THREADS=14` builds every stage again. `build/` may
be a link to a cache folder; nothing in it is committed.

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review of the plan
`doc/design_review.rst`, the flow guide for the next sky130 blocks `doc/flow.rst` and the chip team's guide
`doc/integration.rst`. The runs that decided something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, tops `ctm_top` and `ctm8_top` |
| `design.json`, `designs/` | design descriptions of `ctm` and `ctm8` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, by clock and interface |
| `flow/lib/`, `flow/tech/`, `flow/scripts/` | the reusable flow: stage library and checks, banded floorplan, clock tree, technology set-up and fitted RC table, stage scripts |
| `flow/ctm/`, `flow/ctm8/`, `flow/scan/`, `flow/synth/` | each block's setup, floorplan pins, clock settings, ECO settings and stage margins; scan insertion; synthesis |
| `scripts/` | the project's own checks and correlation scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/`, `runs/` | specification, guides and run records |
