# CTM floorplan: the banded floorplan of the flow library, with this block's pins

source flow/lib/floorplan_bands.tcl

utl::suppress_message PPL 70

# Pins by edge: clock and reset at the southwest corner, cell rows west, tracks, ring and scan south, candidates east
set middle_from [expr {$core_y0 + $channel_0 + $height_a + $channel_a / 2}]
set middle_to [expr {$core_y1 - $channel_3 - $height_b - $channel_b / 2}]
place_pin_group clk met3 west [expr {$core_y0 + 5.0}] [expr {$core_y0 + 5.0}]
place_pin_group rst_n met3 west [expr {$core_y0 + 15.0}] [expr {$core_y0 + 15.0}]
place_pin_group cell_* met3 west $middle_from $middle_to
place_pin_group cand_* met3 east $middle_from $middle_to
place_pin_group ring_* met2 south [expr {$core_x0 + 10.0}] [expr {$core_x0 + 90.0}]
place_pin_group {scan_* test_mode} met2 south [expr {$core_x0 + 100.0}] [expr {$core_x0 + 170.0}]
place_pin_group trk_* met2 south [expr {$core_x0 + 190.0}] $x_start
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 35 "port [$bterm getName] has no pin"
  }
}


floorplan_bands_finish
