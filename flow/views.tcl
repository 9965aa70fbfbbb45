# Partition views for the top: abstract LEF and one corner's timing model
source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb
read_spef $build/final_$::env(CORNERS).spef

# The view is written from a bare clock pin, since a driver there would add its delay to every arc
set ::clock_tree_built 1
set ::timing_view 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name rau_part_$corner -cell_name rau_part $build/views/rau_part_$corner.lib
report_clock_latency > $build/reports/views_latency_$corner.rpt
# The routing obstructions (over the window macros and the bands outside the supply grid) are the
# router's, not metal: the abstract counted them as occupied and covered the whole die, unlike the
# early abstract that the top is built with (runs/part_route_fence.rst). They go before it is written.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set obstructions [$block getObstructions]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "views: [llength $obstructions] routing obstructions left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $build/views/rau_part.lef
}
