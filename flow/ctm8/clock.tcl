# CTM8 clock tree: the flow library's tree with this block's ports, cells and levels

# Ports
set ::clock(port) clk
set ::clock(ring_port) ring_clk

# Trunk of two clkinv_16 about 1,100 um apart, the last one doubled
set ::clock(trunk_cell) sky130_fd_sc_hd__clkinv_16
set ::clock(trunk_spacing) 1000.0
set ::clock(trunk_shift) 0.0
set ::clock(root_offset) {0.0 0.0}

# Root buffers within 100 um in x and 20 um in y of the root, along channel CA
set ::clock(root_spread) {100.0 20.0}

# Split the last trunk inverter in two, each driving half of the 66 root buffers. With one inverter driving all of
# them and 1,125 um of trunk (0.5 pF of inputs alone), that stage took 0.62 ns at ss and its slow edge slowed every
# root buffer; two take 0.29 ns off the insertion on the estimate (trials c18 and c22).
set ::clock(trunk_ends) 2

# Levels from the leaves up: fanout and span in um. There is no large level, so ungated registers sit below a root,
# a middle and a leaf buffer. Gated leaves keep the CTM's 12 registers within 250 um: with 32 within 400 um (trial
# t-c27) the placement estimate read 0.207 ns of clock slew at tt against the 150 ps limit.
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

# Balance steps of clkbuf_2: about 0.37 ns at ss behind the slow trunk and root edges, 0.28 ns at the leaves. A
# lightly loaded clkbuf_8 falls 0.05 ns later than it rises behind a 0.55 ns input edge, a clkbuf_2 0.01 ns, so
# padded branches keep the fall/rise offset of the others (r17's latest falling sink had three clkbuf_8 steps).
set ::clock(delay_cell) sky130_fd_sc_hd__clkbuf_2
set ::clock(stage_delay) 0.37
set ::clock(fine_cell) sky130_fd_sc_hd__clkbuf_2
set ::clock(fine_delay) 0.28

# Buffers under 25 fF of estimated load become clkbuf_4: a clkbuf_16 there falls up to 0.07 ns later than it
# rises at ss, a clkbuf_4 about 0.02 ns (trial t-f1: offsets -0.279 to -0.122 ns against -0.258 to -0.016 ns)
set ::clock(light_cell) sky130_fd_sc_hd__clkbuf_4
set ::clock(light_load) 0.025
set ::clock(pin_load) 0.0025
set ::clock(wire_load) 0.00015

# A branch is padded only where it is early by a step on both edges
set ::clock(balance_edges) {rise fall}

source flow/lib/clock_tree.tcl
