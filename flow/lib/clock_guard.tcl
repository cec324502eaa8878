# Clock nets out of the data repairs

# Cells of the clock network below every clock port: each load with a clock input (A or CLK) and an output
# (X, Y or GCLK) that drives on, by name with its master. Registers, macro pins and diodes end a branch.
proc clock_guard_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    if {[$port getName] ni $::clock_guard_ports} continue
    lappend pending [$port getNet]
  }
  if {![llength $pending]} {
    flow_fail "clock guard: none of the clock ports $::clock_guard_ports is connected"
  }
  set ::clock_guard_nets [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set ::clock_guard_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set output ""
      foreach name {X Y GCLK} {
        set candidate [$inst findITerm $name]
        if {$candidate ne "NULL" && $candidate ne "" && [$candidate getNet] ne "NULL"} {
          set output $candidate
          break
        }
      }
      if {$output eq "" || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$net getName]]
      lappend pending [$output getNet]
    }
  }
  return $cells
}

# Names of the nets of the clock network
proc clock_network_nets {} {
  clock_guard_find_ports
  clock_guard_cells
  return [dict keys $::clock_guard_nets]
}

proc clock_guard_find_ports {} {
  set ::clock_guard_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap pin [get_property $clock sources] {get_full_name $pin}
  }]]]
}

# Note the clock network as the clock stages left it
proc clock_guard_note {label} {
  clock_guard_find_ports
  set ::clock_guard_before [clock_guard_cells]
  puts "clock guard: $label, [dict size $::clock_guard_before] cells on the clock nets of [join $::clock_guard_ports {, }]"
}

# Stop the stage when a repair put a cell on a clock net or sized a clock cell since the note
proc clock_guard_check {label} {
  if {![info exists ::clock_guard_before]} {
    flow_fail "clock guard: $label, no clock network was noted before the repairs"
  }
  set faults {}
  dict for {name item} [clock_guard_cells] {
    lassign $item master net
    if {![dict exists $::clock_guard_before $name]} {
      lappend faults "$name ($master) added on clock net $net"
    } elseif {[lindex [dict get $::clock_guard_before $name] 0] ne $master} {
      lappend faults "$name sized from [lindex [dict get $::clock_guard_before $name] 0] to $master on clock net $net"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "clock guard: $fault"
    }
    flow_fail "clock guard: $label, [llength $faults] repair cells on the clock nets"
  }
  puts "clock guard: $label, no repair cell on the clock nets ([dict size $::clock_guard_before] clock cells as noted)"
}

# Move every clock net's global-route runs on the layers below the clock layers up to the clock layer of the same
# direction, keeping a via stack at each end of a moved run. The router gives the clock layer range to nets that
# reach no register clock pin only, and even those it puts on met1 and met2 where met3 and met4 are full, so
# leaves, gated leaves and parts of the root nets ran on met1 and met2. Call before each detailed route.
proc lift_clock_guides {label} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set low [[$tech findLayer $::tech(min_clock_layer)] getRoutingLevel]
  set high [[$tech findLayer $::tech(max_clock_layer)] getRoutingLevel]
  for {set level 1} {$level < $low} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set up $low} {$up <= $high} {incr up} {
      set upper [$tech findRoutingLayer $up]
      if {[$upper getDirection] eq [$layer getDirection]} {
        set target($level) $up
        break
      }
    }
  }

  set nets 0
  set runs 0
  set trimmed 0
  set length 0.0
  foreach name [clock_network_nets] {
    set net [$block findNet $name]
    set moved 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if {[$guide isJumper] || $via eq "NULL" || $via ne $layer} continue
      set level [$layer getRoutingLevel]
      if {![info exists target($level)]} continue
      set box [$guide getBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {max($x1 - $x0, $y1 - $y0) <= $pitch} continue

      # Keep a stack from the old layer to the new one at both ends of the run
      if {$x1 - $x0 > $y1 - $y0} {
        set ends [list [list $x0 $y0 [expr {$x0 + $pitch}] $y1] [list [expr {$x1 - $pitch}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $pitch}]] [list $x0 [expr {$y1 - $pitch}] $x1 $y1]]
      }
      odb::dbGuide_destroy $guide
      set upper [$tech findRoutingLayer $target($level)]
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $upper $upper $rect 0
      foreach end $ends {
        for {set stack $level} {$stack < $target($level)} {incr stack} {
          set end_rect [odb::Rect]
          $end_rect init {*}$end
          odb::dbGuide_create $net [$tech findRoutingLayer $stack] [$tech findRoutingLayer [expr {$stack + 1}]] $end_rect 0
        }
      }
      incr runs
      set length [expr {$length + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
      set moved 1
    }
    incr nets $moved
    incr trimmed [trim_clock_access $net $low $pitch [expr {int($::clock_access_margin * $dbu)}]]
  }
  puts [format "clock layers: %s, %d runs of %.0f um on %d clock nets moved up to %s and %s, %d access guides trimmed" \
    $label $runs $length $nets $::tech(min_clock_layer) $::tech(max_clock_layer) $trimmed]
}

# Keep a clock net's guides below the clock layers only where they reach a pin: removed in gcells without a pin of
# the net, and cut to the pins' boxes widened by the margin where there is one. In trial t-l1 the detailed router
# joined neighbouring registers on met1 and met2 through the whole-gcell access guides, up to 15 um a pin.
set ::clock_access_margin 2.0
proc trim_clock_access {net low pitch margin} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set trimmed 0
  foreach guide [$net getGuides] {
    if {[$guide isJumper] || [[$guide getLayer] getRoutingLevel] >= $low} continue
    set box [$guide getBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {max($x1 - $x0, $y1 - $y0) > $pitch} continue
    set layer [$guide getLayer]
    set via [$guide getViaLayer]
    set cuts {}
    set inside 0
    foreach pin $pins {
      lassign $pin p0 q0 p1 q1
      if {$x0 >= $p0 && $y0 >= $q0 && $x1 <= $p1 && $y1 <= $q1} {
        set inside 1
        break
      }
      set c0 [expr {max($x0, $p0)}]; set d0 [expr {max($y0, $q0)}]
      set c1 [expr {min($x1, $p1)}]; set d1 [expr {min($y1, $q1)}]
      if {$c0 < $c1 && $d0 < $d1} {
        lappend cuts [list $c0 $d0 $c1 $d1]
      }
    }
    if {$inside} continue
    odb::dbGuide_destroy $guide
    incr trimmed
    foreach cut $cuts {
      set rect [odb::Rect]
      $rect init {*}$cut
      odb::dbGuide_create $net $layer $via $rect 0
    }
  }
  return $trimmed
}

# Detailed route with every clock net's guides on the clock layers
proc route_detail {label args} {
  lift_clock_guides $label
  detailed_route {*}$args
}
