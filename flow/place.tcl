# Placement of one level
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]

# Slow corner with 5% OCV
set_corner_rc
read_sdc_strict $::env(SDC_FILE)
set_timing_derate -early [expr { 1.0 - $::env(DERATE) }]
set_timing_derate -late [expr { 1.0 + $::env(DERATE) }]

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells

set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density

set lengths [stitch_scan_chains $build/chains.txt]
if { $level eq "rau_part" && [llength $lengths] != $::env(PART_CHAINS) } {
  error "[llength $lengths] scan chains in the partition, PART_CHAINS is $::env(PART_CHAINS)"
}
check_constrained

place_level_pins
set placement_args {}
if { $::env(TIMING_DRIVEN) } {
  lappend placement_args -timing_driven
}
global_placement -density $density {*}$placement_args

# Each partition's clock mux drives one long wire that the tree builder leaves unbuffered, so
# the mux sits at the partition's clock pin and the tree carries the distance instead
if { $level eq "rau_top" } {
  foreach part [$block getInsts] {
    if { [[$part getMaster] getName] ne "rau_part" } {
      continue
    }
    set index [instance_index $part]
    set mux [$block findInst "g_part_clock\\\[$index\\\].u_mux.u_cell"]
    if { $mux eq "NULL" } {
      error "no clock mux for [$part getName]"
    }
    set pin [[$part findITerm clk] getBBox]
    $mux setLocation [expr { [$pin xMax] + [dbu 4] }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    $mux setPlacementStatus PLACED
  }
}

# One tie per load, next to it; flops without a reset tie their RESET_B high
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 $tie
}
estimate_parasitics -placement
buffer_ports

# Repair skips nets held constant, so the test controls are freed while their trees are buffered
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls

# The partial channel blockages only thin out global placement; the legalizer takes them as hard
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# Setup repair on legal positions, then legalize what it changed; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}

# Placed timing
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    incr cell_count
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
  }
}
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "wns_ns %.3f" [expr { $wns * 1e9 }]]
puts $summary [format "tns_ns %.3f" [expr { $tns * 1e9 }]]
puts $summary [format "hold_ns %.3f" [expr { $hold * 1e9 }]]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
close $summary

write_db $build/place.odb
write_def $build/place.def
