# Partition, functional mode

# Core clock
create_clock -name clk -period 8.5333 [get_ports clk]

# test_mode and scan_en are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
