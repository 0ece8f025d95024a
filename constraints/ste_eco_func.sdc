source constraints/ste_func.sdc

# The ECO revision keeps every clock, derate, exception and scan budget of the base and raises the stream and
# pass-through budgets. A second set_input_delay or set_output_delay on a port with the same clock and edge
# replaces the base value, and the -min of 0 stays.

# TILE STREAM
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $tile_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports tile_tready]

# RESULT STREAM
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports res_tready]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $result_outputs

# BEAMFORMER PASS-THROUGH
set_input_delay {*}$bus_edge -max [expr {0.55 * $bus_period}] $beam_inputs
set_output_delay {*}$bus_edge -max [expr {0.55 * $bus_period}] $beam_outputs
