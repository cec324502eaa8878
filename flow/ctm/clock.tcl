# CTM clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {int($::settings(macro_halo) * $dbu)}]

# Nearest point to a target that lies in the rows, clear of every macro and its halo
proc free_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set halo [expr {int(($::settings(macro_halo) + 2.0) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  for {set radius 0} {$radius < 100} {incr radius} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < [$core xMin] || $px > [$core xMax] - $step || $py < [$core yMin] || $py > [$core yMax] - $step} continue
        set clear 1
        foreach box $boxes {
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

# Lay the trunk from the clock pin north up the west column, then east to the die's centre
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 1000.0
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set start [free_point [expr {[$pin_box xMax] + $halo}] [$pin_box yMin]]
set centre [free_point [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set corner [list [lindex $start 0] [lindex $centre 1]]
set length [expr {abs([lindex $corner 1] - [lindex $start 1]) + abs([lindex $centre 0] - [lindex $corner 0])}]
set segments [expr {max(1, int(ceil(double($length) / ($trunk_spacing * $dbu))))}]
puts [format "clock trunk: %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" [expr {double($length) / $dbu}] \
  [expr {[lindex $start 0] / double($dbu)}] [expr {[lindex $start 1] / double($dbu)}] \
  [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] [expr {$segments + 1}]]

set sinks [lmap iterm [$clock_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set driver_net $clock_net
set trunk_nets [list $clock_net]
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  set rise [expr {abs([lindex $corner 1] - [lindex $start 1])}]
  if {$along <= $rise} {
    set point [list [lindex $start 0] [expr {[lindex $start 1] + ([lindex $corner 1] > [lindex $start 1] ? $along : -$along)}]]
  } else {
    set point [list [expr {[lindex $corner 0] + ([lindex $centre 0] > [lindex $corner 0] ? 1 : -1) * ($along - $rise)}] [lindex $corner 1]]
  }
  set point [free_point {*}$point]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_$index]
  [$buffer findITerm X] connect $driver_net
  lappend trunk_nets $driver_net
  puts [format "clock trunk: %s at (%.1f, %.1f)" [$buffer getName] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

# Take the SRAM clock pins off the tree for now. The tree builder would give them a short tree of their own,
# 1.5 ns ahead of the registers, so they are hung on the nearest register leaf once the tree is built.
set macro_clock_pins {}
foreach iterm $sinks {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  } else {
    $iterm connect $driver_net
  }
}
set root_nets [list $driver_net]
global_connect

# Keep the trunk's long wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# List the nets below the trunk, behind every clock gate, and the ring clock
set tree_nets [lmap net $root_nets {$net getName}]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
puts "clock tree: [llength $tree_nets] nets below the trunk"

# Build without dummy loads: the tree builder finds no layout for its dummy cell here (CTS-0118)
set leaf_fanout 30
set leaf_diameter 120
set buffer_distance 400
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $trunk_buffer -buf_list $::tech(clock_buffers) \
  -apply_ndr none -sink_clustering_enable -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $buffer_distance -dont_use_dummy_load

# Find the register leaves below the trunk: nets whose loads include a register clock pin
set leaves {}
set pending $root_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [lmap candidate [$inst getITerms] {if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {set candidate} else continue}]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength $output] != 1} {
      set leaf 1
    } else {
      lappend pending [[lindex $output 0] getNet]
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}

# Hang each SRAM clock pin on the nearest leaf driver
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "clock tree: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}
