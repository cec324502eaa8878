# ECO stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl

set build [flow_env BUILD]
set reports $build/reports
set step [flow_env ECO_STEP repair]
if {$step ni {repair extract report check}} {
  flow_fail "ECO_STEP is '$step', expected repair, extract, report or check"
}

proc eco_log {line} {
  puts "eco: $line"
  set stream [open [flow_env BUILD]/reports/6_eco_timing.txt a]
  puts $stream $line
  close $stream
}

# Print and record setup and hold slack at the slow and fast corners, and the electrical misses
proc report_corners {label} {
  set line [format "%-28s %-5s" $label [flow_env MODE func]]
  foreach corner {slow fast} {
    append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  append line [format "  slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_log $line
}

# Extract both corners to SPEF. Extraction reorders the wires and drops the router's patches, so the
# database must be written before.
proc extract_corners {prefix} {
  set rules_dir [flow_env PDK_ROOT]/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_$corner.spef.tmp
    file rename -force ${prefix}_$corner.spef.tmp ${prefix}_$corner.spef
  }
}

# Read both SPEFs, and the SDC again in between, since its port budgets follow the clock arrivals
proc read_corner_spef {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_mode_sdc 1
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Rename nets that share an instance's name. SPEF writes a net's inner nodes as NET:N, which a reader takes
# for pin N of the instance, so such nets lose their parasitics; the clock tree's nets are among them.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "eco: renamed $renamed nets that shared an instance's name"
  return $renamed
}

# Run this script again in a session of its own, with some environment changed
proc run_child {label settings} {
  set saved [array get ::env]
  array set ::env $settings
  set threads [flow_env THREADS 4]
  set log [flow_env BUILD]/logs/eco_$label.log
  puts "eco: $label in its own session, log in $log"
  set failed [catch {exec openroad -no_init -threads $threads -exit [info script] >& $log} message]
  array unset ::env
  array set ::env $saved
  if {$failed} {
    flow_fail "$label failed, see $log: [lindex [split $message \n] 0]"
  }
}

# Wire shapes of a net as {layer x0 y0 x1 y1 group}; a via gives one shape on each of its layers, in one group
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes {}
  set group 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      incr group
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box $group]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box $group]
      }
    }
  }
  return $shapes
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Return the net's pins that its wiring does not join to the first pin, or the word unrouted.
# Shapes on one layer that touch are joined, and so are a via's two shapes; a pin is reached when a
# shape on one of its layers touches its box.
proc open_pins {net} {
  set shapes [wire_shapes $net]
  set terms {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    lappend terms [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lsort -unique $layers] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terms [list [$bterm getName] [list [[$box getTechLayer] getName]] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {[llength $terms] < 2} {
    return {}
  }
  if {![llength $shapes]} {
    return unrouted
  }

  # Label the connected pieces of the wiring
  set count [llength $shapes]
  set piece [lrepeat $count -1]
  set pieces 0
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $piece $seed] >= 0} continue
    lset piece $seed $pieces
    set queue [list $seed]
    while {[llength $queue]} {
      set index [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign [lindex $shapes $index] layer x0 y0 x1 y1 group
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $piece $other] >= 0} continue
        set candidate [lindex $shapes $other]
        if {[lindex $candidate 5] == $group || ([lindex $candidate 0] eq $layer
            && [boxes_touch [list $x0 $y0 $x1 $y1] [lrange $candidate 1 4]])} {
          lset piece $other $pieces
          lappend queue $other
        }
      }
    }
    incr pieces
  }

  # Find the pieces each pin reaches
  set reached {}
  foreach term $terms {
    lassign $term name layers box
    set hits {}
    for {set index 0} {$index < $count} {incr index} {
      set shape [lindex $shapes $index]
      if {[lindex $shape 0] in $layers && [boxes_touch $box [lrange $shape 1 4]]} {
        lappend hits [lindex $piece $index]
      }
    }
    lappend reached [list $name [lsort -unique -integer $hits]]
  }

  # Join pieces through pins that reach several, then keep the pins outside the first pin's group
  set parent {}
  for {set index 0} {$index < $pieces} {incr index} {
    lappend parent $index
  }
  foreach item $reached {
    set hits [lindex $item 1]
    if {[llength $hits] < 2} continue
    set root [piece_root $parent [lindex $hits 0]]
    foreach hit [lrange $hits 1 end] {
      lset parent [piece_root $parent $hit] $root
    }
  }
  set open {}
  set first ""
  foreach item $reached {
    lassign $item name hits
    if {![llength $hits]} {
      lappend open $name
      continue
    }
    set root [piece_root $parent [lindex $hits 0]]
    if {$first eq ""} {
      set first $root
    } elseif {$root != $first} {
      lappend open $name
    }
  }
  return $open
}

proc piece_root {parent index} {
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend nets [list [$net getName] [$rule getName]]
    }
  }
  return $nets
}

# Fail on any clock net that is unrouted or leaves a pin off its wiring
proc check_clock_nets {label} {
  set nets [clock_nets]
  if {![llength $nets]} {
    flow_fail "$label: the block holds no clock net"
  }
  set faults {}
  foreach net $nets {
    set open [open_pins $net]
    if {[llength $open]} {
      lappend faults "[$net getName]: [lrange $open 0 4][expr {[llength $open] > 5 ? " and [expr {[llength $open] - 5}] more" : ""}]"
    }
  }
  if {[llength $faults]} {
    flow_fail "$label: [llength $faults] clock nets open:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check clock nets: $label, [llength $nets] clock nets each joined to every pin"
}

# Fail unless each trunk net still has its rule, and its wires on the clock layers its width. Pin access
# stubs on the lower layers keep the default width.
proc check_trunk {label expected} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::tech(min_clock_layer)] getRoutingLevel]
  set highest [[$tech findLayer $::tech(max_clock_layer)] getRoutingLevel]
  set faults {}
  foreach item $expected {
    lassign $item name rule_name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} {
      lappend faults "$name lost rule $rule_name"
      continue
    }
    set narrow 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 group
      set tech_layer [$tech findLayer $layer]
      if {[$tech_layer getRoutingLevel] < $lowest || [$tech_layer getRoutingLevel] > $highest} continue
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule eq "NULL" || $layer_rule eq ""} continue
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      if {max($x1 - $x0, $y1 - $y0) > 4 * $width && $width < [$layer_rule getWidth]} {
        incr narrow
      }
    }
    if {$narrow} {
      lappend faults "$name has $narrow wires narrower than $rule_name"
    }
  }
  if {[llength $faults]} {
    flow_fail "$label: clock trunk:\n[join $faults \n]"
  }
  puts "check trunk: $label, [llength $expected] nets keep their rule and width"
}

# Count the markers of a router report, failing on any line it cannot read
proc count_markers {file {router 1}} {
  if {![file readable $file]} {
    flow_fail "missing router DRC report $file"
  }
  set stream [open $file]
  set markers 0
  set unparsed {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment):?} $line]} {
      lappend unparsed $line
    }
  }
  close $stream
  if {[llength $unparsed]} {
    flow_fail "$file: [llength $unparsed] unparsed lines, first '[lindex $unparsed 0]'"
  }
  if {$router && $markers != [drt::detailed_route_num_drvs]} {
    flow_fail "$file holds $markers markers, the router counts [drt::detailed_route_num_drvs]"
  }
  return $markers
}

# The route stage's split, for nets that diodes joined through a higher layer cannot protect
# Give each net of an antenna report a buffer beside its driver for the sinks more than 40 um away. The long
# wire then hangs on the buffer's output diffusion, which protects it wherever the router takes it.
proc split_antenna_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $stream
  if {![llength $nets]} {
    flow_fail "$report names no net"
  }

  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "$report: no net $name"
    }
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $drivers] != 1} {
      flow_fail "$name has [llength $drivers] instance drivers"
    }
    # Clock nets keep their tree and get diodes only
    if {[$net getSigType] eq "CLOCK" || [[[[lindex $drivers 0] getInst] getMaster] getName] in $::tech(clock_cells)} {
      puts "antenna split: $name is a clock net, left to diodes"
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found x y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq [lindex $::tech(diode) 0]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > 40 * $dbu} {
        lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $far]} {
      puts "antenna split: $name has no sink far from its driver, left to diodes"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [incr ::eco_antenna_splits]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $name -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_antenna_split_$index -net_name eco_antenna_split_net_$index
    puts "antenna split: $name, [llength $far] far sinks on eco_antenna_split_$index"
  }
  # Legalize only the new buffers: a routed cell that moves keeps its old wires, and the router then stops on
  # the open pins (DRT-0206). Every other placed cell is locked around the legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_split_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "antenna split: [llength $locked] cells locked while the new buffers were legalized"
  global_route -end_incremental
}
set ::eco_antenna_splits 0

proc count_antennas {file} {
  set count [check_antennas -report_file $file]
  if {![string is integer -strict $count]} {
    flow_fail "check_antennas returned '$count'"
  }
  puts "check antennas: $count nets violate the antenna rules, report in $file"
  return $count
}

proc set_route_layers {} {
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  set_placement_padding -masters $::tech(tie_cell) -left 1 -right 1
}

# Extract a routed database in a session that saves nothing
if {$step eq "extract"} {
  set input [flow_env ECO_INPUT]
  set prefix [flow_env ECO_SPEF]
  read_db $input
  read_corners
  apply_tech_settings
  rename_shared_nets
  extract_corners $prefix
  puts "eco: extracted ${prefix}_slow.spef and _fast.spef"
}

# Time a routed database and its SPEF in the mode of this session
if {$step eq "report"} {
  set input [flow_env ECO_INPUT]
  open_stage $input 1
  rename_shared_nets
  read_corner_spef [flow_env ECO_SPEF]
  report_corners [flow_env ECO_LABEL]
}

# Check the clock nets of a routed database, and a router report if one is given
if {$step eq "check"} {
  set input [flow_env ECO_INPUT]
  open_stage $input 1
  set failures {}
  if {[catch {check_clock_nets [file tail $input]} message]} {
    lappend failures $message
  }
  # Nets that must carry the trunk's rule can be named, since a lost rule leaves no trace in the database
  set trunk [trunk_nets]
  foreach name [flow_env ECO_TRUNK_NETS none] {
    if {$name ne "none" && $name ni [lmap item $trunk {lindex $item 0}]} {
      lappend trunk [list $name [flow_env ECO_TRUNK_RULE clock_trunk]]
    }
  }
  if {[catch {check_trunk [file tail $input] $trunk} message]} {
    lappend failures $message
  }
  set drc_report [flow_env ECO_DRC_REPORT none]
  if {$drc_report ne "none" && [catch {count_markers $drc_report 0} message]} {
    lappend failures $message
  }
  if {[llength $failures]} {
    flow_fail "[llength $failures] checks failed on $input"
  }
  puts "eco: every check passed on $input"
}

if {$step eq "repair"} {
  set start [clock seconds]
  set input $build/5_route.odb
  file mkdir $reports
  file delete $reports/6_eco_timing.txt
  source [flow_env BLOCK_ECO]
  open_stage $input 1
  set_route_layers

  # Read the route stage's SPEF if its net names hold, else extract the routed database again with the
  # names changed as here, in a session that saves nothing
  set prefix [file rootname $input]
  if {[rename_shared_nets]} {
    set prefix ${prefix}_renamed
  }
  set current 1
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef] || [file mtime ${prefix}_$corner.spef] < [file mtime $input]} {
      set current 0
    }
  }
  if {!$current} {
    run_child extract_5_route [list ECO_STEP extract ECO_INPUT $input ECO_SPEF $prefix]
  }
  read_corner_spef $prefix
  report_corners "routed, before ECO:"

  # Hold the clock tree out of the repair, and note the trunk and its rule
  set trunk [trunk_nets]
  if {![llength $trunk]} {
    flow_fail "no net carries a non-default rule, expected the clock trunk"
  }
  check_trunk "before ECO" $trunk
  check_clock_nets "before ECO"
  set block [ord::get_db_block]
  set held_nets {}
  set held_cells {}
  foreach net [clock_nets] {
    lappend held_nets [sta::find_net [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held_cells [sta::find_instance [[$iterm getInst] getName]]
      }
    }
  }
  set_dont_touch $held_nets
  set_dont_touch $held_cells
  puts "eco: [llength $held_nets] clock nets and their [llength $held_cells] drivers held out of repair"

  # Note every cell's place and master, and every routed net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }

  # Repair electrical misses, then setup at slow and hold at fast
  set fillers [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::tech(fill_cells)} {set inst} else continue
  }]]
  if {$fillers} {
    remove_fillers
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::eco(setup_margin) -max_buffer_percent $::eco(max_buffer_percent) \
    -repair_tns 100
  repair_timing -hold -hold_margin $::eco(hold_margin) -max_buffer_percent $::eco(max_buffer_percent)
  report_corners "repaired, estimated:"

  # Free the clock tree again, since antenna repair must reach it
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells

  # Legalize only new and resized cells: lock the rest, and free them again after. Tie cells stay free,
  # since the locked ones keep no padding against the cells placed beside them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] \
        [[$inst getMaster] getName] [$inst getOrient]] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] ni $::tech(tie_cell)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # List the cells that are new, resized or moved, and the furthest moves
  set added 0
  set moved {}
  set moves {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] x y master orient
    lassign [$inst getLocation] new_x new_y
    if {[list $x $y $master $orient] ne [list $new_x $new_y [[$inst getMaster] getName] [$inst getOrient]]} {
      lappend moved $name
      lappend moves [list $name [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
    }
  }
  puts "eco: $added cells added, [llength $moved] resized or moved, [llength $locked] held in place"
  foreach item [lrange [lsort -real -decreasing -index 1 $moves] 0 4] {
    puts [format "eco: %s moved %.1f um" {*}$item]
  }

  # Unroute each net whose pins changed or whose cells moved; the trunk must not be among them
  set rerouted 0
  set trunk_names [lmap item $trunk {lindex $item 0}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    set touched [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $moved} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      if {$name in $trunk_names} {
        flow_fail "the repair changed clock trunk net $name"
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted routed nets unrouted for the ECO route"
  global_route -end_incremental
  check_placement -verbose

  # Keep the route stage's wiring when the repair changed nothing, since routing again reroutes the trunk
  if {$rerouted == 0 && $added == 0 && ![llength $moved]} {
    puts "eco: the repair changed no cell, so the route stage's wiring is kept"
    file copy -force $reports/5_route_drc.rpt $reports/6_eco_drc.rpt
    set antennas [count_antennas $reports/6_eco_antenna.rpt]
    set markers [count_markers $reports/6_eco_drc.rpt 0]
  } else {
    # Route the changed nets, then repair antennas the new wires break
    set route_args [list -output_drc $reports/6_eco_drc.rpt -output_maze $build/logs/6_eco_maze.log -verbose 1]
    detailed_route {*}$route_args
    set antennas [count_antennas $reports/6_eco_antenna.rpt]
    for {set round 1} {$antennas > 0 && $round <= $::eco(antenna_rounds)} {incr round} {
      if {$round > 2} {
        split_antenna_nets $reports/6_eco_antenna.rpt
      }
      repair_antennas [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
      detailed_route {*}$route_args
      set antennas [count_antennas $reports/6_eco_antenna.rpt]
    }
    set markers [count_markers $reports/6_eco_drc.rpt]
  }
  puts "check routing: $markers router DRC markers, report in $reports/6_eco_drc.rpt"

  # Keep a failed run's database for a look, but save no stage
  if {$markers > 0 || $antennas > 0} {
    write_db $build/6_eco_failed.odb
    flow_fail "ECO route leaves $markers DRC markers and $antennas antenna violations"
  }
  if {[catch {
    check_trunk "after ECO route" $trunk
    check_clock_nets "after ECO route"
  } message]} {
    write_db $build/6_eco_failed.odb
    flow_fail $message
  }

  global_connect
  check_placement -verbose
  check_supply_pins
  save_stage 6_eco

  # Time the saved routing on extracted parasitics
  if {[catch {
    extract_corners $build/6_eco
    read_corner_spef $build/6_eco
    report_corners "ECO, extracted:"
    report_setup_paths $reports/6_eco_setup.rpt
    write_stage_metrics 6_eco $reports/6_eco_metrics.json
  } message]} {
    file delete $build/6_eco.odb
    flow_fail "timing on extracted parasitics failed, 6_eco.odb removed: $message"
  }

  # Time the other modes, before and after
  foreach mode $::eco(report_modes) {
    if {$mode eq [flow_env MODE func]} continue
    run_child report_5_route_$mode [list ECO_STEP report MODE $mode ECO_INPUT $input ECO_SPEF $prefix \
      ECO_LABEL "routed, before ECO:"]
    run_child report_6_eco_$mode [list ECO_STEP report MODE $mode ECO_INPUT $build/6_eco.odb \
      ECO_SPEF $build/6_eco ECO_LABEL "ECO, extracted:"]
  }
  eco_log [format "%d cells added, %d resized or moved, %d nets rerouted, %d s" $added [llength $moved] \
    $rerouted [expr {[clock seconds] - $start}]]
}
