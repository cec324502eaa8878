# Nets that the global router takes far round their pins' box
#
# Routes a stage database from scratch with the global-route stage's layers, track reserves and sliver shifts, and
# lists every signal net whose guides run more than 250 um and 1.5 times beyond its pins' half perimeter. Nets of up
# to five pins are summed by the macros that their pins' box overlaps, which names the macro that they go round.
# Usage: ODB=build/ctm/3_cts.odb TREE=1 plus the stage environment of the Makefile, then
#   openroad -no_init -threads 4 -exit scripts/route_detours.tcl

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/wiring.tcl
open_stage [flow_env ODB] [flow_env TREE 1]
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
  -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)
foreach {layer adjustment} $::settings(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::gcell_pitch [expr {round($::settings(macro_top_pitch) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set slivers [pin_edge_slivers $::gcell_pitch]
set start [clock seconds]
set overflow [route_clear_of_slivers $slivers -congestion_iterations 100 -verbose]
puts "route detours: global route with $overflow overflowing edges in [expr {[clock seconds] - $start}] s"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {set inst} else continue
}]
set rows {}
set by_macro [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne [$guide getViaLayer]} continue
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$pins < 2} continue
  set half_perimeter [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
  set guides [expr {$length / $dbu}]
  if {$guides <= $half_perimeter + 250 || $guides <= 1.5 * $half_perimeter} continue
  lappend rows [list [$net getName] $pins [format %.0f $half_perimeter] [format %.0f $guides] \
    [format "%.0f %.0f %.0f %.0f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]]
  set key "more than five pins"
  if {$pins <= 5} {
    set hit {}
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend hit [$macro getName]
      }
    }
    set key [expr {[llength $hit] ? [join $hit " and "] : "no macro"}]
  }
  dict lappend by_macro $key [expr {$guides - $half_perimeter}]
}
puts "route detours: [llength $rows] nets with guides over their half perimeter plus 250 um and over 1.5 times it"
dict for {key extras} $by_macro {
  puts [format "route detours: %-60s %4d nets, %8.0f um beyond their boxes" $key [llength $extras] \
    [tcl::mathop::+ {*}$extras]]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts "detour: $row"
}
