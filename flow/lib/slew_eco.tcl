# Local slew repair on extracted parasitics

# Pins over a slew target on the session's parasitics, as {pin slew}, from the timer's own violator report.
# The SDC's limit is lowered to the target for the report and read again after.
proc slew_pins {target report} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators -digits 3 > $report
  read_mode_sdc 1
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      flow_fail "$report: unparsed line '$line'"
    }
  }
  close $stream
  return $pins
}

# Give each net with pins over the slew target on the session's parasitics one buffer halfway between its driver and
# its late pins, which then drives those pins. The buffer goes into a free row stretch near that point, in place of
# decap cells, and no other cell moves. Kind data repairs the data nets only, kind clock the clock network's nets
# only. Call inside global_route -start_incremental; returns the new cells, the nets whose wiring must be routed
# again and a summary.
proc repair_slew_locally {label report kind} {
  if {$kind ni {data clock}} {
    flow_fail "slew repair: kind '$kind', expected data or clock"
  }
  set clock_net_names [clock_network_nets]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group the late pins by net
  set pins [slew_pins $::eco(slew_target) $report]
  puts "slew repair: $label, [llength $pins] pins over $::eco(slew_target) ns"
  set late [dict create]
  foreach item $pins {
    lassign $item name slew
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      if {[$block findBTerm $name] ne "NULL"} {
        puts "slew repair: port $name drives its net, its loads are repaired"
        continue
      }
      flow_fail "slew repair: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "slew repair: port $name drives its net, its loads are repaired"
      continue
    }
    if {[$iterm isOutputSignal]} {
      puts "slew repair: $name is a driver, its loads are repaired"
      continue
    }
    dict lappend late [[$iterm getNet] getName] [list $iterm $slew]
  }

  # Put a buffer on each net for its late pins, clear of the macros
  set keepouts [fanout_keepouts]
  set rows [free_rows]
  set limit [expr {int($::eco(max_displacement) * $dbu)}]
  set trunk_names [lmap item [trunk_nets] {lindex $item 0}]
  set touched {}
  set new_cells {}
  set decaps 0
  set furthest 0.0
  set skipped 0
  dict for {name items} $late {
    set net [$block findNet $name]
    if {$name in $trunk_names} {
      puts "slew repair: $name is a clock trunk net and keeps its wiring"
      continue
    }
    set clock [expr {$name in $clock_net_names}]
    if {$clock != ($kind eq "clock")} {
      incr skipped
      continue
    }
    lassign [driver_point $net] driver_x driver_y driver
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach item $items {
      set iterm [lindex $item 0]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set far_x [expr {$sum_x / [llength $items]}]
    set far_y [expr {$sum_y / [llength $items]}]
    set master [expr {$clock ? $::eco(slew_clock_buffer) : $::eco(slew_buffer)}]
    set index [incr ::slew_buffers]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set far_iterm [lindex $items 0 0]
    insert_buffer -buffer_cell $master -net $name -load_pins $load_pins \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name ${label}_$index -net_name ${label}_net_$index
    set new_net [$far_iterm getNet]
    if {$clock} {
      $new_net setSigType CLOCK
    }
    set buffer [lindex [lmap iterm [$new_net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}] 0]
    lassign [place_in_row $buffer rows $driver_x $driver_y $far_x $far_y $keepouts $limit] distance removed
    incr decaps $removed
    set furthest [expr {max($furthest, $distance / double($dbu))}]
    lassign [$buffer getLocation] x y
    lappend new_cells $buffer
    lappend touched $name [$new_net getName]
    puts [format "slew repair: %s from %s, %d late pins up to %.3f ns, %s %s at (%.1f, %.1f), %.1f um from its spot, drives net %s" \
      $name $driver [llength $items] [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]] $master [$buffer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / double($dbu)}] [$new_net getName]]
  }

  set summary [format "%d pins over %.3f ns on %d nets, %d %s nets repaired with %d buffers, %d nets of the other kind left, %d decap cells removed, furthest from its spot %.1f um (limit %.1f um)" \
    [llength $pins] $::eco(slew_target) [dict size $late] [expr {[dict size $late] - $skipped}] $kind [llength $new_cells] $skipped \
    $decaps $furthest $::eco(max_displacement)]
  return [list $new_cells $touched $summary]
}

# Location of a net's driver in database units, an instance pin or a port
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
    }
  }
  flow_fail "slew repair: net [$net getName] has no driver"
}

# One round's outcome, read by the main session: buffers added and pins left over the limit
proc slew_result {round added left} {
  set stream [open [flow_env BUILD]/reports/6_eco_slew_$round.txt w]
  puts $stream "added $added left $left"
  close $stream
}

proc read_slew_result {round} {
  set file [flow_env BUILD]/reports/6_eco_slew_$round.txt
  if {[catch {set stream [open $file]} message]} {
    flow_fail "slew round $round left no result: $message"
  }
  set line [string trim [read $stream]]
  close $stream
  if {![regexp {^added (\d+) left (\d+)$} $line -> added left]} {
    flow_fail "$file: unparsed line '$line'"
  }
  return [list $added $left]
}

# Free stretches of every row, as a dict from row y to sorted {x0 x1 orient} lists. Decap cells count as free,
# since the route stage fills the free rows with decap and a new cell takes their place.
proc free_rows {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getName] in $::tech(decap_cells)} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach macro $macros {
      if {[$macro yMin] < [$box yMax] && [$macro yMax] > $y} {
        lappend blocked [list [$macro xMin] [$macro xMax] [$macro yMax]]
      }
    }
    set start [$box xMin]
    foreach item [lsort -integer -index 0 $blocked] {
      lassign $item x0 x1
      if {$x1 <= $start || $x0 >= [$box xMax]} continue
      if {$x0 > $start} {
        dict lappend rows $y [list $start $x0 [$row getOrient] [$row getSite]]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} {
      dict lappend rows $y [list $start [$box xMax] [$row getOrient] [$row getSite]]
    }
  }
  return $rows
}

# Place a new cell in the free stretch nearest to a point on the line from a driver to its late pins, trying the
# middle first and then points towards either end. The decap cells under it are removed. Fails when no stretch
# lies within the limit of any point. Returns the distance from the chosen point and the decap cells removed.
proc place_in_row {inst rows_name from_x from_y to_x to_y keepouts limit} {
  upvar 1 $rows_name rows
  set width [[$inst getMaster] getWidth]
  set best [list 1e18]
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
    lassign [free_spot [expr {int($from_x + ($to_x - $from_x) * $fraction)}] \
      [expr {int($from_y + ($to_y - $from_y) * $fraction)}] $keepouts] x y
    dict for {row_y stretches} $rows {
      if {abs($row_y - $y) >= [lindex $best 0]} continue
      foreach stretch $stretches {
        lassign $stretch x0 x1 orient site
        if {$x1 - $x0 < $width} continue
        set step [$site getWidth]
        set spot [expr {min(max($x, $x0), $x1 - $width)}]
        set spot [expr {$x0 + (($spot - $x0) / $step) * $step}]
        set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
        if {$distance < [lindex $best 0]} {
          set best [list $distance $spot $row_y $orient $stretch]
        }
      }
    }
    if {[lindex $best 0] <= $limit} break
  }
  lassign $best distance spot row_y orient stretch
  if {$distance > $limit} {
    flow_fail "slew repair: no free row stretch for [$inst getName] within $limit database units of its net"
  }

  # Take the stretch's decap cells under the new cell, and split the stretch
  set removed 0
  foreach cell [[ord::get_db_block] getInsts] {
    if {[[$cell getMaster] getName] ni $::tech(decap_cells)} continue
    set box [$cell getBBox]
    if {[$box yMin] == $row_y && [$box xMax] > $spot && [$box xMin] < $spot + $width} {
      odb::dbInst_destroy $cell
      incr removed
    }
  }
  lassign $stretch x0 x1 stretch_orient site
  set kept [lsearch -all -inline -not -exact [dict get $rows $row_y] $stretch]
  if {$spot > $x0} {
    lappend kept [list $x0 $spot $stretch_orient $site]
  }
  if {$spot + $width < $x1} {
    lappend kept [list [expr {$spot + $width}] $x1 $stretch_orient $site]
  }
  dict set rows $row_y $kept
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  return [list $distance $removed]
}
