# Scan chain stitching

set stitch_block [ord::get_db_block]

# The block names its scan ports, its chains per clock port and its asynchronous inputs in its setup file:
# scan_enable_port, scan_in_port and scan_out_port (buses of one bit a chain), scan_chains (clock port and
# number of chains, in chain order; a clock with several chains takes them in strips of equal count from west to
# east) and async_input_ports (inputs whose first flip-flops are synchronizer first stages).
foreach key {scan_enable_port scan_in_port scan_out_port scan_chains async_input_ports} {
  if {![info exists ::settings($key)]} { error "scan: the block setup has no setting $key" }
}
set stitch_async_ports $::settings(async_input_ports)
set stitch_in $::settings(scan_in_port)
set stitch_out $::settings(scan_out_port)
set stitch_clocks {}
set stitch_chains 0
foreach {clock count} $::settings(scan_chains) {
  lappend stitch_clocks [list $clock $stitch_chains $count]
  incr stitch_chains $count
}
proc stitch_chain_clock {chain} {
  foreach item $::stitch_clocks {
    lassign $item clock first count
    if {$chain >= $first && $chain < $first + $count} { return [list $clock $first $count] }
  }
  error "scan: chain $chain has no clock"
}

proc stitch_fail {message} {
  puts "SCAN FAILED: $message"
  error "scan: $message"
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a net back through buffers, inverters and clock gates to a port: the clock or the async input it carries
proc stitch_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
    if {$net eq "NULL"} { return [list none ""] }
  }
  stitch_fail "no source found within 64 cells of [$net getName]"
}

proc stitch_clock {inst} {
  lassign [stitch_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port"} { stitch_fail "[$inst getName] has a clock from no port" }
  return $source
}

# Collect the scan flip-flops, their clocks, places and synchronizer first stages
set scan_en_bterm [$stitch_block findBTerm $::settings(scan_enable_port)]
if {$scan_en_bterm eq "NULL"} { stitch_fail "no port $::settings(scan_enable_port)" }
set scan_en_net [$scan_en_bterm getNet]
set flops {}
foreach iterm [$scan_en_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE" || [$iterm getInst] eq "NULL"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { stitch_fail "[$inst getName] is not placed" }
  lappend flops $inst
}
if {![llength $flops]} { stitch_fail "no scan flip-flop on $::settings(scan_enable_port); source flow/scan/scan_swap.tcl first" }
set clock_of {}
foreach inst $flops { dict set clock_of $inst [stitch_clock $inst] }

set first_stage {}
foreach inst $flops {
  lassign [stitch_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in $stitch_async_ports} {
    dict set first_stage $inst 1
  } elseif {$kind eq "cell" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
    dict set first_stage $inst 1
  } elseif {$kind eq "cell" && [[$source getMaster] findMTerm CLK] ne "NULL" && ![dict exists $clock_of $source]
            && [stitch_clock $source] ne [dict get $clock_of $inst]} {
    dict set first_stage $inst 1
  }
}
puts "scan stitch: [llength $flops] scan flip-flops, [dict size $first_stage] synchronizer first stages"

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group up its west half and back down its east half, in bands of two rows, so it starts and ends south
proc stitch_order {insts} {
  set band [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set placed {}
  foreach inst $insts { lappend placed [list $inst {*}[stitch_center $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set rows {}
    foreach item $part { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} { set keys [lreverse $keys] }
    set forward [expr {$side eq "west"}]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$forward} { set row [lreverse $row] }
      foreach item $row { lappend order [lindex $item 0] }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Group the flip-flops by clock port; a clock with several chains fills them in strips from west to east
set groups {}
set chain_clock_ports [lmap item $stitch_clocks {lindex $item 0}]
foreach inst $flops {
  set clock [dict get $clock_of $inst]
  if {$clock ni $chain_clock_ports} { stitch_fail "[$inst getName] is clocked from port $clock" }
  dict lappend groups $clock $inst
}
foreach clock $chain_clock_ports {
  if {![dict exists $groups $clock]} { stitch_fail "clock $clock has no scan flip-flops" }
}

# End each chain on the free flip-flop nearest its scan_out pin, so that the output gate and buffer sit beside the
# pin and the one long hop of the chain is a flip-flop output that repair_design buffers
proc stitch_pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { stitch_fail "no port $name" }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_nearest {insts excluded x y} {
  set best {}
  foreach inst $insts {
    if {[dict exists $excluded $inst]} continue
    lassign [stitch_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {![llength $best]} { stitch_fail "no flip-flop can end a chain near ($x, $y)" }
  return [lindex $best 0]
}

set tails {}
for {set chain 0} {$chain < $stitch_chains} {incr chain} {
  set clock [lindex [stitch_chain_clock $chain] 0]
  set tail [stitch_nearest [dict get $groups $clock] $first_stage {*}[stitch_pin_center "$stitch_out\[$chain\]"]]
  dict set tails $chain $tail
  set rest [dict get $groups $clock]
  dict set groups $clock [lreplace $rest [lsearch -exact $rest $tail] [lsearch -exact $rest $tail]]
}

# Cut each clock's group into strips of equal count from west to east, and give the west strips the westmost
# scan pins of that clock's chains
set members {}
set strip_chain {}
foreach item $stitch_clocks {
  lassign $item clock first count
  if {$count == 1} {
    dict set members $first [dict get $groups $clock]
    dict set strip_chain $first $first
    continue
  }
  set placed [list]
  foreach inst [dict get $groups $clock] { lappend placed [list $inst [lindex [stitch_center $inst] 0]] }
  set placed [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]
  set total [llength $placed]
  set pins {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    dict set members [expr {$first + $index}] [lrange $placed $from $to]
    set box [[$stitch_block findBTerm "$stitch_in\[[expr {$first + $index}]\]"] getBBox]
    lappend pins [list [expr {$first + $index}] [$box xMin]]
  }
  set pin_order [lmap item [lsort -integer -index 1 $pins] {lindex $item 0}]
  for {set index 0} {$index < $count} {incr index} {
    dict set strip_chain [expr {$first + $index}] [lindex $pin_order $index]
  }
}

# Stitch each chain, ending it on its tail beside the scan_out pin
set port_buffer [[ord::get_db] findMaster $::tech(port_buffer)]
if {$port_buffer eq "NULL"} { stitch_fail "no master $::tech(port_buffer)" }
set rows {}
for {set strip 0} {$strip < $stitch_chains} {incr strip} {
  set chain [dict get $strip_chain $strip]
  set order [concat [stitch_order [dict get $members $strip]] [list [dict get $tails $chain]]]

  set previous [[$stitch_block findBTerm "$stitch_in\[$chain\]"] getNet]
  foreach inst $order {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set gate [$stitch_block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} { stitch_fail "no scan_out_gate_$chain; run the scan swap first" }
  [$gate findITerm A] connect $previous

  # Drive the port from its own buffer, with the gate beside the pin
  set port [$stitch_block findBTerm "$stitch_out\[$chain\]"]
  set buffer [$stitch_block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $stitch_block $port_buffer scan_out_buffer_$chain]
    set end [odb::dbNet_create $stitch_block scan_out_end_$chain]
    [$gate findITerm X] disconnect
    [$gate findITerm X] connect $end
    [$buffer findITerm A] connect $end
    [$buffer findITerm X] connect [$port getNet]
  }
  set core_box [$stitch_block getCoreArea]
  lassign [stitch_pin_center "$stitch_out\[$chain\]"] x y
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax])}]
  foreach inst [list $buffer $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set clock [dict get $clock_of [lindex $order 0]]
  dict set rows $chain [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $order] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
set report [list [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]]
foreach chain [lsort -integer [dict keys $rows]] { lappend report [dict get $rows $chain] }

set reports [flow_env BUILD]/reports
file mkdir $reports
set stream [open $reports/scan_chains.txt w]
puts $stream "# Generated by flow/scan/scan_stitch.tcl"
puts $stream [join $report \n]
close $stream
puts [join $report \n]
