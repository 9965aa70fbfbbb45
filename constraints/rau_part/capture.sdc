# Partition, scan capture mode

# Scan clock
# The top's ring counter holds each scan phase high for one tck period of the five.
create_clock -name scan_clk -period 50.0 -waveform {0.0 10.0} [get_ports clk]

# test_mode is held high for the whole test
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free in capture, so that its input delay from test_ports.sdc is timed into every
# scan-enable and clock-gate test-enable pin against the 50 ns window

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
