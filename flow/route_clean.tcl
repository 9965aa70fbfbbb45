# Routing clean-up after the ECO: the nets of the markers that its last route left are routed again
#
# The ECO holds Metal5 off a window macro beside each short that the route before it left against
# the macro's obstructions, and routes that short's net again. On part_eco_4 the second round's
# obstructions at macro 1's south edge (x 697 to 747 and 809 to 859 um) fell on the Metal5 wires of
# five nets that the round did not touch, and its route kept 14 shorts between those wires and the
# new obstructions through all its iterations. Here every net that a marker of the ECO's last route
# names loses its wires and is routed again, the antenna rounds follow, and the stage stops if a
# marker or an antenna net is left. With no marker the database passes unchanged.
source $::env(FLOW_DIR)/common.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
unset_dont_use [get_lib_cells */sg13g2_antennanp]

set report_file $build/reports/eco_left_drc.rpt
if { ![file exists $report_file] } {
  error "route clean-up: no report $report_file"
}
set text [read [open $report_file]]
set markers [regexp -all -line {^violation type} $text]
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "route clean-up: no net $name of the report"
  }
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set nets $name $net
  }
}
puts "route clean-up: $markers markers left by the ECO, [dict size $nets] signal nets named"
if { $markers > 0 && [dict size $nets] == 0 } {
  error "route clean-up: markers without a signal net to route again"
}

if { $markers > 0 } {
  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  set drc_report $build/reports/route_clean_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  set round 0
  while { [check_antennas -report_file $build/reports/route_clean_antenna_$round.rpt] && $round < $::env(ANTENNA_ROUNDS) } {
    incr round
    repair_antennas -ratio_margin 10
    detailed_placement
    global_connect
    set drc_report $build/reports/route_clean_antenna_drc_$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  }
  set left [regexp -all -line {^violation type} [read [open $drc_report]]]
  set antenna_nets [regexp -all -line {^Net:} [read [open $build/reports/route_clean_antenna_$round.rpt]]]
  puts "route clean-up: $left markers and $antenna_nets antenna nets left after $round antenna rounds"
  filler_placement $::env(FILL_CELLS)
  global_connect
  if { $left > 0 || $antenna_nets > 0 } {
    error "route clean-up: $left markers and $antenna_nets antenna nets left"
  }
}
write_db $build/route_clean.odb
