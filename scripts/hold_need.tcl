# Hold need of one endpoint

source flow/lib/stage.tcl

proc say {message} {
  puts "hold need: $message"
}

proc give_up {message} {
  puts "hold need: cannot measure: $message"
  exit 2
}

set odb [flow_env ODB]
set corner [flow_env CORNER]
set out [flow_env OUT]
set tag [flow_env TAG]
set endpoint_cell [flow_env ENDPOINT {u_ctm.u_cluster_finder.div_x_rem[4][11]$_DFF}]
set strip [flow_env STRIP no]
set delay_pattern {*dly*}
file mkdir $out

# Load one corner only
source [flow_env TECH_SETUP]
if {![info exists ::tech(lib,$corner)]} {
  give_up "no library for corner '$corner'"
}
if {![file exists $odb]} {
  give_up "$odb is missing"
}
say "$tag: reading $odb at corner $corner"
read_db $odb
read_liberty $::tech(lib,$corner)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
set sdc [flow_env SDC_[string toupper [flow_env MODE func]]]
read_sdc $sdc

# Read the parasitics
proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      give_up "$::env(SPEF) is missing"
    }
    say "reading $::env(SPEF)"
    read_spef $::env(SPEF)
    # Read the SDC again, since its port budgets follow the clock arrivals
    read_sdc $::sdc
  } else {
    say "estimating placement parasitics"
    estimate_parasitics -placement
  }
}
load_parasitics

# Find the endpoint register and its D pin
set block [ord::get_db_block]
set matches {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $endpoint_cell $name] == 0} {
    lappend matches $name
  }
}
if {[llength $matches] != 1} {
  give_up "[llength $matches] instances named $endpoint_cell*, expected one: [lrange $matches 0 4]"
}
set endpoint_name [lindex $matches 0]
set endpoint_pin [sta::find_pin "$endpoint_name/D"]
if {$endpoint_pin eq "NULL" || $endpoint_pin eq ""} {
  give_up "no pin $endpoint_name/D"
}
say "endpoint $endpoint_name/D"

# List every delay cell of the database
set stream [open $out/${tag}_delay_cells.txt w]
set delay_count 0
foreach inst [$block getInsts] {
  if {[string match $delay_pattern [[$inst getMaster] getName]]} {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
    incr delay_count
  }
}
close $stream
say "$delay_count delay cells listed in ${tag}_delay_cells.txt"

# Driver of the net on a pin: the clock buffer above a register's clock pin
proc net_driver {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return "(no single driver)"
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# Pick the increment of one line of a timing report
proc report_increment {report label} {
  foreach line [split $report \n] {
    if {[regexp "^\\s+(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+$label\\s*\$" $line -> increment]} {
      return $increment
    }
  }
  return 0.0
}

# Pin arrivals of a timing report section, in order
proc report_pins {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> time pin master]} {
      lappend found [list $pin $master $time]
    }
  }
  return $found
}

# Time the endpoint, print the figures and return the delay cells on the path
proc time_endpoint {label check} {
  set role [expr {$check eq "hold" ? "min" : "max"}]
  set file $::out/${::tag}_${label}_$check.rpt
  report_checks -path_delay $role -to $::endpoint_pin -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 3 > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set ends [find_timing_paths -path_delay $role -to $::endpoint_pin]
  if {[llength $ends] == 0} {
    give_up "no $check path to [get_full_name $::endpoint_pin] ($label)"
  }
  set path_end [lindex $ends 0]

  # Split the report into the launch and capture sides
  set lines [split $report \n]
  set split [lsearch -regexp $lines {data arrival time}]
  if {$split < 0} {
    give_up "$check report of $label has no data arrival"
  }
  set launch_pins [report_pins [lrange $lines 0 $split]]
  set capture_pins [report_pins [lrange $lines $split end]]
  set start [lsearch -index 0 -regexp $launch_pins {/(CLK|clk\d*)$}]
  if {$start < 0 || [llength $capture_pins] == 0} {
    give_up "cannot find the clock pins in the $check report of $label"
  }
  lassign [lindex $launch_pins $start] launch_pin - launch
  lassign [lindex $capture_pins end] capture_pin - capture
  set start_name [file dirname $launch_pin]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set slack [sta::time_sta_ui [$path_end slack]]
  set edge [sta::time_sta_ui [[$path_end target_clk_edge] time]]
  set library [report_increment $report "library (hold|setup) time"]
  set uncertainty [report_increment $report "clock uncertainty"]
  set pessimism [report_increment $report "clock reconvergence pessimism"]
  say [format "%s %s %s: launch %s, launch clock %.3f ns, capture clock %.3f ns, skew %+.3f ns, data path %.3f ns" \
    $::tag $label $check $start_name $launch $capture [expr {$capture - $launch}] [expr {$arrival - $launch}]]
  say [format "%s %s %s: uncertainty %.3f, pessimism %.3f, library %.3f, requirement %.3f ns after the capture edge, arrival %.3f, required %.3f, slack %.3f ns" \
    $::tag $label $check $uncertainty $pessimism $library [expr {$required - $capture - $edge}] $arrival $required $slack]
  say "$::tag $label $check: launch clock pin driven by [net_driver [sta::find_pin $launch_pin]]"
  say "$::tag $label $check: capture clock pin driven by [net_driver [sta::find_pin $capture_pin]]"

  # Print each delay cell's delay, input pin to the next cell's input
  set cells {}
  set data_pins [lrange $launch_pins $start end]
  for {set index 0} {$index < [llength $data_pins]} {incr index} {
    lassign [lindex $data_pins $index] pin master time
    if {![string match $::delay_pattern $master] || ![string match */A $pin]} continue
    set output [lindex $data_pins [expr {$index + 1}]]
    set next [lindex $data_pins [expr {$index + 2}]]
    lappend cells [file dirname $pin]
    say [format "%s %s %s: delay cell %s (%s) A to X %.3f ns, with its output wire %.3f ns" $::tag $label $check \
      [file dirname $pin] $master [expr {[lindex $output 2] - $time}] [expr {[lindex $next 2] - $time}]]
  }
  say "$::tag $label $check: data path [join [lmap item $data_pins {lindex $item 0}] { > }]"
  return $cells
}

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_cells [time_endpoint as_read $check]

# Name the delay cells that the baseline database lacks, with the worst hold endpoint through each
if {[info exists ::env(BASELINE)] && $::env(BASELINE) ne ""} {
  if {![file exists $::env(BASELINE)]} {
    give_up "baseline list $::env(BASELINE) is missing"
  }
  set stream [open $::env(BASELINE)]
  set known [dict create]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} {
      dict set known [lindex $line 0] 1
    }
  }
  close $stream
  set stream [open $out/${tag}_new_delay_cells.txt w]
  set added [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $delay_pattern $master] || [dict exists $known [$inst getName]]} continue
    dict incr added $master
    set output [sta::find_pin "[$inst getName]/X"]
    set endpoint "(unconstrained)"
    set slack ""
    if {$output ne "NULL" && $output ne ""} {
      set ends [find_timing_paths -path_delay [expr {$check eq "hold" ? "min" : "max"}] -through $output]
      if {[llength $ends] > 0} {
        set endpoint [get_full_name [[lindex $ends 0] pin]]
        set slack [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
    puts $stream "[$inst getName] $master $endpoint $check $slack"
  }
  close $stream
  if {[dict size $added] == 0} {
    say "no delay cells beyond $::env(BASELINE)"
  }
  dict for {master count} $added {
    say "$count new $master"
  }
  say "new delay cells and their worst $check endpoints in ${tag}_new_delay_cells.txt"
}

# Take the delay cells out: join each output net to the input net and destroy the cell
if {$strip ne "no"} {
  if {$strip eq "path"} {
    set strip $path_cells
  }
  if {[llength $strip] == 0} {
    give_up "no delay cells to take out"
  }
  foreach name $strip {
    # Database names escape the brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || $inst eq ""} {
      give_up "no cell $name to take out"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      give_up "$name cannot be bypassed"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    say "took out $name, loads moved to [$input getName]"
  }

  # Estimate again; extracted parasitics do not cover the joined nets
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    say "joined nets keep their extracted input-side parasitics only"
  } else {
    estimate_parasitics -placement
  }
  set left [time_endpoint stripped $check]
  if {[llength $left] > 0} {
    say "delay cells still on the path: $left"
  }
}

say "$tag done"
