# Clock tree stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl

open_stage [flow_env BUILD]/2_place.odb 0
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Trunk and tree
source [flow_env BLOCK_CLOCK]
set_placement_padding -masters $::tech(tie_cell) -left 1 -right 1
detailed_placement

# Time against the built tree: port budgets follow it
read_mode_sdc 1
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -hold -setup_margin [remaining_margin cts] -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
check_macros
check_supply_pins
check_constraints
save_stage 3_cts
