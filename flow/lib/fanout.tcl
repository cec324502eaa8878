# High-fanout buffering

set ::fanout_count 0

proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc sink_span {sinks} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Halve a list of {iterm x y} along its longer side until each part has at most limit members within span
proc split_by_location {sinks limit {span 0}} {
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && ($span <= 0 || [sink_span $sinks] <= $span))} {
    return [list $sinks]
  }
  lassign [sink_box $sinks] x0 y0 x1 y1
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# Macro outlines grown by their halo, where no buffer may go
proc fanout_keepouts {} {
  set block [ord::get_db_block]
  set halo [expr {int($::settings(macro_halo) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Move a point into the core and out of every keepout, to the nearest free side
proc free_spot {x y keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    foreach move $moves {
      lassign $move distance mx my
      if {$mx >= [$core xMin] && $mx <= [$core xMax] && $my >= [$core yMin] && $my <= [$core yMax]} break
    }
    set x $mx
    set y $my
  }
  return [list $x $y]
}

# Put a buffer at a free spot near x y on net, and move the sink pins to its output
proc fanout_buffer {net master x y sinks keepouts} {
  set block [ord::get_db_block]
  lassign [free_spot $x $y $keepouts] x y
  while {[$block findInst fanout_buffer_$::fanout_count] ne "NULL"} { incr ::fanout_count }
  set buffer [odb::dbInst_create $block $master fanout_buffer_$::fanout_count]
  set output [odb::dbNet_create $block fanout_net_$::fanout_count]
  incr ::fanout_count
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  return [list [$buffer findITerm A] $x $y]
}

# Build buffer levels under a driver at root_x root_y until it sees at most limit sinks within span, which doubles
# on the trunk levels since those drive few, stronger buffers. Sinks too
# sparse to group within span are grouped by count, and a compact group far from the driver gets a repeater
# toward it. Where a repeater would gain little, the long wire is left to repair_design.
proc buffer_tree {net root_x root_y sinks limit leaf_span leaf_cell trunk_cell keepouts} {
  set leaf [[ord::get_db] findMaster $leaf_cell]
  set trunk [[ord::get_db] findMaster $trunk_cell]
  if {$leaf eq "NULL" || $trunk eq "NULL"} { flow_fail "fanout: no master $leaf_cell or $trunk_cell" }
  set root [list root $root_x $root_y]
  set buffers 0
  for {set level 0} {1} {incr level} {
    set span [expr {$leaf_span << min($level, 1)}]
    if {[llength $sinks] <= $limit && [sink_span [concat $sinks [list $root]]] <= $span} break
    if {$level >= 64} { flow_fail "fanout: [$net getName] needs more than 64 buffer levels" }
    set master [expr {$level ? $trunk : $leaf}]
    set clusters [split_by_location $sinks $limit $span]
    if {[llength $sinks] > 1 && [llength $clusters] >= [llength $sinks]} {
      set clusters [split_by_location $sinks $limit]
    }
    set next {}
    if {[llength $clusters] == 1} {
      lassign [sink_box $sinks] x0 y0 x1 y1
      set x [expr {min(max($root_x, $x0), $x1)}]
      set y [expr {min(max($root_y, $y0), $y1)}]
      set budget [expr {max($span - [sink_span $sinks], $span / 2)}]
      set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
      set step [expr {$distance > 0 ? min(1.0, double($budget) / $distance) : 0.0}]
      lassign [free_spot [expr {int($x + $step * ($root_x - $x))}] [expr {int($y + $step * ($root_y - $y))}] \
        $keepouts] x1 y1
      if {abs($root_x - $x1) + abs($root_y - $y1) > $distance - $span / 4} break
      lappend next [fanout_buffer $net $master $x1 $y1 $sinks $keepouts]
    } else {
      foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
        lappend next [fanout_buffer $net $master $x $y $cluster $keepouts]
      }
    }
    incr buffers [llength $next]
    set sinks $next
  }
  return $buffers
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return {} }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Give every wide non-clock net a placed buffer tree. Input ports get one buffer beside the pin on top, which
# buffer_ports cannot add to a port under case analysis, and repair_design leaves constant nets alone.
proc buffer_fanout {threshold cluster_size buffer_cell {trunk_cell ""} {span_um 0}} {
  set block [ord::get_db_block]
  if {$trunk_cell eq ""} { set trunk_cell $buffer_cell }
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  if {$span <= 0} { set span [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}] }
  set keepouts [fanout_keepouts]
  set master [[ord::get_db] findMaster $buffer_cell]
  set nets 0
  set buffers 0

  # Trees under the input ports
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sinks [net_sinks $net]
    set box [$bterm getBBox]
    set pin [list pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![llength $sinks] || ([llength $sinks] <= $cluster_size && [sink_span [concat $sinks [list $pin]]] <= $span)} continue
    lassign $pin - x y
    set added [buffer_tree $net $x $y $sinks $cluster_size $span $buffer_cell $trunk_cell $keepouts]
    set sinks [net_sinks $net]
    fanout_buffer $net $master $x $y $sinks $keepouts
    puts "fanout: port [$bterm getName] with [expr {$added + 1}] buffers"
    incr buffers [expr {$added + 1}]
    incr nets
  }

  # Trees under cell outputs
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $threshold || [llength [$net getBTerms]]} continue
    set sinks [net_sinks $net]
    if {[llength $sinks] <= $threshold} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set added [buffer_tree $net $x $y $sinks $cluster_size $span $buffer_cell $trunk_cell $keepouts]
    puts "fanout: [$net getName] with $added buffers"
    incr buffers $added
    incr nets
  }
  global_connect
  puts "fanout: $buffers buffers on $nets nets"
}

# Give every macro output whose loads lie beyond reach a buffer just outside the macro's halo, since the
# router's detours around the macro and antenna diodes can take a near load past the pin's small limit.
proc buffer_macro_outputs {reach_um buffer_cell} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { flow_fail "fanout: no master $buffer_cell" }
  set keepouts [fanout_keepouts]
  set pins 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      incr pins
      lassign [$iterm getAvgXY] found x y
      set sinks [net_sinks $net]
      if {![llength $sinks]} continue
      set far [tcl::mathfunc::max {*}[lmap sink $sinks {expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}}]]
      if {$far <= $reach && ![llength [$net getBTerms]]} continue
      fanout_buffer $net $master $x $y $sinks $keepouts
      incr buffers
    }
  }
  if {!$pins} { flow_fail "fanout: no macro output pin found" }
  puts "fanout: $buffers buffers on $pins macro outputs"
}

# Distance from each macro output pin to its nearest load, {distance pin load} sorted longest first
proc macro_output_reach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set sinks [net_sinks $net]
      if {![llength $sinks]} continue
      lassign [$iterm getAvgXY] found x y
      set nearest {}
      foreach sink $sinks {
        set distance [expr {(abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)) / double($dbu)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set load [lindex $sink 0]
          set nearest [list $distance [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      lappend pins [list [lindex $nearest 0] [$inst getName]/[[$iterm getMTerm] getName] [lindex $nearest 1]]
    }
  }
  return [lsort -real -decreasing -index 0 $pins]
}

# Every macro output with loads must have its first buffer or register within reach of the pin
proc check_macro_output_reach {reach_um} {
  set pins [macro_output_reach]
  if {![llength $pins]} { flow_fail "macro output reach: no macro output pin with loads" }
  set far [lmap pin $pins {if {[lindex $pin 0] > $reach_um} {set pin} else continue}]
  foreach pin [lrange $pins 0 4] {
    puts [format "macro output reach: %6.1f um %s to %s" {*}$pin]
  }
  if {[llength $far]} {
    flow_fail "macro output reach: [llength $far] of [llength $pins] pins have no load within $reach_um um"
  }
  puts [format "macro output reach: %d pins, nearest load at most %.1f um, within %s um" [llength $pins] \
    [lindex $pins 0 0] $reach_um]
}

# Give every buffer that drives a long net a strong master. repair_design spaces its repeaters for slew and keeps
# the weak masters that meet it: in r22 a buf_2 drove 663 um of ctm8's read address in 0.76 ns on the placement
# estimate, and slot 7's chain of twelve buffers lost 6.397 ns. A weak buffer that feeds a strong one across a
# short branch costs as much (0.45 to 0.58 ns each in trial t-s1), so it is sized too.
proc size_long_wire_buffers {span_um cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { flow_fail "size buffers: no master $cell" }
  set strength [regsub {.*_} $cell ""]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set weak {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] -> size]} continue
    if {$size >= $strength} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend weak [list $inst $net]
  }

  # Size the long-wire buffers, then the weak buffers that drive one of them
  set long {}
  foreach item $weak {
    lassign $item inst net
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $span} {
      lappend long $inst
      set is_long([$inst getName]) 1
    }
  }
  set feeding {}
  foreach item $weak {
    lassign $item inst net
    if {[info exists is_long([$inst getName])]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [info exists is_long([[$iterm getInst] getName])]} {
        lappend feeding $inst
        break
      }
    }
  }
  foreach inst [concat $long $feeding] {
    $inst swapMaster $master
  }
  puts "size buffers: [llength $long] buffers driving more than $span_um um and [llength $feeding] buffers driving them\
    given $cell"
}
