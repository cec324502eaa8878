# CTM engineering change order, sourced by the ECO stage

# Repair margins on extracted parasitics. Repaired nets are timed on estimated wires until the stage extracts
# again, and sign-off extracts on its own, so both margins cover that difference (up to 50 ps seen on sky130hd).
set ::eco(setup_margin) 0.05
set ::eco(hold_margin) 0.05
set ::eco(max_buffer_percent) 2

# Hold is repaired here only, so the cap allows for every endpoint that the earlier stages left to it. r17's
# global-route stage, with its 0.2 ns hold margin, put about 5,300 delay cells on ctm8.
set ::eco(hold_buffer_percent) 8


# Rounds of antenna repair after the ECO route; from the third on, the remaining nets are split first
set ::eco(antenna_rounds) 4

# Modes timed after the repair, each in its own session. Repair follows MODE only.
set ::eco(report_modes) {func shift}

# Clock balance on the stage's own extraction, ahead of the repair. The targets sit 0.1 ns inside sign-off's
# limits (skew 0.6 ns, insertion 3.5 ns at ss), since sign-off's extraction read up to 0.1 ns more insertion
# than the stage's on r11. The edits aim inside the targets again, since a branch rerouted moves by a few tens
# of ps.
set ::eco(clock_insertion_target) 3.40
set ::eco(clock_skew_target) 0.50
set ::eco(clock_insertion_goal) 3.35
set ::eco(clock_skew_goal) 0.40
# One round: on r14 the second round found no padding to move, and its legalization of no cell stopped the
# stage on an empty move list
set ::eco(clock_rounds) 1

# Padding the tree stage and earlier balances left, which the balance may take out again
set ::eco(clock_padding) {clock_delay_* clock_gdelay_* clock_edelay_*}

# Padding cells and their rise and fall delay at ss (sky130_fd_sc_hd__ss_100C_1v60), input slew 0.30 ns, load 0.006 pF
# (one tree input and a short wire). The 4s15_1 and 4s18_1 delay cells are on the kit's dont_use list.
set ::eco(clock_steps) {
  sky130_fd_sc_hd__clkbuf_2        0.288 0.296
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.433 0.453
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.584 0.617
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.983 0.992
}

# A new clock cell may lie at most this far outside the box spanned by its driver and its load, else the stage
# fails.
set ::eco(clock_max_move) 25.0

# Cells whose sites new clock cells may take
set ::eco(clock_decaps) {sky130_fd_sc_hd__decap_*}

# Slew repair on the stage's extraction, which read the same 55 pins over 0.75 ns as sign-off's on r11. The
# target keeps some 7% below the limit. A new buffer takes the place of decap cells at most this far, in um,
# from a point on the line from the driver to the late pins.
set ::eco(slew_target) 0.70
set ::eco(slew_rounds) 2
set ::eco(slew_buffer) sky130_fd_sc_hd__buf_8
set ::eco(slew_clock_buffer) sky130_fd_sc_hd__clkbuf_16
set ::eco(max_displacement) 50

# The repair's new and resized cells get the decap within this many um of them removed before legalization.
# With the decap left in place, trial r12's legalization moved cells up to 246 um.
set ::eco(decap_clearance) 10

# Trunk shield. Every detailed route and antenna repair of this stage runs first with the clock trunk held out of
# the router's reach: each routed trunk net gives up its pins, its guides and its wiring for the route, and routing
# obstructions take the place of its wires and vias, so that the router routes round them and can neither rip
# nor reroute the trunk. Without it, on r26's routing (tree trial t2), the clock slew step's first route ripped
# up the four trunk nets where the slew buffers' new root nets crossed them, left clock_trunk_0_net open at its
# driver, and its antenna round routed clock_trunk_end_2_net to 3,820 um from 1,607 um, 0.27 ns later on a third
# of the root buffers. Holding the nets as special wiring instead made the router abort after the route (r27).
# Markers that the held trunk leaves are routed again with the trunk given back, which moves it only where those
# markers lie. A trunk net without wiring (one that the open-net repair unrouted) is left to the router.
set ::eco(trunk_shield_iterations) 20
# The stage fails when a trunk net's routed length after a route grows by more than this share of its length
# before
set ::eco(trunk_length_tolerance) 0.02

# Routed length in um of a net's wiring, from its wire segments
proc trunk_wire_length {wire} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin $wire
  set length 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set length [expr {$length + max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return [expr {double($length) / $dbu}]
}

proc trunk_lengths {} {
  set lengths [dict create]
  foreach item [trunk_nets] {
    set wire [[[ord::get_db_block] findNet [lindex $item 0]] getWire]
    dict set lengths [lindex $item 0] [expr {$wire eq "NULL" ? 0.0 : [trunk_wire_length $wire]}]
  }
  return $lengths
}

proc trunk_shield_on {} {
  set block [ord::get_db_block]
  set ::trunk_shield {}
  set open {}
  foreach item [trunk_nets] {
    set name [lindex $item 0]
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend open $name
      continue
    }
    if {[llength [$net getBTerms]]} {
      flow_fail "trunk shield: $name reaches a block pin"
    }
    set obstructions {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    set wires 0
    set vias 0
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            flow_fail "trunk shield: a via of $name has no definition"
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
          incr vias
        } else {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
          incr wires
        }
      }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    if {$wires == 0} {
      flow_fail "trunk shield: $name has wiring but no wire shape"
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set counts [list [$wire length] [$wire count]]
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend ::trunk_shield [list $name $wire $counts $iterms $guides $obstructions $wires $vias]
  }
  puts "trunk shield: [join [lmap item $::trunk_shield {format "%s %d pins %d wires %d vias" [lindex $item 0] \
    [llength [lindex $item 3]] {*}[lrange $item 6 7]}] {, }] held[expr {[llength $open] ? ", left to the router: $open" : ""}]"
}

proc trunk_shield_off {} {
  set block [ord::get_db_block]
  foreach item $::trunk_shield {
    lassign $item name wire counts iterms guides obstructions
    set net [$block findNet $name]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]]} {
      flow_fail "trunk shield: the router wired held trunk net $name"
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
    if {[list [$wire length] [$wire count]] ne $counts} {
      flow_fail "trunk shield: the wiring of $name changed while it was held"
    }
  }
  puts "trunk shield: [llength $::trunk_shield] trunk nets given back their pins and wiring"
  set ::trunk_shield {}
}

# The antenna repair is held the same way. Its incremental global route after the diodes went on rerouted the
# trunk nets whose pins the shield had given back after the route before, and left three of them without wiring
# (r27, first start).
if {[info commands repair_antennas_unshielded] eq "" && [info commands repair_antennas_keep_spares] ne ""} {
  rename repair_antennas_keep_spares repair_antennas_unshielded
}
if {[info commands repair_antennas_unshielded] ne ""} {
  proc repair_antennas_keep_spares {args} {
    set before [trunk_lengths]
    trunk_shield_on
    set failed [catch {repair_antennas_unshielded {*}$args} message options]
    trunk_shield_off
    if {$failed} {
      return -options $options $message
    }
    dict for {name length} [trunk_lengths] {
      if {$length != [dict get $before $name]} {
        flow_fail [format "trunk shield: the antenna repair changed %s from %.1f to %.1f um" $name [dict get $before $name] \
          $length]
      }
    }
  }
}

# The stage's sessions define route_detail before they source this file; a session that routes nothing may not
if {[info commands route_detail_unshielded] eq "" && [info commands route_detail] ne ""} {
  rename route_detail route_detail_unshielded
}
if {[info commands route_detail_unshielded] ne ""} {
  proc route_detail {label args} {
    set before [trunk_lengths]
    # As route_detail does, with the clock guides lifted while the clock network still reaches every clock net,
    # since a held trunk cuts it
    lift_clock_guides $label
    trunk_shield_on
    set failed [catch {detailed_route {*}$args -droute_end_iter $::eco(trunk_shield_iterations)} message options]
    trunk_shield_off
    if {$failed} {
      return -options $options $message
    }
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} {
      puts "trunk shield: $label left $markers markers with the trunk held, routed again with the trunk given back"
      route_detail_unshielded $label {*}$args
    }
    dict for {name length} [trunk_lengths] {
      set old [dict get $before $name]
      puts [format "trunk shield: %s, %s %.1f um routed, %.1f um before" $label $name $length $old]
      if {$old > 0 && $length > (1.0 + $::eco(trunk_length_tolerance)) * $old} {
        flow_fail [format "trunk shield: %s routed %s to %.1f um from %.1f um" $label $name $length $old]
      }
    }
  }
}
