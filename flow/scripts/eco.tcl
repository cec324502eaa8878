# ECO stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/wiring.tcl
source flow/lib/slew_eco.tcl
source flow/lib/fanout.tcl
source flow/lib/clock_guard.tcl

set build [flow_env BUILD]
set reports $build/reports
set step [flow_env ECO_STEP repair]
if {$step ni {repair clock slew extract report check}} {
  flow_fail "ECO_STEP is '$step', expected repair, clock, slew, extract, report or check"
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
# Pass the settings on env's command line: after an array unset of ::env, Tcl handed a later child the
# settings of the one before (trial t-eco1).
proc run_child {label settings} {
  set threads [flow_env THREADS 4]
  set log [flow_env BUILD]/logs/eco_$label.log
  puts "eco: $label in its own session, log in $log"
  set assignments [lmap {name value} $settings {string cat $name = $value}]
  set failed [catch {exec env {*}$assignments openroad -no_init -threads $threads -exit [info script] >& $log} \
    message]
  if {$failed} {
    flow_fail "$label failed, see $log: [lindex [split $message \n] 0]"
  }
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

proc set_route_layers {} {
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  pad_tie_cells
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

# Repair the pins that the stage's own extraction reads over the slew target, on the saved ECO database. Each net
# gets one buffer halfway between its driver and its late pins, which then drives those pins. The repair
# in the main session reads these nets within the limit on its own wire estimate.
if {$step eq "slew"} {
  set start [clock seconds]
  set round [flow_env ECO_ROUND 1]
  set label slew_$round
  set input $build/6_eco.odb
  source [flow_env BLOCK_ECO]
  open_stage $input 1
  set_route_layers
  read_corner_spef $build/6_eco
  set block [ord::get_db_block]
  clock_guard_note "slew round $round, before repair"

  set trunk [trunk_nets]
  global_route -start_incremental
  lassign [repair_slew_locally $label $reports/6_eco_slew_pins_$round.rpt data] new_cells touched summary

  # Check the new buffers' sites, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set held [dict create]
  foreach inst $locked {
    dict set held [$inst getName] [$inst getLocation]
  }
  set placed [dict create]
  foreach inst $new_cells {
    dict set placed [$inst getName] [$inst getLocation]
  }
  detailed_placement -max_displacement $::eco(max_displacement)
  set shifted 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $held [$inst getName]]} {
      incr shifted
    }
  }
  if {$shifted} {
    flow_fail "slew repair: legalization moved $shifted locked cells"
  }
  set shifted_new 0
  foreach inst $new_cells {
    if {[$inst getLocation] ne [dict get $placed [$inst getName]]} {
      incr shifted_new
    }
  }
  eco_log "slew round $round: $summary, no other cell resized or moved"
  if {$shifted_new} {
    flow_fail "slew repair: legalization moved $shifted_new new buffers off their sites"
  }
  global_route -end_incremental
  check_placement -verbose
  if {![llength $new_cells]} {
    puts "slew repair: no pin over $::eco(slew_target) ns, the database is kept"
    slew_result $round 0 [sta::max_slew_violation_count]
    exit
  }

  # Route the changed nets, repair the antennas that their new wires break, and check every net
  set route_args [list -output_drc $reports/6_eco_drc.rpt -output_maze $build/logs/6_eco_slew_maze.log -verbose 1]
  set antennas_before [count_antennas $reports/6_eco_antenna_before.rpt]
  route_detail "eco route" {*}$route_args
  set antennas [count_antennas $reports/6_eco_antenna.rpt]
  for {set repair 1} {$antennas > 0 && $repair <= $::eco(antenna_rounds)} {incr repair} {
    clear_decaps_at_antenna_pins $reports/6_eco_antenna.rpt 5
    repair_antennas_keep_spares [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
    route_detail "eco route" {*}$route_args
    set antennas [count_antennas $reports/6_eco_antenna.rpt]
  }
  set open [open_nets [signal_net_names]]
  if {[llength $open] && [join_open_nets [lmap item $open {lindex $item 0}] $route_args "after slew route"]} {
    flow_fail "nets stay open after the slew route and a second route of the open nets"
  }
  set antennas [count_antennas $reports/6_eco_antenna.rpt]
  set markers [count_markers $reports/6_eco_drc.rpt]
  if {$markers > 0 || [judge_antennas "slew route" $antennas $antennas_before $reports/6_eco_antenna.rpt]} {
    write_db $build/6_eco_failed.odb
    flow_fail "slew route leaves $markers DRC markers and $antennas antenna violations ($antennas_before before it)"
  }
  check_trunk "after slew route" $trunk
  check_clock_nets "after slew route"
  clock_guard_check "slew round $round, after route"
  global_connect
  check_placement -verbose
  check_supply_pins
  save_stage 6_eco
  extract_corners $build/6_eco
  read_corner_spef $build/6_eco
  report_corners "slew round $round, extracted:"
  report_setup_paths $reports/6_eco_setup.rpt
  write_stage_metrics 6_eco $reports/6_eco_metrics.json
  eco_log [format "slew round %d: %d nets routed again, %d pins over the limit after, %d s" $round [llength $touched] \
    [sta::max_slew_violation_count] [expr {[clock seconds] - $start}]]
  slew_result $round [llength $new_cells] [sta::max_slew_violation_count]
}

# Write a clock step's result for the session that started it: the database and SPEF prefix it leaves, the
# route stage's SPEF prefix and the number of cells it added or edits it made
proc clock_step_result {label db spef route_spef edits} {
  set stream [open [flow_env BUILD]/reports/6_eco_clock_$label.result w]
  puts $stream [list db $db spef $spef route_spef $route_spef edits $edits]
  close $stream
}

proc read_clock_step_result {label} {
  set file [flow_env BUILD]/reports/6_eco_clock_$label.result
  if {![file readable $file]} {
    flow_fail "clock step $label left no result in $file"
  }
  set stream [open $file]
  set result [string trim [read $stream]]
  close $stream
  if {[catch {dict size $result}] || [lsort [dict keys $result]] ne {db edits route_spef spef}} {
    flow_fail "$file: unreadable result '$result'"
  }
  return $result
}

# One clock step in a session of its own, on the database and SPEF it is given: buffer the clock nets over the
# slew target (ECO_CLOCK slew), or balance the tree (ECO_CLOCK balance). Each step routes incrementally; on r25's
# ctm routing, the balance's first incremental global route crashed OpenROAD twice in the session that had
# routed the slew buffers, and passed in a session opened on the saved slew database.
if {$step eq "clock"} {
  set part [flow_env ECO_CLOCK]
  set label [flow_env ECO_LABEL]
  set input [flow_env ECO_INPUT]
  # ECO_SPEF names the SPEF prefix of the input, or is "route" for the route stage's own extraction
  set prefix [flow_env ECO_SPEF]
  if {$part ni {slew balance}} {
    flow_fail "ECO_CLOCK is '$part', expected slew or balance"
  }
  source [flow_env BLOCK_ECO]
  open_stage $input 1
  set_route_layers

  # The route stage's SPEF is read when its net names hold, else the routed database is extracted again with
  # the names changed as here, in a session that saves nothing
  set renamed [rename_shared_nets]
  set route_spef $prefix
  if {$prefix eq "route"} {
    set prefix [file rootname $input]
    if {$renamed} {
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
    set route_spef $prefix
  }
  read_corner_spef $prefix
  if {$label eq "slew_1"} {
    report_corners "routed, before ECO:"
  }

  # Note the last database that the step writes: the clock slew buffers, each balance round and an undone
  # round save their database before extracting it to a SPEF of the same name
  source flow/lib/clock_eco.tcl
  set ::clock_eco_prefix {}
  trace add execution write_db enter {apply {{command operation} {
    set ::clock_eco_prefix [file rootname [lindex $command 1]]
  }}}
  if {$part eq "slew"} {
    set buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_eslew_*]]
    clock_eco_slew
    set edits [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] \
      clock_eslew_*]] - $buffers}]
  } else {
    clock_eco_balance
    set edits [array size ::clock_eco_edits]
  }
  if {$::clock_eco_prefix ne ""} {
    clock_step_result $label $::clock_eco_prefix.odb $::clock_eco_prefix [flow_env ECO_ROUTE_SPEF $route_spef] $edits
  } else {
    clock_step_result $label $input $prefix [flow_env ECO_ROUTE_SPEF $route_spef] $edits
  }
}

if {$step eq "repair"} {
  set start [clock seconds]
  set input $build/5_route.odb
  file mkdir $reports
  file delete $reports/6_eco_timing.txt $reports/6_eco_clock_drc.rpt $reports/6_eco_clock_balance.txt \
    {*}[glob -nocomplain $reports/6_eco_slew_* $reports/6_eco_clock_*.result]

  # Buffer the clock nets over the slew target, then balance the tree on the extraction, before the repair holds
  # it, each in a session of its own. Buffer and balance once more when the balance's own route left a clock net
  # over the slew target: on r17's routing (trial t-eco3) the padded root nets came back partly on met1 and one
  # read 0.994 ns.
  run_child clock_slew_1 [list ECO_STEP clock ECO_CLOCK slew ECO_LABEL slew_1 ECO_INPUT $input ECO_SPEF route]
  set result [read_clock_step_result slew_1]
  set prefix [dict get $result route_spef]
  set clock_args [list ECO_STEP clock ECO_ROUTE_SPEF $prefix]
  run_child clock_balance_1 [list {*}$clock_args ECO_CLOCK balance ECO_LABEL balance_1 \
    ECO_INPUT [dict get $result db] ECO_SPEF [dict get $result spef]]
  set result [read_clock_step_result balance_1]
  if {[dict get $result edits] > 0} {
    run_child clock_slew_2 [list {*}$clock_args ECO_CLOCK slew ECO_LABEL slew_2 \
      ECO_INPUT [dict get $result db] ECO_SPEF [dict get $result spef]]
    set result [read_clock_step_result slew_2]
    if {[dict get $result edits] > 0} {
      run_child clock_balance_2 [list {*}$clock_args ECO_CLOCK balance ECO_LABEL balance_2 \
        ECO_INPUT [dict get $result db] ECO_SPEF [dict get $result spef]]
      set result [read_clock_step_result balance_2]
    }
  }
  unset clock_args

  # Open the database that the clock steps left, with its extraction
  source [flow_env BLOCK_ECO]
  open_stage [dict get $result db] 1
  set_route_layers
  rename_shared_nets
  read_corner_spef [dict get $result spef]
  report_corners "clock balanced:"
  clock_guard_note "ECO, after the clock stages"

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

  # Repair electrical misses and setup at slow, then the slew of data nets over the target, most of them on the
  # route stage's extraction, which repair_design reads within the limit on its own wire estimate. Hold at fast
  # comes last, once, with every delay in place.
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

  # Free the clock cells for the slew repair, which cannot buffer a data net that loads a held clock gate. It
  # leaves clock nets alone by itself.
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
  lassign [repair_slew_locally eco_slew $reports/6_eco_slew_pins_0.rpt data] slew_cells slew_nets slew_summary
  eco_log "slew repair before the ECO route: $slew_summary"

  # Repair hold last, with the clock held again
  set_dont_touch $held_nets
  set_dont_touch $held_cells
  repair_timing -hold -hold_margin $::eco(hold_margin) -max_buffer_percent $::eco(hold_buffer_percent)
  report_corners "repaired, estimated:"

  # Free the clock tree again, since antenna repair must reach it
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells

  # Clear the decap beside each new or resized cell, since the route stage fills the free rows with decap
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $slew_cells && (![dict exists $before $name] || [lrange [dict get $before $name] 2 3] ne \
        [list [[$inst getMaster] getName] [$inst getOrient]])} {
      lappend changed $inst
    }
  }
  set decaps [clear_decaps $changed [expr {int($::eco(decap_clearance) * [$block getDbUnitsPerMicron])}]]
  puts "eco: $decaps decap cells removed beside [llength $changed] new or resized cells"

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
  set moves [lsort -real -decreasing -index 1 $moves]
  foreach item [lrange $moves 0 4] {
    puts [format "eco: %s moved %.1f um" {*}$item]
  }
  if {[llength $moves] && [lindex $moves 0 1] > $::eco(max_displacement)} {
    flow_fail [format "eco: %s moved %.1f um, over the %.1f um allowed" {*}[lindex $moves 0] $::eco(max_displacement)]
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
    set last_route [expr {[file exists $reports/6_eco_clock_drc.rpt] ? "6_eco_clock" : "5_route"}]
    file copy -force $reports/${last_route}_drc.rpt $reports/6_eco_drc.rpt
    set antennas [count_antennas $reports/6_eco_antenna.rpt]
    set antennas_before $antennas
    set markers [count_markers $reports/6_eco_drc.rpt 0]
  } else {
    # Route the changed nets, then repair antennas the new wires break
    set route_args [list -output_drc $reports/6_eco_drc.rpt -output_maze $build/logs/6_eco_maze.log -verbose 1]
    set antennas_before [count_antennas $reports/6_eco_antenna_before.rpt]
    route_detail "eco route" {*}$route_args
    set antennas [count_antennas $reports/6_eco_antenna.rpt]
    for {set round 1} {$antennas > 0 && $round <= $::eco(antenna_rounds)} {incr round} {
      if {$round > 2} {
        split_antenna_nets $reports/6_eco_antenna.rpt eco_antenna_split
      }
      clear_decaps_at_antenna_pins $reports/6_eco_antenna.rpt 5
      repair_antennas_keep_spares [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
      route_detail "eco route" {*}$route_args
      set antennas [count_antennas $reports/6_eco_antenna.rpt]
    }
    # A detailed route in a session that did not route the block first left nets open without a marker: both
    # clock trunk nets, which no repair had touched, in r10's ECO stage, and one trunk net in a trial on r10's
    # routing that routed only three nets again. Check every signal net, clock nets included, and route the
    # open ones again in this session, as the route stage does.
    set open [open_nets [signal_net_names]]
    if {[llength $open]} {
      if {[join_open_nets [lmap item $open {lindex $item 0}] $route_args "after ECO route"]} {
        write_db $build/6_eco_failed.odb
        flow_fail "nets stay open after the ECO route and a second route of the open nets"
      }
      set antennas [count_antennas $reports/6_eco_antenna.rpt]
    } else {
      puts "check nets: after ECO route, every signal net joined to every pin"
    }
    set markers [count_markers $reports/6_eco_drc.rpt]
  }
  puts "check routing: $markers router DRC markers, report in $reports/6_eco_drc.rpt"

  # Keep a failed run's database for a look, but save no stage
  if {$markers > 0 || [judge_antennas "ECO route" $antennas $antennas_before $reports/6_eco_antenna.rpt]} {
    write_db $build/6_eco_failed.odb
    flow_fail "ECO route leaves $markers DRC markers and $antennas antenna violations ($antennas_before before it)"
  }
  if {[catch {
    check_trunk "after ECO route" $trunk
    check_clock_nets "after ECO route"
    clock_guard_check "ECO, after repair and route"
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

  # Repair the last slew misses on the saved routing, a round a session, and stop when a round adds nothing
  set slew_left [sta::max_slew_violation_count]
  for {set round 1} {$round <= $::eco(slew_rounds)} {incr round} {
    if {[catch {run_child slew_$round [list ECO_STEP slew ECO_ROUND $round]} message]} {
      file delete $build/6_eco.odb
      flow_fail "slew round $round failed, 6_eco.odb removed: $message"
    }
    lassign [read_slew_result $round] slew_added slew_left
    if {$slew_added == 0 || $slew_left == 0} break
  }
  eco_log "slew repair: $slew_left pins over the limit on the stage's extraction after the slew rounds"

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
