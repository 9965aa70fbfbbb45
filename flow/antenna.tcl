# Antenna repair on the detailed route, each round routed again
source $::env(FLOW_DIR)/common.tcl
read_db $build/droute.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS)
unset_dont_use [get_lib_cells */sg13g2_antennanp]

# The ECO reads the highest-numbered round reports as this stage's last, so those of an earlier
# run with more rounds must go: in make_signoff_7 a stale antenna_drc_3.rpt made the first ECO
# route a short that the rerun no longer had and obstruct Metal5 over window macro 1 for it
file delete {*}[glob -nocomplain $build/reports/antenna_*.rpt]

# Rerouted nets can break the rule again, so the check and repair repeat a few rounds. Diodes
# for 30% under the limit: at 10% five of the six nets of a second round had been repaired in the
# first, and their reroute raised the ratio again (read_data[209] from 354 to 468)
set round 0
while { [check_antennas -report_file $build/reports/antenna_$round.rpt] && $round < $::env(ANTENNA_ROUNDS) } {
  incr round
  remove_fillers
  repair_antennas -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $build/reports/antenna_drc_$round.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
}
set report [open $build/reports/antenna_$round.rpt]
set nets [regexp -all -line {^Net:} [read $report]]
close $report
puts "antenna: $nets nets over the ratio after $round rounds"
global_connect
write_db $build/antenna.odb
