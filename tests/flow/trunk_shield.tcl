# Exercises the ECO stage's trunk shield of flow/ctm/eco.tcl on a routed database, with the router replaced by
# stubs: one route that leaves the trunk alone, which must pass with every trunk net's pins, guides and wiring
# given back unchanged, and two bad ones that the shield must fail on (the router wiring a held trunk net, and a
# second route that lengthens a trunk net beyond the tolerance). Run from the repository with the flow's
# environment (TECH_SETUP, NETLIST, SDC_FUNC, SDC_SHIFT, BLOCK_SETUP, BLOCK_ECO, MODE, BUILD) and ECO_INPUT a
# routed database of a block with a clock trunk:
#   openroad -no_init -threads 2 -exit tests/flow/trunk_shield.tcl
# It prints one line per case and ends with "trunk_shield: 3 of 3 cases as expected", else it exits with 1.
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/wiring.tcl
source flow/lib/clock_guard.tcl
open_stage [flow_env ECO_INPUT] 1
source [flow_env BLOCK_ECO]
if {[info commands route_detail_unshielded] eq ""} {
  puts "trunk_shield: BLOCK_ECO defines no trunk shield"
  exit 1
}
# Failures are caught here instead of ending the session
proc flow_fail {message} {
  error "flow_fail: $message"
}
proc lift_clock_guides {label} {}

set block [ord::get_db_block]
set trunk [lmap item [trunk_nets] {lindex $item 0}]
if {[llength $trunk] < 2} {
  puts "trunk_shield: [llength $trunk] trunk nets in [flow_env ECO_INPUT], expected at least 2"
  exit 1
}
proc trunk_state {} {
  set state {}
  foreach name [lmap item [trunk_nets] {lindex $item 0}] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    lappend state [list $name [lsort [lmap iterm [$net getITerms] {$iterm getName}]] [llength [$net getGuides]] \
      [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire count]]}]]
  }
  return $state
}
set expected 0
set cases 0

# Case 1: a route that touches no trunk net passes and gives every trunk net back as it was
set before [trunk_state]
set ::stub_markers 0
proc detailed_route {args} {}
namespace eval drt {
  proc detailed_route_num_drvs {} {
    return $::stub_markers
  }
}
incr cases
if {[catch {route_detail "case 1"} message]} {
  puts "trunk_shield: case 1 (route leaves the trunk alone) failed: $message"
} elseif {[trunk_state] ne $before} {
  puts "trunk_shield: case 1 (route leaves the trunk alone) changed the trunk nets"
} else {
  puts "trunk_shield: case 1 (route leaves the trunk alone) passed, [llength $trunk] trunk nets as before"
  incr expected
}

# Case 3 (run second, since a failed case 2 leaves nets held): the held route leaves a marker, and the second
# route, with the trunk given back, adds another trunk net's wiring to the shortest trunk net
set ::stub_markers 1
proc route_detail_unshielded {label args} {
  set lengths [lsort -real -index 1 [lmap {name length} [trunk_lengths] {list $name $length}]]
  set short [[ord::get_db_block] findNet [lindex $lengths 0 0]]
  set long [[ord::get_db_block] findNet [lindex $lengths end 0]]
  [$short getWire] append [$long getWire]
}
incr cases
if {[catch {route_detail "case 3"} message] && [string match "*routed * to * um from * um*" $message]} {
  puts "trunk_shield: case 3 (second route lengthens a trunk net) failed as expected: $message"
  incr expected
} else {
  puts "trunk_shield: case 3 (second route lengthens a trunk net) was not caught: $message"
}

# Case 2: a router that wires a held trunk net
set ::stub_markers 0
proc detailed_route {args} {
  set net [[ord::get_db_block] findNet [lindex [lmap item $::trunk_shield {lindex $item 0}] 0]]
  odb::dbWire_create $net
}
incr cases
if {[catch {route_detail "case 2"} message] && [string match "*wired held trunk net*" $message]} {
  puts "trunk_shield: case 2 (router wires a held trunk net) failed as expected: $message"
  incr expected
} else {
  puts "trunk_shield: case 2 (router wires a held trunk net) was not caught: $message"
}

puts "trunk_shield: $expected of $cases cases as expected"
exit [expr {$expected == $cases ? 0 : 1}]
