# CTM core ports on clk

# Cell rows
set cell_inputs [get_ports {cell_valid cell_first cell_sync cell_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $cell_inputs
set_input_delay {*}$core_clock -min 0.0 $cell_inputs

# Tracks
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core_clock -max 5.6 $track_inputs
set_input_delay {*}$core_clock -min 0.0 $track_inputs
set_output_delay {*}$core_clock -max 5.6 [get_ports trk_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports trk_ready]

# Candidates
set_input_delay {*}$core_clock -max 6.25 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cand_ready]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_clock -max 6.25 $candidate_outputs
set_output_delay {*}$core_clock -min 0.0 $candidate_outputs
