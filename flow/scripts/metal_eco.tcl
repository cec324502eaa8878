# Metal-only ECO stage

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/wiring.tcl
source flow/lib/clock_guard.tcl
source flow/lib/metal_eco.tcl

set build [flow_env BUILD]
set reports $build/reports
set step [flow_env METAL_ECO_STEP edit]
if {$step ni {edit extract report}} {
  flow_fail "METAL_ECO_STEP is '$step', expected edit, extract or report"
}

proc eco_log {line} {
  puts "metal eco: $line"
  set stream [open [flow_env BUILD]/reports/metal_eco.txt a]
  puts $stream $line
  close $stream
}

proc run_child {label settings} {
  set log [flow_env BUILD]/logs/metal_eco_$label.log
  puts "metal eco: $label in its own session, log in $log"
  set assignments [lmap {name value} $settings {string cat $name = $value}]
  if {[catch {exec env {*}$assignments [info nameofexecutable] -no_init -threads [flow_env THREADS 4] -exit \
      [info script] >& $log} message]} {
    flow_fail "$label failed, see $log: [lindex [split $message \n] 0]"
  }
}

proc read_corner_spef {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_mode_sdc 1
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc report_slack {label} {
  set line [format "%-24s" $label]
  foreach corner {slow fast} {
    append line [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  append line [format "  slew %d cap %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_log $line
}

proc count_markers {file} {
  if {![file readable $file]} {
    flow_fail "missing router DRC report $file"
  }
  set stream [open $file]
  set markers 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment):?} $line]} {
      close $stream
      flow_fail "$file: unparsed line '$line'"
    }
  }
  close $stream
  return $markers
}

# Extract a database to SPEF in a session that saves nothing, since extraction drops the router's patches
if {$step eq "extract"} {
  read_db [flow_env METAL_ECO_INPUT]
  read_corners
  apply_tech_settings
  set rules_dir [flow_env PDK_ROOT]/sky130A/libs.tech/openlane
  set prefix [flow_env METAL_ECO_SPEF]
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_$corner.spef.tmp
    file rename -force ${prefix}_$corner.spef.tmp ${prefix}_$corner.spef
  }
  puts "metal eco: extracted ${prefix}_slow.spef and _fast.spef"
}

# Time a database on its SPEF
if {$step eq "report"} {
  open_stage [flow_env METAL_ECO_INPUT] 1
  read_corner_spef [flow_env METAL_ECO_SPEF]
  report_slack [flow_env METAL_ECO_LABEL]
  set nets [flow_env METAL_ECO_NETS none]
  if {$nets ne "none"} {
    set stream [open [flow_env METAL_ECO_PATHS] w]
    foreach {corner delay} {slow max fast min} {
      puts $stream [report_checks -path_delay $delay -corner $corner -through [get_nets $nets] -format end]
      puts $stream [report_checks -path_delay $delay -corner $corner -through [get_nets $nets] \
        -fields {slew capacitance net}]
    }
    puts $stream [report_check_types -max_slew -max_capacitance -violators]
    close $stream
  }

  # The changed block may have no slew or capacitance violation, since only a new cell could repair one
  if {[flow_env METAL_ECO_ELECTRICAL none] eq "hold"} {
    set slew_over [sta::max_slew_violation_count]
    set cap_over [sta::max_capacitance_violation_count]
    if {$slew_over || $cap_over} {
      flow_fail "the changed block has $slew_over slew and $cap_over capacitance violations, listed in\
        [flow_env METAL_ECO_PATHS none]"
    }
    puts "metal eco: no slew or capacitance violation"
  }
}

if {$step eq "edit"} {
  set start [clock seconds]
  file mkdir $reports $build/logs
  file delete $reports/metal_eco.txt

  # Copy the release database, which also serves as the start of sign-off's frozen check
  set release [flow_env METAL_ECO_START]
  file copy -force $release $build/start.odb
  eco_log "start: $release, copied to $build/start.odb"

  # Time the release on its own extraction
  run_child extract_start [list METAL_ECO_STEP extract METAL_ECO_INPUT $build/start.odb METAL_ECO_SPEF $build/start]
  open_stage $build/start.odb 1
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
  read_corner_spef $build/start
  report_slack "before ECO:"

  # Read the change
  set change [flow_env METAL_ECO_CHANGE]
  source $change
  if {![info exists metal_eco_gates] || ![info exists metal_eco_moves]} {
    flow_fail "$change sets no metal_eco_gates or metal_eco_moves"
  }
  if {[llength $metal_eco_gates] % 3 || [llength $metal_eco_moves] % 2} {
    flow_fail "$change: metal_eco_gates takes name, kind and inputs, metal_eco_moves pin and source"
  }
  set block [ord::get_db_block]
  set names [dict keys [dict create {*}[join [lmap {name kind inputs} $metal_eco_gates {list $name 1}]]]]
  if {[llength $names] != [llength $metal_eco_gates] / 3} {
    flow_fail "$change names a gate twice"
  }
  foreach name $names {
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
      flow_fail "$change: gate $name takes the name of an existing net or instance"
    }
  }

  # Map the gates onto the nearest free spares
  set centre [change_centre $metal_eco_gates $metal_eco_moves]
  set mapping [map_spares $metal_eco_gates $centre]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  eco_log [format "change %s centred at (%.1f, %.1f) um" [file tail [file dirname $change]] \
    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]

  # Resolve every source before any edit, since a pin source names the net on the pin now
  set sources [dict create]
  foreach {name kind inputs} $metal_eco_gates {
    foreach {pin source} $inputs {
      if {[lindex $source 0] eq "gate"} {
        if {[lindex $source 1] ni $names} {
          flow_fail "$change: gate $name input $pin reads unknown gate [lindex $source 1]"
        }
      } else {
        dict set sources $source [source_net $source]
      }
    }
  }
  foreach {path source} $metal_eco_moves {
    find_iterm $path
    if {[lindex $source 0] eq "gate" && [lindex $source 1] ni $names} {
      flow_fail "$change: pin $path moves to unknown gate [lindex $source 1]"
    }
    if {[lindex $source 0] ne "gate"} {
      dict set sources $source [source_net $source]
    }
  }

  set before [cell_snapshot]
  set touched {}
  foreach net [$block getNets] {
    set dont_touch([$net getName]) [$net isDoNotTouch]
  }

  # The global router follows the edits from here, so that its incremental route sees every changed net. Begun
  # after them, it routed none of the seven touched nets of the first rehearsal (r22), which the detailed route
  # then left open.
  global_route -start_incremental

  # Give each gate its output net
  foreach {name kind inputs} $metal_eco_gates {
    set inst [dict get $mapping $name]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block $name]
    [output_iterm $inst] connect $net
    dict set sources [list gate $name] $net
    lappend touched $net
  }

  # Take each named input off its tie and onto its source
  set used {}
  foreach {name kind inputs} $metal_eco_gates {
    set inst [dict get $mapping $name]
    foreach {pin source} $inputs {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        flow_fail "$change: [[$inst getMaster] getName] has no input $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched $old
      }
      set net [dict get $sources $source]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      lappend touched $net
    }
    lappend used [format "%-26s %-7s %-22s (%.1f, %.1f) um" $name $kind [$inst getName] \
      {*}[lmap value [$inst getLocation] {expr {$value / $dbu}}]]
  }
  foreach {path source} $metal_eco_moves {
    set iterm [find_iterm $path]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched $old
    }
    set net [dict get $sources $source]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
    eco_log "moved $path from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
  }
  foreach line $used {
    eco_log "spare used: $line"
  }

  # Route the touched nets again
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $reports/metal_eco_drc.rpt -output_maze $build/logs/metal_eco_maze.log -verbose 1]
  detailed_route {*}$route_args
  set touched_names [lmap net $touched {$net getName}]
  foreach name $touched_names {
    eco_log "routed again: $name"
  }
  if {[join_open_nets $touched_names $route_args "metal ECO route"]} {
    write_db $build/metal_eco_failed.odb
    flow_fail "touched nets stay open after a second route"
  }

  # The detailed route of a saved database can leave untouched nets open without a marker (the three clock trunk
  # nets of ctm8 in the rehearsal on r22's final database). Check every signal net and route the open ones again;
  # this changes their wires only.
  set untouched_open [lmap item [open_nets [signal_net_names]] {lindex $item 0}]
  if {[llength $untouched_open]} {
    foreach name $untouched_open {
      eco_log "left open by the router, routed again: $name"
    }
    if {[join_open_nets $untouched_open $route_args "metal ECO route, untouched nets"]} {
      write_db $build/metal_eco_failed.odb
      flow_fail "untouched nets stay open after a second route"
    }
    lappend touched_names {*}$untouched_open
  }

  # Mend antennas by layer jumps first, then by the clusters' diodes; never by a new cell
  set antennas [count_antennas $reports/metal_eco_antenna.rpt]
  if {$antennas > 0} {
    set cells [llength [$block getInsts]]
    repair_antennas_keep_spares [lindex $::tech(diode) 0] -jumper_only -iterations 3
    if {[llength [$block getInsts]] != $cells} {
      write_db $build/metal_eco_failed.odb
      flow_fail "the layer-jump repair added cells"
    }
    detailed_route {*}$route_args
    set antennas [count_antennas $reports/metal_eco_antenna.rpt]
    eco_log "antenna: layer jumps leave $antennas nets in violation"
  }
  if {$antennas > 0} {
    set nets [antenna_nets $reports/metal_eco_antenna.rpt]
    global_route -start_incremental
    foreach item [connect_spare_diodes $nets] {
      lassign $item name diode distance
      eco_log [format "antenna: spare diode %s on %s, %.1f um from its first sink" $diode $name $distance]
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched_names $name
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    set antennas [count_antennas $reports/metal_eco_antenna.rpt]
    eco_log "antenna: spare diodes leave $antennas nets in violation"
  }
  set open [open_nets [signal_net_names]]
  set markers [count_markers $reports/metal_eco_drc.rpt]
  if {$markers > 0 || $antennas > 0 || [llength $open]} {
    write_db $build/metal_eco_failed.odb
    flow_fail "metal ECO route leaves $markers DRC markers, $antennas antenna violations and [llength $open] open nets"
  }
  eco_log "route: [llength [lsort -unique $touched_names]] nets routed again, no marker, no antenna violation, no signal net open"

  # Prove that no cell was added, removed, moved, resized or turned
  set faults [compare_cells $before [cell_snapshot]]
  if {[llength $faults]} {
    write_db $build/metal_eco_failed.odb
    flow_fail "the ECO changed cells:\n[join [lrange $faults 0 19] \n]"
  }
  eco_log "cells: [dict size $before] cells, none added, removed, moved, resized or turned"
  foreach {name kind inputs} $metal_eco_gates {
    [dict get $mapping $name] setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[info exists dont_touch([$net getName])] && $dont_touch([$net getName])} {
      $net setDoNotTouch 1
    }
  }

  # Write the database, DEF and netlist, then time them on their own extraction
  write_db $build/final.odb.tmp
  write_def $build/final.def
  write_verilog -remove_cells [concat $::tech(fill_cells) $::tech(decap_cells)] $build/final.v
  run_child extract_final [list METAL_ECO_STEP extract METAL_ECO_INPUT $build/final.odb.tmp METAL_ECO_SPEF $build/final]
  run_child report_final [list METAL_ECO_STEP report METAL_ECO_INPUT $build/final.odb.tmp METAL_ECO_SPEF $build/final \
    METAL_ECO_LABEL "after ECO:" METAL_ECO_NETS $names METAL_ECO_PATHS $reports/metal_eco_paths.txt \
    METAL_ECO_ELECTRICAL hold]
  set stream [open [flow_env BUILD]/logs/metal_eco_report_final.log]
  set found [regexp -line {^metal eco: (after ECO:.*)$} [read $stream] -> line]
  close $stream
  if {!$found} {
    flow_fail "no slack line in the timing session's log"
  }
  puts "metal eco: $line"
  file rename -force $build/final.odb.tmp $build/final.odb
  eco_log [format "done in %d s" [expr {[clock seconds] - $start}]]
}
