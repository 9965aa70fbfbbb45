# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set_corner_rc
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
# Delay cells are barred from synthesis but serve hold repair at the macro inputs
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

# Liberty allows a fanout of 8, so leaf clusters stay at 8 and the root is buffered by distance
set test_controls [get_ports {scan_en test_mode}]
# The command's wrapper drops -delay_buffer_derate, so the setting goes to the tree builder directly
cts::set_delay_buffer_derate $::env(CTS_DELAY_BUFFER_DERATE)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets -apply_ndr none

# The partition's clock pin drives one strong buffer beside it, so that the top's clock mux
# sees a small load. It goes in after the tree, which skips a net that has a buffer already.
if { $level eq "rau_part" } {
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk -buffer_name clk_pin_buffer \
    -location [list [expr { [um [$pin xMin]] - 10.0 }] [um [$pin yMin]]]
}
detailed_placement

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency > $build/reports/cts_latency.rpt

# Repair at both corners; hold keeps a margin for extraction and for the top's flat view
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
repair_setup

# Hold is repaired with scan_en free, so the chains' shift paths get it too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
write_stage_report cts
write_db $build/cts.odb
