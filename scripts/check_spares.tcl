# Spare cell check

source flow/lib/stage.tcl

set odb [flow_env ODB]
set reach_um [flow_env SPARE_REACH 150.0]
set clock_port [flow_env SPARE_CLOCK clk]

# Kinds of a complete cluster and the tie level of their pins, as the flow lays them
set kinds {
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
set pin_levels {SCE lo RESET_B hi}

proc give_up {message} {
  puts "check spares: cannot check: $message"
  exit 2
}

set faults {}
proc fault {message} {
  lappend ::faults $message
}

if {![file exists $odb]} { give_up "$odb is missing" }
if {![string is double -strict $reach_um] || $reach_um <= 0} { give_up "reach '$reach_um' is not a distance" }
if {[catch {read_db $odb} message]} { give_up "cannot read $odb: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$odb holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check spares: $odb, reach $reach_um um"

# Sort the spare cells into clusters by name
foreach {kind master count} $kinds {
  set master_of($kind) $master
  set count_of($kind) $count
}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index] || ![info exists master_of($kind)]} {
    fault "$name: not a spare name of a known kind"
    continue
  }
  if {[[$inst getMaster] getName] ne $master_of($kind)} {
    fault "$name is a [[$inst getMaster] getName], expected $master_of($kind)"
  }
  if {$index >= $count_of($kind)} {
    fault "$name: a cluster holds $count_of($kind) of kind $kind"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$kind ne "sdfrtp" && ![$inst isDoNotTouch]} {
    fault "$name is not held (dont_touch)"
  }
  dict lappend clusters $cluster [list $kind $inst]
}
if {![dict size $clusters]} { give_up "no spare cell in $odb" }

# Find the tree: leaf nets named by the tree library, clock gates by their GCLK pin
set tree_built [expr {[llength [lmap inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {set inst} else continue
}]] > 0}]
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no clock port $clock_port" }
set port_net [$port getNet]

# Trace a clock net up to the port through buffers and inverters: the cells passed, or a fault
proc clock_path {net port_net} {
  set cells {}
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $port_net} { return [list ok $cells] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list "[$net getName] has no driver" $cells] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} { return [list "gated by [$inst getName]" $cells] }
    if {![regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      return [list "[$inst getName] ($master) is not a clock buffer" $cells]
    }
    lappend cells [$inst getName]
    set input [lindex [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} { return [list "[$inst getName] has an open input" $cells] }
  }
  return [list "no port within 32 cells" $cells]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Check each cluster: its cells, ties, flip-flops and clock
set complete {}
set leaf_nets [dict create]
set leaf_worst 0.0
set leaf_sum 0.0
set spare_area 0.0
set spare_cells 0
foreach cluster [lsort -integer [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set missing {}
  foreach {kind master count} $kinds {
    set found [llength [lsearch -all -index 0 $members $kind]]
    if {$found != $count} { lappend missing "$kind $found of $count" }
  }
  if {[llength $missing]} {
    fault "cluster $cluster is incomplete: [join $missing {, }]"
  }

  set tie [$block findInst spare_${cluster}_conb_0]
  set tie_net(lo) NULL
  set tie_net(hi) NULL
  if {$tie ne "NULL"} {
    foreach level {lo hi} pin {LO HI} {
      set net [[$tie findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_$level"} {
        fault "spare_${cluster}_conb_0/$pin does not drive spare_${cluster}_$level"
      } else {
        set tie_net($level) $net
        if {![$net isDoNotTouch]} { fault "[$net getName] is not held (dont_touch)" }
      }
    }
  }

  set xs {}
  set ys {}
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    if {$kind eq "conb"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "diode"} {
        if {$net ne "NULL"} { fault "$name/$pin is on [$net getName], expected unconnected" }
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$pin eq "Q" && $net ne "NULL"} {
          foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} { fault "$name/Q feeds [[$load getInst] getName]/SCD, a scan chain" }
          }
        }
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        if {$net eq "NULL"} {
          fault "$name/$pin is unconnected"
        } elseif {!$tree_built} {
          if {$net ne $port_net} { fault "$name/$pin is on [$net getName], expected the $clock_port port net before the tree" }
        } elseif {![regexp {^clock_leaf_\d+_net$} [$net getName]]} {
          fault "$name/$pin is on [$net getName], not an ungated leaf net"
        } else {
          lassign [clock_path $net $port_net] result cells
          if {$result ne "ok"} {
            fault "$name/$pin on [$net getName]: $result"
          } else {
            set leaf [$block findInst [lindex $cells 0]]
            lassign [centre $leaf] leaf_x leaf_y
            set distance [expr {hypot($leaf_x - $x, $leaf_y - $y) / $dbu}]
            set leaf_worst [expr {max($leaf_worst, $distance)}]
            set leaf_sum [expr {$leaf_sum + $distance}]
            dict set leaf_nets $name [list [$net getName] $distance [llength $cells]]
          }
        }
        continue
      }
      set level [expr {[dict exists $pin_levels $pin] ? [dict get $pin_levels $pin] : ""}]
      if {$net eq "NULL"} {
        fault "$name/$pin is unconnected, not tied"
      } elseif {$net ne $tie_net(lo) && $net ne $tie_net(hi)} {
        fault "$name/$pin is on [$net getName], not tied to spare_${cluster}_conb_0"
      } elseif {$level ne "" && $net ne $tie_net($level)} {
        fault "$name/$pin is tied [expr {$level eq "lo" ? "high" : "low"}], expected $level"
      }
    }
  }
  if {![llength $missing]} {
    lappend complete [list $cluster [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# Measure every register's distance to the nearest complete cluster, and the cell area without filler and decap
set registers 0
set worst 0.0
set worst_name ""
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE_SPACER" && ![regexp {__(fill|decap)} [$master getName]]} {
    set std_area [expr {$std_area + $area}]
  }
  if {![string match *__*df* [$master getName]] || [string match spare_* [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set nearest Inf
  foreach item $complete {
    set nearest [expr {min($nearest, hypot([lindex $item 1] - $x, [lindex $item 2] - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {$registers == 0} { give_up "no register in $odb" }
set worst [expr {$worst / $dbu}]
if {$worst > $reach_um} {
  fault [format "%s is %.1f um from the nearest complete cluster, over %.1f um" $worst_name $worst $reach_um]
}

# Report the figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "check spares: %d clusters (%d complete), %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  [dict size $clusters] [llength $complete] $spare_cells $spare_area [expr {100.0 * $spare_area / $std_area}] $std_area]
puts [format "check spares: utilization %.2f%% with spares, %.2f%% without" [expr {100.0 * ($std_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($std_area - $spare_area + $macro_area) / $core_area}]]
puts [format "check spares: %d registers, worst %.1f um from a complete cluster (%s)" $registers $worst $worst_name]
if {$tree_built} {
  set nets [lsort -unique [lmap {name item} $leaf_nets {lindex $item 0}]]
  puts [format "check spares: %d spare flip-flops on %d ungated leaf nets, %.1f um from their leaf buffer on average, at most %.1f um" \
    [dict size $leaf_nets] [llength $nets] [expr {[dict size $leaf_nets] ? $leaf_sum / [dict size $leaf_nets] : 0.0}] $leaf_worst]
} else {
  puts "check spares: no clock tree yet, spare flip-flops checked on the $clock_port port net"
}
if {[llength $faults]} {
  foreach message [lrange $faults 0 49] { puts "SPARE FAULT: $message" }
  if {[llength $faults] > 50} { puts "SPARE FAULT: ... [expr {[llength $faults] - 50}] more" }
  puts "check spares: FAILED, [llength $faults] faults"
  exit 1
}
puts "check spares: passed"
