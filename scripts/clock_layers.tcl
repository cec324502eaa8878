# Clock nets on the clock layers

source flow/lib/stage.tcl
source flow/lib/clock_guard.tcl

set odb [flow_env ODB]
set low_limit 10.0
set slew_limit 0.70

proc give_up {message} {
  puts "clock layers: cannot measure: $message"
  exit 2
}

# Load the routed block at the slow corner with its extraction
source [flow_env TECH_SETUP]
foreach file [list $odb [flow_env SPEF]] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
read_db $odb
read_liberty $::tech(lib,slow)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
read_sdc [flow_env SDC_FUNC]
read_spef [flow_env SPEF]

# Measure met1 and met2 wire per pin on every clock net
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set nets [clock_network_nets]
if {![llength $nets]} {
  give_up "no clock net found"
}
set rows {}
set unrouted {}
foreach name $nets {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    if {$pins > 1} {
      lappend unrouted $name
    }
    continue
  }
  set low 0.0
  set all 0.0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      set all [expr {$all + $length}]
      if {[[$shape getTechLayer] getName] in {met1 met2}} {
        set low [expr {$low + $length}]
      }
    }
  }
  lappend rows [list $name $pins $all $low [expr {$low / $pins}]]
}
if {[llength $unrouted]} {
  give_up "[llength $unrouted] clock nets without wiring, first [lindex $unrouted 0]"
}

# Clock slew at the pins of the clock nets
set worst_slew 0.0
set worst_pin ""
foreach name $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        give_up "no slew at [get_full_name $pin]"
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin "[get_full_name $pin] $edge"
      }
    }
  }
}

# Report
set sorted [lsort -real -decreasing -index 4 $rows]
set over 0
set total 0.0
set total_low 0.0
foreach row $rows {
  if {[lindex $row 4] > $low_limit} { incr over }
  set total [expr {$total + [lindex $row 2]}]
  set total_low [expr {$total_low + [lindex $row 3]}]
}
puts [format "clock layers: %d clock nets, %.0f um of wire, %.0f um on met1 and met2" [llength $rows] $total $total_low]
puts "clock layers: worst met1 and met2 wire per pin:"
foreach row [lrange $sorted 0 9] {
  lassign $row name pins all low per_pin
  puts [format "  %-36s %4d pins %8.1f um wire %7.1f um on met1/met2 %6.2f um a pin" $name $pins $all $low $per_pin]
}
puts [format "clock layers: worst clock slew %.3f ns at %s (limit %.2f ns)" $worst_slew $worst_pin $slew_limit]
set failed {}
if {$over} {
  lappend failed "$over clock nets over $low_limit um of met1 and met2 a pin"
}
if {$worst_slew > $slew_limit} {
  lappend failed [format "clock slew %.3f ns over %.2f ns" $worst_slew $slew_limit]
}
if {[llength $failed]} {
  puts "clock layers: FAIL: [join $failed {; }]"
  exit 1
}
puts "clock layers: PASS"
