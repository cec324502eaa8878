# Where the clock nets' met1 and met2 wire lies

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/clock_guard.tcl

set route_odb [flow_env ODB]
set grt_odb [flow_env GRT_ODB]
set limit 10.0
set access_um 2.0
set near_um 15.0
foreach file [list $route_odb $grt_odb] {
  if {![file exists $file]} {
    puts "clock layer trace: $file is missing"
    exit 2
  }
}

# Runs of a net's guides below met3 longer than a gcell, by net
proc low_guide_runs {names block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set pitch [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set runs [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set length 0.0
    if {$net ne "NULL"} {
      foreach guide [$net getGuides] {
        if {[$guide isJumper] || [$guide getLayer] ne [$guide getViaLayer]} continue
        if {[[$guide getLayer] getName] ni {met1 met2}} continue
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy])}]
        if {$run > $pitch} {
          set length [expr {$length + $run / $dbu}]
        }
      }
    }
    dict set runs $name $length
  }
  return $runs
}

# Measure the routed nets, found through the timer
source [flow_env TECH_SETUP]
read_db $route_odb
read_liberty $::tech(lib,slow)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
read_sdc [flow_env SDC_FUNC]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set nets {}
set rows {}
foreach name [clock_network_nets] {
  set net [$block findNet $name]
  set boxes {}
  set diodes 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr diodes }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pins [llength $boxes]
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue

  # Sort each met1 and met2 segment by its distance from the nearest pin of the net
  set access 0.0
  set near 0.0
  set away 0.0
  set longest 0.0
  set met3_near 0.0
  set met3_away 0.0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape_item]} {
      set shape [odb::dbWirePathShape_shape_get $shape_item]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2 met3}} continue
      set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      set distance 1e12
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
        set distance [expr {min($distance, $dx + $dy)}]
      }
      set distance [expr {$distance / $dbu}]
      # Met3 beside the pins, where the clock layers begin: does the net reach its pins on it
      if {[[$shape getTechLayer] getName] eq "met3"} {
        if {$distance <= $near_um} {
          set met3_near [expr {$met3_near + $length}]
        } else {
          set met3_away [expr {$met3_away + $length}]
        }
        continue
      }
      if {$distance <= $access_um && $length <= 2 * $access_um + 1.0} {
        set access [expr {$access + $length}]
      } elseif {$distance <= $near_um} {
        set near [expr {$near + $length}]
      } else {
        set away [expr {$away + $length}]
      }
      set longest [expr {max($longest, $length)}]
    }
  }
  set low [expr {$access + $near + $away}]
  if {$low / $pins > $limit} {
    lappend nets $name
    lappend rows [list $name $pins $diodes $access $near $away $longest $met3_near $met3_away]
  }
}
set route_runs [low_guide_runs $nets $block]

# The same nets' guides as the global-route stage handed them on
set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $grt_odb
set grt_runs [low_guide_runs $nets [[$grt_db getChip] getBlock]]

puts [format "clock layer trace: %d clock nets over %.0f um of met1 and met2 a pin" [llength $rows] $limit]
puts [format "  %-28s %5s %6s %9s %9s %9s %8s %11s %11s %10s %10s" net pins diodes "access" "near pin" "away" longest \
  "grt runs" "route runs" "met3 near" "met3 away"]
set totals {0.0 0.0 0.0}
set met3_totals {0.0 0.0}
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row name pins diodes access near away longest met3_near met3_away
  puts [format "  %-28s %5d %6d %9.1f %9.1f %9.1f %8.1f %11.1f %11.1f %10.1f %10.1f" $name $pins $diodes $access $near $away \
    $longest [dict get $grt_runs $name] [dict get $route_runs $name] $met3_near $met3_away]
  set totals [list [expr {[lindex $totals 0] + $access}] [expr {[lindex $totals 1] + $near}] [expr {[lindex $totals 2] + $away}]]
  set met3_totals [list [expr {[lindex $met3_totals 0] + $met3_near}] [expr {[lindex $met3_totals 1] + $met3_away}]]
}
puts [format "clock layer trace: met3 wire of these nets within %.0f um of a pin %.1f um, farther %.1f um" \
  $near_um [lindex $met3_totals 0] [lindex $met3_totals 1]]
puts [format "clock layer trace: met1 and met2 wire within %.0f um of a pin (access) %.1f um, within %.0f um %.1f um, farther %.1f um" \
  $access_um [lindex $totals 0] $near_um [lindex $totals 1] [lindex $totals 2]]
