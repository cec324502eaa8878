# Clock balance on extracted wiring

proc clock_eco_log {line} {
  puts "clock eco: $line"
  set stream [open [flow_env BUILD]/reports/6_eco_clock_balance.txt a]
  puts $stream $line
  close $stream
}

# Register clock pins and SRAM clock pins
proc clock_eco_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Rise and fall arrival at ss of every clk sink, kept by database pin as {rise fall}, the fall counted from the
# clock's falling edge, and the latency at ff from the timer's own report. Derates are set to 1.0 while
# measuring, since they are timing margin, and the SDC is read again after.
proc clock_eco_measure {label arrivals_name} {
  upvar 1 $arrivals_name arrivals
  array unset arrivals
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set clock [get_clocks $::settings(balanced_clock)]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set count 0
  foreach edge {rise fall} {
    set earliest($edge) 1e9
    set latest($edge) -1e9
  }
  foreach pin [clock_eco_sinks] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      flow_fail "clock eco: [get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    if {[get_name $clocks] ne $::settings(balanced_clock)} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || abs($rise) > 1e6 || ![string is double -strict $fall] || abs($fall) > 1e6} {
      flow_fail "clock eco: no arrival at [get_full_name $pin]"
    }
    set fall [expr {$fall - $fall_edge}]
    set arrivals([sta::sta_to_db_pin $pin]) [list $rise $fall]
    incr count
    foreach edge {rise fall} {
      set arrival [set $edge]
      if {$arrival < $earliest($edge)} {
        set earliest($edge) $arrival
        set early_pin($edge) [get_full_name $pin]
      }
      if {$arrival > $latest($edge)} {
        set latest($edge) $arrival
        set late_pin($edge) [get_full_name $pin]
      }
    }
  }
  if {$count == 0} {
    flow_fail "clock eco: no $::settings(balanced_clock) sink"
  }
  set fast [clock_eco_latency fast]
  read_mode_sdc 1
  clock_eco_log [format "%-40s ss rise insertion %.3f ns skew %.3f ns, fall insertion %.3f ns skew %.3f ns, %d sinks; ff %s" \
    "$label:" $latest(rise) [expr {$latest(rise) - $earliest(rise)}] $latest(fall) [expr {$latest(fall) - $earliest(fall)}] \
    $count $fast]
  foreach edge {rise fall} {
    clock_eco_log "  $edge latest $late_pin($edge), earliest $early_pin($edge)"
  }
  return [list $earliest(rise) $latest(rise) $earliest(fall) $latest(fall)]
}

# Latency and skew of the balanced clock's rising edge at one corner, from the timer's own report
proc clock_eco_latency {corner} {
  tee -variable text -quiet [list report_clock_latency -clocks $::settings(balanced_clock) -scenes $corner -digits 3]
  set edge ""
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge ne "rise"} continue
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
      lappend values $low $high
    } elseif {[regexp {^\s*([-0-9.]+)\s+skew\s*$} $line -> skew]} {
      lappend values $skew
    }
  }
  if {[llength $values] != 3} {
    puts $text
    flow_fail "clock eco: cannot read the rise latency and skew of $::settings(balanced_clock) at $corner"
  }
  lassign $values low high skew
  return [format "latency %.3f to %.3f ns, skew %.3f ns" $low $high $skew]
}

# Earliest and latest sink below a clock net on each edge, {rise_low rise_high fall_low fall_high}, through
# buffers and gates
proc clock_eco_span {net arrivals_name} {
  upvar 1 $arrivals_name arrivals
  set span {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists arrivals($iterm)]} {
      lassign $arrivals($iterm) rise fall
      set below [list $rise $rise $fall $fall]
    } else {
      set output [lmap candidate [[$iterm getInst] getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {set candidate} else continue
      }]
      if {[llength $output] != 1} continue
      set below [clock_eco_span [[lindex $output 0] getNet] arrivals]
    }
    if {![llength $below]} continue
    if {![llength $span]} {
      set span $below
    } else {
      lassign $span rise_low rise_high fall_low fall_high
      lassign $below below_rise_low below_rise_high below_fall_low below_fall_high
      set span [list [expr {min($rise_low, $below_rise_low)}] [expr {max($rise_high, $below_rise_high)}] \
        [expr {min($fall_low, $below_fall_low)}] [expr {max($fall_high, $below_fall_high)}]]
    }
  }
  return $span
}

# Move every sink below a net by a rise and a fall delay in the arrival table
proc clock_eco_shift {net arrivals_name rise_delay fall_delay} {
  upvar 1 $arrivals_name arrivals
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists arrivals($iterm)]} {
      lassign $arrivals($iterm) rise fall
      set arrivals($iterm) [list [expr {$rise + $rise_delay}] [expr {$fall + $fall_delay}]]
      continue
    }
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        clock_eco_shift [$candidate getNet] arrivals $rise_delay $fall_delay
      }
    }
  }
}

# Earliest and latest arrival of the table on each edge
proc clock_eco_extremes {arrivals_name} {
  upvar 1 $arrivals_name arrivals
  set rises [lmap {pin value} [array get arrivals] {lindex $value 0}]
  set falls [lmap {pin value} [array get arrivals] {lindex $value 1}]
  return [list [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] [tcl::mathfunc::min {*}$falls] \
    [tcl::mathfunc::max {*}$falls]]
}

proc clock_eco_is_padding {name} {
  foreach pattern $::eco(clock_padding) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Take out a padding buffer: its loads go back on its input net
proc clock_eco_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# What a padding cell's removal needs to be undone: name, master, place, orientation, nets and loads
proc clock_eco_record {inst} {
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [[[$inst findITerm A] getNet] getName] [$output getName] $loads]
}

# Put a removed padding cell back
proc clock_eco_restore {record} {
  lassign $record name master location orient input_name output_name loads
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setOrient $orient
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$block findNet $input_name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  return $cell
}

# Give a new cell the site of the nearest decap cell that is wide enough. The route stage filled the free rows
# with decap cells, which left the nearest free site up to 85 um from some of r11's leaf buffers.
proc clock_eco_site {cell} {
  set block [ord::get_db_block]
  if {![info exists ::clock_eco_decaps]} {
    set ::clock_eco_decaps {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      foreach pattern $::eco(clock_decaps) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
          lappend ::clock_eco_decaps [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getWidth]]
          break
        }
      }
    }
  }
  lassign [$cell getLocation] x y
  set width [[$cell getMaster] getWidth]
  set limit [expr {$::eco(clock_max_move) * [$block getDbUnitsPerMicron]}]
  set best {}
  set best_distance $limit
  foreach item $::clock_eco_decaps {
    lassign $item name decap_x decap_y decap_width
    if {$decap_width < $width} continue
    set distance [expr {abs($decap_x - $x) + abs($decap_y - $y)}]
    if {$distance < $best_distance && [$block findInst $name] ne "NULL"} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return
  }
  set decap [$block findInst $best]
  $cell setOrient [$decap getOrient]
  $cell setLocation {*}[$decap getLocation]
  lappend ::clock_eco_removed_decaps "$best [[$decap getMaster] getName]"
  odb::dbInst_destroy $decap
}
set ::clock_eco_removed_decaps {}

# Put a padding cell in front of a tree pin, at its cell's place, for the legalizer to move into a free site
proc clock_eco_pad {iterm master} {
  set block [ord::get_db_block]
  set index [incr ::clock_eco_count]
  set name clock_edelay_$index
  while {[$block findInst $name] ne "NULL"} {
    set name clock_edelay_[incr ::clock_eco_count]
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  clock_eco_site $cell
  $cell setPlacementStatus PLACED
  set net [$iterm getNet]
  $iterm disconnect
  [$cell findITerm A] connect $net
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  [$cell findITerm X] connect $padded
  $iterm connect $padded
  return $cell
}
set ::clock_eco_count 0

# The padding cell that brings a branch nearest the middle of the window on both edges, keeping its latest
# sinks within the cap on both; none when no cell improves on leaving the branch alone
proc clock_eco_step {rise_gap fall_gap rise_room fall_room} {
  set best {}
  set best_score [expr {max(abs($rise_gap), abs($fall_gap))}]
  foreach {master rise_delay fall_delay} $::eco(clock_steps) {
    if {$rise_delay > $rise_room || $fall_delay > $fall_room} continue
    set score [expr {max(abs($rise_delay - $rise_gap), abs($fall_delay - $fall_gap))}]
    if {$score < $best_score} {
      set best [list $master $rise_delay $fall_delay]
      set best_score $score
    }
  }
  return $best
}

# Tree pins that can be padded, by level from the root down: the input of each buffer or gate
proc clock_eco_branches {trunk_names} {
  set branches {}
  foreach level {large middle gate leaf} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      switch -- $level {
        large  {set match [string match clock_large_* $name]}
        middle {set match [string match clock_middle_* $name]}
        gate   {set match [expr {[$inst findITerm GCLK] ni {NULL {}} && [[$inst findITerm GCLK] getNet] ne "NULL"}]}
        leaf   {set match [expr {[string match clock_leaf_* $name] || [string match clock_gated_leaf_* $name]}]}
      }
      if {!$match} continue
      set input [$inst findITerm [expr {$level eq "gate" ? "CLK" : "A"}]]
      set output [$inst findITerm [expr {$level eq "gate" ? "GCLK" : "X"}]]
      if {[$input getNet] eq "NULL" || [[$input getNet] getName] in $trunk_names} continue
      lappend branches [list $level $input [$output getNet]]
    }
  }
  return $branches
}

# One round of edits on the measured tree: take the padding off branches late on either edge, deepest first,
# then pad the branches early on either edge from the top level down. Returns the counts and the cells added.
proc clock_eco_edit {arrivals_name trunk_names} {
  upvar 1 $arrivals_name arrivals
  set block [ord::get_db_block]
  set goal $::eco(clock_insertion_goal)

  # Remove padding on late branches
  set padding {}
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach inst [$block getInsts] {
    if {![clock_eco_is_padding [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      flow_fail "clock eco: padding cell [$inst getName] is not connected"
    }
    set pin_a [sta::find_pin [$inst getName]/A]
    set pin_x [sta::find_pin [$inst getName]/X]
    set rise_delay [expr {[get_property $pin_x arrival_max_rise] - [get_property $pin_a arrival_max_rise]}]
    set fall_delay [expr {[get_property $pin_x arrival_max_fall] - [get_property $pin_a arrival_max_fall]}]
    lappend padding [list $inst [get_property $pin_a arrival_max_rise] $rise_delay $fall_delay]
  }
  read_mode_sdc 1
  set removed {}
  foreach item [lsort -real -decreasing -index 1 $padding] {
    lassign $item inst input_arrival rise_delay fall_delay
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set span [clock_eco_span $output arrivals]
    if {![llength $span]} continue
    lassign $span rise_low rise_high fall_low fall_high
    if {$rise_high <= $goal && $fall_high <= $goal} continue
    if {[$input getName] in $trunk_names} {
      clock_eco_log [format "  keep %s on trunk net %s, latest sink %.3f ns rise, %.3f ns fall" $name [$input getName] \
        $rise_high $fall_high]
      continue
    }
    clock_eco_shift $output arrivals [expr {-$rise_delay}] [expr {-$fall_delay}]
    clock_eco_log [format "  remove %s (%s, %.3f/%.3f ns at ss), branch rise %.3f to %.3f, fall %.3f to %.3f ns before" $name \
      [[$inst getMaster] getName] $rise_delay $fall_delay {*}$span]
    lappend removed [clock_eco_record $inst]
    clock_eco_remove $inst
  }

  # Window on each edge once the late padding is off
  lassign [clock_eco_extremes arrivals] rise_earliest rise_latest fall_earliest fall_latest
  foreach edge {rise fall} {
    set cap($edge) [expr {min([set ${edge}_latest], $goal)}]
    set floor($edge) [expr {$cap($edge) - $::eco(clock_skew_goal)}]
  }
  clock_eco_log [format "  predicted after removal: rise %.3f to %.3f ns, fall %.3f to %.3f ns; pad branches below %.3f/%.3f ns up to %.3f/%.3f ns" \
    $rise_earliest $rise_latest $fall_earliest $fall_latest $floor(rise) $floor(fall) $cap(rise) $cap(fall)]

  # Pad early branches from the top level down
  set added {}
  foreach branch [clock_eco_branches $trunk_names] {
    lassign $branch level iterm output
    set span [clock_eco_span $output arrivals]
    if {![llength $span]} continue
    lassign $span rise_low rise_high fall_low fall_high
    if {$rise_low >= $floor(rise) && $fall_low >= $floor(fall)} continue
    set step [clock_eco_step \
      [expr {$floor(rise) - $rise_low + 0.5 * ($cap(rise) - $floor(rise))}] \
      [expr {$floor(fall) - $fall_low + 0.5 * ($cap(fall) - $floor(fall))}] \
      [expr {$cap(rise) - $rise_high}] [expr {$cap(fall) - $fall_high}]]
    if {![llength $step]} continue
    lassign $step master rise_delay fall_delay
    set cell [clock_eco_pad $iterm $master]
    clock_eco_shift [[$cell findITerm X] getNet] arrivals $rise_delay $fall_delay
    clock_eco_log [format "  pad %s/%s at %s level with %s (%.3f/%.3f ns), branch rise %.3f to %.3f, fall %.3f to %.3f ns before" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $level $master $rise_delay $fall_delay {*}$span]
    lappend added $cell
  }
  clock_eco_log [format "  predicted after padding: rise %.3f to %.3f ns, fall %.3f to %.3f ns" {*}[clock_eco_extremes arrivals]]
  return [list $removed $added]
}

# Pins of every routed net, by net name
proc clock_eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Legalize the new cells with every other cell locked, except the tie cells as in the repair, and fail on a
# move beyond the limit. Returns the moved cells.
proc clock_eco_legalize {added before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::tech(fill_cells)} {set inst} else continue
  }]]} {
    remove_fillers
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $::tech(tie_cell)} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # List the moves. A new cell is measured from the box spanned by its driver's cell and its load's cell, since
  # within that box it lengthens no wire; moved cells are measured from their old place.
  set moved {}
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$inst in $added} {
      set load [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {set iterm} else continue
      }] 0]
      set driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue
      }] 0]
      lassign [[$load getInst] getLocation] load_x load_y
      if {$driver eq ""} {
        set driver_x $load_x
        set driver_y $load_y
      } else {
        lassign [[$driver getInst] getLocation] driver_x driver_y
      }
      set detour [expr {max(0, min($load_x, $driver_x) - $x, $x - max($load_x, $driver_x)) + \
        max(0, min($load_y, $driver_y) - $y, $y - max($load_y, $driver_y))}]
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    } elseif {[dict exists $before $name]} {
      lassign [dict get $before $name] old_x old_y
      if {$old_x == $x && $old_y == $y} continue
      lappend moved $name
      set detour [expr {abs($x - $old_x) + abs($y - $old_y)}]
      set distance $detour
    } else {
      continue
    }
    lappend moves [list $name [expr {$detour / double($dbu)}] [expr {$distance / double($dbu)}]]
  }
  # A round may add no cell (one that only removes padding): report no move then, rather than an empty one
  if {![llength $moves]} {
    set moves {{none 0.0 0.0}}
  }
  set moves [lsort -real -decreasing -index 1 $moves]
  set furthest [lindex [lsort -real -decreasing -index 2 $moves] 0]
  clock_eco_log [format "  legalized %d new cells with %d cells locked, %d other cells moved, furthest from its load %s %.1f um" \
    [llength $added] [llength $locked] [llength $moved] [lindex $furthest 0] [lindex $furthest 2]]
  foreach item [lrange $moves 0 4] {
    clock_eco_log [format "    %s %.1f um off the driver-to-load box, %.1f um from its load" {*}$item]
  }
  lassign [lindex $moves 0] name detour
  if {$detour > $::eco(clock_max_move)} {
    flow_fail [format "clock eco: %s lies %.1f um off its wire, above the limit of %.1f um" $name $detour $::eco(clock_max_move)]
  }
  return $moved
}

# Unroute each net whose pins changed or whose cells moved, never a trunk net, then route them
proc clock_eco_route {net_pins moved trunk_names} {
  set block [ord::get_db_block]
  set build [flow_env BUILD]
  set reports $build/reports
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    if {[llength $pins] + [llength [$net getBTerms]] < 2} continue
    set touched [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $moved} {
        set touched 1
      }
    }
    if {!$touched} continue
    if {$name in $trunk_names} {
      flow_fail "clock eco: the balance changed clock trunk net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  clock_eco_log "  [llength $rerouted] nets routed again: [lrange $rerouted 0 11][expr {[llength $rerouted] > 12 ? " ..." : ""}]"
  global_route -end_incremental

  # Route, then repair antennas the new wires break
  set route_args [list -output_drc $reports/6_eco_clock_drc.rpt -output_maze $build/logs/6_eco_clock_maze.log -verbose 1]
  set antennas_before [count_antennas $reports/6_eco_clock_antenna_before.rpt]
  route_detail "clock eco route" {*}$route_args
  set antennas [count_antennas $reports/6_eco_clock_antenna.rpt]
  for {set round 1} {$antennas > 0 && $round <= $::eco(antenna_rounds)} {incr round} {
    if {$round > 2} {
      split_antenna_nets $reports/6_eco_clock_antenna.rpt eco_clock_antenna_split
    }
    clear_decaps_at_antenna_pins $reports/6_eco_clock_antenna.rpt 5
    repair_antennas_keep_spares [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
    route_detail "clock eco route" {*}$route_args
    set antennas [count_antennas $reports/6_eco_clock_antenna.rpt]
  }

  # Check every signal net, since a detailed route in a session that did not route the block can leave nets
  # open without a marker
  set open [open_nets [signal_net_names]]
  if {[llength $open]} {
    if {[join_open_nets [lmap item $open {lindex $item 0}] $route_args "after clock balance route"]} {
      write_db $build/6_eco_failed.odb
      flow_fail "clock eco: nets stay open after the balance route and a second route of the open nets"
    }
    set antennas [count_antennas $reports/6_eco_clock_antenna.rpt]
  } else {
    puts "check nets: after clock balance route, every signal net joined to every pin"
  }
  set markers [count_markers $reports/6_eco_clock_drc.rpt]
  clock_eco_log "  route: $markers DRC markers, $antennas antenna violations, [llength $open] nets open after the first route"
  if {$markers > 0 || [judge_antennas "clock eco route" $antennas $antennas_before $reports/6_eco_clock_antenna.rpt]} {
    write_db $build/6_eco_failed.odb
    flow_fail "clock eco: the balance route leaves $markers DRC markers and $antennas antenna violations\
      ($antennas_before before it)"
  }
  return [llength $rerouted]
}

# Edit, legalize, route, save and extract one round; returns the new SPEF prefix
proc clock_eco_round {round arrivals_name trunk} {
  upvar 1 $arrivals_name arrivals
  set block [ord::get_db_block]
  set build [flow_env BUILD]
  set trunk_names [lmap item $trunk {lindex $item 0}]
  set start [clock seconds]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set net_pins [clock_eco_net_pins]
  global_route -start_incremental
  lassign [clock_eco_edit arrivals $trunk_names] removed added
  set ::clock_eco_edits($round) [list $removed [lmap inst $added {$inst getName}]]
  set decaps [llength $::clock_eco_removed_decaps]
  set moved [clock_eco_legalize $added $before]
  set masters [lmap inst $added {[$inst getMaster] getName}]
  clock_eco_log "  round $round: [llength $removed] padding cells removed, [llength $added] added\
    ([join [lmap master [lsort -unique $masters] {string cat [llength [lsearch -all $masters $master]] " " [string map {sky130_fd_sc_hd__ {}} $master]}] {, }]),\
    0 resized, [llength $moved] moved; $decaps decap cells removed for their sites so far"
  set rerouted [clock_eco_route $net_pins $moved $trunk_names]
  check_trunk "after clock balance round $round" $trunk
  check_clock_nets "after clock balance round $round"
  check_placement -verbose

  # Save before extracting, since extraction drops the router's patches; extract in a session of its own
  set prefix $build/6_eco_clock_$round
  write_db $prefix.odb
  run_child extract_clock_$round [list ECO_STEP extract ECO_INPUT $prefix.odb ECO_SPEF $prefix]
  read_corner_spef $prefix
  clock_eco_log "  round $round took [expr {[clock seconds] - $start}] s"
  return $prefix
}

# Undo a round's edits and route the nets again, when the round left the tree worse than the one before. The
# session cannot read the earlier database back (read_db refuses a second database), so the earlier netlist
# and placement are rebuilt and the changed nets routed once more.
proc clock_eco_undo {round trunk} {
  set block [ord::get_db_block]
  set trunk_names [lmap item $trunk {lindex $item 0}]
  lassign $::clock_eco_edits($round) removed added
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set net_pins [clock_eco_net_pins]
  global_route -start_incremental
  foreach name $added {
    clock_eco_remove [$block findInst $name]
  }
  set restored [lmap record [lreverse $removed] {clock_eco_restore $record}]
  set moved [clock_eco_legalize $restored $before]
  clock_eco_log "  round $round undone: [llength $added] cells removed, [llength $restored] put back, [llength $moved] moved"
  clock_eco_route $net_pins $moved $trunk_names
  check_trunk "after clock balance undo" $trunk
  check_clock_nets "after clock balance undo"
  set prefix [flow_env BUILD]/6_eco_clock_undo
  write_db $prefix.odb
  run_child extract_clock_undo [list ECO_STEP extract ECO_INPUT $prefix.odb ECO_SPEF $prefix]
  read_corner_spef $prefix
}

# Buffer the clock nets whose pins read over the slew target on the extraction, route and extract, ahead of the
# balance, so that no data repair reaches a clock net later. Every other cell stays locked in place.
proc clock_eco_slew {} {
  set block [ord::get_db_block]
  set build [flow_env BUILD]
  set trunk [trunk_nets]
  set trunk_names [lmap item $trunk {lindex $item 0}]
  set start [clock seconds]
  set net_pins [clock_eco_net_pins]
  global_route -start_incremental
  lassign [repair_slew_locally clock_eslew $build/reports/6_eco_clock_slew_pins.rpt clock] added touched summary
  clock_eco_log "clock slew: $summary"
  if {![llength $added]} {
    global_route -end_incremental
    return
  }

  # Legalize the new buffers with every other cell locked, and fail if one moves off its site
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placed [dict create]
  foreach inst $added {
    dict set placed [$inst getName] [$inst getLocation]
  }
  detailed_placement -max_displacement $::eco(max_displacement)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    if {[$inst getLocation] ne [dict get $placed [$inst getName]]} {
      flow_fail "clock slew: legalization moved [$inst getName] off its site"
    }
  }
  clock_eco_route $net_pins {} $trunk_names
  check_trunk "after clock slew route" $trunk
  check_clock_nets "after clock slew route"
  check_placement -verbose

  # Save before extracting, since extraction drops the router's patches
  set prefix $build/6_eco_clock_slew
  write_db $prefix.odb
  run_child extract_clock_slew [list ECO_STEP extract ECO_INPUT $prefix.odb ECO_SPEF $prefix]
  read_corner_spef $prefix
  clock_eco_log "  clock slew round took [expr {[clock seconds] - $start}] s"
}

# Distance of a measurement from the targets on the worse edge, zero when both edges meet them
proc clock_eco_excess {measure} {
  lassign $measure rise_earliest rise_latest fall_earliest fall_latest
  set excess 0.0
  foreach {earliest latest} [list $rise_earliest $rise_latest $fall_earliest $fall_latest] {
    set excess [expr {max($excess, max(0.0, $latest - $::eco(clock_insertion_target)) + \
      max(0.0, $latest - $earliest - $::eco(clock_skew_target)))}]
  }
  return $excess
}

# Balance in up to the block's rounds, each measured on its own extraction, and keep the better tree
proc clock_eco_balance {} {
  set build [flow_env BUILD]
  set trunk [trunk_nets]
  if {![llength $trunk]} {
    flow_fail "clock eco: no net carries a non-default rule, expected the clock trunk"
  }
  clock_eco_log [format "targets at ss on the stage's extraction, each edge: insertion %.2f ns, skew %.2f ns; edits aim at %.2f ns and %.2f ns" \
    $::eco(clock_insertion_target) $::eco(clock_skew_target) $::eco(clock_insertion_goal) $::eco(clock_skew_goal)]
  set measure [clock_eco_measure "routed, before balance" arrivals]
  set results [list [list 0 $measure]]
  for {set round 1} {$round <= $::eco(clock_rounds) && [clock_eco_excess $measure] > 0} {incr round} {
    clock_eco_round $round arrivals $trunk
    set measure [clock_eco_measure "after round $round" arrivals]
    lappend results [list $round $measure]
  }

  # Keep the better of the last two trees
  if {[llength $results] > 1} {
    lassign [lindex $results end-1] previous previous_measure
    if {[clock_eco_excess $measure] >= [clock_eco_excess $previous_measure]} {
      set round [lindex $results end 0]
      clock_eco_log "round $round did not improve on [expr {$previous ? "round $previous" : "the routed tree"}], so it is undone"
      clock_eco_undo $round $trunk
      set measure [clock_eco_measure "after undo of round $round" arrivals]
    }
  }
  lassign $measure rise_earliest rise_latest fall_earliest fall_latest
  set figures [format "rise insertion %.3f ns skew %.3f ns, fall insertion %.3f ns skew %.3f ns at ss" $rise_latest \
    [expr {$rise_latest - $rise_earliest}] $fall_latest [expr {$fall_latest - $fall_earliest}]]
  if {[clock_eco_excess $measure] > 0} {
    clock_eco_log [format "TARGET MISSED: %s (targets %.2f and %.2f ns)" $figures $::eco(clock_insertion_target) \
      $::eco(clock_skew_target)]
  } else {
    clock_eco_log "targets met: $figures"
  }
}
