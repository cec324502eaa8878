# Calorimeter-track matcher, eight-slot derivative ctm8: sign-off configuration

include = "signoff/ctm8.limits.toml"
design = "designs/ctm8.json"
patience = 4

[files]
synth = "build/ctm8/synth.v"
odb = "build/ctm8/final.odb"
gds = "build/ctm8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctm_shift.sdc"]

# The flow reads run-time copies of the SRAM LEFs with antenna gate areas on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/tech/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the kit's 0.04 ns transition limit on SRAM address and mask pins is met by no cell at the slow corner; the SDC's limit holds instead"

# Scan ports stand in the RTL with scan_out tied low; the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# Ports that the specification's limits leave open in a mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "cell_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 40.0]
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctm.u_core_reset_sync.first"]
modes = ["func"]
reason = "rst_n is sampled by a two-flop synchronizer on clk, which asserts and releases the core reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ctm.u_ring_reset_sync.first"]
modes = ["func"]
reason = "ring_rst_n is sampled by a two-flop synchronizer on ring_clk, which asserts and releases the ring reset on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctm.u_ring_node.req", "u_ctm.u_config.ack", "u_ctm.u_config.core_ready"]
reason = "request and acknowledge of the 4-phase ring handshake and the core's ready level, each through a ctm_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctm.u_ring_node.req_addr", "u_ctm.u_ring_node.req_wdata", "u_ctm.u_ring_node.req_write"]
reason = "held from before the request rises until the acknowledge; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctm.u_config.ack_rdata", "u_ctm.u_config.ack_status"]
reason = "held while the acknowledge is high; the node captures them only after its synchronized acknowledge"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["trk_data[0]"]
reason = "bit 0 of the track word is ignored by the interface"

# Stale-request rule at both ends and the middle of the ring clock range that the interface states
[[extra_bench]]
top = "ctm_tb"
files = ["tb/ctm_tb.sv"]
timescale = "1ns/1ps"
defines = ["CTM_DUT=ctm8_top"]
plusargs = ["+test=settle +ring_period_ns=51", "+test=settle +ring_period_ns=103", "+test=settle +ring_period_ns=149"]
