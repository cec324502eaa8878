# CTM clock tree: the flow library's tree with this block's ports, cells and levels

# Ports
set ::clock(port) clk
set ::clock(ring_port) ring_clk

# Trunk of clkinv_16 in an even number, a repeater about every 1,000 um
set ::clock(trunk_cell) sky130_fd_sc_hd__clkinv_16
set ::clock(trunk_spacing) 1000.0
set ::clock(trunk_shift) 0.0

# Root at the registers' mean position, root buffers within 100 um in x and 20 um in y of it
set ::clock(root_offset) {0.0 0.0}
set ::clock(root_spread) {100.0 20.0}

# The last trunk inverter split in three, each driving a third of the root buffers
set ::clock(trunk_ends) 3

# Levels from the leaves up: fanout and span in um. There is no large level, so ungated registers sit below a root,
# a middle and a leaf buffer.
set ::clock(leaf_cell) sky130_fd_sc_hd__clkbuf_16
set ::clock(branch_cell) sky130_fd_sc_hd__clkbuf_16
set ::clock(gate_cell) sky130_fd_sc_hd__sdlclkp_4
set ::clock(levels) {
  leaf        16 200
  gated_leaf  12 250
  middle      12 700
  root         8 1200
}

# A gate whose registers fit one leaf drives it without a driver of its own
set ::clock(gate_direct_leaves) 1

# Balance steps of clkbuf_2: about 0.37 ns at ss behind the slow trunk and root edges, 0.28 ns at the leaves
set ::clock(delay_cell) sky130_fd_sc_hd__clkbuf_2
set ::clock(stage_delay) 0.37
set ::clock(fine_cell) sky130_fd_sc_hd__clkbuf_2
set ::clock(fine_delay) 0.28

# Buffers under 25 fF of estimated load become clkbuf_4, whose rise and fall differ less at ss than a clkbuf_16's
set ::clock(light_cell) sky130_fd_sc_hd__clkbuf_4
set ::clock(light_load) 0.025
set ::clock(pin_load) 0.0025
set ::clock(wire_load) 0.00015

# A branch is padded only where it is early by a step on both edges
set ::clock(balance_edges) {rise fall}

source flow/lib/clock_tree.tcl
