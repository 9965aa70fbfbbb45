# Global route, antenna repair and repair on routed parasitics
source $::env(FLOW_DIR)/common.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells {*/sg13g2_dlygate4sd* */sg13g2_antennanp}]
set test_controls [get_ports {scan_en test_mode}]

# Crowding Metal2 slows detailed routing, so it keeps most of its tracks free
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt \
  -verbose

# Antennas, then timing on the routed estimate
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $build/reports/groute_antenna.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_eco.rpt

estimate_parasitics -global_routing
check_constrained
write_stage_report groute

# Fill goes in before detailed routing, with no decap cells, so the router sees the final rows
filler_placement $::env(FILL_CELLS)
global_connect
write_db $build/groute.odb
write_guides $build/route.guide
