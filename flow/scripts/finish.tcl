# Finishing stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

set build [flow_env BUILD]
set reports $build/reports
set from [flow_env FINISH_FROM 6_eco]
if {$from ni {5_route 6_eco}} {
  flow_fail "FINISH_FROM is '$from', expected 5_route or 6_eco"
}
puts "finish: from $from.odb"
open_stage $build/$from.odb 1

# Fix the spare flip-flops again, should a stage have left one PLACED
refix_spare_flops

# Fill the free sites with decap again, since the antenna rounds and the ECO repairs remove decap where they put
# diodes and buffers, and the gaps narrower than a decap with fill. Decap has only its rails on met1.
write_decap_list $reports/final_decap_before.csv "before the refill"
filler_placement [concat [dict keys $::decap_cells_ff] $::tech(fill_cells)]
write_decap_list $reports/final_decap.csv "final, after the refill"
global_connect

# Check placement, macros and supplies
check_placement -verbose
check_macros
check_supply_pins

# Count the markers of the last route's check
set drc_report $reports/${from}_drc.rpt
if {![file readable $drc_report]} {
  flow_fail "missing router DRC report $drc_report"
}
set stream [open $drc_report]
set markers 0
set unparsed {}
foreach line [split [read $stream] \n] {
  if {[regexp {^violation type:} $line]} {
    incr markers
  } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment):?} $line]} {
    lappend unparsed $line
  }
}
close $stream
if {[llength $unparsed] > 0} {
  flow_fail "$drc_report: [llength $unparsed] unparsed lines, first '[lindex $unparsed 0]'"
}
# Leave remaining markers and antenna violations to sign-off, which lists them, so that the GDS is still written
if {$markers > 0} {
  puts "check routing: $drc_report holds $markers router DRC markers, left for sign-off"
} else {
  puts "check routing: no marker in $drc_report"
}

# Check antennas on the final wiring
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
if {$antennas > 0} {
  puts "check antennas: $antennas nets violate the antenna rules, left for sign-off, see $reports/final_antenna.rpt"
} else {
  puts "check antennas: no violation"
}

# Rename nets that share an instance's name, because a Verilog netlist holds both in one scope
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: renamed $renamed nets that shared an instance's name"

# Write the database and the DEF first: extraction would drop the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::tech(fill_cells) $::tech(decap_cells)] $build/final.v
puts "finish: wrote $build/final.odb, final.def and final.v"
