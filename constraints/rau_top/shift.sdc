# Top level, scan shift mode

source [file join [file dirname [info script]] scan_clocks.sdc]

# Scan shift holds test_mode and scan_en high, so every clock mux passes its scan phase
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
