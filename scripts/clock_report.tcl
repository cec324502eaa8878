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

# Count the buffers and gates between a sink and its clock port
proc branch_stages {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no pin $pin_name in the database"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set stages {}
  set edge rise
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set drivers [lmap candidate [$net getITerms] {if {[$candidate isOutputSignal]} {set candidate} else continue}]
    if {[llength $drivers] != 1 || [llength $stages] > 40} {
      give_up "cannot trace the clock of $pin_name back through [$net getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    set output [sta::find_pin "[$inst getName]/[[[lindex $drivers 0] getMTerm] getName]"]
    if {$output eq "NULL" || $output eq ""} {
      give_up "no timing pin for the output of [$inst getName]"
    }
    lappend stages [format "%s %.3f" [$inst getName] [get_property $output arrival_max_$edge]]

    # Follow the edge back through an inverting stage
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      give_up "[$inst getName] on the clock of $pin_name has no clock input"
    }
    set net [$input getNet]
  }
  return [lreverse $stages]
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
  if {$edge eq "rise"} {
    set stages [branch_stages $latest_pin]
    puts "clock report: $clock latest branch has [llength $stages] stages (output arrival, ns): [join $stages {, }]"
  }
  if {$latest > $insertion_limit} {
    puts [format "clock report: FAIL %s %s insertion %.3f ns above %.1f ns" $clock $edge $latest $insertion_limit]
    incr faults
  }
  if {$skew > $skew_limit} {
    puts [format "clock report: FAIL %s %s skew %.3f ns above %.1f ns" $clock $edge $skew $skew_limit]
    incr faults
  }
}

# Time each clock gate's branch, from its clock pin to its latest sink, and the worst sink slew
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap candidate [$inst getITerms] {if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {set candidate} else continue}]
    if {[string match clock_* [$inst getName]] && [llength $outputs] == 1} {
      lappend found {*}[sinks_below [[lindex $outputs 0] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} continue
  set input [sta::find_pin "[$inst getName]/CLK"]
  set start [get_property $input arrival_max_rise]
  set latest -1e9
  foreach iterm [sinks_below [$output getNet]] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  lappend gated [list [expr {$latest - $start}] $latest [$inst getName]]
}
if {[llength $gated] > 0} {
  set gated [lsort -real -index 0 $gated]
  lassign [lindex $gated end] span latest name
  lassign [lindex [lsort -real -index 1 $gated] end] last_span last_latest last_name
  puts [format "clock report: %d gated branches, gate clock pin to latest sink at most %.3f ns (%s), latest gated sink %.3f ns (%s)" \
    [llength $gated] $span $name $last_latest $last_name]
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "clock report: worst sink slew %.3f ns (%s)" $worst_slew $worst_slew_pin]

# Clock pins of the registers that a pin's net loads, looking through buffers and inverters on the way
proc capture_clock_pins {pin {depth 0}} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set pins [get_pins -of_objects $cell]
    set clocks [lmap candidate $pins {
      if {[get_property $candidate is_clock] && [get_property $candidate direction] eq "input"} {set candidate} else continue
    }]
    if {[llength $clocks] > 0} {
      lappend found {*}$clocks
      continue
    }
    set inputs [lmap candidate $pins {if {[get_property $candidate direction] eq "input"} {set candidate} else continue}]
    set outputs [lmap candidate $pins {if {[get_property $candidate direction] eq "output"} {set candidate} else continue}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && $depth < 8} {
      lappend found {*}[capture_clock_pins [lindex $outputs 0] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Set each SRAM clock pin against the registers that capture its port's read data. Port N's clock is clkN and
# its read data doutN; read data is captured half a cycle after the macro's own edge, so an early macro clock
# or a late capture clock eats into that half cycle.
set macros {}
foreach master [lsort -unique $macro_masters] {
  lappend macros {*}[get_cells * -filter "ref_name == $master"]
}
foreach inst $macros {
  foreach clock_pin [get_pins -of_objects $inst] {
    if {![get_property $clock_pin is_clock] || [get_property $clock_pin direction] ne "input"} continue
    set port_name [get_property $clock_pin lib_pin_name]
    if {![regexp {^clk(\d+)$} $port_name -> port]} {
      give_up "clock pin [get_full_name $clock_pin] is not named clkN"
    }
    set read_pins [lmap pin [get_pins -of_objects $inst] {
      if {[regexp "^dout${port}\\\[" [get_property $pin lib_pin_name]]} {set pin} else continue
    }]
    if {[llength $read_pins] == 0} {
      give_up "[get_full_name $inst] has no read data pins dout$port"
    }
    set used [lmap pin $read_pins {
      if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {set pin} else continue
    }]
    if {[llength $used] == 0} {
      puts [format "clock report: macro %-40s %-5s arrival %.3f ns, no read data used" [get_full_name $inst] $port_name \
        [get_property $clock_pin arrival_max_rise]]
      continue
    }
    set captures [lsort -unique [concat {*}[lmap pin $used {capture_clock_pins $pin}]]]
    if {[llength $captures] == 0} {
      give_up "no register captures the read data of [get_full_name $clock_pin]"
    }
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    set capture_arrivals [lsort -real [lmap pin $captures {get_property $pin arrival_max_rise}]]
    set earliest [lindex $capture_arrivals 0]
    set latest [lindex $capture_arrivals end]
    puts [format "clock report: macro %-40s %-5s arrival %.3f ns, %3d capture registers %.3f to %.3f ns, difference %+.3f to %+.3f ns" \
      [get_full_name $inst] $port_name $macro_arrival [llength $captures] $earliest $latest \
      [expr {$earliest - $macro_arrival}] [expr {$latest - $macro_arrival}]]
  }
}

if {$faults > 0} {
  exit 1
}
puts "clock report: corner $corner within $insertion_limit ns insertion and $skew_limit ns skew"
