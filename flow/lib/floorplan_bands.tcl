# Banded floorplan of a matcher block: rows A (slots 0 to 3), T (the two tables) and B (slots 4 on) between four
# channels, and a west column. Sourced by a block's floorplan file, which then places its pins with
# place_pin_group and calls floorplan_bands_finish for taps and the floorplan report. The block's setup gives the
# outline, bands and macro masters.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan-inserted netlist
set instance_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set instance_area [expr {$instance_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# Keep the outline fixed at RTL freeze: a 3:2 die whose core held the frozen netlist at 46% utilization. The
# core is inset by the ring margin rounded up to whole sites and rows.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::settings(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($::settings(core_margin) / $row_height) * $row_height}]
set die_width $::settings(die_width)
set die_height $::settings(die_height)
initialize_floorplan -site $::tech(site) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
tech_tracks

# The outline that the rule gives for this netlist: a 3:2 die whose core, inset by the margins, holds the
# instances at the starting utilization, its height on a 0.01 um step so that both sides lie on the 0.005 um grid
set rule_core [expr {$instance_area / $::settings(utilization)}]
set rule_b [expr {2.0 * $margin_x + $::settings(aspect) * 2.0 * $margin_y}]
set rule_c [expr {4.0 * $margin_x * $margin_y - $rule_core}]
set rule_height [expr {ceil((($rule_b + sqrt($rule_b * $rule_b - 4.0 * $::settings(aspect) * $rule_c)) / (2.0 * $::settings(aspect))) * 100.0) / 100.0}]
puts [format "outline rule: die %.3f x %.3f um for %.0f um2 of instances at %.0f%%" \
  [expr {$::settings(aspect) * $rule_height}] $rule_height $instance_area [expr {100.0 * $::settings(utilization)}]]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, instances %.0f um2 (macros %.0f), utilization %.2f%%" \
  $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $instance_area $macro_area [expr {100.0 * $instance_area / $core_area}]]

# Find the macros: buffer slots by the index in their names, the two tables by master
set slots {}
set extrapolation_table ""
set gain_table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::settings(buffer_macro)} {
    if {![regexp {slot[^0-9/]*([0-9]+)} [$inst getName] -> slot]} {
      utl::error FLW 30 "cannot read a slot index from [$inst getName]"
    }
    lappend slots [list $slot $inst]
  } elseif {$master eq $::settings(extrapolation_macro)} {
    set extrapolation_table $inst
  } elseif {$master eq $::settings(gain_macro)} {
    set gain_table $inst
  }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] != $::settings(nslot) || $extrapolation_table eq "" || $gain_table eq ""} {
  utl::error FLW 31 "found [llength $slots] buffer macros for NSLOT $::settings(nslot), extrapolation table '$extrapolation_table', gain table '$gain_table'"
}
set row_a {}
set row_b {}
foreach item $slots {
  if {[lindex $item 0] < 4} {
    lappend row_a [lindex $item 1]
  } else {
    lappend row_b [lindex $item 1]
  }
}
set row_t [list $extrapolation_table $gain_table]

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

# Share the spare height among the four channels in proportion to their nominal widths
set height_a [macro_height [lindex $row_a 0]]
set height_b $height_a
set height_t [tcl::mathfunc::max [macro_height $extrapolation_table] [macro_height $gain_table]]
set channels [list $::settings(channel_outer) $::settings(channel_inner) $::settings(channel_inner) $::settings(channel_outer)]
set channel_sum [tcl::mathop::+ {*}$channels]
set spare [expr {($core_y1 - $core_y0) - $height_a - $height_t - $height_b}]
if {$spare < $channel_sum} {
  utl::error FLW 32 [format "bands do not fit: %.1f um of channels needed, %.1f um left" $channel_sum $spare]
}
lassign [lmap channel $channels {expr {$channel * $spare / $channel_sum}}] channel_0 channel_a channel_b channel_3

# Snap a macro's top edge to the nearest height that routes to its pins
proc snapped_bottom {bottom height} {
  set pitch $::settings(macro_top_pitch)
  set offset $::settings(macro_top_offset)
  set top [expr {round(($bottom + $height - $offset) / $pitch) * $pitch + $offset}]
  return [expr {round(($top - $height) * 1000.0) / 1000.0}]
}

# Give the west column what the longest row leaves, up to its nominal width
set row_length 0.0
foreach members [list $row_a $row_t $row_b] {
  set length [expr {[tcl::mathop::+ {*}[lmap inst $members {macro_width $inst}]] + ([llength $members] - 1) * $::settings(macro_spacing)}]
  set row_length [expr {max($row_length, $length)}]
}
set west_column [expr {min($::settings(west_column), $core_x1 - $core_x0 - $row_length - $::settings(east_gap_min))}]
if {$west_column < $::settings(west_column_min)} {
  utl::error FLW 36 [format "bands do not fit: rows of %.1f um leave a west column of %.1f um, %.1f needed" \
    $row_length $west_column $::settings(west_column_min)]
}

# Place each row west to east from the west column, macros a spacing apart
set x_start [expr {$core_x0 + $west_column}]
set rows [list \
  [list A $row_a R0 [expr {$core_y0 + $channel_0}]] \
  [list T $row_t R0 [expr {$core_y0 + $channel_0 + $height_a + $channel_a}]] \
  [list B $row_b MX [expr {$core_y1 - $channel_3 - $height_b}]]]
set gaps {}
foreach row $rows {
  lassign $row name members orientation bottom
  set x $x_start
  foreach inst $members {
    set x [expr {round($x / $site_width) * $site_width}]
    set y [snapped_bottom $bottom [macro_height $inst]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "row %s: %s %s at (%.3f, %.3f)" $name [$inst getName] $orientation $x $y]
    set x [expr {$x + [macro_width $inst] + $::settings(macro_spacing)}]
  }
  set row_end [expr {$x - $::settings(macro_spacing)}]
  set east_gap [expr {$core_x1 - $row_end}]
  if {$east_gap < $::settings(east_gap_min) && $name ne "T"} {
    utl::error FLW 33 [format "row %s ends %.1f um from the east edge, %.1f needed" $name $east_gap $::settings(east_gap_min)]
  }
  lappend gaps [list $name $members]
  puts [format "row %s: %.1f to %.1f um wide, %.1f um to the east edge" $name $x_start $row_end $east_gap]
}
puts [format "bands: C0 %.1f, A %.1f, CA %.1f, T %.1f, CB %.1f, B %.1f, C3 %.1f um; west column %.1f um" \
  $channel_0 $height_a $channel_a $height_t $channel_b $height_b $channel_3 $west_column]

# Keep logic out of the gaps between macros and their mouths, and out of a spacing east of rows A and B
set halo_dbu [expr {int($::settings(macro_halo) * $dbu)}]
set blockages 0
foreach item $gaps {
  lassign $item name members
  set boxes [lmap inst $members {$inst getBBox}]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set edges {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend edges [list [[lindex $boxes [expr {$i - 1}]] xMax] [[lindex $boxes $i] xMin]]
  }
  if {$name ne "T"} {
    set east [[lindex $boxes end] xMax]
    lappend edges [list $east [expr {min([$core xMax], $east + int($::settings(macro_spacing) * $dbu))}]]
  }
  foreach edge $edges {
    lassign $edge x0 x1
    set blockage [odb::dbBlockage_create $block $x0 [expr {$y0 - $halo_dbu}] $x1 [expr {$y1 + $halo_dbu}]]
    $blockage setSoft
    incr blockages
  }
}
puts "blockages: $blockages soft blockages over the macro gaps"

# Spread a group of pins evenly along one edge, in bus order, on the layer's tracks
proc place_pin_group {patterns layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name
  }]]
  if {[llength $names] == 0} {
    utl::error FLW 34 "no port matches $patterns"
  }
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  if {$edge in {west east}} {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }
  set die [$block getDieArea]
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set target [expr {int(($from + $index * $step) * $dbu)}]
    set track [lindex $grid 0]
    foreach position $grid {
      if {abs($position - $target) < abs($track - $target)} {
        set track $position
      }
    }
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  {set location [list [expr {double([$die xMin]) / $dbu}] $along]; set size {1.0 0.3}}
      east  {set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size {1.0 0.3}}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]; set size {0.28 1.0}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d %s on the %s edge, %.1f to %.1f um" [llength $names] $patterns $edge $from $to]
}

# Taps and the floorplan report, after the block has placed its pins
proc floorplan_bands_finish {} {
  uplevel #0 {
    # Taps, with no row left too short for one beside a macro
    tapcell -tapcell_master $::tech(tap_cell) -distance $::tech(tap_distance) \
      -halo_width_x $::settings(macro_halo) -halo_width_y $::settings(macro_halo) -row_min_width $::settings(min_row_segment)

    # Record the outline for the floorplan check
    set report [open [flow_env BUILD]/reports/floorplan.json w]
    puts $report [format {{
      "die_width_um": %.3f, "die_height_um": %.3f,
      "core": [%.3f, %.3f, %.3f, %.3f],
      "instance_area_um2": %.3f, "macro_area_um2": %.3f, "utilization": %.5f, "utilization_target": %.3f,
      "nslot": %d, "west_column_um": %.1f,
      "bands_um": {"C0": %.3f, "A": %.3f, "CA": %.3f, "T": %.3f, "CB": %.3f, "B": %.3f, "C3": %.3f},
      "rows": {"A": [%s], "T": [%s], "B": [%s]}
    }} $die_width $die_height \
      $core_x0 $core_y0 $core_x1 $core_y1 $instance_area $macro_area [expr {$instance_area / $core_area}] $::settings(utilization) \
      $::settings(nslot) $west_column $channel_0 $height_a $channel_a $height_t $channel_b $height_b $channel_3 \
      [join [lmap inst $row_a {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}] ", "] \
      [join [lmap inst $row_t {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}] ", "] \
      [join [lmap inst $row_b {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}] ", "]]
    close $report
  }
}
