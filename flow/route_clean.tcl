# Routing clean-up after the ECO
#
# The ECO holds Metal5 off a window macro beside each short that the route before it left against
# the macro's obstructions (ECO_SHORT_REACH high, inside the macro), and routes that short's net
# again. On part_eco_4 the second round's obstructions at macro 1's south edge (x 697 to 747 and
# 809 to 859 um) fell on the Metal5 wires of five nets that the round did not touch, and its
# route kept 14 markers, each between one of those wires and the new obstructions alone, through
# all its iterations. Those obstructions have done their work once the short's net is routed
# again, so an obstruction of that kind that such a marker touches is removed here; routing the
# five nets again instead ended with 12 markers after 30 iterations, net7484 now dropping from
# Metal5 onto the macro's VSS rail on Metal4 as net8156 had (route_clean_1). The nets of any
# other marker lose their wires and are routed again. The route and the antenna rounds follow,
# and the stage stops if a marker or an antenna net is left. With no marker the database passes
# unchanged.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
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
set tech [ord::get_db_tech]
set reach [dbu $::env(ECO_SHORT_REACH)]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [$inst getBBox]
  }
}
# The ECO's own obstructions: ECO_SHORT_REACH high and inside a macro
proc eco_obstruction { obstruction } {
  global reach blocks
  set box [$obstruction getBBox]
  if { [$box yMax] - [$box yMin] != $reach } {
    return 0
  }
  foreach bounds $blocks {
    if { [$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] && [$box yMin] >= [$bounds yMin]
         && [$box yMax] <= [$bounds yMax] } {
      return 1
    }
  }
  return 0
}
set nets [dict create]
set removed [dict create]
set number {([0-9.]+)}
foreach {match sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
    "srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
  set names [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  if { [string match *obstruction* $sources] && [llength $names] == 1 } {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] ne $layer_name || ![eco_obstruction $obstruction] } {
        continue
      }
      if { [$box xMin] <= [dbu $x1] && [$box xMax] >= [dbu $x0] && [$box yMin] <= [dbu $y1] && [$box yMax] >= [dbu $y0] } {
        dict set removed $obstruction 1
        set found 1
      }
    }
    if { $found } {
      continue
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "route clean-up: no net $name of the report"
    }
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set nets $name $net
    }
  }
}
puts "route clean-up: $markers markers left by the ECO; [dict size $removed] ECO obstructions under them removed, [dict size $nets] signal nets to route again"
if { $markers > 0 && [dict size $nets] == 0 && [dict size $removed] == 0 } {
  error "route clean-up: markers with neither an ECO obstruction nor a signal net"
}
dict for {obstruction flag} $removed {
  set box [$obstruction getBBox]
  puts [format "route clean-up: obstruction on %s at (%.3f, %.3f) - (%.3f, %.3f) um removed" \
    [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  odb::dbObstruction_destroy $obstruction
}

if { $markers > 0 } {
  remove_fillers
  global_route -start_incremental
  route_again $nets $build/reports/route_clean_drc.rpt
  lassign [antenna_rounds $build/reports/route_clean_antenna $build/reports/route_clean_antenna_drc \
    $build/reports/route_clean_drc.rpt] round drc_report
  set left [report_count $drc_report {^violation type}]
  set antenna_nets [report_count $build/reports/route_clean_antenna_$round.rpt {^Net:}]
  puts "route clean-up: $left markers and $antenna_nets antenna nets left after $round antenna rounds"
  filler_placement $::env(FILL_CELLS)
  global_connect
  if { $left > 0 || $antenna_nets > 0 } {
    error "route clean-up: $left markers and $antenna_nets antenna nets left"
  }
}
write_db $build/route_clean.odb
