# Hand-off views

source flow/lib/stage.tcl
source flow/lib/checks.tcl

set build [flow_env BUILD]
set corner [flow_env VIEW_CORNER]
set views $build/views
file mkdir $views

# Load the routed block with one corner, so that its Liberty view carries that corner's delays alone
source [flow_env TECH_SETUP]
if {![info exists ::tech(lib,$corner)]} {
  flow_fail "no library for corner '$corner'"
}
read_db $build/final.odb
read_liberty $::tech(lib,$corner)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
read_mode_sdc 1

# Extract with the kit's rules for this corner
set rules [dict get {slow max typical nom fast min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_env PDK_ROOT]/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views/ctm_top_$corner.spef
read_spef $views/ctm_top_$corner.spef

# Write the timing view of this corner
write_timing_model -library_name ctm_top_$corner -cell_name ctm_top $views/ctm_top_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ctm_top.lef
  write_sdc -no_timestamp $views/ctm_top.sdc
  write_verilog -remove_cells [concat $::tech(fill_cells) $::tech(decap_cells)] $views/ctm_top.v
  file copy -force $build/final.gds $views/ctm_top.gds
}
puts "views: wrote the $corner views into $views"
