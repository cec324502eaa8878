# CTM block settings

set ::settings(design) ctm_top
set ::settings(netlist) [flow_env NETLIST]

# Macros
set ::settings(buffer_macro) sky130_sram_1kbyte_1rw1r_32x256_8
set ::settings(extrapolation_macro) sky130_sram_2kbyte_1rw1r_32x512_8
set ::settings(gain_macro) sky130_sram_1kbyte_1rw1r_8x1024_8
set ::settings(macro_masters) [list $::settings(buffer_macro) $::settings(extrapolation_macro) $::settings(gain_macro)]

# Scan and test ports: eight chains, seven on clk in strips from west to east and one on ring_clk; the first
# flip-flops of the asynchronous inputs are synchronizer stages
set ::settings(scan_enable_port) scan_en
set ::settings(test_mode_port) test_mode
set ::settings(scan_in_port) scan_in
set ::settings(scan_out_port) scan_out
set ::settings(scan_chains) {clk 7 ring_clk 1}
set ::settings(async_input_ports) {rst_n ring_rst_n}

# The clock whose tree the ECO stage balances (flow/lib/clock_eco.tcl)
set ::settings(balanced_clock) clk

# Count the cluster-buffer macros, one a slot
if {![info exists ::settings(nslot)]} {
  set stream [open $::settings(netlist)]
  set ::settings(nslot) [regexp -all -line "^\\s*$::settings(buffer_macro)\\s" [read $stream]]
  close $stream
  if {$::settings(nslot) < 6 || $::settings(nslot) > 8} {
    utl::error FLW 20 "$::settings(netlist) holds $::settings(nslot) cluster-buffer macros, expected 6 to 8"
  }
}

# Outline, fixed at RTL freeze; the utilization is the starting target that the floorplan check reports against
set ::settings(die_width) 2679.105
set ::settings(die_height) 1786.070
set ::settings(utilization) 0.46
set ::settings(aspect) 1.5
set ::settings(core_margin) 30.0

# Bands, south to north, and the west column
set ::settings(channel_outer) 80.0
set ::settings(channel_inner) 150.0
set ::settings(west_column) 650.0
set ::settings(west_column_min) 350.0
set ::settings(macro_spacing) 60.0
set ::settings(east_gap_min) 60.0
set ::settings(macro_halo) 8.0
set ::settings(min_row_segment) 14.0

# SRAM top edges at 0.8 um above a multiple of 6.9 um route best
set ::settings(macro_top_pitch) 6.9
set ::settings(macro_top_offset) 0.8

# Power grid
set ::settings(ring_width) 5.0
set ::settings(ring_spacing) 2.0
set ::settings(ring_offset) 4.0
set ::settings(rail_width) 0.48
set ::settings(strap_width) 1.6
set ::settings(met4_pitch) 54.3
set ::settings(met5_pitch) 54.4

# Placement
set ::settings(place_density) 0.5
set ::settings(fanout_limit) 64
set ::settings(fanout_cluster) 24

# Buffers on nets longer than this get the long-wire master at placement
set ::settings(long_wire_span) 250.0
set ::settings(long_wire_buffer) sky130_fd_sc_hd__buf_8

# Nets across a macro get a buffer in a gap at its end, at most this many for each um of the gap's width
# (flow/lib/macro_crossings.tcl). In trial t-g7 the extrapolation table's chains stopped missing the tree stage's
# margin (the pair's worst 3.045 ns in t-s3 without them, 2.358 ns with them, on other paths) and setup after the
# global route read +1.754 ns (t-s3 +1.660 ns).
set ::settings(crossing_room) 1.0

set ::settings(sequential_cells) {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__*dl[rx]* sky130_fd_sc_hd__*lclkp*}

# Spare clusters on a square grid centred on the core, the origin counted from its south-west corner; every
# register must lie within the reach of one
set ::settings(spare_pitch) 190.0
set ::settings(spare_origin) {74.2 99.5}
set ::settings(spare_reach) 150.0
set ::settings(spare_fill_reach) 140.0
set ::settings(spare_clock_port) clk

# Routing
set ::settings(route_adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Margins of the global-route stage's last repair_design, in percent of the limits. On run r10 the pins over
# 0.75 ns after extraction read a median 1.18 times, at the 95th percentile 1.49 times, their slew on the
# global-route estimate, on nets that the route stage's diodes also load: a 35% margin repairs to 0.49 ns.
set ::settings(grt_slew_margin) 35
set ::settings(grt_cap_margin) 25
