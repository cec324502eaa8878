# Stage checks

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  utl::error FLW 10 $message
}

# Stop on any SDC command whose object query matched nothing
proc check_sdc_log {sdc log} {
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|is empty|matched no)} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    flow_fail "$sdc: [llength $misses] queries matched no object:\n[join $misses \n]"
  }
  puts "check sdc: $sdc read with no unmatched query"
}

proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  if {[string trim $report] ne ""} {
    puts $report
    flow_fail "check_setup reports unconstrained or unclocked points"
  }
  puts "check constraints: no unconstrained endpoint, every register clocked"
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every macro placed and fixed, inside the core, on the grid, overlapping no other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
      continue
    }
    lassign [macro_box $inst] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [macro_box [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [macro_box [lindex $macros $j]] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "the block holds no macro"
  }
  if {[llength $faults] > 0} {
    flow_fail "macro placement:\n[join $faults \n]"
  }
  puts "check macros: [llength $macros] macros fixed in the core, on grid, no overlap"
}

# Every supply pin of every instance on a supply net of its own kind
proc check_supply_pins {} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "[llength $faults] supply pins not connected:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check supply: $pins supply pins connected"
}

# Decap cells with their capacitance in fF, that of the gate oxide at 8.4 fF/um2
set ::decap_cells_ff {
  sky130_fd_sc_hd__decap_12 56.4 sky130_fd_sc_hd__decap_8 34.5 sky130_fd_sc_hd__decap_6 23.5
  sky130_fd_sc_hd__decap_4 12.5 sky130_fd_sc_hd__decap_3 7.0
}

# Write every decap cell's place and capacitance, for the decap report by floorplan band
proc write_decap_list {file label} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set stream [open $file w]
  puts $stream "name,master,x,y,ff"
  set count 0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::decap_cells_ff $master]} continue
    set box [$inst getBBox]
    set ff [dict get $::decap_cells_ff $master]
    puts $stream [format "%s,%s,%.3f,%.3f,%s" [$inst getName] $master \
      [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $ff]
    incr count
    set total [expr {$total + $ff}]
  }
  close $stream
  puts [format "decap: %s: %d cells, %.1f pF, list in %s" $label $count [expr {$total / 1000.0}] $file]
}
