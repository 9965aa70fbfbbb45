# Detailed route of the globally routed level
source $::env(FLOW_DIR)/common.tcl
read_db $build/groute.odb
set block [ord::get_db_block]
read_guides $build/route.guide
set_routing_layers -signal $::env(SIGNAL_LAYERS)

detailed_route -output_drc $build/reports/droute_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1
set report [open $build/reports/droute_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "droute: $markers violations"
check_antennas -report_file $build/reports/droute_antenna.rpt
write_db $build/droute.odb
