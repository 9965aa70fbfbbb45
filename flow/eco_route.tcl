# Placement and routing of an ECO's changes on a routed database
#
# cell_states before the change, legalize_changes after it: only new and resized cells move
# (the others are locked meanwhile); then route_nets routes the wires of every net on a new, moved
# or resized cell and of the extra nets again, with the antenna rounds, checks that each has
# wires, and fills. The caller opened the change with remove_fillers and global_route
# -start_incremental. The ECO rounds, the scan-test hold sessions and the routing clean-up keep
# their own report names and call the steps one at a time.

# Where each cell stands, to find what a change touched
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

# Legalizes with the given cells locked where they are placed
proc legalize_around { kept } {
  set locked {}
  foreach inst $kept {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalizes the changes since the states 'before', and returns the nets to route again (name to
# net): those on a new, moved or resized cell, and the extra ones
proc legalize_changes { name before extra } {
  set block [ord::get_db_block]
  set kept {}
  dict for {inst_name state} [cell_states] {
    if { [dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [lindex $state 0] } {
      lappend kept [$block findInst $inst_name]
    }
  }
  legalize_around $kept
  set after [cell_states]
  set touched $extra
  dict for {inst_name state} $after {
    if { ![dict exists $before $inst_name] || [dict get $before $inst_name] ne $state } {
      foreach iterm [[$block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "$name: [expr { [dict size $after] - [dict size $before] }] cells added, [dict size $touched] nets to route again"
  return $touched
}

# Lines of a report that match a pattern: markers of a route, nets of an antenna check
proc report_count { file pattern } {
  set report [open $file]
  set count [regexp -all -line $pattern [read $report]]
  close $report
  return $count
}

# Removes the wires of the given nets, closes the incremental global route that the caller
# opened, and routes
proc route_again { touched drc_report } {
  dict for {net_name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}

# Rerouted nets can break the antenna rule again, so the antenna stage's rounds repeat after a
# route: checks in PREFIX_N.rpt, routes in DRC_PREFIX_N.rpt. Returns the rounds run and the
# marker report of the last route.
proc antenna_rounds { prefix drc_prefix drc_report } {
  set round 0
  while { [check_antennas -report_file ${prefix}_$round.rpt] && $round < $::env(ANTENNA_ROUNDS) } {
    incr round
    repair_antennas -ratio_margin 10
    detailed_placement
    global_connect
    set drc_report ${drc_prefix}_$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  }
  return [list $round $drc_report]
}

# Routes the given nets again inside the incremental global route that the caller opened, with
# the antenna rounds after, then fills. Returns the markers and antenna nets left.
proc route_nets { name touched } {
  global build
  route_again $touched $build/reports/${name}_drc.rpt
  unset_dont_use [get_lib_cells */sg13g2_antennanp]
  lassign [antenna_rounds $build/reports/${name}_antenna $build/reports/${name}_antenna_drc \
    $build/reports/${name}_drc.rpt] round drc_report
  set markers [report_count $drc_report {^violation type}]
  # A net left without wires is an open that no marker shows
  set unrouted {}
  dict for {net_name net} $touched {
    if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted $net_name
    }
  }
  if { [llength $unrouted] } {
    error "$name: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
  }
  set antenna_nets [report_count $build/reports/${name}_antenna_$round.rpt {^Net:}]
  file copy -force $drc_report $build/reports/${name}_left_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "$name: [dict size $touched] nets routed, $markers markers and $antenna_nets nets over the antenna ratio after $round antenna rounds"
  return [list $markers $antenna_nets]
}
