# Global-route guides of nets by layer

read_db [flow_env ODB]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum each net's guides by layer and list its pins
foreach name [flow_env NETS] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "net guides: no net $name"
    exit 1
  }
  set lengths [dict create]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$guide getLayer] ne [$guide getViaLayer]} {
      set layer "via from $layer"
    }
    dict incr lengths $layer [expr {round(max([$box dx], [$box dy]) / $dbu)}]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  puts [format "net %s: guides in um by layer {%s}, guide box %.1f %.1f %.1f %.1f" $name $lengths \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts [format "  %s %s/%s at %.1f %.1f" [$iterm getIoType] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}

# List the macros with their obstructions by layer
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers [dict create]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL"} {
      dict incr layers [[$obstruction getTechLayer] getName]
    }
  }
  set box [$inst getBBox]
  puts [format "macro %s %s at %.1f %.1f %.1f %.1f, obstructions by layer {%s}" [$inst getName] [$master getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $layers]
}
