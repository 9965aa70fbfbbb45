# Top level, functional mode

# Core, bus and test clocks
create_clock -name clk -period 8.5333 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 10.0 [get_ports tck]

# test_mode and scan_en are held low in functional operation, so each clock mux passes clk or hclk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
