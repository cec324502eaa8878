# Scan flip-flop swap

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set scan_prefix sky130_fd_sc_hd__

proc scan_fail {message} {
  puts "SCAN FAILED: $message"
  error "scan: $message"
}

proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} { scan_fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  return $drivers
}

# Remove a cell whose outputs drive nothing, and then its drivers that became dead too
proc scan_remove_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan swap: removed [$master getName] [$inst getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach driver [scan_net_drivers $net] { scan_remove_dead [$driver getInst] }
  }
}

# The block names the ports in its setup file (see flow/scan/scan_stitch.tcl)
foreach key {scan_enable_port test_mode_port scan_out_port scan_chains} {
  if {![info exists ::settings($key)]} { scan_fail "the block setup has no setting $key" }
}
set scan_en_net [scan_port_net $::settings(scan_enable_port)]
set test_mode_net [scan_port_net $::settings(test_mode_port)]
set scan_chain_count [tcl::mathop::+ {*}[dict values $::settings(scan_chains)]]

# Swap every flip-flop for its scan twin, except those that capture SRAM read data, which must stay plain
set swapped {}
set kept 0
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${scan_prefix}(df\[a-z\]+)_(\[0-9\]+)\$" $master_name -> kind size]} continue

  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { scan_fail "[$inst getName] has no D connection" }
  set capture 0
  foreach driver [scan_net_drivers [$data getNet]] {
    if {[[[$driver getInst] getMaster] isBlock]} { set capture 1 }
  }
  if {$capture} {
    incr kept
    continue
  }

  set twin NULL
  foreach twin_size [list $size 1 2 4] {
    set twin [$::scan_db findMaster ${scan_prefix}s${kind}_$twin_size]
    if {$twin ne "NULL"} break
  }
  if {$twin eq "NULL"} { scan_fail "$master_name has no scan twin" }

  # Rebuild the instance, since swapMaster needs equal pin lists
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::scan_block $twin $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }

  # Tie the scan enable now, and the scan input to the own output until the chains are stitched
  [$inst findITerm SCE] connect $scan_en_net
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $::scan_block ${name}_scan_q] }
  [$inst findITerm SCD] connect [$output getNet]
  dict incr swapped "$master_name -> [$twin getName]"
}
if {![dict size $swapped]} { scan_fail "no flip-flop found to swap" }
dict for {change count} $swapped { puts "scan swap: $count x $change" }
puts "scan swap: $kept SRAM capture flip-flops kept plain"

# Replace the RTL's constant on each scan output by a gate that passes the chain's end in test mode only
set gate_master [$::scan_db findMaster ${scan_prefix}and2_2]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [scan_port_net "$::settings(scan_out_port)\[$chain\]"]
  foreach driver [scan_net_drivers $net] {
    set inst [$driver getInst]
    $driver disconnect
    scan_remove_dead $inst
  }
  set gate [odb::dbInst_create $::scan_block $gate_master scan_out_gate_$chain]
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $net
}
puts "scan swap: scan outputs gated by $::settings(test_mode_port), chains to be stitched after placement"
