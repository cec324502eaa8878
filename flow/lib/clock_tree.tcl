# Clock tree of a matcher block: a trunk of inverters from the clock pin up the west column and east to a root
# at the registers' mean, then root, large, middle and leaf buffers, clock gates with their own drivers and
# leaves, a ring clock tree, and a balance at the slow corner on the placement estimate. Sourced by a block's
# clock file, which sets the ::clock array: ports, cells, levels and the gated-branch rule.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {int($::settings(macro_halo) * $dbu)}]

# Nearest point to a target that lies in the rows, clear of every macro and its halo
proc free_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::clock_keepouts]} {
    set halo [expr {int(($::settings(macro_halo) + 2.0) * [$block getDbUnitsPerMicron])}]
    set ::clock_keepouts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  for {set radius 0} {$radius < 100} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < [$core xMin] || $px > [$core xMax] - $step || $py < [$core yMin] || $py > [$core yMax] - $step} continue
        set clear 1
        foreach box $::clock_keepouts {
          lassign $box x0 y0 x1 y1
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $px $py]
        }
      }
    }
  }
  utl::error FLW 40 "no free point within 1 mm of ($x, $y) in database units"
}

# Split a list of {iterm x y} into parts of at most limit members and at most span in half-perimeter,
# cutting across the longer side in proportion to the number of parts each side needs. Where the buffers
# stand at a given point, the span includes that point, since the net runs from there.
proc split_cluster {items limit span {anchor {}}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  if {[llength $anchor] == 2} {
    lappend xs [lindex $anchor 0]
    lappend ys [lindex $anchor 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    if {$count == 1 || $width + $height <= $span} {
      return [list $items]
    }
    set parts 2
  }
  set item_xs [lmap item $items {lindex $item 1}]
  set item_ys [lmap item $items {lindex $item 2}]
  set item_width [expr {[tcl::mathfunc::max {*}$item_xs] - [tcl::mathfunc::min {*}$item_xs]}]
  set item_height [expr {[tcl::mathfunc::max {*}$item_ys] - [tcl::mathfunc::min {*}$item_ys]}]
  set sorted [lsort -integer -index [expr {$item_width >= $item_height ? 1 : 2}] $items]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $anchor] \
    [split_cluster [lrange $sorted $cut end] $limit $span $anchor]]
}

# Give each cluster of items a buffer at its centre, or at a given point, move the items onto the buffer's
# output, and return the buffers' inputs as the items of the next level
proc buffer_clusters {items master limit span prefix {point {}} {spread {0 0}}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inputs {}
  foreach cluster [split_cluster $items $limit $span $point] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
    if {[llength $point] == 2} {
      lassign $point point_x point_y
      lassign $spread spread_x spread_y
      set x [expr {$point_x + max(-$spread_x, min($spread_x, $x - $point_x))}]
      set y [expr {$point_y + max(-$spread_y, min($spread_y, $y - $point_y))}]
    }
    lassign [free_point $x $y] x y
    set index [incr ::clock_buffers($prefix)]
    set buffer [odb::dbInst_create $block $cell ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

proc hang_on {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Root the tree at the mean position of the registers and SRAM clock pins it reaches, gated ones included.
# The mean falls on a macro near the die's centre, so the root moves to the nearest free row site.
set clock_port [$block findBTerm $::clock(port)]
set clock_net [$clock_port getNet]
set sinks {}
set spare_sinks {}
foreach sink [clock_sinks $clock_net] {
  if {[string match spare_* [[[lindex $sink 0] getInst] getName]]} {
    lappend spare_sinks $sink
  } else {
    lappend sinks $sink
  }
}
set sum_x 0.0
set sum_y 0.0
set reached 0
foreach sink $sinks {
  set gclk [[lindex $sink 0] getInst]
  set gclk [expr {[$gclk findITerm GCLK] eq "NULL" ? "NULL" : [[$gclk findITerm GCLK] getNet]}]
  set below [expr {$gclk eq "NULL" ? [list $sink] : [clock_sinks $gclk]}]
  foreach item $below {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
    incr reached
  }
}
lassign $::clock(root_offset) offset_x offset_y
set root [free_point [expr {int($sum_x / $reached + $offset_x * $dbu)}] [expr {int($sum_y / $reached + $offset_y * $dbu)}]]
puts [format "clock root: %d registers and SRAM pins, mean at (%.1f, %.1f), root at (%.1f, %.1f)" $reached \
  [expr {$sum_x / $reached / $dbu}] [expr {$sum_y / $reached / $dbu}] \
  [expr {[lindex $root 0] / double($dbu)}] [expr {[lindex $root 1] / double($dbu)}]]

# Lay the trunk from the clock pin north up the west column, then east to the root, with a repeater about
# every trunk spacing. The repeaters are clkinv_16 in an even number: an inverter is one stage where a clock
# buffer is two, which took 0.4 ns off the insertion at ss on r06's placement.
set trunk_buffer $::clock(trunk_cell)
set trunk_spacing $::clock(trunk_spacing)
set pin_box [$clock_port getBBox]
set start [free_point [expr {[$pin_box xMax] + $halo}] [$pin_box yMin]]
set corner [list [lindex $start 0] [lindex $root 1]]
set length [expr {abs([lindex $corner 1] - [lindex $start 1]) + abs([lindex $root 0] - [lindex $corner 0])}]
set trunk_um [expr {double($length) / $dbu}]
set segments [expr {2 * max(1, int(round($trunk_um / (2.0 * $trunk_spacing))))}]
puts [format "clock trunk: %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" $trunk_um \
  [expr {[lindex $start 0] / double($dbu)}] [expr {[lindex $start 1] / double($dbu)}] \
  [expr {[lindex $root 0] / double($dbu)}] [expr {[lindex $root 1] / double($dbu)}] $segments]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set driver_net $clock_net
set trunk_nets {}
set rise [expr {abs([lindex $corner 1] - [lindex $start 1])}]
for {set index 0} {$index < $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$index > 0} {
    set along [expr {min($length, $along + int($::clock(trunk_shift) * $dbu))}]
  }
  if {$along <= $rise} {
    set point [list [lindex $start 0] [expr {[lindex $start 1] + ([lindex $corner 1] > [lindex $start 1] ? $along : -$along)}]]
  } else {
    set point [list [expr {[lindex $corner 0] + ([lindex $root 0] > [lindex $corner 0] ? 1 : -1) * ($along - $rise)}] [lindex $corner 1]]
  }
  set point [free_point {*}$point]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_${index}_net]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  lappend trunk_nets $driver_net
  puts [format "clock trunk: %s at (%.1f, %.1f)" [$buffer getName] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

# Share the root buffers among parallel last trunk inverters beside the last one. Each root buffer input is
# 7.5 fF, so some sixty of them load one inverter more than its wire does.
set end_nets [list $driver_net]
set last_input [[$buffer findITerm A] getNet]
for {set end 1} {$end < $::clock(trunk_ends)} {incr end} {
  set parallel [odb::dbInst_create $block $trunk_master clock_trunk_end_$end]
  $parallel setLocation {*}$point
  $parallel setPlacementStatus PLACED
  [$parallel findITerm A] connect $last_input
  set end_net [odb::dbNet_create $block clock_trunk_end_${end}_net]
  $end_net setSigType CLOCK
  [$parallel findITerm Y] connect $end_net
  lappend trunk_nets $end_net
  lappend end_nets $end_net
}

# Sort the sinks into clock gates and the rest (registers and SRAM clock pins)
set gates {}
set free_sinks {}
foreach sink $sinks {
  set inst [[lindex $sink 0] getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  } else {
    lappend free_sinks $sink
  }
}

# Build the levels below the root from the leaves up. The root buffers all stand at the root, so their span
# counts from there. At 900 um without the root, r11's root nets ran up to 1,600 um, and the one of 1,474 um
# read 0.86 ns of slew at ss on sign-off's extraction. At the slow corner a clkbuf_16 stage costs 0.3 to
# 0.5 ns, so the depth, not the wire, sets the insertion delay: ungated registers sit four stages below the
# trunk (root, large, middle, leaf) and gated ones as deep (root, gate, gate driver, gated leaf).
set leaf_buffer $::clock(leaf_cell)
set branch_buffer $::clock(branch_cell)
set delay_buffer $::clock(delay_cell)
set levels $::clock(levels)
foreach {level fanout span} $levels {
  set fanout_of($level) $fanout
  set span_of($level) [expr {$span * $dbu}]
}

# Move each gate to the middle of its registers, size it up, and give it one buffer beside it that drives
# leaves of its own. A record-store entry spreads over some 450 by 240 um, too much wire for the gate alone.
set gate_cell $::clock(gate_cell)
set gate_inputs {}
set direct_gates 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks [clock_sinks $gated_net]
  set x [expr {[tcl::mathop::+ {*}[lmap item $gated_sinks {lindex $item 1}]] / [llength $gated_sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $gated_sinks {lindex $item 2}]] / [llength $gated_sinks]}]
  lassign [free_point $x $y] x y
  $gate setLocation $x $y
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  set gated_leaves [buffer_clusters $gated_sinks $branch_buffer $fanout_of(gated_leaf) $span_of(gated_leaf) clock_gated_leaf]
  if {[llength $gated_leaves] <= $::clock(gate_direct_leaves)} {
    hang_on $gated_leaves $gated_net
    incr direct_gates
  } else {
    hang_on [buffer_clusters $gated_leaves $branch_buffer [llength $gated_leaves] [expr {100000 * $dbu}] clock_gated_driver [list $x $y]] $gated_net
  }
  $gated_net setSigType CLOCK
  lappend gate_inputs [list [$gate findITerm CLK] $x $y]
}

# Gates hang on the root buffers beside the large ones, a stage higher than the middle buffers, because a
# gate and its driver take two stages where an ungated branch takes one.
set items [buffer_clusters $free_sinks $leaf_buffer $fanout_of(leaf) $span_of(leaf) clock_leaf]
set counts [list leaf [llength $items]]

# Hang each spare flip-flop on the nearest ungated leaf. As sinks of the tree, their 240 flip-flops spread over the
# die took 59 leaves of their own and moved ctm8's root 173 um west. A spare flip-flop further than a leaf's span
# from every leaf (in the corner clusters, which no register is near) gets a leaf of its own instead: hung on a
# leaf 560 um away, it was ctm's latest sink on the tree stage's estimate (r21). Such a leaf buffer stands beside
# the nearest buffer of a level above and drives the long wire to its spares itself, so that no net of the
# ordinary tree gets longer. Clustered with the other leaves in r22, the spare leaves stretched middle nets into
# the corners (ctm's latest sink 3.320 ns at ss on the estimate); hung at their spares on the nearest middle
# buffer, they put up to 756 um more wire on a middle net (3.406 ns); beside it, their own wire still made them
# ctm's latest sinks (3.314 ns), which no balance can make earlier. Where the tree has two branch levels below the
# root, they therefore hang beside the nearest buffer of the second, skipping a stage, so that they arrive early
# and the balance pads them like any early branch.
set remote_spares {}
foreach sink $spare_sinks {
  lassign $sink iterm x y
  set nearest ""
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [lindex $item 0]
      set best $distance
    }
  }
  if {$best > $span_of(leaf)} {
    lappend remote_spares $sink
  } else {
    hang_on [list $sink] [[[$nearest getInst] findITerm X] getNet]
  }
}
set spare_leaves {}
if {[llength $remote_spares] > 0} {
  set spare_leaves [buffer_clusters $remote_spares $leaf_buffer $fanout_of(leaf) $span_of(leaf) clock_leaf]
  lappend counts spare_leaf [llength $spare_leaves]
}
puts [format "clock tree: %d spare flip-flops, %d on %d leaves of their own" [llength $spare_sinks] \
  [llength $remote_spares] [llength $spare_leaves]]
set branch_levels [lmap {level fanout span} $levels {if {$level in {leaf gated_leaf root}} continue; set level}]
set spare_level [lindex $branch_levels [expr {min(1, [llength $branch_levels] - 1)}]]
foreach level $branch_levels {
  set items [buffer_clusters $items $branch_buffer $fanout_of($level) $span_of($level) clock_$level]
  lappend counts $level [llength $items]
  if {$level ne $spare_level} continue
  foreach leaf $spare_leaves {
    lassign $leaf iterm x y
    set nearest ""
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [lindex $item 0]
        set best $distance
      }
    }
    set spare_leaf [$iterm getInst]
    $spare_leaf setLocation {*}[free_point {*}[[$nearest getInst] getLocation]]
    hang_on [list $leaf] [[[$nearest getInst] findITerm X] getNet]
    puts [format "clock tree: spare leaf %s beside %s, %.0f um from its spares" [$spare_leaf getName] \
      [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
  }
  set spare_leaves {}
}
if {[llength $spare_leaves]} {
  utl::error FLW 41 "no branch level above the leaves to hang [llength $spare_leaves] spare leaves on"
}
# Spread the root buffers from the root towards their loads, by at most root_spread in x and y. Stacked at one
# point, their nets leaving the cluster filled met3 and met4 there.
set root_spread [lmap value [expr {[info exists ::clock(root_spread)] ? $::clock(root_spread) : {0 0}}] {expr {int($value * $dbu)}}]
set items [buffer_clusters [concat $items $gate_inputs] $branch_buffer $fanout_of(root) $span_of(root) clock_root $root $root_spread]
lappend counts root [llength $items]
set index 0
foreach item $items {
  hang_on [list $item] [lindex $end_nets [expr {$index % [llength $end_nets]}]]
  incr index
}
puts "clock tree: [llength $sinks] sinks, [llength $gates] gates ($direct_gates driving their leaves), $::clock_buffers(clock_gated_leaf) gated leaves, buffers by level: $counts"

# Keep the trunk's long wires at double width and spacing. The root nets stay on the default rule: with it, global
# routing at the root's cluster in the central logic kept overflowing and disabled it net by net (GRT-0273).
create_ndr -name clock_trunk -width *2 -spacing *2
set wide_nets $trunk_nets
foreach net $wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Ring clock: leaves under a few root buffers, and one buffer beside the pin that drives them. The port's
# buf_4 model cannot drive the long wire to the ring node itself (0.97 ns of slew at ss in r11).
set ring_port [$block findBTerm $::clock(ring_port)]
set ring_net [$ring_port getNet]
set ring_sinks [clock_sinks $ring_net]
set ring_leaves [buffer_clusters $ring_sinks $leaf_buffer $fanout_of(leaf) $span_of(leaf) clock_ring_leaf]
set ring_root [buffer_clusters $ring_leaves $branch_buffer 16 $span_of([lindex $branch_levels end]) clock_ring_root]
set pin_box [$ring_port getBBox]
set ring_start [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
hang_on [buffer_clusters $ring_root $branch_buffer [llength $ring_root] [expr {100000 * $dbu}] clock_ring_trunk $ring_start] $ring_net
set ring_xs [concat [lmap item $ring_root {lindex $item 1}] [lindex $ring_start 0]]
set ring_ys [concat [lmap item $ring_root {lindex $item 2}] [lindex $ring_start 1]]
set ring_trunk_um [expr {([tcl::mathfunc::max {*}$ring_xs] - [tcl::mathfunc::min {*}$ring_xs] \
  + [tcl::mathfunc::max {*}$ring_ys] - [tcl::mathfunc::min {*}$ring_ys]) / double($dbu)}]
puts [format "clock tree: %s, %d sinks, %d leaves, %d root buffers, clock_ring_trunk_1 at (%.1f, %.1f), %.0f um to the root buffers" \
  $::clock(ring_port) [llength $ring_sinks] [llength $ring_leaves] [llength $ring_root] \
  [expr {[lindex $ring_start 0] / double($dbu)}] [expr {[lindex $ring_start 1] / double($dbu)}] $ring_trunk_um]

global_connect

# Latest arrival of the sinks below each clock net on each edge, {rise fall}, from the sink arrivals given
proc latest_below {net arrivals_name} {
  upvar 1 $arrivals_name arrivals
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists arrivals($iterm)]} {
      set arrival $arrivals($iterm)
    } else {
      set output [lmap candidate [[$iterm getInst] getITerms] {if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {set candidate} else continue}]
      if {[llength $output] != 1} continue
      set arrival [latest_below [[lindex $output 0] getNet] arrivals]
    }
    if {$arrival eq {}} continue
    if {$latest eq {}} {
      set latest $arrival
    } else {
      set latest [list [expr {max([lindex $latest 0], [lindex $arrival 0])}] [expr {max([lindex $latest 1], [lindex $arrival 1])}]]
    }
  }
  return $latest
}

# Put a buffer in front of a tree pin, beside its cell
proc delay_stage {iterm master} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set index [incr ::clock_buffers(clock_delay)]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_delay_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set delayed [odb::dbNet_create $block clock_delay_${index}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm X] connect $delayed
  $iterm connect $delayed
}

# Size down the tree buffers that drive a light load. A clkbuf_16 with a few pins on a short net falls up to
# 0.07 ns later than it rises at ss, against about none under a full load, so its branch ends with a fall/rise
# offset unlike the others; a smaller buffer keeps the offset near that of a loaded one.
if {[info exists ::clock(light_cell)]} {
  set light_master [[ord::get_db] findMaster $::clock(light_cell)]
  set sized 0
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(root|large|middle|leaf|gated_driver|gated_leaf)_} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    set pins 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        incr pins
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$pins * $::clock(pin_load) + $span * $::clock(wire_load)}]
    if {$load < $::clock(light_load)} {
      $inst swapMaster $light_master
      incr sized
    }
  }
  puts [format "clock tree: %d buffers below %.0f fF of load sized to %s" $sized [expr {$::clock(light_load) * 1000}] $::clock(light_cell)]
}

# Balance the core clock's branches at the slow corner: from the top level down, put one buffer stage in front
# of every branch whose latest sink is early by more than a stage. A clkbuf_8 in front of a clkbuf_16 costs
# about 0.4 ns at ss, so a smaller threshold pushes the padded branch past the latest one.
set_propagated_clock [all_clocks]
set stage_delay $::clock(stage_delay)
set sink_pins [all_registers -clock_pins]
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {[$inst getMaster] getName} else continue
}]]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $master"]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend sink_pins $pin
    }
  }
}
# A last pass at the leaves with a clkbuf_2, about 0.25 ns at ss, takes the skew down to a finer step
set fine_buffer $::clock(fine_cell)
set fine_delay $::clock(fine_delay)
set passes [list root $delay_buffer $stage_delay]
foreach level [lreverse $branch_levels] { lappend passes $level $delay_buffer $stage_delay }
lappend passes gate $delay_buffer $stage_delay leaf $delay_buffer $stage_delay leaf $fine_buffer $fine_delay
set edges [expr {[info exists ::clock(balance_edges)] ? $::clock(balance_edges) : "rise"}]
set fall_edge [sta::time_sta_ui [lindex [[get_clocks $::clock(port)] waveform] 1]]
foreach {level delay_buffer stage_delay} $passes {
  estimate_parasitics -placement
  array unset arrivals
  set target {0.0 0.0}
  foreach pin $sink_pins {
    set arrival [list [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
    set arrivals([sta::sta_to_db_pin $pin]) $arrival
    if {[get_name [get_property $pin clocks]] eq $::clock(port)} {
      set target [list [expr {max([lindex $target 0], [lindex $arrival 0])}] [expr {max([lindex $target 1], [lindex $arrival 1])}]]
    }
  }
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -glob -- $level {
      gate    {set match [expr {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm GCLK] ne "" && [[$inst findITerm GCLK] getNet] ne "NULL"}]}
      leaf    {set match [expr {[string match clock_leaf_* $name] || [string match clock_gated_leaf_* $name]}]}
      default {set match [string match clock_${level}_* $name]}
    }
    if {!$match} continue
    set output [expr {$level eq "gate" ? "GCLK" : "X"}]
    set input [expr {$level eq "gate" ? "CLK" : "A"}]
    lappend branches [list [$inst findITerm $input] [latest_below [[$inst findITerm $output] getNet] arrivals]]
  }

  # Pad a branch that is early by more than a stage on every balanced edge
  set padded 0
  foreach branch $branches {
    lassign $branch iterm latest
    if {$latest eq {}} continue
    set early 1
    foreach edge $edges {
      set index [lsearch {rise fall} $edge]
      if {[lindex $latest $index] >= [lindex $target $index] - $stage_delay} {
        set early 0
      }
    }
    if {$early} {
      delay_stage $iterm $delay_buffer
      incr padded
    }
  }
  puts [format "clock balance: %s level, %s, latest sink %.3f ns rise, %.3f ns fall, %d of %d branches delayed (%s)" $level \
    $delay_buffer {*}$target $padded [llength $branches] [join $edges " and "]]
}
global_connect
