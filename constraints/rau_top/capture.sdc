# Top level, scan capture mode

source [file join [file dirname [info script]] scan_clocks.sdc]

# test_mode is held high for the whole test, so every clock mux passes its scan phase
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free in capture, so that its input delay on scan_clk_out4 from test_ports.sdc is
# timed into the scan-enable pins of every domain

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
