# Nets across a macro
#
# A macro blocks met1 to met4 over its whole area, so a net with its driver on one side of a macro and sinks on
# the other must go round one of its ends. The placement estimate runs such a net straight over the macro, and
# every stage before the global route times and repairs it on that straight wire. In trial t-g6 on ctm, 107 nets
# crossed the extrapolation table; on run r23 the router took slot 4's net13794 3,030 um round the table where its
# pins lay 522 um apart, and the path lost 2.095 ns from the tree stage to the global route against a margin of
# 1.8 ns. buffer_macro_crossings gives each such net a buffer in a gap at one of the macro's ends, so that the
# estimate and every repair before the global route see the way round, and the router follows the buffer.

# Side of a point against a macro box: N, S, or "" beside or beyond its width
proc macro_side {box x y} {
  lassign $box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1} { return "" }
  if {$y >= $y1} { return N }
  if {$y <= $y0} { return S }
  # A pin of the macro itself lies inside its box, on the edge nearer to it
  return [expr {$y >= ($y0 + $y1) / 2 ? "N" : "S"}]
}

# Crossing points of a macro: the middles of the free gaps at its west and east ends, halfway up it, each with the
# gap's width in DBU and the names of the macros (or the core edge) on its west and east, which name the gap that
# two macros share, the side (-1 west, 1 east) and the macro's edge there, {x y width gap side edge}
proc macro_crossing_points {macro} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$macro getBBox]
  set west [$core xMin]
  set east [$core xMax]
  set west_name "core"
  set east_name "core"
  foreach other [$block getInsts] {
    if {$other eq $macro || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {[$obox xMax] <= [$box xMin] && [$obox xMax] > $west} {
      set west [$obox xMax]
      set west_name [$other getName]
    }
    if {[$obox xMin] >= [$box xMax] && [$obox xMin] < $east} {
      set east [$obox xMin]
      set east_name [$other getName]
    }
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {int(30.0 * [$block getDbUnitsPerMicron])}]
  set points {}
  set width [expr {[$box xMin] - $west}]
  if {$width > 0} { lappend points [list [expr {[$box xMin] - min($width / 2, $reach)}] $y $width [list $west_name [$macro getName]] -1 [$box xMin]] }
  set width [expr {$east - [$box xMax]}]
  if {$width > 0} { lappend points [list [expr {[$box xMax] + min($width / 2, $reach)}] $y $width [list [$macro getName] $east_name] 1 [$box xMax]] }
  return $points
}

# Give every net that crosses a macro a buffer in a gap at one of the macro's ends, driving the sinks beyond it, so
# that the placement estimate and the repairs after it see the way round that the router must take. A net crosses
# when its driver lies north or south of the macro within its width and sinks lie on the other side within it.
# Each net takes the crossing point that adds the least wire, while the gap has room: a gap takes at most
# nets_per_um nets for each um of its width, so the narrow gaps between macros in a row do not overfill.
proc buffer_macro_crossings {max_pins nets_per_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { flow_fail "macro crossings: no master $buffer_cell" }
  set keepouts [fanout_keepouts]
  set total 0
  set room [dict create]
  set taken [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    set box [list [$mbox xMin] [$mbox yMin] [$mbox xMax] [$mbox yMax]]
    set points [macro_crossing_points $macro]
    if {![llength $points]} continue
    # A gap's room is shared by the macros on both its sides
    foreach point $points {
      set gap [lindex $point 3]
      if {![dict exists $room $gap]} {
        dict set room $gap [expr {int([lindex $point 2] * $nets_per_um / $dbu)}]
        dict set taken $gap 0
      }
    }

    # Crossing nets, with the added wire of each way round
    set crossings {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > $max_pins} continue
      set driver ""
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock]} continue
      lassign [$driver getAvgXY] found dx dy
      set from [macro_side $box $dx $dy]
      if {$from eq ""} continue
      set far {}
      foreach iterm $iterms {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set far {}; break }
        lassign [$iterm getAvgXY] found sx sy
        set to [macro_side $box $sx $sy]
        if {$to ne "" && $to ne $from} { lappend far [list $iterm $sx $sy] }
      }
      if {![llength $far]} continue
      set sx [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
      set costs [lmap point $points {
        expr {abs($dx - [lindex $point 0]) + abs($sx - [lindex $point 0]) - abs($dx - $sx)}
      }]
      lappend crossings [list $net $far $costs]
    }

    # Assign the nets that gain most from their better way first
    set crossings [lsort -decreasing -command {apply {{a b} {
      set da [expr {abs([lindex $a 2 0] - [lindex $a 2 end])}]
      set db [expr {abs([lindex $b 2 0] - [lindex $b 2 end])}]
      expr {$da < $db ? -1 : $da > $db ? 1 : 0}
    }}} $crossings]
    set counts [lmap point $points {expr 0}]
    foreach item $crossings {
      lassign $item net far costs
      set order [lsort -integer -indices $costs]
      set choice ""
      foreach index $order {
        set gap [lindex $points $index 3]
        if {[dict get $taken $gap] < [dict get $room $gap]} { set choice $index; break }
      }
      if {$choice eq ""} { set choice [lindex $order 0] }
      dict incr taken [lindex $points $choice 3]
      lset counts $choice [expr {[lindex $counts $choice] + 1}]
      # Spread a gap's buffers over a grid beside the macro's edge, 10 um apart across the gap (at most 80 um of
      # it) and along the edge, alternately above and below its middle. Stacked on one spot, 78 buffers at the
      # table's west end in trial t-g6 crowded the cluster finder there, and its nets went round them.
      lassign [lindex $points $choice] px py width gap direction edge
      set count [expr {[dict get $taken $gap] - 1}]
      set halo [expr {$::settings(macro_halo) * $dbu}]
      set across [expr {max(1, int((min($width - 2 * $halo, 80.0 * $dbu)) / (10.0 * $dbu)))}]
      set column [expr {$count % $across}]
      set row [expr {$count / $across}]
      set px [expr {int($edge + $direction * ($halo + 3.0 * $dbu + $column * 10.0 * $dbu))}]
      set py [expr {int($py + (($row + 1) / 2) * 10.0 * $dbu * ($row % 2 ? 1 : -1))}]
      fanout_buffer $net $master $px $py $far $keepouts
    }
    if {[llength $crossings]} {
      puts [format "macro crossings: %s, %d nets, %s" [$macro getName] [llength $crossings] [join [lmap point $points count $counts {
        format "%d at %.1f um (gap %.1f um, %d of %d taken)" $count [expr {double([lindex $point 0]) / $dbu}] \
          [expr {double([lindex $point 2]) / $dbu}] [dict get $taken [lindex $point 3]] [dict get $room [lindex $point 3]]
      }] ", "]]
    }
    incr total [llength $crossings]
  }
  puts "macro crossings: $total nets given a buffer at a macro's end"
  return $total
}
