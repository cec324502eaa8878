# Power grid

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, rails, met4 straps over the logic and met5 straps over everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {met4 met5} -widths $::settings(ring_width) -spacings $::settings(ring_spacing) \
  -core_offsets $::settings(ring_offset)
add_pdn_stripe -grid core -layer met1 -width $::settings(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $::settings(strap_width) -pitch $::settings(met4_pitch) \
  -offset [expr {$::settings(met4_pitch) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $::settings(strap_width) -pitch $::settings(met5_pitch) \
  -offset [expr {$::settings(met5_pitch) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Rings of the block's macros (setting macro_masters) reached from the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells $::settings(macro_masters) \
  -halo [lrepeat 4 $::settings(macro_halo)]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Put the block's supply pins on the ring, the only grid shapes outside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {met4 met5}} continue
      set west_east [expr {[$sbox xMax] <= [$core xMin] || [$sbox xMin] >= [$core xMax]}]
      set south_north [expr {[$sbox yMax] <= [$core yMin] || [$sbox yMin] >= [$core yMax]}]
      if {!($layer eq "met4" && $west_east) && !($layer eq "met5" && $south_north)} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "power grid: $net_name has $pins ring pins"
}
