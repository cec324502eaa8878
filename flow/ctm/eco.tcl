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
