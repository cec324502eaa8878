# CTM scan shift mode

set constraints [file dirname [info script]]

# Clocks from the tester
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode bypasses the reset synchronizers and holds the SRAM selects inactive
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan inputs of every flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source $constraints/ctm_electrical.sdc

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

source $constraints/ctm_core_ports.sdc
source $constraints/ctm_ring_ports.sdc
source $constraints/ctm_scan_ports.sdc
source $constraints/ctm_resets.sdc
source $constraints/ctm_crossings.sdc

# Estimated clk insertion, only while the tree is not built. Once it is, rst_n counts from the registers' mean
# arrival and its bound ignores clock latency, so before the tree rst_n takes the estimate as its input delay.
if {![info exists ::clock_insertion_estimate]} {
  set ::clock_insertion_estimate 3.0
}
if {[info exists ::clock_tree_built] && !$::clock_tree_built} {
  set_clock_latency $::clock_insertion_estimate [get_clocks clk]
  set_input_delay -clock clk $::clock_insertion_estimate [get_ports rst_n]

  # Clock gates hang on the root buffers and skip the large, middle and leaf stages, 1.45 ns at ss on run r11's
  # tree. Give their clock pins that much less latency, so that their enables see the tree's earlier check.
  # OpenSTA carries a pin's ideal latency on to the pins below it, so the loads of the gated clocks take the
  # estimate again.
  set clock_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
  set gate_pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]
  set_clock_latency -clock clk [expr {$::clock_insertion_estimate - 1.45}] $gate_pins
  set gated_clocks [get_nets -of_objects [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]]
  set gated_pins [get_pins -of_objects $gated_clocks -filter "direction == input"]
  set_clock_latency -clock clk $::clock_insertion_estimate $gated_pins
  set ::clock_latency_pins [lmap pin [concat $gate_pins $gated_pins] {get_full_name $pin}]
} elseif {[info exists ::clock_tree_built] && [info exists ::clock_latency_pins]} {
  # Clear the pin latencies when the flow reads this file again after the tree in the same session. They would
  # still hold, and on the propagated clock they left 2,894 false hold misses at ff on trial t-rep2.
  unset_clock_latency -clock clk [get_pins $::clock_latency_pins]
  unset ::clock_latency_pins
}
