# Routing stages

source flow/lib/stage.tcl
source flow/lib/checks.tcl

set build [flow_env BUILD]
set reports $build/reports
set step [flow_env ROUTE_STEP global]
if {$step ni {global detail resume}} {
  flow_fail "ROUTE_STEP is '$step', expected global, detail or resume"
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

# Global route and return the total overflow from the router's final congestion table
proc route_globally {args} {
  tee -variable log [list global_route {*}$args]
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    flow_fail "global_route printed no congestion table"
  }
  return $overflow
}

proc check_overflow {overflow stage} {
  if {$overflow > 0} {
    flow_fail "$stage: global routing leaves $overflow overflowing edges, see the congestion report"
  }
  puts "check overflow: $stage has no global-route overflow"
}

proc read_route_spef {build} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route_$corner.spef
  }
}

proc count_antennas {file} {
  set count [check_antennas -report_file $file]
  puts "check antennas: $count nets violate the antenna rules, report in $file"
  return $count
}

if {$step eq "global"} {
  file delete $reports/route_timing.txt
  open_stage $build/3_cts.odb 1
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

  # Reserve track share on the crowded lower layers
  foreach {layer adjustment} $::settings(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $::tech(tie_cell) -left 1 -right 1

  # Route and judge congestion before any repair
  set overflow [route_globally -congestion_iterations 100 -congestion_report_file $reports/4_grt_congestion.rpt -verbose]
  check_overflow $overflow "global route"
  estimate_parasitics -global_routing
  report_corners "global route, before repair:"

  # Repair slew, setup and hold on the routed estimates, then legalize and reroute the changed nets
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/4_grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners "global route, after repair:"

  # Protect gates with jumpers and diodes, with a margin for the SRAM inputs' assumed gate area
  repair_antennas [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 30
  count_antennas $reports/4_grt_antenna.rpt
  check_placement -verbose

  # Confirm no overflow on the final guides
  global_route -start_incremental
  set overflow [route_globally -end_incremental -congestion_report_file $reports/4_grt_congestion_final.rpt -verbose]
  check_overflow $overflow "global route after repair"
  estimate_parasitics -global_routing
  report_corners "global route, final:"

  global_connect
  check_supply_pins
  save_stage 4_grt
}

# Detailed route from the global route's guides, which the database keeps
if {$step eq "detail"} {
  open_stage $build/4_grt.odb 1
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

  # Insert decap where the static drop is worst. Placed before routing, it cannot break spacing to wires.
  # Capacitances in fF are those of the cells' gate oxide, 8.4 fF/um2.
  analyze_power_grid -net VDD -corner typical
  set decap_target_ff 1000000
  insert_decap -target_cap $decap_target_ff -cells {
    sky130_fd_sc_hd__decap_12 56.4 sky130_fd_sc_hd__decap_8 34.5 sky130_fd_sc_hd__decap_6 23.5
    sky130_fd_sc_hd__decap_4 12.5 sky130_fd_sc_hd__decap_3 7.0
  }
  global_connect
  check_placement -verbose

  set route_args [list -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log -verbose 1]
  detailed_route {*}$route_args
}

# Resume a failed detail run from its database: route again, then repair antennas as below
if {$step eq "resume"} {
  open_stage $build/5_route_failed.odb 1
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  set route_args [list -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log -verbose 1]
  detailed_route {*}$route_args
}

if {$step in {detail resume}} {
  # Repair what antennas the routed wires still break, and route the changes. A diode that the router
  # joins through a higher layer protects nothing, so a net can need several rounds.
  set antennas [count_antennas $reports/5_route_antenna.rpt]
  for {set round 1} {$antennas > 0 && $round <= 6} {incr round} {
    repair_antennas [lindex $::tech(diode) 0] -iterations 5 -ratio_margin 10
    detailed_route {*}$route_args
    set antennas [count_antennas $reports/5_route_antenna.rpt]
  }

  # Count what the router leaves; sign-off lists it
  set markers [drt::detailed_route_num_drvs]
  puts "check routing: $markers router DRC markers, report in $reports/5_route_drc.rpt"
  if {$markers > 0 || $antennas > 0} {
    puts "check routing: detailed route leaves $markers DRC markers and $antennas antenna violations, left for sign-off"
  }

  global_connect
  check_supply_pins
  estimate_parasitics -placement
  save_stage 5_route

  # Time the saved routing on extracted parasitics. Extraction drops the router's patches from the session,
  # so it runs after the database is written.
  if {[catch {
    set rules_dir [flow_env PDK_ROOT]/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
      write_spef $build/5_route_$corner.spef
    }

    # Read the SDC again on extracted delays, since its port budgets follow the clock arrivals
    read_route_spef $build
    read_mode_sdc 1
    read_route_spef $build
    report_corners "detailed route, extracted:"
    report_setup_paths $reports/5_route_setup.rpt
    write_stage_metrics 5_route $reports/5_route_metrics.json
  } message]} {
    file delete $build/5_route.odb
    flow_fail "timing on extracted parasitics failed, 5_route.odb removed: $message"
  }
}
