# CTM reset inputs

# Give each reset an arrival on its own clock, so that its bound below has a start
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer on clk, so its path is bounded, not timed to a clock edge
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters a two-flop synchronizer on ring_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
