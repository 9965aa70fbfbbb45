# Partition ports on the core clock, read by the func and bist modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set period 8.5333

# Port stream from the MAC
# The top adds one buffer and its wire to the 40% that it grants outside the block.
set stream_budget [expr {0.50 * $period}]
set_input_delay {*}$core -max $stream_budget [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core -max $stream_budget [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Drain, completion, events, timeouts, configuration and BIST
# A partition flop and a top flop share one cycle, of which the top takes 70% for its wire.
set east_budget [expr {0.70 * $period}]
set east_inputs [get_ports {dr_start dr_ready tmo_* cfg_* bist_mode bist_start}]
set east_outputs [get_ports {dr_valid dr_data* dr_keep* dr_last cq_* ev_* bist_idle bist_done bist_fail*}]
set_input_delay {*}$core -max $east_budget $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# Core reset
# The reset leaves the top's synchronizer on clk, and its release is timed as recovery and removal.
set reset_budget [expr {0.50 * $period}]
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Scan data
set_input_delay {*}$core -max $east_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $east_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
