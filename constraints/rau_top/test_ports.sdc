# Top ports in scan test, read by the shift and capture modes

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# Partition domains
# Each port of partition P, and its four chains, is timed against the forwarded phase P. The tester
# gets 40% of the 50 ns scan period outside the block in either direction.
set scan_budget 20.0
foreach phase {0 1 2 3} {
  set inputs [get_ports rx${phase}_* -filter "direction == input"]
  set outputs [get_ports rx${phase}_ready]
  for {set chain [expr {4 * $phase}]} {$chain < 4 * $phase + 4} {incr chain} {
    lappend inputs [get_ports [format {scan_in[%d]} $chain]]
    lappend outputs [get_ports [format {scan_out[%d]} $chain]]
  }
  set_input_delay -clock scan_clk_out$phase -max $scan_budget $inputs
  set_input_delay -clock scan_clk_out$phase -min 0.0 $inputs
  set_output_delay -clock scan_clk_out$phase -max $scan_budget $outputs
  set_output_delay -clock scan_clk_out$phase -min 0.0 $outputs
}

# Top domain
# The top's own chains follow the sixteen partition chains on the scan buses.
set inputs [get_ports {eg_tready ahb_*} -filter "direction == input"]
set outputs [get_ports {eg_* ahb_*} -filter "direction == output"]
for {set chain 16} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend inputs [get_ports [format {scan_in[%d]} $chain]]
  lappend outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay -clock scan_clk_out4 -max $scan_budget $inputs
set_input_delay -clock scan_clk_out4 -min 0.0 $inputs
set_output_delay -clock scan_clk_out4 -max $scan_budget $outputs
set_output_delay -clock scan_clk_out4 -min 0.0 $outputs

# Scan enable
# scan_en may change only between the phase-40 edge and the next phase-0 edge. The tester changes it
# within 2 ns of the forwarded phase 40, which leaves 8 ns to reach the flops of partition 0.
set_input_delay -clock scan_clk_out4 -max 2.0 [get_ports scan_en]
set_input_delay -clock scan_clk_out4 -min 0.0 [get_ports scan_en]

# JTAG
# The probe drives tms and tdi on the falling edge of tck and samples tdo on the rising edge.
set_input_delay {*}$test -clock_fall -max 2.5 [get_ports {tms tdi}]
set_input_delay {*}$test -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 2.5 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo tdo_en}]

# Resets
# In scan test rst_n and hresetn bypass their synchronizers and reach every core and bus flop, the
# partitions' too, straight from the pin. We bound them by 20 ns of the 50 ns scan period, of which
# the top takes half to the partition pins, and drop the removal check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The TAP reset keeps its synchronizer in scan test and is bounded by one tck period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TAP and core
# In scan test the TAP runs on tck and the core and the partitions on scan phases, but the BIST start
# level still reaches the core only through its two-flop synchronizer, and the engines' done and fail
# bits return to the TAP through the done flag's synchronizer, which qualifies the fail bits, as in
# function. We bound both directions by one tck period and drop their hold checks, as the functional
# constraints do between tck and clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_control.start_level*] \
  -to [get_cells u_control.u_bist.u_start_sync.stage1*]
set_false_path -hold -from [get_cells u_control.start_level*] -to [get_cells u_control.u_bist.u_start_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -through [get_pins {u_part*/bist_fail* u_part*/bist_done*}] \
  -to [get_clocks tck]
set_false_path -hold -through [get_pins {u_part*/bist_fail* u_part*/bist_done*}] -to [get_clocks tck]
