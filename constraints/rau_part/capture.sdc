# Partition, scan capture mode

# Scan clock
# The top's ring counter holds each scan phase high for one tck period of the five.
create_clock -name scan_clk -period 50.0 -waveform {0.0 10.0} [get_ports clk]

# Capture holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
