# Routing stages

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/wiring.tcl
source flow/lib/clock_guard.tcl

set build [flow_env BUILD]
set reports $build/reports
set step [flow_env ROUTE_STEP global]
if {$step ni {balance global detail}} {
  flow_fail "ROUTE_STEP is '$step', expected balance, global or detail"
}

# Print and record setup and hold slack at the slow and fast corners
proc report_corners {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts "route timing: $line"
  set stream [open [flow_env BUILD]/reports/route_timing.txt a]
  puts $stream $line
  close $stream
}

# Extract both corners to SPEF. Extraction drops the router's patches from the session, so the database
# must be written first.
proc extract_corners {prefix} {
  set rules_dir [flow_env PDK_ROOT]/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_$corner.spef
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

# A block may balance its clock tree again on the wires as routed, in a session of its own that saves the balanced
# tree for the global-route step. Its odb edits leave the resizer's parasitics inconsistent for the rest of the
# session: repair_design and repair_timing after it stopped with EST-0104, even after a route from scratch.
set balance [flow_env BLOCK_CLOCK_BALANCE none]
if {$step eq "balance"} {
  if {$balance eq "none"} {
    flow_fail "ROUTE_STEP is balance, but BLOCK_CLOCK_BALANCE names no script"
  }
  open_stage $build/3_cts.odb 1
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  foreach {layer adjustment} $::settings(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pad_tie_cells
  set overflow [route_globally -congestion_iterations 100 -congestion_report_file $reports/4_grt_congestion_balance.rpt -verbose]
  check_overflow $overflow "global route for the clock balance"
  source $balance
  check_placement -verbose
  write_db $build/4_grt_balanced.odb.tmp
  file rename -force $build/4_grt_balanced.odb.tmp $build/4_grt_balanced.odb
}

if {$step eq "global"} {
  file delete $reports/route_timing.txt
  open_stage [expr {$balance eq "none" ? "$build/3_cts.odb" : "$build/4_grt_balanced.odb"}] 1
  clock_guard_note "global route, before repair"
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

  # Reserve track share on the crowded lower layers
  foreach {layer adjustment} $::settings(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pad_tie_cells

  # Find the macros whose obstruction reaches a sliver into their pin row. The floorplan puts macro edges on
  # the gcell pitch of macro_top_pitch.
  set ::gcell_pitch [expr {round($::settings(macro_top_pitch) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set slivers [pin_edge_slivers $::gcell_pitch]
  foreach item $slivers {
    puts [format "route: %s pin-edge sliver %.3f um" [[lindex $item 0] getName] \
      [expr {abs([lindex $item 1]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }

  # Route and judge congestion and the macro outputs' guides before any repair
  set overflow [route_clear_of_slivers $slivers -congestion_iterations 100 \
    -congestion_report_file $reports/4_grt_congestion.rpt -verbose]
  check_overflow $overflow "global route"
  check_macro_output_guides "global route"

  estimate_global_route_parasitics
  report_corners "global route, before repair:"

  # Repair slew and capacitance, then protect gates with jumpers and diodes, with a margin for the SRAM
  # inputs' assumed gate area
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  repair_antennas_keep_spares [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 30

  # Route again from scratch: timing repair right after the antenna repair stops with EST-0104
  set overflow [route_clear_of_slivers $slivers -congestion_iterations 100 \
    -congestion_report_file $reports/4_grt_congestion_antenna.rpt -verbose]
  check_overflow $overflow "global route after antenna repair"
  check_macro_output_guides "global route after antenna repair"
  estimate_global_route_parasitics
  report_corners "global route, after antenna repair:"

  # Repair slew and capacitance again on the final wires and diodes, with the block's margins for what the
  # estimate reads low, then setup; legalize and reroute the changed nets. The setup margin is the detailed
  # route's stage margin. Hold waits for the ECO stage.
  set setup_margin [remaining_margin grt]
  global_route -start_incremental
  repair_design -slew_margin $::settings(grt_slew_margin) -cap_margin $::settings(grt_cap_margin)
  puts [format "route electrical: after repair_design, %d slew and %d capacitance violations on the estimate" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  set overflow [route_globally -end_incremental -congestion_report_file $reports/4_grt_congestion_final.rpt -verbose]
  check_overflow $overflow "global route after timing repair"
  check_placement -verbose
  estimate_global_route_parasitics
  report_corners "global route, final:"
  puts [format "route electrical: global route, final: %d slew and %d capacitance violations on the estimate" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  count_antennas $reports/4_grt_antenna.rpt
  clock_guard_check "global route, after repair"

  # Keep the routed guides for timing the other modes, with the port budgets read again on the final estimate of
  # the tree (in trial t-g0 they had followed the tree stage's database, 16 ps off on ctm8's ports). The lifted clock guides reach down only at the pins, so an
  # estimate made on them leaves the clock nets almost without load: in r22 clock_root_4_net read 0.002 pF
  # against 0.216 pF extracted, and shift mode's launch clock came 1.243 ns early.
  global_connect
  read_mode_sdc 1
  write_db $build/4_grt_timing.odb
  lift_clock_guides "global route"

  global_connect
  check_supply_pins
  save_stage 4_grt $build/4_grt_timing.odb
}

# Detailed route from the global route's guides, which the database keeps
if {$step eq "detail"} {
  open_stage $build/4_grt.odb 1
  clock_guard_note "detailed route, before antenna repair"
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  pad_tie_cells

  # Insert decap where the static drop is worst. Placed before routing, it cannot break spacing to wires.
  analyze_power_grid -net VDD -corner typical
  set decap_target_ff 1000000
  insert_decap -target_cap $decap_target_ff -cells $::decap_cells_ff
  global_connect
  check_placement -verbose
  write_decap_list $reports/5_route_decap_fill.csv "route stage fill"

  set route_args [list -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log -verbose 1]
  route_detail "detailed route" {*}$route_args

  # Repair what antennas the routed wires still break. A diode that the router joins through a higher layer
  # protects nothing, so after two rounds of diodes the remaining signal nets are split by a buffer. Each round's
  # incremental route can push a neighbour over: in trial t-r1 (ctm8) round 4 split fanout_net_941 and its route
  # left fanout_net_945 7% over its side-area ratio, so the split rounds go on to the sixth.
  set antennas [count_antennas $reports/5_route_antenna.rpt]
  set split_nets {}
  for {set round 1} {$antennas > 0 && $round <= 6} {incr round} {
    if {$round > 2} {
      lappend split_nets {*}[split_antenna_nets $reports/5_route_antenna.rpt antenna_split]
    }
    clear_decaps_at_antenna_pins $reports/5_route_antenna.rpt 5
    repair_antennas_keep_spares [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
    route_detail "antenna round $round" {*}$route_args
    set antennas [count_antennas $reports/5_route_antenna.rpt]
  }

  # The router left each split buffer's input off its net, without a marker, in run r10: check every signal
  # net's wiring, and route the split nets again if they are open
  if {[llength $split_nets] && [join_open_nets $split_nets $route_args "after the antenna split"]} {
    write_db $build/5_route_failed.odb
    flow_fail "the nets of the antenna split stay open after routing them again"
  }
  if {[llength $split_nets]} {
    set antennas [count_antennas $reports/5_route_antenna.rpt]
  }
  set start [clock seconds]
  set open [open_nets [signal_net_names]]
  if {[llength $open]} {
    write_db $build/5_route_failed.odb
    flow_fail "[llength $open] signal nets leave pins off their wiring, first [lindex $open 0]"
  }
  puts "check nets: every signal net joined to every pin ([expr {[clock seconds] - $start}] s)"

  # Keep a failed run's database for a look, but save no stage
  set markers [drt::detailed_route_num_drvs]
  puts "check routing: $markers router DRC markers, report in $reports/5_route_drc.rpt"
  if {$markers > 0} {
    write_db $build/5_route_failed.odb
    flow_fail "detailed route leaves $markers DRC markers and $antennas antenna violations"
  }
  # Nets that six rounds leave over the antenna rules go on to the ECO stage's rounds
  if {$antennas > 0} {
    puts "antennas: detailed route leaves $antennas nets over the antenna rules after six rounds, report in\
      $reports/5_route_antenna.rpt"
  }

  # Rename nets that share an instance's name: SPEF writes their inner nodes as NET:N, which the reader takes
  # for pins of the instance (STA-1652), so such a net would lose its parasitics
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "route: renamed $renamed nets that shared an instance's name"
  clock_guard_check "detailed route, after antenna repair"
  write_decap_list $reports/5_route_decap_antenna.csv "after the antenna rounds"

  global_connect
  check_placement -verbose
  check_supply_pins
  save_stage 5_route

  # Time the saved routing on extracted parasitics; the stage's path report is written again from them.
  # A later session must not route this database again: the router then reroutes the trunk's wider wires
  # and can leave them open without a marker.
  if {[catch {
    extract_corners $build/5_route
    read_corner_spef $build/5_route
    report_corners "detailed route, extracted:"
    report_setup_paths $reports/5_route_setup.rpt
    write_stage_metrics 5_route $reports/5_route_metrics.json
  } message]} {
    file delete $build/5_route.odb
    flow_fail "timing on extracted parasitics failed, 5_route.odb removed: $message"
  }
}
