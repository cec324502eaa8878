# Clock insertion delay and skew

source flow/lib/stage.tcl

set corner [flow_env CORNER]
set odb [flow_env ODB]
set insertion_limit 3.5
set skew_limit 0.6

proc give_up {message} {
  puts "clock report: cannot measure: $message"
  exit 2
}

# Load one corner only, so that no corner's delays leak into another's
source [flow_env TECH_SETUP]
if {![info exists ::tech(lib,$corner)]} {
  give_up "no library for corner '$corner'"
}
if {![file exists $odb]} {
  give_up "$odb is missing"
}
read_db $odb
read_liberty $::tech(lib,$corner)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
read_sdc [flow_env SDC_[string toupper [flow_env MODE func]]]
# Measure the tree's own delay: on-chip variation derates are timing margin, not insertion delay
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Gather the sinks: register clock pins and macro clock pins
set sinks [all_registers -clock_pins]
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_pins 0
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $master"]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend sinks $pin
      incr macro_pins
    }
  }
}
puts "clock report: corner $corner, [llength $sinks] sinks of which $macro_pins macro clock pins"
if {[llength $sinks] == 0} {
  give_up "no clock sinks"
}

# Take every sink's rise and fall arrival under its own clock
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    give_up "clock [get_name $clock] is ideal: no tree to measure"
  }
}
array set arrivals {}
set unmeasured {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unmeasured "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set name [get_name $clock]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  foreach edge {rise fall} {
    set arrival [expr {[get_property $pin arrival_max_$edge] - [set ${edge}_edge]}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unmeasured "[get_full_name $pin] $edge"
      continue
    }
    lappend arrivals($name,$edge) [list $arrival [get_full_name $pin]]
  }
}
if {[llength $unmeasured] > 0} {
  give_up "[llength $unmeasured] sinks without a single clock arrival: [join [lrange $unmeasured 0 9] {, }]"
}

# Compare against the limits
set faults 0
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock edge
  set sorted [lsort -real -index 0 $arrivals($key)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock report: %-8s %-4s %-7s sinks %6d  insertion %.3f ns (%s)  earliest %.3f ns (%s)  skew %.3f ns" \
    $clock $edge $corner [llength $sorted] $latest $latest_pin $earliest $earliest_pin $skew]
  if {$latest > $insertion_limit} {
    puts [format "clock report: FAIL %s %s insertion %.3f ns above %.1f ns" $clock $edge $latest $insertion_limit]
    incr faults
  }
  if {$skew > $skew_limit} {
    puts [format "clock report: FAIL %s %s skew %.3f ns above %.1f ns" $clock $edge $skew $skew_limit]
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}
puts "clock report: corner $corner within $insertion_limit ns insertion and $skew_limit ns skew"
