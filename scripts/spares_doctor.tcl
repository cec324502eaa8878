# Doctored copies for the spare check's self-test

source flow/lib/stage.tcl

set odb [flow_env ODB]
set out [flow_env OUT]
if {![file exists $odb]} {
  puts "doctor: $odb is missing"
  exit 2
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $out

# Disconnect one input of the first cluster's first nand2, with its hold lifted for the edit only
set inst [$block findInst spare_0_nand2_0]
if {$inst eq "NULL"} {
  puts "doctor: no spare_0_nand2_0 in $odb"
  exit 2
}
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $out/input.odb
puts "doctor: input expects: spare_0_nand2_0/A is unconnected, not tied"
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm connect $net
$inst setDoNotTouch 1
$net setDoNotTouch 1

# Remove the cluster with the most registers within 40 um, whose neighbours then lie a pitch away from them
set best {}
foreach tie [$block getInsts] {
  if {![regexp {^spare_(\d+)_conb_0$} [$tie getName] -> cluster]} continue
  set box [$tie getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near 0
  foreach inst [$block getInsts] {
    if {![string match *__*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set other [$inst getBBox]
    if {hypot(([$other xMin] + [$other xMax]) / 2.0 - $x, ([$other yMin] + [$other yMax]) / 2.0 - $y) < 40 * $dbu} {
      incr near
    }
  }
  if {![llength $best] || $near > [lindex $best 1]} {
    set best [list $cluster $near]
  }
}
lassign $best cluster near
set ties {}
foreach level {lo hi} {
  set net [$block findNet spare_${cluster}_$level]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend ties $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${cluster}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $ties {
  odb::dbNet_destroy $net
}
write_db $out/cluster.odb
puts "doctor: cluster $cluster removed ($removed cells, $near registers within 40 um)"
puts "doctor: cluster expects: from the nearest complete cluster, over"
