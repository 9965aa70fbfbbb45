# Timing ECO on the routed level, from its extracted parasitics at the slow and fast corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $build/antenna.odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/antenna_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
write_stage_report eco_before
if { !$::env(ECO_REPAIR) } {
  puts "eco: no repair at this level (ECO_REPAIR 0); the routed database passes unchanged"
  write_db $build/eco.odb
  exit
}

# Where each cell stands, to find what the repair touched
proc cell_states { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] || [string match sg13g2_fill* [[$inst getMaster] getName]] } {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# No repair_design here: on the top's extracted wires it split fanout nets with sg13g2_buf_1
# cells that then drove up to 392 fF, and setup fell from -0.259 to -3.790 ns (runs/eco.rst)

# Hold with scan_en free, as in the earlier stages; buffers are not removed, so no net merges
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
# The partition's global routes no longer match its nets after the antenna rounds, and setup
# repair stopped building a buffer tree from them (RSZ-0074), so there it sizes and swaps only
repair_setup -skip_buffer_removal {*}$::env(ECO_SETUP_ARGS)
detailed_placement

# The wires of every net on a new, moved or resized cell are routed again
set after [cell_states]
set touched {}
dict for {name state} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $state } {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr { [dict size $after] - [dict size $before] }] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set report [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $markers violations"

# The rerouted nets can break the antenna rule again, so the antenna stage's rounds repeat here
set round 0
while { [check_antennas -report_file $build/reports/eco_antenna_$round.rpt] && $round < $::env(ANTENNA_ROUNDS) } {
  incr round
  repair_antennas -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -output_drc $build/reports/eco_antenna_drc_$round.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
}
set report [open $build/reports/eco_antenna_$round.rpt]
set nets [regexp -all -line {^Net:} [read $report]]
close $report
puts "eco: $nets nets over the antenna ratio after $round rounds"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $build/eco.odb
