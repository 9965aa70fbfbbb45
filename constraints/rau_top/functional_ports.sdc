# Top ports and crossings on the functional clocks, read by the func and bist modes

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# Port streams
set stream_budget [expr {0.40 * 8.5333}]
set_input_delay {*}$core -max $stream_budget [get_ports rx* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports rx* -filter "direction == input"]
set_output_delay {*}$core -max $stream_budget [get_ports rx*_ready]
set_output_delay {*}$core -min 0.0 [get_ports rx*_ready]

# Egress stream
set egress_budget [expr {0.50 * 8.5333}]
set_input_delay {*}$core -max $egress_budget [get_ports eg_tready]
set_input_delay {*}$core -min 0.0 [get_ports eg_tready]
set_output_delay {*}$core -max $egress_budget [get_ports eg_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports eg_* -filter "direction == output"]

# AHB-Lite
set bus_budget [expr {0.55 * 10.0}]
set_input_delay {*}$bus -max $bus_budget [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$bus -min 0.0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$bus -max $bus_budget [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$bus -min 0.0 [get_ports ahb_* -filter "direction == output"]

# JTAG
# The probe drives tms and tdi on the falling edge of tck and samples tdo on the rising edge, so
# either direction has half a period, which we split evenly between board and block.
set_input_delay {*}$test -clock_fall -max 2.5 [get_ports {tms tdi}]
set_input_delay {*}$test -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 2.5 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]

# Scan ports at rest
# Nothing outside samples these in this mode. The forwarded phases leave the ring flops on tck, and
# the chain ends are core flops, held to the stream budget.
set_output_delay {*}$test -max 4.0 [get_ports scan_clk_out*]
set_output_delay {*}$test -min 0.0 [get_ports scan_clk_out*]
set_input_delay {*}$core -max $stream_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $stream_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Resets
# Each reset pin is asynchronous and is released through the synchronizer of its own domain. We bound
# its delay by one period of that domain and drop the removal check.
set_max_delay 8.5333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# AHB-Lite and core
# The slave's request and the core's acknowledge cross through two-flop synchronizers, and the address,
# data and read data that they qualify are held until the other side has seen them. We bound each
# direction by the receiving period and drop its hold check.
set_max_delay 8.5333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# TAP and core
# The BIST start level crosses into the core through a synchronizer, and the status returns to the TAP
# qualified by a synchronized done flag. We bound each direction by the receiving period and drop its hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 8.5333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
