# Drivers along the worst path to a pin

source flow/lib/stage.tcl
source flow/lib/checks.tcl

# Open the stage with its own estimate
set stage [flow_env STAGE 2_place]
open_stage [flow_env BUILD]/$stage.odb [expr {[scan $stage %d] >= 3}]
if {[scan $stage %d] >= 4} {
  estimate_global_route_parasitics
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set to [flow_env TO]
report_checks -to [get_pins $to] -path_delay max -corner slow -fields {slew capacitance net fanout} -digits 3

# List each driver with its place, its net's span and the nearest spare cell
set spares [lmap inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {set inst} else continue
}]
set path [lindex [find_timing_paths -to [get_pins $to] -path_delay max -corner slow] 0]
foreach point [get_property $path points] {
  set iterm [$block findITerm [get_full_name [get_property $point pin]]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set box [$net getTermBBox]
  set nearest ""
  set distance 1e12
  foreach spare $spares {
    lassign [$spare getLocation] spare_x spare_y
    set length [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
    if {$length < $distance} {
      set distance $length
      set nearest [$spare getName]
    }
  }
  puts [format "driver %-40s %-26s at %7.1f %7.1f net %-28s span %7.1f um, %d sinks, nearest spare %s at %.1f um" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$net getName] \
    [expr {([$box dx] + [$box dy]) / $dbu}] [expr {[llength [$net getITerms]] - 1}] $nearest $distance]
}
