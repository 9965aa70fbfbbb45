# The port-cell check of the place and clock tree stages on any database of a level (PORT_ODB)
source $::env(FLOW_DIR)/common.tcl
read_db $::env(PORT_ODB)
read_sdc_strict $::env(SDC_FILE)
check_port_cells
