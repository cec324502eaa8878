# CTM register ring ports on ring_clk

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 40.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 40.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
