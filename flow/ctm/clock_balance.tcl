# CTM clock tree: balance again on the global-route estimate
#
# The tree stage balances its branches on the placement estimate. On r08's global route the root and large
# stages cost 0.70 ns each where that estimate gave 0.62 and 0.44 ns, and branches that the tree stage had padded
# became the latest: skew grew from 0.32 to 0.63 ns at ss. Here, after a global route from scratch, the padding
# buffers of the tree stage are removed and the branches padded again from the top level down, each pass on the
# global-route estimate of the wires as routed after the last. On r08's global route this took the insertion at
# ss from 3.511 to 3.409 ns and the skew from 0.625 to 0.286 ns (trial in runs/r09_closure.rst).
#
# Sourced by the global-route stage's balance step (ROUTE_STEP=balance) in a session of its own, after a global
# route from scratch, with the tree built and three corners loaded. A repair in the same session after these odb
# edits stops with EST-0104, and after an antenna repair the estimate read the unpadded tree 1.2 ns late.
# Names follow flow/ctm/clock.tcl: clock_root_*, clock_large_*, clock_middle_*, clock_leaf_*, clock_gated_leaf_*,
# clock_delay_* for the tree stage's padding; the buffers added here are clock_gdelay_*.

proc balance_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Rise arrival of every sink, kept by database pin; prints and returns the earliest and latest clk sink
proc balance_measure {label arrivals_name} {
  upvar 1 $arrivals_name arrivals
  array unset arrivals
  set earliest 1e9
  set latest -1e9
  foreach pin $::balance_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      flow_fail "clock balance: no arrival at [get_full_name $pin]"
    }
    set arrivals([sta::sta_to_db_pin $pin]) $arrival
    if {[get_name [get_property $pin clocks]] eq "clk"} {
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set line [format "clock balance: %s: latest %.3f ns, earliest %.3f ns, skew %.3f ns" $label $latest $earliest \
    [expr {$latest - $earliest}]]
  puts $line
  set stream [open [flow_env BUILD]/reports/4_grt_clock_balance.txt a]
  puts $stream $line
  close $stream
  return [list $earliest $latest]
}

# Latest arrival of the sinks below a clock net, through buffers and gates
proc balance_latest_below {net arrivals_name} {
  upvar 1 $arrivals_name arrivals
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists arrivals($iterm)]} {
      set arrival $arrivals($iterm)
    } else {
      set output [lmap candidate [[$iterm getInst] getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {set candidate} else continue
      }]
      if {[llength $output] != 1} continue
      set arrival [balance_latest_below [[lindex $output 0] getNet] arrivals]
    }
    if {$arrival ne {} && ($latest eq {} || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# Take out a padding buffer: its loads go back on its input net
proc balance_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put a padding buffer in front of a tree pin, beside its cell
proc balance_pad {iterm master} {
  set block [ord::get_db_block]
  set index [incr ::balance_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_gdelay_$index]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set padded [odb::dbNet_create $block clock_gdelay_${index}_net]
  $padded setSigType CLOCK
  [$buffer findITerm X] connect $padded
  $iterm connect $padded
}
set ::balance_buffers 0

# The branches of one level: each with its input pin and the latest sink below it
proc balance_branches {level arrivals_name} {
  upvar 1 $arrivals_name arrivals
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch -- $level {
      root   {set match [string match clock_root_* $name]}
      large  {set match [string match clock_large_* $name]}
      middle {set match [string match clock_middle_* $name]}
      gate   {set match [expr {[$inst findITerm GCLK] ni {NULL {}} && [[$inst findITerm GCLK] getNet] ne "NULL"}]}
      leaf   {set match [expr {[string match clock_leaf_* $name] || [string match clock_gated_leaf_* $name]}]}
      default {flow_fail "clock balance: unknown level $level"}
    }
    if {!$match} continue
    set output [expr {$level eq "gate" ? "GCLK" : "X"}]
    set input [expr {$level eq "gate" ? "CLK" : "A"}]
    lappend branches [list [$inst findITerm $input] [balance_latest_below [[$inst findITerm $output] getNet] arrivals]]
  }
  if {![llength $branches]} {
    flow_fail "clock balance: no branch at level $level"
  }
  return $branches
}

# Measure the tree's own delay: the derates are timing margin, and the SDC is read again at the end
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set ::balance_sinks [balance_sink_pins]
file delete [flow_env BUILD]/reports/4_grt_clock_balance.txt
estimate_global_route_parasitics
balance_measure "as built by the tree stage" arrivals

global_route -start_incremental
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    balance_remove $inst
    incr removed
  }
}
check_overflow [route_globally -end_incremental -verbose] "global route of the clock without padding"
estimate_global_route_parasitics
balance_measure "without the tree stage's $removed padding buffers" arrivals

# From the top level down, pad every branch whose latest sink is early by more than the padding stage's delay
# at ss: a clkbuf_8 about 0.42 ns, a clkbuf_2 about 0.28 ns, and 0.20 ns for a last clkbuf_2 pass that may
# overshoot by some 0.05 ns
set passes {
  root   sky130_fd_sc_hd__clkbuf_8 0.42
  large  sky130_fd_sc_hd__clkbuf_8 0.42
  middle sky130_fd_sc_hd__clkbuf_8 0.42
  gate   sky130_fd_sc_hd__clkbuf_8 0.42
  leaf   sky130_fd_sc_hd__clkbuf_8 0.42
  leaf   sky130_fd_sc_hd__clkbuf_2 0.28
  leaf   sky130_fd_sc_hd__clkbuf_2 0.20
}
foreach {level master step} $passes {
  lassign [balance_measure "before the $level pass" arrivals] earliest target
  set padded 0
  global_route -start_incremental
  foreach branch [balance_branches $level arrivals] {
    lassign $branch iterm latest
    if {$latest ne {} && $latest < $target - $step} {
      balance_pad $iterm $master
      incr padded
    }
  }
  detailed_placement
  check_overflow [route_globally -end_incremental -verbose] "global route of the clock after the $level pass"
  estimate_global_route_parasitics
  puts "clock balance: $level pass, $master, $padded branches padded"
}
balance_measure "balanced" arrivals
puts "clock balance: $removed padding buffers removed, $::balance_buffers added"
read_mode_sdc 1
