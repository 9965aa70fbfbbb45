# Partition, memory BIST mode

# Core clock
# The collar runs the window macros at speed on the core clock, so this mode is timed like func.
create_clock -name clk -period 8.5333 [get_ports clk]

# test_mode and scan_en are held low while the collar runs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional_ports.sdc]
