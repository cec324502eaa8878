# Estimated and extracted delay of the worst setup paths

package require json
set flow_lib [file normalize [file dirname [info script]]/../flow/lib]
source $flow_lib/stage.tcl
source $flow_lib/checks.tcl

proc fail {message} {
  puts stderr "rc_paths: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} { fail "ODB and OUT must be set" }
set odb [need_file $::env(ODB)]
set out [file normalize $::env(OUT)]
set count [env_or PATHS 200]
set step [env_or STEP 0.1]
set rc_table [env_or RC_TABLE ""]
set spef [env_or SPEF ""]
set parasitic_estimate [env_or ESTIMATE global_routing]
if {$parasitic_estimate ni {placement global_routing}} { fail "ESTIMATE is '$parasitic_estimate', expected placement or global_routing" }
set rules [env_or RCX_RULES [env_or PDK_ROOT /opt/pdk]/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
set work [env_or WORK [file dirname $out]]
set corner slow
file mkdir $work
if {$rc_table ne ""} { need_file $rc_table }
if {$spef ne ""} { need_file $spef } else { need_file $rules }

# Open the routed block with clocks propagated
puts "rc_paths: opening $odb"
open_stage $odb 1
set scene [sta::find_scene $corner]
if {$parasitic_estimate eq "global_routing" && ![grt::have_routes]} { fail "$odb holds no global route guides, so estimate_parasitics -global_routing cannot run" }
set db_tech [ord::get_db_tech]
set layers [list]
set take 0
foreach layer [$db_tech getLayers] {
  if {[$layer getName] eq $::tech(min_signal_layer)} { set take 1 }
  if {$take && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
  if {[$layer getName] eq $::tech(max_signal_layer)} break
}
set vias [list]
foreach layer [$db_tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [[$layer getLowerLayer] getName]
  if {$below eq "li1" || $below in [lrange $layers 0 end-1]} { lappend vias [$layer getName] }
}
puts "rc_paths: signal layers $layers, vias $vias"

# Check the parameters to perturb before any timing
set parameters {}
foreach name $layers { lappend parameters $name.r $name.c }
lappend parameters via.r
set perturbed [env_or PARAMETERS $parameters]
foreach parameter $perturbed {
  if {$parameter ni $parameters} { fail "PARAMETERS names '$parameter', expected some of: $parameters" }
}

# Format helpers
proc num {value} { return [format %.6g $value] }
proc ns {seconds} { return [format %.6f [expr {$seconds * 1e9}]] }

proc json_list {items} { return "\[[join $items {, }]\]" }

proc json_object {pairs} {
  set items {}
  foreach {key value} $pairs { lappend items "[json_string $key]: $value" }
  return "{[join $items {, }]}"
}

# Time one path as OpenSTA's JSON report. The launch point is the register's clock pin, or the input port.
proc report_path {args} {
  tee -quiet -variable text [list report_checks -path_delay max -scenes $::corner -format json \
    -fields {capacitance slew net} {*}$args]
  set checks [dict get [json::json2dict $text] checks]
  return $checks
}

proc path_points {check} {
  set clock_path [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
  set data [dict get $check source_path]
  if {![llength $data]} { fail "path to [dict get $check endpoint] has no data pins" }
  if {[llength $clock_path]} {
    set launch [lindex $clock_path end]
  } else {
    set launch [lindex $data 0]
  }
  return [list $launch $data]
}

proc path_delay {check} {
  lassign [path_points $check] launch data
  return [expr {[dict get [lindex $data end] arrival] - [dict get $launch arrival]}]
}

# Time exactly the pins of a selected path. The worst path to the endpoint is tried first, because a report with
# one -through a pin searches the whole block again, which is slow on a large block.
proc same_pins {check path} {
  set pins [lmap point [dict get $check source_path] { dict get $point pin }]
  return [expr {$pins eq [dict get $path pins]}]
}

# Edge at the endpoint of a path selected on extraction. The estimate is timed to the same edge, because the worst
# path through the same pins can take the other edge when the two slacks are close: in r18, ctm's path from
# cand_ready set up a rising D on extraction and a falling D, with a longer setup time, on the estimate.
proc endpoint_edge {check} {
  set end [dict get [lindex [dict get $check source_path] end] pin]
  set edges {}
  foreach edge {rise fall} {
    set found [report_path -${edge}_to $end -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 1 && [dict get [lindex $found 0] slack] == [dict get $check slack] &&
        [same_pins [lindex $found 0] [dict create pins [lmap point [dict get $check source_path] { dict get $point pin }]]]} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} { fail "path to [dict get $check endpoint] found on neither edge at its endpoint" }
  if {[llength $edges] > 1} { puts "rc_paths: path to [dict get $check endpoint] has equal slack on both edges, timed rising" }
  return [lindex $edges 0]
}

set rerouted 0
proc time_same_path {path} {
  set end [lindex [dict get $path pins] end]
  set to -[dict get $path edge]_to
  set checks [report_path $to $end -group_path_count 1 -endpoint_path_count 1]
  if {[llength $checks] == 1 && [same_pins [lindex $checks 0] $path]} { return [lindex $checks 0] }
  incr ::rerouted
  set through {}
  foreach pin [lrange [dict get $path pins] 0 end-1] { lappend through -through $pin }
  set checks [report_path -from [dict get $path launch] {*}$through $to $end]
  if {[llength $checks] != 1} { fail "path to [dict get $path endpoint] not found again ([llength $checks] paths)" }
  if {![same_pins [lindex $checks 0] $path]} { fail "path to [dict get $path endpoint] runs through other pins than selected" }
  return [lindex $checks 0]
}

# Arrivals by pin and wire delay and capacitance by net, relative to the launch point
proc path_stages {check} {
  lassign [path_points $check] launch data
  set origin [dict get $launch arrival]
  set arrivals {}
  set nets {}
  set driver ""
  foreach point $data {
    set arrival [expr {[dict get $point arrival] - $origin}]
    lappend arrivals $arrival
    if {[dict exists $point capacitance]} {
      set driver $point
    } elseif {[dict exists $point net] && $driver ne ""} {
      set net [get_nets [dict get $point net]]
      lappend nets [list [dict get $point net] [dict get $driver pin] [dict get $point pin] \
        [expr {[dict get $point arrival] - [dict get $driver arrival]}] [dict get $driver capacitance] \
        [$net wire_capacitance $::scene max]]
    }
  }
  return [list $arrivals $nets]
}

# Layer and via RC as set for each corner, in the units of set_layer_rc
proc layer_rc_table {} {
  set table {}
  foreach scene_name {slow typical fast} {
    set scene [sta::find_scene $scene_name]
    foreach name $::layers {
      set layer [$::db_tech findLayer $name]
      dict set table $scene_name $name [list \
        [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * [sta::distance_ui_sta 1.0]}]] \
        [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * [sta::distance_ui_sta 1.0]}]]]
    }
    foreach name $::vias {
      dict set table $scene_name $name [list [sta::resistance_sta_ui [est::layer_resistance [$::db_tech findLayer $name] $scene]]]
    }
  }
  return $table
}

# Signal and clock wire RC of the placement estimate at the slow corner
proc wire_rc_table {} {
  set scene [sta::find_scene $::corner]
  set metre [sta::distance_ui_sta 1.0]
  return [json_object [list \
    signal [json_list [list [num [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $metre}]]] \
      [num [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $metre}]]]]] \
    clock [json_list [list [num [sta::resistance_sta_ui [expr {[est::wire_clk_resistance $scene] * $metre}]]] \
      [num [sta::capacitance_sta_ui [expr {[est::wire_clk_capacitance $scene] * $metre}]]]]]]]
}

proc layer_lengths {lengths} {
  set dbu [expr {double([$::db_tech getDbUnitsPerMicron])}]
  set pairs {}
  foreach name $::layers {
    set index [[$::db_tech findLayer $name] getNumber]
    lappend pairs $name [format %.2f [expr {[lindex $lengths $index] / $dbu}]]
  }
  return [json_object $pairs]
}

# Extract at the slow corner, or read the given SPEF
if {$spef eq ""} {
  puts "rc_paths: extracting with [file tail $rules]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $work/rc_paths_$corner.spef
  write_spef $spef
  set source "extract_parasitics with [file tail $rules]"
} else {
  set source "SPEF $spef"
}
read_spef -corner $corner $spef

# Select the worst setup paths, one an endpoint
set checks [report_path -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set selected {}
foreach item [lsort -real -index end [lmap check $checks { list $check [dict get $check slack] }]] {
  set endpoint [dict get [lindex $item 0] endpoint]
  if {![dict exists $selected $endpoint] && [dict size $selected] < $count} { dict set selected $endpoint $item }
}
set checks [dict values $selected]
if {![llength $checks]} { fail "no setup path found at the $corner corner" }
puts "rc_paths: [llength $checks] paths selected on extracted parasitics, slack [format %.3f [expr {[lindex $checks 0 1] * 1e9}]] to [format %.3f [expr {[lindex $checks end 1] * 1e9}]] ns"

set paths {}
foreach item $checks {
  set check [lindex $item 0]
  lassign [path_points $check] launch data
  lassign [path_stages $check] arrivals nets
  lappend paths [dict create startpoint [dict get $check startpoint] endpoint [dict get $check endpoint] \
    launch [dict get $launch pin] pins [lmap point $data { dict get $point pin }] slack [dict get $check slack] \
    edge [endpoint_edge $check] extracted [path_delay $check] extracted_arrivals $arrivals extracted_nets $nets]
}

# Estimate from the placement or the global route with the layer table
if {$rc_table ne ""} {
  puts "rc_paths: layer RC from $rc_table"
  source $rc_table
  set table_name $rc_table
} elseif {[file exists flow/tech/rc_fitted.tcl]} {
  # apply_tech_settings has read the committed table
  set table_name flow/tech/rc_fitted.tcl
} else {
  set table_name tech_layer_rc
}
set base [layer_rc_table]

# The global-route estimate is the flow's own, as the global-route stage times with it
proc estimate_all {} {
  if {$::parasitic_estimate eq "global_routing"} {
    estimate_global_route_parasitics
  } else {
    estimate_parasitics -placement
  }
  set ::rerouted 0
  set checks [lmap path $::paths { time_same_path $path }]
  puts "rc_paths: $::rerouted of [llength $checks] paths timed by their pins, the others as the worst to their endpoint"
  return $checks
}

puts "rc_paths: timing [llength $paths] paths on estimated parasitics"
set estimated [estimate_all]

# Sensitivity of each path to each layer's R and C, and to the vias' R
set sensitivity {}
if {$step > 0 && $parasitic_estimate ne "global_routing"} {
  fail "sensitivities need the global-route estimate, which reads the layer RC; give STEP=0 with ESTIMATE=$parasitic_estimate"
}
# The table sets the placement estimate's wire RC from the layers, signal from met1 and met2 and clock from met3 and
# met4, and the nets within one gcell are estimated with it. A perturbed layer therefore carries the wire RC along.
proc set_wire_rc_from_layers {values} {
  foreach {kind horizontal vertical} {signal met1 met2 clock met3 met4} {
    lassign [dict get $values $horizontal] h_resistance h_capacitance
    lassign [dict get $values $vertical] v_resistance v_capacitance
    set_wire_rc -corner $::corner -$kind -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
  }
}

proc check_wire_rc_from_layers {values} {
  set scene [sta::find_scene $::corner]
  set metre [sta::distance_ui_sta 1.0]
  foreach {kind horizontal vertical} {signal met1 met2 clk met3 met4} {
    set timed [list [sta::resistance_sta_ui [expr {[est::wire_${kind}_resistance $scene] * $metre}]] \
      [sta::capacitance_sta_ui [expr {[est::wire_${kind}_capacitance $scene] * $metre}]]]
    foreach index {0 1} {
      set mean [expr {([lindex [dict get $values $horizontal] $index] + [lindex [dict get $values $vertical] $index]) / 2}]
      if {abs([lindex $timed $index] - $mean) > 1e-3 * $mean} {
        fail "the $kind wire RC ($timed) is not the mean of $horizontal and $vertical, so perturbed layers cannot set it"
      }
    }
  }
}

if {$step > 0} {
  check_wire_rc_from_layers [dict get $base $corner]
  foreach parameter $perturbed {
    lassign [split $parameter .] name kind
    set group [expr {$name eq "via" ? $vias : [list $name]}]
    set values [dict get $base $corner]
    foreach layer $group {
      lassign [dict get $base $corner $layer] resistance capacitance
      if {$kind eq "r"} { set resistance [expr {$resistance * (1 + $step)}] }
      if {$kind eq "c"} { set capacitance [expr {$capacitance * (1 + $step)}] }
      if {$name eq "via"} {
        set_layer_rc -via $layer -resistance $resistance -corner $corner
      } else {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $corner
        dict set values $layer [list $resistance $capacitance]
      }
    }
    set_wire_rc_from_layers $values
    dict set sensitivity $parameter [lmap check [estimate_all] { path_delay $check }]
    foreach layer $group {
      lassign [dict get $base $corner $layer] resistance capacitance
      if {$name eq "via"} {
        set_layer_rc -via $layer -resistance $resistance -corner $corner
      } else {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $corner
      }
    }
    set_wire_rc_from_layers [dict get $base $corner]
    puts "rc_paths: sensitivity to $parameter done"
  }
}

# Write the paths
set items {}
foreach path $paths check $estimated index [lsearch -all $paths *] {
  lassign [path_stages $check] arrivals nets
  set stages {}
  foreach pin [dict get $path pins] estimate $arrivals extract [dict get $path extracted_arrivals] {
    lappend stages [json_object [list pin [json_string $pin] estimated_ns [ns $estimate] extracted_ns [ns $extract]]]
  }
  set net_items {}
  foreach estimate $nets extract [dict get $path extracted_nets] {
    lassign $estimate name driver load estimated_delay estimated_load estimated_wire
    lassign $extract - - - extracted_delay extracted_load extracted_wire
    set db_net [sta::sta_to_db_net [get_nets $name]]
    set pairs [list net [json_string $name] driver [json_string $driver] load [json_string $load] \
      estimated_wire_delay_ns [ns $estimated_delay] extracted_wire_delay_ns [ns $extracted_delay] \
      estimated_load_pf [num [expr {$estimated_load * 1e12}]] extracted_load_pf [num [expr {$extracted_load * 1e12}]] \
      estimated_wire_cap_pf [num [expr {$estimated_wire * 1e12}]] extracted_wire_cap_pf [num [expr {$extracted_wire * 1e12}]]]
    # Guides are loaded only by the global-route estimate; reading them otherwise crashes the router
    if {$::parasitic_estimate eq "global_routing"} {
      lappend pairs global_route_um [layer_lengths [grt::route_layer_lengths $db_net]]
    }
    if {[$db_net getWire] ne "NULL"} {
      lappend pairs detailed_route_um [layer_lengths [drt::route_layer_lengths [$db_net getWire]]]
    }
    lappend net_items [json_object $pairs]
  }
  set changes {}
  foreach parameter [dict keys $sensitivity] {
    lappend changes $parameter [ns [lindex [dict get $sensitivity $parameter] $index]]
  }
  lappend items [json_object [list startpoint [json_string [dict get $path startpoint]] \
    endpoint [json_string [dict get $path endpoint]] endpoint_edge [json_string [dict get $path edge]] \
    launch [json_string [dict get $path launch]] \
    extracted_slack_ns [ns [dict get $path slack]] estimated_delay_ns [ns [path_delay $check]] \
    extracted_delay_ns [ns [dict get $path extracted]] perturbed_delay_ns [json_object $changes] \
    stages "\[\n      [join $stages ",\n      "]\n    \]" nets "\[\n      [join $net_items ",\n      "]\n    \]"]]
}

set rc_items {}
dict for {scene_name layer_values} $base {
  set pairs {}
  dict for {name values} $layer_values { lappend pairs $name [json_list [lmap value $values { num $value }]] }
  lappend rc_items $scene_name [json_object $pairs]
}

set stream [open $out.tmp w]
puts $stream "{"
puts $stream "  \"generator\": \"scripts/rc_paths.tcl\","
puts $stream "  \"database\": [json_string $odb],"
puts $stream "  \"corner\": \"$corner\","
puts $stream "  \"extracted\": [json_string $source],"
set estimate [expr {$parasitic_estimate eq "global_routing" ? "estimate_global_route_parasitics" : "estimate_parasitics -placement"}]
puts $stream "  \"estimated\": [json_string "$estimate with $table_name"],"
puts $stream "  \"delay\": \"data path delay in ns: endpoint arrival minus the launching register's clock pin arrival, or minus the input port's arrival\","
puts $stream "  \"units\": {\"resistance\": \"kohm/um, via kohm\", \"capacitance\": \"pF/um\"},"
puts $stream "  \"step\": $step,"
puts $stream "  \"parameters\": [json_list [lmap parameter $parameters { json_string $parameter }]],"
puts $stream "  \"vias\": [json_list [lmap name $vias { json_string $name }]],"
puts $stream "  \"layer_rc\": [json_object $rc_items],"
puts $stream "  \"wire_rc\": [wire_rc_table],"
puts $stream "  \"paths\": \[\n  [join $items ",\n  "]\n  \]"
puts $stream "}"
close $stream
file rename -force $out.tmp $out
puts "rc_paths: wrote [llength $items] paths to $out"
