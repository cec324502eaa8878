# Routing library: wiring checks and repairs shared by the route and ECO stages

# Wire shapes of a net as {layer x0 y0 x1 y1 group}; a via gives one shape on each of its layers, in one group
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes {}
  set group 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      incr group
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box $group]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box $group]
      }
    }
  }
  return $shapes
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Return the net's pins that its wiring does not join to the first pin, or the word unrouted.
# Shapes on one layer that touch are joined, and so are a via's two shapes; a pin is reached when a
# shape on one of its layers touches its box.
proc open_pins {net} {
  set shapes [wire_shapes $net]
  set terms {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    lappend terms [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lsort -unique $layers] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terms [list [$bterm getName] [list [[$box getTechLayer] getName]] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {[llength $terms] < 2} {
    return {}
  }
  if {![llength $shapes]} {
    return unrouted
  }

  # Label the connected pieces of the wiring
  set count [llength $shapes]
  set piece [lrepeat $count -1]
  set pieces 0
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $piece $seed] >= 0} continue
    lset piece $seed $pieces
    set queue [list $seed]
    while {[llength $queue]} {
      set index [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign [lindex $shapes $index] layer x0 y0 x1 y1 group
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $piece $other] >= 0} continue
        set candidate [lindex $shapes $other]
        if {[lindex $candidate 5] == $group || ([lindex $candidate 0] eq $layer
            && [boxes_touch [list $x0 $y0 $x1 $y1] [lrange $candidate 1 4]])} {
          lset piece $other $pieces
          lappend queue $other
        }
      }
    }
    incr pieces
  }

  # Find the pieces each pin reaches
  set reached {}
  foreach term $terms {
    lassign $term name layers box
    set hits {}
    for {set index 0} {$index < $count} {incr index} {
      set shape [lindex $shapes $index]
      if {[lindex $shape 0] in $layers && [boxes_touch $box [lrange $shape 1 4]]} {
        lappend hits [lindex $piece $index]
      }
    }
    lappend reached [list $name [lsort -unique -integer $hits]]
  }

  # Join pieces through pins that reach several, then keep the pins outside the first pin's group
  set parent {}
  for {set index 0} {$index < $pieces} {incr index} {
    lappend parent $index
  }
  foreach item $reached {
    set hits [lindex $item 1]
    if {[llength $hits] < 2} continue
    set root [piece_root $parent [lindex $hits 0]]
    foreach hit [lrange $hits 1 end] {
      lset parent [piece_root $parent $hit] $root
    }
  }
  set open {}
  set first ""
  foreach item $reached {
    lassign $item name hits
    if {![llength $hits]} {
      lappend open $name
      continue
    }
    set root [piece_root $parent [lindex $hits 0]]
    if {$first eq ""} {
      set first $root
    } elseif {$root != $first} {
      lappend open $name
    }
  }
  return $open
}

proc piece_root {parent index} {
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend nets [list [$net getName] [$rule getName]]
    }
  }
  return $nets
}

# Fail on any clock net that is unrouted or leaves a pin off its wiring
proc check_clock_nets {label} {
  set nets [clock_nets]
  if {![llength $nets]} {
    flow_fail "$label: the block holds no clock net"
  }
  set faults {}
  foreach net $nets {
    set open [open_pins $net]
    if {[llength $open]} {
      lappend faults "[$net getName]: [lrange $open 0 4][expr {[llength $open] > 5 ? " and [expr {[llength $open] - 5}] more" : ""}]"
    }
  }
  if {[llength $faults]} {
    flow_fail "$label: [llength $faults] clock nets open:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check clock nets: $label, [llength $nets] clock nets each joined to every pin"
}

# Fail unless each trunk net still has its rule, and its wires on the clock layers its width. Pin access
# stubs on the lower layers keep the default width.
proc check_trunk {label expected} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::tech(min_clock_layer)] getRoutingLevel]
  set highest [[$tech findLayer $::tech(max_clock_layer)] getRoutingLevel]
  set faults {}
  foreach item $expected {
    lassign $item name rule_name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
      lappend faults "$name lost rule $rule_name"
      continue
    }
    set narrow 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 group
      set tech_layer [$tech findLayer $layer]
      if {[$tech_layer getRoutingLevel] < $lowest || [$tech_layer getRoutingLevel] > $highest} continue
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule eq "NULL" || $layer_rule eq ""} continue
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      if {max($x1 - $x0, $y1 - $y0) > 4 * $width && $width < [$layer_rule getWidth]} {
        incr narrow
      }
    }
    if {$narrow} {
      lappend faults "$name has $narrow wires narrower than $rule_name"
    }
  }
  if {[llength $faults]} {
    flow_fail "$label: clock trunk:\n[join $faults \n]"
  }
  puts "check trunk: $label, [llength $expected] nets keep their rule and width"
}

# Give each net of an antenna report a buffer beside its driver for the sinks more than 40 um away. The long
# wire then hangs on the buffer's output diffusion, which protects it wherever the router takes it.
proc split_antenna_nets {report prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $stream
  if {![llength $nets]} {
    flow_fail "$report names no net"
  }

  set touched {}
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "$report: no net $name"
    }
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $drivers] != 1} {
      flow_fail "$name has [llength $drivers] instance drivers"
    }
    # A net that a split already made keeps its buffer and gets diodes only: splitting it again stopped the
    # router on r13 (DRT-0206)
    if {[string match ${prefix}_* [[[lindex $drivers 0] getInst] getName]]} {
      puts "antenna split: $name is driven by a split buffer, left to diodes"
      continue
    }
    # Clock nets keep their tree and get diodes only
    if {[$net getSigType] eq "CLOCK" || [[[[lindex $drivers 0] getInst] getMaster] getName] in $::tech(clock_cells)} {
      puts "antenna split: $name is a clock net, left to diodes"
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found x y
    set far {}
    set far_iterm ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq [lindex $::tech(diode) 0]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > 40 * $dbu} {
        lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set far_iterm $iterm
      }
    }
    if {![llength $far]} {
      puts "antenna split: $name has no sink far from its driver, left to diodes"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [incr ::antenna_split_count($prefix)]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $name -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # insert_buffer appends a number to the names that it is given, so the new net is read from a far sink
    set new_net [[$far_iterm getNet] getName]
    puts "antenna split: $name, [llength $far] far sinks on a buffer named ${prefix}_$index and a number, net $new_net"
    lappend touched $name $new_net
  }
  # Legalize only the new buffers: a routed cell that moves keeps its old wires, and the router then stops on
  # the open pins (DRT-0206). Every other placed cell is locked around the legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "antenna split: [llength $locked] cells locked while the new buffers were legalized"
  global_route -end_incremental
  return $touched
}

# Judge the antenna violations that a stage's routes and repair rounds leave. Violations on wires that the stage
# kept from its input and could not repair go on to the next stage and to sign-off, which lists them; more than
# the stage found before its own route stops it.
proc judge_antennas {label count before report} {
  if {$count > $before} {
    return 1
  }
  if {$count > 0} {
    puts "antennas: $label leaves $count nets over the antenna rules, $before before its route; report in $report"
  }
  return 0
}

proc count_antennas {file} {
  set count [check_antennas -report_file $file]
  if {![string is integer -strict $count]} {
    flow_fail "check_antennas returned '$count'"
  }
  puts "check antennas: $count nets violate the antenna rules, report in $file"
  return $count
}

# Nets of a list whose wiring leaves a pin off, as {name pins}
proc open_nets {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "open_nets: no net $name"
    }
    set pins [open_pins $net]
    if {[llength $pins]} {
      lappend result [list $name $pins]
    }
  }
  return $result
}

# Route again each net of a list that its wiring leaves open: unroute it, mark it for the incremental global
# route by joining one of its sinks again, and run the detailed router, which routes only unrouted nets and
# repairs markers. Return the number of nets still open after the second try.
proc join_open_nets {names route_args label} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    set open [open_nets $names]
    foreach item [lrange $open 0 9] {
      lassign $item name pins
      puts "check nets: $label, $name leaves [llength $pins] pins off its wiring: [lrange $pins 0 3]"
    }
    if {![llength $open]} {
      puts "check nets: $label, [llength $names] nets each joined to every pin"
      return 0
    }
    if {$try > 2} {
      return [llength $open]
    }
    global_route -start_incremental
    foreach item $open {
      set net [$block findNet [lindex $item 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # Lift a spare cell's or tie net's hold for the reconnection, which the database refuses on held objects
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set inst [$iterm getInst]
          set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
          $net setDoNotTouch 0
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $net
          $net setDoNotTouch [lindex $held 0]
          $inst setDoNotTouch [lindex $held 1]
          break
        }
      }
    }
    global_route -end_incremental
    puts "check nets: $label, [llength $open] open nets unrouted and routed again"
    route_detail "open nets" {*}$route_args
  }
}

# Every signal net with two or more pins, by name
proc signal_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}

# Macros whose pin-edge obstruction reaches a sliver past the gcell edge into the row that holds their pins, as
# {instance shift} in DBU, the shift that puts the obstruction's edge on the gcell edge. North pins (R0) move
# down and south pins (MX) up. Slivers of more than a micron are left alone.
proc pin_edge_slivers {tile} {
  set block [ord::get_db_block]
  set limit [expr {[$block getDbUnitsPerMicron]}]
  set slivers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ni {R0 MX}} continue
    set box [$inst getBBox]
    set edges {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getDirection] ne "VERTICAL"} continue
      if {[$inst getOrient] eq "R0"} {
        lappend edges [expr {[$box yMin] + [$obstruction yMax]}]
      } else {
        lappend edges [expr {[$box yMax] - [$obstruction yMax]}]
      }
    }
    if {![llength $edges]} continue
    if {[$inst getOrient] eq "R0"} {
      set shift [expr {-([tcl::mathfunc::max {*}$edges] % $tile)}]
    } else {
      set shift [expr {(-[tcl::mathfunc::min {*}$edges]) % $tile}]
    }
    if {$shift != 0 && abs($shift) <= $limit} {
      lappend slivers [list $inst $shift]
    }
  }
  return $slivers
}

# Move each macro of a list {instance shift} by its shift times the sign, keeping it fixed
proc shift_macros {slivers sign} {
  foreach item $slivers {
    lassign $item inst shift
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr {$y + $sign * $shift}]
    $inst setPlacementStatus FIRM
  }
}

# Guide span and placed span, in um, of every macro output net with a load, as {name pin guide placed}. Both are
# half-perimeters: of the bounding box of the net's guides, and of its pins' centres.
proc macro_output_spans {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      set boxes [concat [lmap other [$net getITerms] {$other getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
      if {[llength $boxes] < 2} continue
      set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
      set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
      set placed [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set guides [lmap guide [$net getGuides] {$guide getBox}]
      if {![llength $guides]} {
        lappend spans [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] -1 $placed]
        continue
      }
      set span [expr {([tcl::mathfunc::max {*}[lmap box $guides {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $guides {$box xMin}]] \
        + [tcl::mathfunc::max {*}[lmap box $guides {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $guides {$box yMin}]]) / $dbu}]
      lappend spans [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] $span $placed]
    }
  }
  return $spans
}

# Fail on any macro output net whose guides span more than twice its pins' span plus 40 um. The 40 um cover
# the guides' reach to gcell edges and a sidestep of two gcells; in run r11 the detours that repair_design
# later filled with repeaters spanned 80 to 420 um on 11 to 14 um nets.
proc check_macro_output_guides {label} {
  set factor 2.0
  set allowance 40.0
  set spans [macro_output_spans]
  if {![llength $spans]} {
    flow_fail "$label: found no macro output net with a load"
  }
  set detours 0
  foreach item [lsort -real -decreasing -index 2 $spans] {
    lassign $item net pin span placed
    if {$span < 0} {
      flow_fail "$label: macro output net $net has no route guides"
    }
    if {$span > $factor * $placed + $allowance} {
      puts [format "check macro outputs: %s guides span %.1f um, pins %.1f um (%s)" $pin $span $placed $net]
      incr detours
    }
  }
  puts "check macro outputs: $label, $detours of [llength $spans] macro output nets over [expr {$factor}] x pin span + $allowance um"
  if {$detours} {
    flow_fail "$label: $detours macro output nets detour past their pins, see the lines above"
  }
}

# Remove the decap cells within a margin of each given cell, so that the legalizer finds free sites beside it.
# Returns the number removed.
proc clear_decaps {insts margin} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::tech(decap_cells)} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Remove the decap cells beside the pins of an antenna report, so that the diodes of the next repair find sites
# at those pins. The route stage fills the free rows with decap before routing, and on r13's first route a net that
# two diode rounds had left was split twice and stopped the router (DRT-0206).
proc clear_decaps_at_antenna_pins {report margin} {
  set block [ord::get_db_block]
  set stream [open $report]
  set insts {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)/[^/\s]+\s} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_fail "$report: no instance $name"
      }
      lappend insts $inst
    }
  }
  close $stream
  set removed [clear_decaps [lsort -unique $insts] [expr {int($margin * [$block getDbUnitsPerMicron])}]]
  puts "antenna pins: $removed decap cells removed beside [llength [lsort -unique $insts]] cells of $report"
  return $removed
}

# Global route and return the total overflow from the router's final congestion table
proc route_globally {args} {
  tee -variable log [list global_route {*}$args]
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    flow_fail "global_route printed no congestion table"
  }
  return $overflow
}

# Global route from scratch with the macros moved by their pin-edge slivers, and put them back. The router takes a
# vertical track as blocked across a whole gcell row if an obstruction touches it, so the SRAM obstruction that
# ends 0.18 um inside the pin row left about one met4 track a pin to leave it, and in r11 read-data nets of 11 um
# ran along the row on met3 for up to 420 um to find one.
proc route_clear_of_slivers {slivers args} {
  shift_macros $slivers 1
  set failed [catch {route_globally {*}$args} result options]
  shift_macros $slivers -1
  if {$failed} {
    return -options $options $result
  }

  # Check that the router's rows are those the slivers were measured on
  set rows [[[ord::get_db_block] getGCellGrid] getGridY]
  if {[lindex $rows 0] != 0 || [lindex $rows 1] - [lindex $rows 0] != $::gcell_pitch} {
    flow_fail "gcell rows start at [lindex $rows 0] with pitch [expr {[lindex $rows 1] - [lindex $rows 0]}], the sliver shifts assume 0 and $::gcell_pitch DBU"
  }
  return $result
}

proc check_overflow {overflow stage} {
  if {$overflow > 0} {
    flow_fail "$stage: global routing leaves $overflow overflowing edges, see the congestion report"
  }
  puts "check overflow: $stage has no global-route overflow"
}
