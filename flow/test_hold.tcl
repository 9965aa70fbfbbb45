# Hold of the top's scan-test modes on the routed level, after the functional ECO's rounds
#
# The flow repairs hold with the functional constraints, in which the AHB inputs are timed against
# the bus clock. In shift and capture they are timed against the forwarded scan phase 4 with a
# minimum input delay of zero, and sign-off found hold misses of up to -0.382 ns at the slow
# corner there (48 endpoints, top_signoff_2), the same in shift and capture, whose constraints
# differ only in scan_en. This session reads the shift constraints as they are (scan_en free made
# every flop's scan enable a hold path from the port), repairs hold, and places and routes the
# cells it adds. It runs after the ECO's rounds, since their resizing for the functional
# constraints left shift and capture hold misses of -0.176 ns from eg_tready when it ran before
# them (top_final_4).
#
# The scan phases are generated clocks, and with two corners loaded their latencies mix: such a
# session read -3.414 ns of hold at request_wdata[9], where sign-off, one corner a run, read
# -0.382 ns. So the session runs once a corner, slow first, each from the database before it.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
if { [llength $corners] != 1 } {
  error "test hold: one corner a session, not $corners"
}
read_db $build/$::env(TEST_HOLD_FROM).odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/$::env(TEST_HOLD_SPEF)_$corners.spef
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/test_hold_before_$corners.rpt

# The session places and routes its own cells: nets that arrive unrouted at the ECO's
# incremental global route get no guide there, and 31 such nets of these cells stayed open
# (top_final_3). Only the new cells move in legalization.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -skip_buffer_removal
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/test_hold_after_$corners.rpt

set added {}
set kept {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    lappend kept $inst
  } else {
    lappend added $inst
  }
}
legalize_around $kept
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
route_again $touched $build/reports/test_hold_route_$corners.rpt
# This is the level's last route before fill, so the antenna rounds of the ECO follow it here
unset_dont_use [get_lib_cells */sg13g2_antennanp]
lassign [antenna_rounds $build/reports/test_hold_antenna_$corners $build/reports/test_hold_antenna_drc_$corners \
  $build/reports/test_hold_route_$corners.rpt] round drc_report
set antenna_nets [report_count $build/reports/test_hold_antenna_${corners}_$round.rpt {^Net:}]
# The markers of the last route, which the routing clean-up after the ECO reads
file copy -force $drc_report $build/reports/test_hold_drc_$corners.rpt
set markers [report_count $drc_report {^violation type}]
puts "test hold: $antenna_nets nets over the antenna ratio after $round rounds"
filler_placement $::env(FILL_CELLS)
global_connect
puts "test hold: [llength $added] cells added at the $corners corner, [dict size $touched] nets routed, $markers markers"

write_db $build/$::env(TEST_HOLD_TO).odb
