# CTM clock tree: the flow library's tree with this block's ports, cells and levels

# Ports
set ::clock(port) clk
set ::clock(ring_port) ring_clk

# Trunk of clkinv_16 in an even number, a repeater about every 1,000 um
set ::clock(trunk_cell) sky130_fd_sc_hd__clkinv_16
set ::clock(trunk_spacing) 1000.0
set ::clock(trunk_shift) 0.0
set ::clock(trunk_ends) 1

# Root at the registers' mean position
set ::clock(root_offset) {0.0 0.0}

# Levels from the leaves up: fanout and span in um
set ::clock(leaf_cell) sky130_fd_sc_hd__clkbuf_16
set ::clock(branch_cell) sky130_fd_sc_hd__clkbuf_16
set ::clock(gate_cell) sky130_fd_sc_hd__sdlclkp_4

# Every gate drives its leaves through a clkbuf_16 beside it
set ::clock(gate_direct_leaves) 0
set ::clock(levels) {
  leaf        16 200
  gated_leaf  12 250
  middle      12 700
  large        4 900
  root         4 1200
}

# Balance steps: clkbuf_8 about 0.42 ns at ss, then clkbuf_2 about 0.28 ns at the leaves
set ::clock(delay_cell) sky130_fd_sc_hd__clkbuf_8
set ::clock(stage_delay) 0.42
set ::clock(fine_cell) sky130_fd_sc_hd__clkbuf_2
set ::clock(fine_delay) 0.28

source flow/lib/clock_tree.tcl
