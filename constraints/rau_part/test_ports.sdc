# Partition ports on the scan clock, read by the shift and capture modes

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set period 50.0

# Scan data
# The tester gets 40% of the forwarded phase and the top's wire from the north pins takes 20%.
set scan_budget [expr {0.60 * $period}]
set_input_delay {*}$scan -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# Scan enable
# scan_en leaves the tester within 2 ns of the forwarded phase 40 and crosses the top's tree. Counted
# from partition 0's mean register clock it arrives at most 45 ns after the edge (doc/constraints.rst),
# and seen from partition 3 no earlier than 10 ns after.
set_input_delay {*}$scan -max 45.0 [get_ports scan_en]
set_input_delay {*}$scan -min 10.0 [get_ports scan_en]

# Port stream from the MAC
set stream_budget [expr {0.50 * $period}]
set_input_delay {*}$scan -max $stream_budget [get_ports in_* -filter "direction == input"]
set_input_delay {*}$scan -min 0.0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$scan -max $stream_budget [get_ports in_ready]
set_output_delay {*}$scan -min 0.0 [get_ports in_ready]

# Drain, completion, events, timeouts, configuration and BIST
# The top's flops run on the phase-40 clock, so partition 0 sees top data 40 ns after its own edge
# and has to return data 10 ns before the top's edge. The top keeps 7 ns of either 10 ns window.
set east_budget 47.0
set east_inputs [get_ports {dr_start dr_ready tmo_* cfg_* bist_mode bist_start}]
set east_outputs [get_ports {dr_valid dr_data* dr_keep* dr_last cq_* ev_* bist_idle bist_done bist_fail*}]
set_input_delay {*}$scan -max $east_budget $east_inputs
set_input_delay {*}$scan -min 0.0 $east_inputs
set_output_delay {*}$scan -max $east_budget $east_outputs
set_output_delay {*}$scan -min 0.0 $east_outputs

# Core reset
# In test mode the top bypasses its reset synchronizer, so rst_n comes straight from the pin and is
# asynchronous to the scan clock. We bound it by half the top's 20 ns allowance and drop the removal check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
