# CTM crossings between clk and ring_clk

# The ring node's request reaches clk through a synchronizer, and its address and data are held until the
# acknowledge, so these paths are bounded in length instead of timed between unrelated edges.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Request, address and data have no hold relation to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge returns through a synchronizer on ring_clk, with status and read data held while it is high
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Acknowledge, status and read data have no hold relation to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
