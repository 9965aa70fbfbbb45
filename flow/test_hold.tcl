# Hold of the top's scan-test modes on the routed level, ahead of the functional ECO
#
# The flow repairs hold with the functional constraints, in which the AHB inputs are timed against
# the bus clock. In shift and capture they are timed against the forwarded scan phase 4 with a
# minimum input delay of zero, and sign-off found hold misses of up to -0.382 ns at the slow
# corner there (48 endpoints, top_signoff_2). This session reads the shift constraints with
# scan_en free, so that one repair serves shift and capture, at the slow and fast corners, and
# lists the cells it adds, which the functional ECO then legalizes and routes as its own.
source $::env(FLOW_DIR)/common.tcl
read_db $build/antenna.odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(TEST_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/antenna_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
unset_case_analysis [get_ports scan_en]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach corner $corners {
  report_checks -path_delay min -group_path_count 10 -corner $corner -digits 3 \
    > $build/reports/test_hold_before_$corner.rpt
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -skip_buffer_removal
foreach corner $corners {
  report_checks -path_delay min -group_path_count 10 -corner $corner -digits 3 \
    > $build/reports/test_hold_after_$corner.rpt
}

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added [$inst getName]
  }
}
set list [open $build/eco_test_cells.txt w]
puts $list [join $added "\n"]
close $list
puts "test hold: [llength $added] cells added"
write_db $build/test_hold.odb
