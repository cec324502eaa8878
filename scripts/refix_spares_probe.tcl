# Probe of the finishing stage's spare re-fix: reads ODB, moves MOVE one site west when given, and runs
# refix_spare_flops of the flow library; with MOVE it must stop with FLW-0010
source flow/lib/checks.tcl
source flow/lib/spares.tcl
read_db $::env(ODB)
if {[info exists ::env(MOVE)]} {
  set inst [[ord::get_db_block] findInst $::env(MOVE)]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 460}] $y
  puts "test: moved $::env(MOVE) one site west"
}
refix_spare_flops
