# Placement stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/fanout.tcl

open_stage [flow_env BUILD]/1_floorplan.odb 0
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Keep register sizes fixed until the tree is built. Resizing one register changes the load of a clock net with
# thousands of pins, and the timer then recomputes every register's check on it: repair ran for hours so.
set sequential [get_lib_cells [lmap pattern $::settings(sequential_cells) {format */%s $pattern}]]
set_dont_use $sequential

# Place for timing at a low density; routability-driven inflation overfills the SRAM channels
global_placement -timing_driven -density $::settings(place_density) -pad_left 1 -pad_right 1
source [flow_env SCAN_STITCH]

# Buffer the ports and the widest nets, then repair slew, capacitance and fanout
buffer_fanout $::settings(fanout_limit) $::settings(fanout_cluster) $::tech(port_buffer)
estimate_parasitics -placement
buffer_ports -buffer_cell $::tech(port_buffer)
repair_design
unset_dont_use $sequential
set_dont_use $::tech(dont_use)

# Legalize, keeping tie cells a site away from their neighbours
set_placement_padding -masters $::tech(tie_cell) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
check_macros
check_supply_pins
check_constraints
save_stage 2_place
