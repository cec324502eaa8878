# Clock guard on two saved databases

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/clock_guard.tcl

# Write the clock cells of the earlier database, or check the later one against them
set step [flow_env GUARD_STEP]
set list_file [flow_env GUARD_LIST]
open_stage [flow_env GUARD_ODB] 1
if {$step eq "note"} {
  clock_guard_note [file tail [flow_env GUARD_ODB]]
  set stream [open $list_file w]
  puts $stream [list $::clock_guard_ports $::clock_guard_before]
  close $stream
  puts "clock guard: wrote $list_file"
} elseif {$step eq "check"} {
  if {![file readable $list_file]} {
    flow_fail "clock guard: no list $list_file"
  }
  set stream [open $list_file]
  lassign [read $stream] ::clock_guard_ports ::clock_guard_before
  close $stream
  clock_guard_check [file tail [flow_env GUARD_ODB]]
} else {
  flow_fail "GUARD_STEP is '$step', expected note or check"
}
