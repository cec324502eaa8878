# Floorplan stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl

# Read the synthesized netlist
read_technology
read_corners
source [flow_env BLOCK_SETUP]
read_verilog $::settings(netlist)
link_design $::settings(design)
apply_tech_settings
read_mode_sdc 0

# Give the scan swap a floorplan to work in; the block's own outline replaces it
initialize_floorplan -utilization [expr {$::settings(utilization) * 100}] -aspect_ratio [expr {1.0 / $::settings(aspect)}] \
  -core_space $::settings(core_margin) -site $::tech(site)
source [flow_env SCAN_SWAP]

# Outline, macros, pins, taps
source [flow_env BLOCK_FLOORPLAN]

source flow/scripts/pdn.tcl

check_macros
check_supply_pins
check_constraints
save_stage 1_floorplan
