# CTM scan inputs in functional mode

# The scan inputs are static here and reach only the scan multiplexers, so half a cycle is budgeted
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 6.25 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$ring_clock -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
