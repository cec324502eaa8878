# Placement stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/fanout.tcl
source flow/lib/spares.tcl
source flow/lib/macro_crossings.tcl

open_stage [flow_env BUILD]/1_floorplan.odb 0
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Keep register sizes fixed until the tree is built. Resizing one register changes the load of a clock net with
# thousands of pins, and the timer then recomputes every register's check on it: repair ran for hours so.
set sequential [get_lib_cells [lmap pattern $::settings(sequential_cells) {format */%s $pattern}]]
set_dont_use $sequential

# Place for timing at a low density; routability-driven inflation overfills the SRAM channels
global_placement -timing_driven -density $::settings(place_density) -pad_left 1 -pad_right 1
source [flow_env SCAN_STITCH]

# Lay the spare clusters, fixed, with their flip-flops on the clock port, so that the tree takes them as ungated
# sinks into nearby leaves. They come before the design repair: laid after it, the timer in the same session saw
# their tied flip-flop inputs as unconstrained endpoints.
place_spare_clusters $::settings(spare_clock_port)

# Build placed trees under the wide nets and the spread input ports, at most 300 um across a net
set trunk_buffer [regsub {_\d+$} $::tech(port_buffer) _8]
buffer_fanout $::settings(fanout_limit) $::settings(fanout_cluster) $::tech(port_buffer) $trunk_buffer 300

# Buffer each SRAM output beside its pin unless every load is within 40 um. The estimate saw 11 fF on a read-data
# net with its load 55 um away, where the routed net had 111 fF against the pin's limit of 27.6 fF.
buffer_macro_outputs 40 $::tech(port_buffer)

# Send each net that crosses a macro through a buffer in a gap at the macro's end (flow/lib/macro_crossings.tcl),
# so that the estimate reads the way round that the router takes. A gap takes crossing_room nets for each um of
# its width; a block whose gaps overfill with them sets 0 and keeps the straight estimate.
if {$::settings(crossing_room) > 0} {
  buffer_macro_crossings 64 $::settings(crossing_room) $::settings(long_wire_buffer)
}

# Buffer the other ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $::tech(port_buffer)

# Free the scan enable and test mode during repair, then hold them again. The mode's case analysis makes their
# nets constant, and repair_design leaves constant nets unrepaired, long tree wires and scan_out ends included.
set held_names [list $::settings(scan_enable_port) $::settings(test_mode_port)]
set held_ports [get_ports $held_names]
if {[llength $held_ports] != 2} { flow_fail "place: port $held_names missing" }
unset_case_analysis $held_ports
repair_design
set_case_analysis [expr {[flow_env MODE func] eq "shift" ? 1 : 0}] $held_ports
size_long_wire_buffers $::settings(long_wire_span) $::settings(long_wire_buffer)
unset_dont_use $sequential
set_dont_use $::tech(dont_use)

# Legalize, keeping tie cells a site away from their neighbours
pad_tie_cells
detailed_placement
optimize_mirroring

# Buffer the SRAM outputs whose loads legalization moved out of reach, then legalize the new buffers, until each
# output has a load within reach. In run r11 two read-data registers ended 40.5 and 40.9 um from their pins after
# passing the 40 um test before repair, and in r21 that second legalization moved one to 41.0 um.
for {set round 1} {$round <= 3} {incr round} {
  buffer_macro_outputs 40 $::tech(port_buffer)
  detailed_placement
  if {[lindex [macro_output_reach] 0 0] <= 40} break
}
check_placement -verbose
check_macro_output_reach 40
check_spare_reach $::settings(spare_reach)

estimate_parasitics -placement
global_connect
check_macros
check_supply_pins
check_constraints
save_stage 2_place
