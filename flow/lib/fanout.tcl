# High-fanout buffering

# Halve a list of {iterm x y} along its longer side until each part has at most limit members
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Give every placed non-clock net above a fanout one buffer for each cluster of nearby loads.
# repair_design takes minutes on each net of some thousand loads and then buffers the top net only.
proc buffer_fanout {threshold cluster_size buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $threshold} continue
    set sinks {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$clocked || [llength $sinks] <= $threshold} continue
    set name [$net getName]
    foreach cluster [split_by_location $sinks $cluster_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
      set buffer [odb::dbInst_create $block $master fanout_buffer_$buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block fanout_net_$buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr buffers
    }
    incr nets
  }
  global_connect
  puts "fanout: $buffers buffers on $nets nets of more than $threshold loads"
}
