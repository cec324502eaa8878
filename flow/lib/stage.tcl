# Stage library

set ::stage_library [file normalize [info script]]

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    utl::error FLW 1 "environment variable $name is not set"
  }
  return $default
}

proc read_technology {} {
  source [flow_env TECH_SETUP]
  read_lef $::tech(tech_lef)
  read_lef $::tech(cell_lef)
  foreach key [lsort [array names ::tech sram_lef,*]] {
    read_lef $::tech($key)
  }
}

# Load the three corners. The SRAMs have a typical view only, which every corner reads.
proc read_corners {} {
  if {![info exists ::tech(lib,slow)]} {
    source [flow_env TECH_SETUP]
  }
  define_corners slow typical fast
  foreach corner {slow typical fast} {
    read_liberty -corner $corner $::tech(lib,$corner)
    foreach key [lsort [array names ::tech sram_lib,*]] {
      read_liberty -corner $corner $::tech($key)
    }
  }
}

# Settings that need a linked design
proc apply_tech_settings {} {
  set_dont_use $::tech(dont_use)
  tech_layer_rc
  # Scale the estimate's layer RC by the table fitted to extraction on a routed run
  set fitted flow/tech/rc_fitted.tcl
  if {[file exists $fitted]} {
    if {"slow" in [sta::scenes]} {
      source $fitted
    } else {
      # A session with one corner takes the slow corner's RC on every corner, as tech_layer_rc does
      set stream [open $fitted]
      foreach line [split [read $stream] \n] {
        if {[regsub {^(set_\w+_rc) -corner slow } $line {\1 } command]} {
          eval $command
        }
      }
      close $stream
    }
  }
}

# Global-route estimate, with the nets whose pins lie within one gcell each way estimated from their pins. The
# router wires every pin to its gcell's centre, which adds about 9 um of met1 to each net and more than doubles
# the load of a net between neighbouring cells. The source is set back to the global route afterwards, so the
# resizer estimates the nets it changes from their guides.
proc estimate_global_route_parasitics {} {
  estimate_parasitics -global_routing

  # Find the local signal nets
  set block [ord::get_db_block]
  set columns [[$block getGCellGrid] getGridX]
  set rows [[$block getGCellGrid] getGridY]
  set width [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set height [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2} continue
    set xs {}
    set ys {}
    foreach term $terms {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $width &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $height} {
      lappend names [$net getName]
    }
  }

  # Estimate them again from their pin positions with the signal wire RC
  est::set_parasitics_src placement
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
  est::set_parasitics_src global_routing
  puts "estimate: global route, [llength $names] signal nets within one gcell estimated from their pins"
}

proc read_mode_sdc {tree_built} {
  set ::clock_tree_built $tree_built
  set mode [flow_env MODE func]
  set sdc [flow_env SDC_[string toupper $mode]]
  tee -variable sdc_log [list read_sdc $sdc]
  check_sdc_log $sdc $sdc_log
}

proc open_stage {odb tree_built} {
  read_db $odb
  # Silence global_connect's note on each held spare cell; check_supply_pins still fails on any open supply
  suppress_message ODB 383
  read_corners
  apply_tech_settings
  read_mode_sdc $tree_built
  source [flow_env BLOCK_SETUP]
}

# Write the database, the setup paths and the stage figures. The other modes are timed on timing_odb where the
# stage gives one.
proc save_stage {stage {timing_odb ""}} {
  set build [flow_env BUILD]
  set reports $build/reports
  file mkdir $reports

  # Stop on a spare cell that is not fixed
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  if {[llength $loose]} {
    flow_fail "$stage: [llength $loose] spare cells are not fixed, first [lindex $loose 0]"
  }
  write_db $build/$stage.odb.tmp
  set ::saving_stage 1
  report_setup_paths $reports/${stage}_setup.rpt
  unset ::saving_stage
  write_stage_metrics $stage $reports/${stage}_metrics.json
  write_layout_report $reports/${stage}_layout.json
  file rename -force $build/$stage.odb.tmp $build/$stage.odb

  # Time the other modes on the saved database
  if {[catch {write_other_modes $stage $timing_odb} message]} {
    file delete $build/$stage.odb
    flow_fail "endpoint slack of the other modes failed, $stage.odb removed: $message"
  }
}

# The path report is OpenSTA's JSON, one object a path, with every pin's arrival, slew and load.
# Every endpoint's slack goes beside it. Called again on extracted parasitics, the other modes are timed too.
proc report_setup_paths {file} {
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin net fanout} -format json > $file
  if {![regexp {^(.*)_setup\.rpt$} [file tail $file] -> stage]} {
    return
  }
  set mode [flow_env MODE func]
  write_endpoint_slacks [file dirname $file]/${stage}_endpoints_$mode.csv
  if {![info exists ::saving_stage]} {
    write_other_modes $stage
  }
}

# Worst setup slack at every constrained endpoint of the session's mode, over the corners
proc write_endpoint_slacks {file} {
  set start [clock milliseconds]
  set stream [open $file.tmp w]
  puts $stream "endpoint,slack_ns"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name [get_full_name $pin]
    if {[string match {*[,"]*} $name]} {
      set name "\"[string map {\" \"\"} $name]\""
    }
    puts $stream "$name,[format %.4f $slack]"
    incr count
  }
  close $stream
  if {$count == 0} {
    flow_fail "no constrained endpoint to write to $file"
  }
  file rename -force $file.tmp $file
  puts "endpoint slack: $count endpoints in [file tail $file], [expr {[clock milliseconds] - $start}] ms"
}

# Time each other mode in a session of its own on the saved database, with the stage's parasitics
proc write_other_modes {stage {timing_odb ""}} {
  set build [flow_env BUILD]
  set odb [expr {$timing_odb eq "" ? "$build/$stage.odb" : $timing_odb}]
  if {![file exists $odb]} {
    flow_fail "no database $odb to time the other modes of $stage on"
  }
  set parasitics [stage_parasitics $stage]
  file mkdir $build/logs
  foreach mode {func shift} {
    if {$mode eq [flow_env MODE func]} continue
    set start [clock seconds]
    set log $build/logs/${stage}_endpoints_$mode.log
    if {[catch {exec env MODE=$mode ENDPOINT_STAGE=$stage ENDPOINT_ODB=$odb ENDPOINT_PARASITICS=$parasitics \
        [info nameofexecutable] -no_init -threads [flow_env THREADS 2] -exit $::stage_library > $log 2>@1} message]} {
      flow_fail "timing $stage in mode $mode failed, see $log: [lindex [split $message \n] end]"
    }
    puts "endpoint slack: $stage in mode $mode timed in [expr {[clock seconds] - $start}] s, log in $log"
  }
}

# SPEF newer than the database, else the estimate the stage times with
proc stage_parasitics {stage} {
  set prefix [flow_env BUILD]/$stage
  set spef 1
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef] || [file mtime ${prefix}_$corner.spef] < [file mtime $prefix.odb]} {
      set spef 0
    }
  }
  if {$spef} {
    return spef
  }
  switch -glob $stage {
    1_* { return none }
    4_* - 5_* - 6_* { return global_routing }
    default { return placement }
  }
}

proc write_stage_metrics {stage file} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  set metrics [dict create stage $stage instances $cells std_cell_area_um2 $std_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization [expr {($std_area + $macro_area) / $core_area}]]
  foreach corner {slow fast} {
    dict set metrics setup_wns_${corner}_ns [sta::worst_slack -corner $corner -max]
    dict set metrics hold_wns_${corner}_ns [sta::worst_slack -corner $corner -min]
  }
  dict set metrics setup_tns_slow_ns [sta::total_negative_slack -corner slow -max]
  set items {}
  set summary {}
  dict for {key value} $metrics {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.4f $value]
    }
    lappend items [format {  "%s": %s} $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
    lappend summary "$key $value"
  }
  set stream [open $file w]
  puts $stream "{\n[join $items ",\n"]\n}"
  close $stream
  puts "stage metrics: [join [lrange $summary 1 end] {, }]"
}

proc json_box {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Layout facts for the floorplan check: outline, macros, pins by edge, blockages, layers.
# Grid layers are those with supply wires longer than 10 um, which leaves out the via stacks' landing pads.
proc write_layout_report {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set macros {}
  set areas [dict create cell 0.0 tap 0.0 macro 0.0]
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set areas macro [expr {[dict get $areas macro] + $area}]
      lappend macros [format {{"name": %s, "master": %s, "orient": "%s", "status": "%s", "box": %s}} \
        [json_string [$inst getName]] [json_string [$master getName]] [$inst getOrient] \
        [$inst getPlacementStatus] [json_box [$inst getBBox]]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set areas tap [expr {[dict get $areas tap] + $area}]
      incr taps
    } else {
      dict set areas cell [expr {[dict get $areas cell] + $area}]
    }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge inside
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        }
        lappend pins [format {{"name": %s, "use": "%s", "layer": "%s", "edge": "%s", "box": %s}} \
          [json_string [$bterm getName]] [$bterm getSigType] [[$box getTechLayer] getName] $edge [json_box $box]]
      }
    }
  }

  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [format {{"soft": %s, "box": %s}} [expr {[$blockage isSoft] ? "true" : "false"}] \
      [json_box [$blockage getBBox]]]
  }

  set grid_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && max([$sbox getDX], [$sbox getDY]) > 10 * $dbu} {
          lappend grid_layers [[$sbox getTechLayer] getName]
        }
      }
    }
  }

  set stream [open $file w]
  puts $stream "{"
  puts $stream "  \"die\": [json_box $die],"
  puts $stream "  \"core\": [json_box $core],"
  puts $stream [format {  "area_um2": {"cell": %.3f, "tap": %.3f, "macro": %.3f}, "taps": %d,} \
    [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] $taps]
  puts $stream "  \"signal_layers\": \[\"$::tech(min_signal_layer)\", \"$::tech(max_signal_layer)\"\],"
  puts $stream "  \"tech_grid_layers\": \[[join [lmap layer $::tech(grid_layers) {format {"%s"} $layer}] {, }]\],"
  puts $stream "  \"grid_layers\": \[[join [lmap layer [lsort -unique $grid_layers] {format {"%s"} $layer}] {, }]\],"
  puts $stream "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $stream "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
  puts $stream "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \]"
  puts $stream "}"
  close $stream
}

# Keep tie cells a site away from their neighbours before legalization. A spare cluster's tie cell stands fixed
# between its two flip-flops, which its padding would report as a violation, so it gets none.
proc pad_tie_cells {} {
  set_placement_padding -masters $::tech(tie_cell) -left 1 -right 1
  set spare_ties [get_cells -quiet spare_*_conb_0]
  if {[llength $spare_ties]} {
    set_placement_padding -instances $spare_ties -left 0 -right 0
  }
}

# Setup margin a stage's repair keeps: the sum of the margins of the stage pairs still to come
proc remaining_margin {step} {
  set stages {floorplan 1_floorplan place 2_place cts 3_cts grt 4_grt route 5_route}
  if {![dict exists $stages $step]} {
    flow_fail "remaining_margin: unknown step '$step', expected one of [dict keys $stages]"
  }
  set file [flow_env MARGINS]
  package require json
  if {[catch {set stream [open $file]} message]} {
    flow_fail "remaining_margin: $message"
  }
  set margins [dict get [json::json2dict [read $stream]] stages]
  close $stream
  set total 0.0
  foreach stage [lrange [dict values $stages] [lsearch [dict values $stages] [dict get $stages $step]] end-1] {
    if {![dict exists $margins $stage margin_ns]} {
      flow_fail "remaining_margin: $file has no margin_ns for $stage"
    }
    set total [expr {$total + [dict get $margins $stage margin_ns]}]
  }
  puts "remaining margin: $step repairs to [format %.3f $total] ns of setup slack"
  return $total
}

# Session started by write_other_modes
if {[info exists ::env(ENDPOINT_STAGE)] && [info exists ::env(ENDPOINT_PARASITICS)]} {
  source [file dirname $::stage_library]/checks.tcl
  set stage $::env(ENDPOINT_STAGE)
  set prefix [flow_env BUILD]/$stage
  open_stage [flow_env ENDPOINT_ODB $prefix.odb] [expr {[scan $stage %d] >= 3}]
  switch $::env(ENDPOINT_PARASITICS) {
    none {}
    placement { estimate_parasitics -placement }
    global_routing {
      estimate_global_route_parasitics
      read_mode_sdc 1
    }
    spef {
      # Read the SDC again in between, since its port budgets follow the clock arrivals
      foreach pass {1 2} {
        foreach corner {slow fast} {
          read_spef -corner $corner ${prefix}_$corner.spef
        }
        if {$pass == 1} {
          read_mode_sdc 1
        }
      }
    }
    default { flow_fail "unknown parasitics '$::env(ENDPOINT_PARASITICS)'" }
  }
  write_endpoint_slacks [flow_env BUILD]/reports/${stage}_endpoints_[flow_env MODE].csv
}
