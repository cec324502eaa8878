# SRAM read-capture paths

source flow/lib/stage.tcl

set corner [flow_env CORNER slow]
set odb [flow_env ODB]

proc give_up {message} {
  puts "sram read paths: cannot measure: $message"
  exit 2
}

# Load one corner with sign-off's parasitics
source [flow_env TECH_SETUP]
if {![file exists $odb]} { give_up "$odb is missing" }
read_db $odb
read_liberty $::tech(lib,$corner)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
read_sdc [flow_env SDC_[string toupper [flow_env MODE func]]]
set spef [flow_env SPEF]
if {![file exists $spef]} { give_up "$spef is missing" }
read_spef $spef

# Take the worst setup slack through every used read-data pin. The read data leaves on the falling edge of the
# port's clock (the macro's arcs are falling_edge), so the access runs from that edge at the clock pin.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![regexp {/dout([01])\[} [get_full_name $pin] -> port]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {![llength $loads]} continue
    set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
    set data_arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set clock_arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/clk$port] arrival_max_fall]
    foreach value [list $slack $data_arrival $clock_arrival] {
      if {![string is double -strict $value] || abs($value) > 1e6} { give_up "no timing at [get_full_name $pin]" }
    }
    lappend rows [list $slack [expr {$data_arrival - $clock_arrival}] [get_full_name $pin]]
  }
}
if {![llength $rows]} { give_up "no used SRAM read-data pin" }

# Report the worst paths and how much slower the access could be
set rows [lsort -real -index 0 $rows]
puts [format "sram read paths: %s corner, %d read-data pins used" $corner [llength $rows]]
foreach row [lrange $rows 0 4] {
  lassign $row slack access data_pin
  puts [format "sram read paths: slack %+.3f ns, access %.3f ns, through %s" $slack $access $data_pin]
}
set worst_ratio 1e9
foreach row $rows {
  lassign $row slack access
  set ratio [expr {($access + $slack) / $access}]
  if {$ratio < $worst_ratio} { set worst_ratio $ratio; set worst_row $row }
}
lassign $worst_row slack access data_pin
puts [format "sram read paths: the access may grow %.2f times (%.3f to %.3f ns) before the path through %s fails" \
  $worst_ratio $access [expr {$access + $slack}] $data_pin]
if {[lindex $rows 0 0] < 0} {
  puts "sram read paths: FAIL negative setup slack"
  exit 1
}
