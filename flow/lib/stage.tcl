# Stage library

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

proc read_mode_sdc {tree_built} {
  set ::clock_tree_built $tree_built
  set mode [flow_env MODE func]
  set sdc [flow_env SDC_[string toupper $mode]]
  tee -variable sdc_log [list read_sdc $sdc]
  check_sdc_log $sdc $sdc_log
}

proc open_stage {odb tree_built} {
  read_db $odb
  read_corners
  apply_tech_settings
  read_mode_sdc $tree_built
  source [flow_env BLOCK_SETUP]
}

# Write the database, the setup paths and the stage figures
proc save_stage {stage} {
  set build [flow_env BUILD]
  set reports $build/reports
  file mkdir $reports
  write_db $build/$stage.odb.tmp
  report_setup_paths $reports/${stage}_setup.rpt
  write_stage_metrics $stage $reports/${stage}_metrics.json
  write_layout_report $reports/${stage}_layout.json
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# The path report is OpenSTA's JSON, one object a path, with every pin's arrival, slew and load
proc report_setup_paths {file} {
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin net fanout} -format json > $file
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
