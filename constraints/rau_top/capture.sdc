# Top level, scan capture mode

source [file join [file dirname [info script]] scan_clocks.sdc]

# Capture holds test_mode high and scan_en low, so every clock mux passes its scan phase
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
