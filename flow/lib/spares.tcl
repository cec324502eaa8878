# Spare cell clusters

# Kinds of a cluster: name part, master and count
set ::spare_kinds {
  sdfrtp sky130_fd_sc_hd__sdfrtp_1  2
  conb   sky130_fd_sc_hd__conb_1    1
  mux2   sky130_fd_sc_hd__mux2_1    1
  nand2  sky130_fd_sc_hd__nand2_1   2
  nor2   sky130_fd_sc_hd__nor2_1    2
  inv    sky130_fd_sc_hd__inv_1     2
  a21oi  sky130_fd_sc_hd__a21oi_1   1
  o21ai  sky130_fd_sc_hd__o21ai_1   1
  xor2   sky130_fd_sc_hd__xor2_1    1
  buf    sky130_fd_sc_hd__buf_4     1
  diode  sky130_fd_sc_hd__diode_2   2
}

# Tie net of each kind's inputs. Reset pins go high and the scan enable low whatever the kind; the gates are split
# between the two nets so that neither output of the tie cell drives most of the cluster.
set ::spare_ties {sdfrtp lo mux2 lo nand2 hi nor2 lo inv hi a21oi hi o21ai hi xor2 lo buf lo}
set ::spare_pin_ties {RESET_B hi SCE lo}

proc spare_name {cluster kind index} {
  return spare_${cluster}_${kind}_$index
}

proc spare_insts {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {set inst} else continue
  }]
}

# Free intervals of every row, by row origin y: row segments less fixed cells, macros with their halo and
# placement blockages
proc spare_free_rows {{soft_blocked 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int($::settings(macro_halo) * $dbu)}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {!$soft_blocked && [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::spare_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[dict keys $rows]]
  set cuts [dict create]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set y [expr {$base + max(0, ($y0 - $base) / $::spare_height) * $::spare_height}]
    for {} {$y < $y1} {incr y $::spare_height} {
      if {$y + $::spare_height > $y0} {
        dict lappend cuts $y [list $x0 $x1]
      }
    }
  }
  set ::spare_rows [dict create]
  dict for {y segments} $rows {
    dict set ::spare_rows $y [spare_cut $segments [expr {[dict exists $cuts $y] ? [dict get $cuts $y] : {}}]]
  }
}

# Cut intervals out of row segments {x0 x1 orient site}
proc spare_cut {segments cuts} {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set kept {}
    foreach segment $segments {
      lassign $segment x0 x1 orient site
      if {$c1 <= $x0 || $c0 >= $x1} {
        lappend kept $segment
        continue
      }
      if {$c0 > $x0} { lappend kept [list $x0 $c0 $orient $site] }
      if {$c1 < $x1} { lappend kept [list $c1 $x1 $orient $site] }
    }
    set segments $kept
  }
  return $segments
}

# Site-aligned x nearest a target centre where a width fits in a row, with its distance: {x orient distance}
proc spare_slot {y width target} {
  set best {}
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment x0 x1 orient site
    if {$x1 - $x0 < $width} continue
    set x [expr {max($x0, min($x1 - $width, $target - $width / 2))}]
    set x [expr {$x - ($x % $site)}]
    if {$x < $x0} { incr x $site }
    if {$x + $width > $x1} continue
    set distance [expr {abs($x + $width / 2 - $target)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $x $orient $distance]
    }
  }
  return $best
}

proc spare_width {masters} {
  return [tcl::mathop::+ {*}[lmap master $masters {[[ord::get_db] findMaster $master] getWidth}]]
}

# Best place of a cluster near a point: the flip-flop row and the gate row beside it, {y_ff x_ff orient_ff y_gate
# x_gate orient_gate distance}, or nothing within reach
proc spare_site {x y reach flop_width gate_width} {
  set best {}
  foreach row_y [dict keys $::spare_rows] {
    set dy [expr {abs($row_y + $::spare_height / 2 - $y)}]
    if {$dy > $reach} continue
    set flops [spare_slot $row_y $flop_width $x]
    if {![llength $flops]} continue
    set distance [expr {hypot($dy, [lindex $flops 2])}]
    if {$distance > $reach || ([llength $best] && $distance >= [lindex $best 6])} continue
    foreach gate_y [list [expr {$row_y + $::spare_height}] [expr {$row_y - $::spare_height}]] {
      if {![dict exists $::spare_rows $gate_y]} continue
      set gates [spare_slot $gate_y $gate_width [expr {[lindex $flops 0] + $flop_width / 2}]]
      if {![llength $gates] || [lindex $gates 2] > $flop_width} continue
      set best [list $row_y [lindex $flops 0] [lindex $flops 1] $gate_y [lindex $gates 0] [lindex $gates 1] $distance]
      break
    }
  }
  return $best
}

# Place a row of masters abutting from x, fixed, and take their span out of the row
proc spare_row {cluster items y x orient} {
  set block [ord::get_db_block]
  set start $x
  foreach item $items {
    lassign $item kind index master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [spare_name $cluster $kind $index]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  dict set ::spare_rows $y [spare_cut [dict get $::spare_rows $y] [list [list $start $x]]]
}

# Tie a cluster's inputs, hang its flip-flops on the clock port and hold the cells and tie nets
proc spare_connect {cluster clock_net} {
  set block [ord::get_db_block]
  set tie [$block findInst [spare_name $cluster conb 0]]
  foreach level {lo hi} pin {LO HI} {
    set net($level) [odb::dbNet_create $block spare_${cluster}_$level]
    [$tie findITerm $pin] connect $net($level)
  }
  foreach {kind master count} $::spare_kinds {
    if {$kind in {conb diode}} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [$block findInst [spare_name $cluster $kind $index]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          set name [$mterm getName]
          set level [expr {[dict exists $::spare_pin_ties $name] ? [dict get $::spare_pin_ties $name] : [dict get $::spare_ties $kind]}]
          $iterm connect $net($level)
        }
      }
    }
  }
  foreach level {lo hi} {
    $net($level) setDoNotTouch 1
  }
}

# Hold the spare gates against repair, or free them for the clock tree, which moves the flip-flops' clock pins onto
# leaves. The flip-flops stay free, because the ECO stage's clock steps move load pins of leaf nets to new
# buffers, which the database refuses on a held cell.
proc spares_hold {{held 1}} {
  set count 0
  foreach inst [spare_insts] {
    if {[string match spare_*_sdfrtp_* [$inst getName]]} continue
    $inst setDoNotTouch $held
    incr count
  }
  puts "spares: $count cells [expr {$held ? "held" : "freed"}]"
}

# Lay clusters on a grid over the rows, starting south-west, each at the free place nearest its grid point within
# half a pitch; a point with no place or with a cluster that near already is dropped
proc place_spare_clusters {clock_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {int($::settings(spare_pitch) * $dbu)}]
  set reach [expr {$pitch / 2}]
  lassign $::settings(spare_origin) origin_x origin_y
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} { flow_fail "spares: clock port $clock_port has no net" }

  set flop_items {}
  set gate_items {}
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      if {$kind eq "sdfrtp"} {
        lappend flop_items [list $kind $index $master]
      } elseif {$kind ne "conb"} {
        lappend gate_items [list $kind $index $master]
      }
    }
  }
  set conb [lsearch -inline -index 0 [lmap {kind master count} $::spare_kinds {list $kind 0 $master}] conb]
  set flop_items [list [lindex $flop_items 0] $conb [lindex $flop_items 1]]
  set flop_width [spare_width [lmap item $flop_items {lindex $item 2}]]
  set gate_width [spare_width [lmap item $gate_items {lindex $item 2}]]

  spare_free_rows
  set clusters {}
  for {set y [expr {[$core yMin] + int($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + int($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
      set site [spare_site $x $y $reach $flop_width $gate_width]
      if {![llength $site]} continue
      lassign $site flop_y flop_x flop_orient gate_y gate_x gate_orient
      set centre_x [expr {$flop_x + $flop_width / 2}]
      set centre_y [expr {$flop_y + $::spare_height / 2}]
      set crowded 0
      foreach other $clusters {
        if {hypot([lindex $other 1] - $centre_x, [lindex $other 2] - $centre_y) < $reach} { set crowded 1 }
      }
      if {$crowded} continue
      set cluster [llength $clusters]
      spare_row $cluster $flop_items $flop_y $flop_x $flop_orient
      spare_row $cluster $gate_items $gate_y $gate_x $gate_orient
      spare_connect $cluster $clock_net
      lappend clusters [list $cluster $centre_x $centre_y]
    }
  }
  if {![llength $clusters]} { flow_fail "spares: no cluster placed" }

  # Add a cluster beside each register that the grid leaves beyond spare_fill_reach, in the channels' soft
  # blockages too. A grid point that falls on a macro moves or drops out, and with the r23 table ctm's
  # u_combiner.p0_addr[9] was placed in the 60 um gap between the table and the gain RAM, 166.4 um from the
  # nearest cluster once legalized.
  set limit [expr {$::settings(spare_fill_reach) * $dbu}]
  set filled 0
  spare_free_rows 0
  foreach inst [$block getInsts] {
    if {![string match *__*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [tcl::mathfunc::min {*}[lmap other $clusters {expr {hypot([lindex $other 1] - $x, [lindex $other 2] - $y)}}]]
    if {$nearest <= $limit} continue
    set site [spare_site $x $y $limit $flop_width $gate_width]
    if {![llength $site]} {
      flow_fail [format "spares: no free place for a cluster within %.1f um of %s at %.1f, %.1f um" \
        $::settings(spare_fill_reach) [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $site flop_y flop_x flop_orient gate_y gate_x gate_orient
    set cluster [llength $clusters]
    spare_row $cluster $flop_items $flop_y $flop_x $flop_orient
    spare_row $cluster $gate_items $gate_y $gate_x $gate_orient
    spare_connect $cluster $clock_net
    lappend clusters [list $cluster [expr {$flop_x + $flop_width / 2}] [expr {$flop_y + $::spare_height / 2}]]
    puts [format "spares: cluster %d added beside %s, %.1f um from the grid's nearest" $cluster [$inst getName] \
      [expr {$nearest / double($dbu)}]]
    incr filled
  }

  # Connect the supplies before the hold, since global_connect passes over held cells
  global_connect
  spares_hold

  # Write the clusters for the stage's report
  set area 0.0
  foreach inst [spare_insts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set stream [open [flow_env BUILD]/reports/spares.txt w]
  puts $stream "# Generated by flow/lib/spares.tcl"
  puts $stream "cluster x_um y_um"
  foreach item $clusters {
    lassign $item cluster x y
    puts $stream [format "%d %.2f %.2f" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $stream
  set ::spare_clusters $clusters
  puts [format "spares: %d clusters at %.1f um pitch, %d of them added, %d cells, %.1f um2" [llength $clusters] \
    $::settings(spare_pitch) $filled [llength [spare_insts]] $area]
}

# Every flip-flop other than a spare within reach of a cluster's centre, the mean of its cells' centres, after
# legalization
proc check_spare_reach {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [dict create]
  foreach inst [spare_insts] {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend members $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {![dict size $members]} { flow_fail "spares: no cluster in the block" }
  set centres [lmap {cluster points} $members {
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  }]
  set worst 0.0
  set worst_name ""
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match *__*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}}]]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  set worst [expr {$worst / $dbu}]
  puts [format "spares: %d registers, worst %.1f um from a cluster (%s), reach %.1f um" $registers $worst $worst_name $reach_um]
  if {$worst > $reach_um} {
    flow_fail [format "spares: %s is %.1f um from the nearest cluster, over %.1f um" $worst_name $worst $reach_um]
  }
}

# Fix the spare flip-flops again. OpenROAD's antenna repair, when it puts a diode beside a pin, sets the cells
# around the diode back to PLACED after its legalization, fixed ones too: in run r22 that left 22 spare
# flip-flops of ctm and 16 of ctm8 PLACED on the spare leaves' long nets. Every later legalization locks the
# placed cells, so they stay where the spare placement put them; this holds each to its place beside its
# cluster's tie cell (flip-flop 0 ends where the tie cell begins, flip-flop 1 begins where it ends, same row and
# orientation) and stops if one stands elsewhere.
proc refix_spare_flops {} {
  set block [ord::get_db_block]
  set refixed 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_sdfrtp_([01])$} $name -> cluster index]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set tie [$block findInst spare_${cluster}_conb_0]
    if {$tie eq "NULL"} {
      lappend faults "$name has no tie cell spare_${cluster}_conb_0"
      continue
    }
    set box [$inst getBBox]
    set tie_box [$tie getBBox]
    set abuts [expr {$index == 0 ? [$box xMax] == [$tie_box xMin] : [$box xMin] == [$tie_box xMax]}]
    if {!$abuts || [$box yMin] != [$tie_box yMin] || [$inst getOrient] ne [$tie getOrient]} {
      lappend faults "$name is [$inst getPlacementStatus] at [$inst getLocation] [$inst getOrient],\
        off its place beside [$tie getName] at [$tie getLocation] [$tie getOrient]"
      continue
    }
    $inst setPlacementStatus FIRM
    incr refixed
  }
  if {[llength $faults]} {
    flow_fail "spares: [llength $faults] spare flip-flops moved off their places: [join $faults {; }]"
  }
  puts "spares: $refixed spare flip-flops fixed again at their places beside their tie cells"
}

# Repair antennas, then fix the spare flip-flops that the repair set back to PLACED
proc repair_antennas_keep_spares {args} {
  # The spare clusters' tie nets are held against the design repairs, and repair_antennas stops on a held net
  # (ODB-0373) when it gives one a diode: in trial t-g3 spare_104_hi, a cluster in the gap between the tables.
  # A diode on a tie net leaves the cluster as it is, so the nets are freed for the repair and held again.
  set held [lmap net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || ![string match spare_* [$net getName]]} continue
    set net
  }]
  foreach net $held { $net setDoNotTouch 0 }
  set failed [catch {repair_antennas {*}$args} result options]
  foreach net $held { $net setDoNotTouch 1 }
  if {$failed} {
    return -options $options $result
  }
  refix_spare_flops
}
