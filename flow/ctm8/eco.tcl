# CTM8 engineering change order, sourced by the ECO stage

# Repair margins on extracted parasitics. Repaired nets are timed on estimated wires until the stage extracts
# again, and sign-off extracts on its own, so both margins cover that difference. ctm8's first ECO stage (r17)
# repaired hold to +0.057 ns at ff and read -0.001 ns after its route, because a slew buffer went on a clock root
# net after the hold repair. Clock nets are now out of the data repairs and hold is repaired once, last, on
# the balanced clock, so the hold margin is ctm's 0.05 ns.
set ::eco(setup_margin) 0.05
set ::eco(hold_margin) 0.05
set ::eco(max_buffer_percent) 2

# Hold is repaired here only, so the cap allows for every endpoint that the earlier stages left to it. r17's
# global-route stage, with its 0.2 ns hold margin, put about 5,300 delay cells on ctm8.
set ::eco(hold_buffer_percent) 8


# Rounds of antenna repair after the ECO route; from the third on, the remaining nets are split first
set ::eco(antenna_rounds) 4

# Modes timed after the repair, each in its own session. Repair follows MODE only.
set ::eco(report_modes) {func shift}

# Clock balance on the stage's own extraction, ahead of the repair. The targets sit 0.1 ns inside sign-off's
# limits (skew 0.6 ns, insertion 3.5 ns at ss), since sign-off's extraction read up to 0.1 ns more insertion
# than the stage's on r11. The edits aim inside the targets again, since a branch rerouted moves by a few tens
# of ps.
set ::eco(clock_insertion_target) 3.40
set ::eco(clock_skew_target) 0.50
set ::eco(clock_insertion_goal) 3.35
set ::eco(clock_skew_goal) 0.40
# One round: on r14 the second round found no padding to move, and its legalization of no cell stopped the
# stage on an empty move list
set ::eco(clock_rounds) 1

# Padding the tree stage and earlier balances left, which the balance may take out again
set ::eco(clock_padding) {clock_delay_* clock_gdelay_* clock_edelay_*}

# Padding cells and their rise and fall delay at ss (sky130_fd_sc_hd__ss_100C_1v60), input slew 0.30 ns, load 0.006 pF
# (one tree input and a short wire). The 4s15_1 and 4s18_1 delay cells are on the kit's dont_use list.
set ::eco(clock_steps) {
  sky130_fd_sc_hd__clkbuf_2        0.288 0.296
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.433 0.453
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.584 0.617
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.983 0.992
}

# A new clock cell may lie at most this far outside the box spanned by its driver and its load, else the stage
# fails.
set ::eco(clock_max_move) 25.0

# Cells whose sites new clock cells may take
set ::eco(clock_decaps) {sky130_fd_sc_hd__decap_*}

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
