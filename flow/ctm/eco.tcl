# CTM engineering change order, sourced by the ECO stage

# Repair margins on extracted parasitics. Repaired nets are timed on estimated wires until the stage extracts
# again, and sign-off extracts on its own, so both margins cover that difference (up to 50 ps seen on sky130hd).
set ::eco(setup_margin) 0.05
set ::eco(hold_margin) 0.05
set ::eco(max_buffer_percent) 2

# Rounds of antenna repair after the ECO route; from the third on, the remaining nets are split first
set ::eco(antenna_rounds) 4

# Modes timed after the repair, each in its own session. Repair follows MODE only.
set ::eco(report_modes) {func shift}

# Slew repair on the stage's extraction, which read the same 55 pins over 0.75 ns as sign-off's on r11. The
# target keeps some 7% below the limit. A new buffer takes the place of decap cells at most this far, in um,
# from a point on the line from the driver to the late pins.
set ::eco(slew_target) 0.70
set ::eco(slew_rounds) 2
set ::eco(slew_buffer) sky130_fd_sc_hd__buf_8
set ::eco(slew_clock_buffer) sky130_fd_sc_hd__clkbuf_16
set ::eco(max_displacement) 50

# The repair's new and resized cells get the decap within this many um of them removed before legalization.
# With the decap left in place, trial r12's legalization moved cells up to 246 um.
set ::eco(decap_clearance) 10
