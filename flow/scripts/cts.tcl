# Clock tree stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/clock_guard.tcl
source flow/lib/spares.tcl

open_stage [flow_env BUILD]/2_place.odb 0
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Trunk and tree. The spare cells are freed while the tree moves their clock pins onto its leaves.
spares_hold 0
source [flow_env BLOCK_CLOCK]
spares_hold
pad_tie_cells
detailed_placement

# Time against the built tree: port budgets follow it
read_mode_sdc 1
estimate_parasitics -placement
report_clock_skew

# Repair setup only. Hold is repaired once, in the ECO stage, where the clock is balanced on extracted wires:
# r17's global-route stage put two 1.2 ns delay cells on a path whose hold need at ff was a fraction of that.
clock_guard_note "tree stage, before repair"
repair_timing -setup -setup_margin [remaining_margin cts]
detailed_placement
check_placement -verbose
clock_guard_check "tree stage, after repair"

estimate_parasitics -placement
global_connect
check_macros
check_supply_pins
check_constraints
save_stage 3_cts
