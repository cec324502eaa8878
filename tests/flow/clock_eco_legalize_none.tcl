# Exercises clock_eco_legalize with no new cell, as a clock balance round that only removes padding calls it.
# Run from the repository with the flow's environment (TECH_SETUP, NETLIST, SDC_FUNC, SDC_SHIFT, BLOCK_SETUP,
# BLOCK_ECO, MODE, BUILD with a reports folder) and ECO_INPUT a routed database:
#   openroad -no_init -threads 2 -exit tests/flow/clock_eco_legalize_none.tcl
# Before the fix it stopped with "expected floating-point number but got \"\""; after it, it reports no move.
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/wiring.tcl
open_stage [flow_env ECO_INPUT] 1
source [flow_env BLOCK_ECO]
source flow/lib/clock_eco.tcl
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [$inst getLocation] }
set moved [clock_eco_legalize {} $before]
puts "legalize_none: returned [llength $moved] moved cells"
