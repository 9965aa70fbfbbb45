# The last ECO: the misses that the extraction of the routed, cleaned level still shows
#
# A session reads ECO_LAST_FROM.odb with the parasitics ECO_LAST_SPEF_CORNER.spef and the
# constraints SDC_FILE, changes the few cells on the paths that miss, places and routes them, and
# writes ECO_LAST_TO.odb. It changes no cell off those paths, and only in ways that keep the
# extracted wires of the nets that stay (a pin swap would not, runs/eco.rst):
#
# ECO_LAST_MODE func, at the slow and fast corners:
# - A cell on a path under ECO_LAST_SETUP_TARGET of setup slack whose stage takes more than
#   ECO_LAST_STAGE_DELAY gets its next stronger twin, a round at a time. Without one (a flop
#   at its strongest, sg13g2_nand3_1; a macro's output is left alone) a buffer ECO_LAST_BUFFER
#   beside it takes over its net: the partition's u_context nand3_1 drove 77.5 fF of wire to
#   one load, 0.89 ns of its -0.297 ns path (part_signoff_5).
# - A delay cell on such a path that serves scan-data pins below it (through buffers) moves to
#   them: each gets a delay cell of its kind beside it, and the one on the path goes. The top's
#   scan-test hold session put a delay cell of 0.65 ns on cfg_timeout[7] for the scan input of
#   the next flop in its chain, ahead of the fanout tree of the age counters' compare, and func
#   setup fell to -0.342 ns (top_final_5).
# - A delay cell on such a path that serves no scan-data pin below it gets the shortest delay cell
#   of its family that keeps func hold at its output HOLD_MARGIN or more. The top's scan-test hold
#   session saw only the shift constraints and headed eg_tready's whole fanout with a delay cell
#   of 0.59 ns for the test-mode hold of the egress output registers: func setup from that port
#   fell to -0.201 ns (top_s9_check on top_final_9), where func hold needed none of it.
# - A register that captures from a macro on such a path moves its clock pin to a later leaf
#   within ECO_LAST_CAPTURE_REACH, or to the macro's clock net: the top's routed port-clock step left egress buffer
#   1's read capture clocked 1.47 ns ahead of that SRAM (runs/top_clock_tree.rst).
# - First, the capacitance step (below).
# - At the top, a partition input pin under ECO_LAST_PART_HOLD of hold slack, with at least
#   ECO_LAST_PART_SETUP of setup slack, gets a delay cell ECO_LAST_DELAY_CELL beside it, as in
#   the test sessions below: flat timing read -0.022 ns in func at the fast corner at u_part0
#   beat_data[27], where the views read more than 0.1 ns (flat_timing_7).
# - Hold is repaired after, with scan_en free and the level's HOLD_MARGIN, as in the ECO rounds.
# - Last, the session lists the nets with a load pin under ECO_LAST_TEST_SETUP_FLOOR of func setup
#   slack in ECO_LAST_TO_critical.txt, for the test sessions below.
#
# ECO_LAST_MODE test, one corner a session, with the shift constraints (top only):
# - First, the capacitance step, on the extraction after the route of the session before.
# - A partition input pin under ECO_LAST_PART_HOLD of hold slack gets a delay cell
#   ECO_LAST_DELAY_CELL beside it. The partition's views carry no on-chip derate of its own
#   clock tree, and flat timing read 0.118 ns less hold slack than the views at u_part3
#   in_key[66] at the fast corner (-0.065 against +0.053 ns, own_checks_6).
# - Then hold is repaired with the level's HOLD_MARGIN, as in the scan-test hold sessions
#   (the shift constraints as they are), since the func changes make some paths faster. The nets
#   that the func session listed (ECO_LAST_CRITICAL_critical.txt) are marked do-not-touch for that
#   repair, so that its delay cells go on the branches that only test-mode hold needs: a delay
#   cell of up to 0.7 ns (dlygate4sd3 at the slow corner) on a net with ECO_LAST_TEST_SETUP_FLOOR
#   of func setup slack leaves ECO_LAST_SETUP_TARGET. The marks are cleared before the database
#   is written.
#
# ECO_LAST_MODE guard, after the test sessions, with the func constraints at the slow and fast
# corners (top only):
# - The test sessions see no func setup, and the do-not-touch list of the func session bounds one
#   cell a net, not the sum on a path: the fast scan-test session of top_final_13 put three
#   dlygate4sd3 cells (2.04 ns at the slow corner) in series on a path into
#   u_egress.beats_held[1]/D for a 3 ps hold miss, and func setup there fell from about +1.35 to
#   -0.687 ns (top_signoff_12). On each path under ECO_LAST_SETUP_TARGET of func setup slack, the
#   delay cells that the test sessions added (their names in ECO_LAST_ADDED_added.txt), longest
#   first, step down the family (dlygate4sd3, sd2, sd1, then out, their loads back on the input
#   net) until the path's endpoint reaches the target.
# - Func hold is then repaired as in the func session, and the session writes each register
#   data pin's and partition input's func setup slack to ECO_LAST_TO_budget.txt.
#
# ECO_LAST_MODE retest, one corner a session, with the shift constraints (top only):
# - First, the capacitance step.
# - A register or macro data pin under HOLD_MARGIN of hold slack, or a partition input under
#   ECO_LAST_PART_HOLD, gets the delay cell ECO_LAST_DELAY_CELL beside it, where the guard's list
#   (ECO_LAST_BUDGET_budget.txt) gives it at least ECO_LAST_TEST_SETUP_FLOOR of func setup slack;
#   the cell then takes that floor off the pin's entry, so that a second cell needs twice the
#   floor. A hold miss that stays, and one at an output port, stops the session.
#
# The listed macro pins (ECO_LAST_DIODES, func session) each get an sg13g2_antennanp on the
# free site nearest to the pin, before the capacitance step. The strict antenna check read 241.6
# (limit 200) at a gate inside egress buffer 1 on A_BIST_ADDR[4], whose net reaches its driver
# only through Metal5 (antenna_strict_8). A diode that the legalizer took 24 um from the pin was
# joined through Metal4, which left the gate's Metal2 and Metal3 at 201.9 (antenna_strict_9), so
# the diode must stand where the route reaches it on Metal2 or Metal3 (runs/antenna_strict.rst).
#
# The capacitance step: an output over its capacitance limit gets its next stronger twin, or
# without one a buffer ECO_LOAD_BUFFER beside the pin, as in the ECO rounds. A macro output, which
# only a buffer can relieve, is held ECO_LAST_MACRO_CAP_MARGIN under its limit. A session's route
# moves the wires of its changes and the coupling of their neighbours, which only the extraction
# after it shows: egress buffer 1's A_DOUT[2] passed the func session's step at 49.9 fF and left
# its route at 65.01 fF against 64 (top_final_11). Each later session therefore takes the step
# again, at its own corners, so the fast test session leaves the slow corner to the margin.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set name $::env(ECO_LAST_TO)
set mode $::env(ECO_LAST_MODE)
if { $mode ni {func test guard retest} } {
  error "eco last: no mode $mode"
}
if { $mode in {test retest} && [llength $corners] != 1 } {
  error "eco last: one corner a $mode session, not $corners"
}
read_db $build/$::env(ECO_LAST_FROM).odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  set corner_args [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
  read_spef {*}$corner_args $build/$::env(ECO_LAST_SPEF)_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
write_stage_report ${name}_before

# The timing pin of a name that a report prints: the instance's brackets are escaped, the bus
# bit's are not
proc report_pin { text } {
  set slash [string last / $text]
  set inst [string range $text 0 [expr { $slash - 1 }]]
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/[string range $text [expr { $slash + 1 }] end]"]
  if { $pin eq "" } {
    error "eco last: no pin $text of the report"
  }
  return $pin
}

# The timing pin of a database pin: database names carry the escapes that patterns need
proc db_pin { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    error "eco last: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# The next stronger cell of the same function, or nothing
proc stronger_cell { master } {
  if { ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set cell_name [get_name $cell]
    if { ![regexp "^${base}_(\\d+)\$" $cell_name -> strength] || $strength <= $drive } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $cell_name] } {
        set barred 1
      }
    }
    if { !$barred && ($best eq "" || $strength < $best_strength) } {
      set best $cell_name
      set best_strength $strength
    }
  }
  return $best
}

# The paths under the target: their slow stages (output pins whose stage takes more than
# ECO_LAST_STAGE_DELAY, with the longest delay seen) and the endpoints of those that a macro
# launches (with the worst slack seen and the macro)
proc violating_paths { } {
  set stages [dict create]
  set macro_ends [dict create]
  foreach corner $::corners {
    set corner_args [expr { [llength $::corners] > 1 ? [list -corner $corner] : {} }]
    tee -quiet -variable report [list report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_LAST_SETUP_TARGET) -fields {fanout cap} -digits 4 {*}$corner_args]
    set in_data 0
    set from_macro 0
    set endpoint ""
    foreach line [split $report "\n"] {
      if { [regexp {^Startpoint: (\S+)} $line -> startpoint] } {
        set in_data 0
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} $startpoint]]
        set from_macro [expr { $cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock] }]
        continue
      }
      if { [regexp {^Endpoint: (\S+)} $line -> endpoint] } {
        continue
      }
      if { [regexp {^\s*([-0-9.]+)\s+slack} $line -> slack] } {
        if { $from_macro && (![dict exists $macro_ends $endpoint] || [lindex [dict get $macro_ends $endpoint] 0] > $slack) } {
          dict set macro_ends $endpoint [list $slack $startpoint]
        }
        continue
      }
      if { [string match "*clock network delay*" $line] || [string match "*input external delay*" $line] } {
        set in_data 1
        continue
      }
      if { [string match "*data arrival time*" $line] } {
        set in_data 0
        continue
      }
      if { !$in_data } {
        continue
      }
      # fanout cap delay time edge pin (cell)
      if { [regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
              -> fanout cap delay time pin_name cell] } {
        if { $delay > $::env(ECO_LAST_STAGE_DELAY) && [string match sg13g2_* $cell] } {
          if { ![dict exists $stages $pin_name] || [dict get $stages $pin_name] < $delay } {
            dict set stages $pin_name $delay
          }
        }
      }
    }
  }
  return [list $stages $macro_ends]
}

# The scan-data pins that a net reaches through buffers
proc scan_loads_below { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found $iterm
    } elseif { $depth > 0 && [string match sg13g2_buf_* [$master getName]] } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[scan_loads_below [$out getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

# The input and output nets of a one-input cell, or "" where a pin has none
proc cell_nets { inst } {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set out [$iterm getNet]
    } elseif { [$iterm isInputSignal] } {
      set in [$iterm getNet]
    }
  }
  return [list $in $out]
}

# A delay cell on a slow path that serves scan-data pins below it moves to those pins: each gets
# a delay cell of the same kind beside it, and the cell on the path goes, its loads back on its
# input net. Returns the nets to route again.
proc move_delay_to_scan { inst } {
  set block [ord::get_db_block]
  lassign [cell_nets $inst] in out
  if { $in in {"" NULL} || $out in {"" NULL} } {
    return {}
  }
  set scan [scan_loads_below $out 6]
  if { [llength $scan] == 0 } {
    return {}
  }
  set master [[$inst getMaster] getName]
  set nets [list $in]
  foreach iterm $scan {
    set box [$iterm getBBox]
    set pin [db_pin $iterm]
    insert_buffer -buffer_cell $master -load_pins $pin \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name hold_eco_last
    lappend nets [$iterm getNet]
  }
  set loads [expr { [llength [$out getITerms]] - 1 }]
  set inst_name [$inst getName]
  remove_delay $inst
  puts "eco last: delay cell $inst_name ($master) moved to [llength $scan] scan-data pins; $loads loads back on [$in getName]"
  return $nets
}

# The delay cells, shortest first
set delay_family {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A delay cell on a slow path gets the shortest cell of its family that keeps func hold at its
# output HOLD_MARGIN or more; returns that cell, or nothing if it stays as it was
proc shorten_delay { cell } {
  set master [get_property $cell ref_name]
  set index [lsearch -exact $::delay_family $master]
  if { $index <= 0 } {
    return ""
  }
  set out [get_pins -of_objects $cell -filter "direction == output"]
  foreach shorter [lrange $::delay_family 0 [expr { $index - 1 }]] {
    replace_cell $cell $shorter
    set slack [get_property $out slack_min]
    if { $slack eq "INF" || ($slack ne "" && $slack >= $::env(HOLD_MARGIN)) } {
      return $shorter
    }
  }
  replace_cell $cell $master
  return ""
}

# The nets with a load pin under the floor of setup slack, by their database names
proc critical_nets { floor } {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" || $slack >= $floor } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  return [dict keys $nets]
}

# The clock nets that register clock pins hang on, by their driver's output pin
proc leaf_drivers { } {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [dict exists $drivers [$net getName]] } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set driver_pin [db_pin $driver]
    dict set drivers [$net getName] [list $net $driver $driver_pin $loads]
  }
  return $drivers
}

# A register that captures from a macro on a path under the target moves its clock pin to a leaf
# within ECO_LAST_CAPTURE_REACH whose arrival is later by what the path needs, up to 0.6 ns more, with
# room under the fanout limit and a fast edge, or else to the macro's own clock net if that has
# room: the top's routed port-clock step left egress buffer 1's read capture clocked 1.47 ns ahead
# of that SRAM (top_final_5, runs/top_clock_tree.rst)
proc move_capture_clocks { macro_ends } {
  set moved {}
  if { [dict size $macro_ends] == 0 } {
    return $moved
  }
  set drivers [leaf_drivers]
  set block [ord::get_db_block]
  dict for {endpoint entry} $macro_ends {
    lassign $entry slack startpoint
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if { $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        set clock_iterm $iterm
      }
    }
    if { $clock_iterm eq "" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set old [$clock_iterm getNet]
    set pin [db_pin $clock_iterm]
    set arrival [get_property $pin arrival_max_rise]
    set low [expr { $arrival + $::env(ECO_LAST_SETUP_TARGET) - $slack }]
    set high [expr { $low + 0.6 }]
    set px [[$clock_iterm getBBox] xMin]
    set py [[$clock_iterm getBBox] yMin]
    set best ""
    dict for {net_name entry} $drivers {
      lassign $entry net driver driver_pin loads
      if { $net eq $old || $loads >= 8 } {
        continue
      }
      set driver_arrival [get_property $driver_pin arrival_max_rise]
      if { $driver_arrival < $low || $driver_arrival > $high
           || [get_property $driver_pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW) / 2 } {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr { abs([$box xMin] - $px) + abs([$box yMin] - $py) }]
      if { $distance > [dbu $::env(ECO_LAST_CAPTURE_REACH)] } {
        continue
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      # The launching macro's clock net
      set macro [$block findInst $startpoint]
      if { $macro ne "NULL" } {
        foreach iterm [$macro getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]] } {
            continue
          }
          set loads 0
          foreach load [$net getITerms] {
            if { [$load isInputSignal] } {
              incr loads
            }
          }
          if { $loads < 8 && $net ne $old } {
            set best $net
            set box [$macro getBBox]
            set best_distance [expr { abs([$box xMin] - $px) + abs([$box yMin] - $py) }]
          }
        }
      }
    }
    if { $best eq "" } {
      puts "eco last: no later leaf near $endpoint's clock pin"
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    if { [dict exists $drivers [$best getName]] } {
      dict set drivers [$best getName] [lreplace [dict get $drivers [$best getName]] 3 3 \
        [expr { [lindex [dict get $drivers [$best getName]] 3] + 1 }]]
    }
    lappend moved $old $best
    puts [format "eco last: clock of %s (%.3f ns) from %s to %s, %.0f um away" $endpoint $slack \
      [$old getName] [$best getName] [um $best_distance]]
  }
  return $moved
}

# Partition input pins under ECO_LAST_PART_HOLD of hold slack get a delay cell beside them, a
# round at a time; with a setup floor, only pins with that much setup slack
proc delay_partition_inputs { setup_floor } {
  global changes
  set partitions [get_cells -quiet -filter "ref_name == rau_part"]
  if { [llength $partitions] == 0 } {
    return
  }
  for { set round 1 } { $round <= 2 } { incr round } {
    set count 0
    foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
      # A partition's clock pin is timed too (0.057 ns in func on u_part0/clk), but a delay cell
      # there would move the partition's whole clock: the first func version put two on it
      if { [llength [get_property $pin clocks]] } {
        continue
      }
      set slack [get_property $pin slack_min]
      if { $slack eq "INF" || $slack eq "" || $slack >= $::env(ECO_LAST_PART_HOLD) } {
        continue
      }
      if { $setup_floor ne "" } {
        set setup [get_property $pin slack_max]
        if { $setup eq "" || ($setup ne "INF" && $setup < $setup_floor) } {
          puts [format "eco last: %s left at %.3f ns of hold, %.3f ns of setup" [get_full_name $pin] $slack $setup]
          continue
        }
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $::env(ECO_LAST_DELAY_CELL) -load_pins $pin \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name hold_eco_last
      lappend changes "delay [get_full_name $pin] [format %.3f $slack]"
      incr count
    }
    puts "eco last: partition input hold round $round, $count delay cells"
    if { $count == 0 } {
      break
    }
  }
}

# The capacitance step: outputs over their limit, and macro outputs within the margin of it. The
# report lists pins by slack, and grows until its last pin is clear of the margin.
proc fix_capacitance { } {
  global changes
  set margin $::env(ECO_LAST_MACRO_CAP_MARGIN)
  set count 64
  while { 1 } {
    tee -quiet -variable report [list report_check_types -max_capacitance -max_count $count -digits 4]
    set checks {}
    foreach line [split $report "\n"] {
      if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line \
              -> pin_name limit load slack] } {
        lappend checks [list $pin_name $limit $load $slack]
      }
    }
    if { [llength $checks] == 0 } {
      error "eco last: no capacitance check in the report"
    }
    if { [llength $checks] < $count || [lindex $checks end 3] >= $margin } {
      break
    }
    set count [expr { 2 * $count }]
  }
  set fixed 0
  foreach check $checks {
    lassign $check pin_name limit load slack
    if { $slack >= $margin } {
      break
    }
    set pin [report_pin $pin_name]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    if { $slack >= 0 && !$macro } {
      continue
    }
    set stronger [expr { [string match sg13g2_* $master] ? [stronger_cell $master] : "" }]
    if { $stronger ne "" } {
      replace_cell $cell $stronger
      lappend changes "size $pin_name $master $stronger capacitance $load"
    } else {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name eco_last_load
      lappend changes "buffer $pin_name $master capacitance $load"
    }
    puts [format "eco last: %s drives %.4f pF against %.4f (%s)" $pin_name $load $limit $master]
    incr fixed
  }
  puts "eco last: $fixed outputs over their capacitance limit or a macro's margin"
}

# The free site nearest to a pin for a cell of the given width, from the gaps between the cells
# of each row within reach
proc nearest_free_site { pin_x pin_y width reach } {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $pin_x - $reach && [$box xMin] < $pin_x + $reach
         && [$box yMax] > $pin_y - $reach && [$box yMin] < $pin_y + $reach } {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] < $pin_y - $reach || [$row_box yMin] > $pin_y + $reach } {
      continue
    }
    set site [[$row getSite] getWidth]
    set used {}
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1
      if { $y1 > [$row_box yMin] && $y0 < [$row_box yMax] } {
        lappend used [list $x0 $x1]
      }
    }
    set high [expr { min([$row_box xMax], $pin_x + $reach) }]
    lappend used [list $high $high]
    set start [expr { max([$row_box xMin], $pin_x - $reach) }]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span x0 x1
      if { $x0 - $start >= $width } {
        # The site in this gap nearest to the pin
        set x [expr { min(max($pin_x - $width / 2, $start), $x0 - $width) }]
        set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site }]
        if { $x < $start } {
          incr x $site
        }
        if { $x + $width <= $x0 } {
          set distance [expr { abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) }]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $x [$row_box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr { max($start, $x1) }]
    }
  }
  if { $best eq "" } {
    error "eco last: no free site within [um $reach] um of ([um $pin_x], [um $pin_y])"
  }
  return [lrange $best 1 end]
}

# A diode on the free site nearest to each listed macro pin
proc add_pin_diodes { pins } {
  global changes block
  set index 0
  foreach entry $pins {
    set slash [string last / $entry]
    set inst [$block findInst [string range $entry 0 [expr { $slash - 1 }]]]
    if { $slash < 1 || $inst eq "NULL" } {
      error "eco last: no instance for the diode pin $entry"
    }
    set iterm [$inst findITerm [string range $entry [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] } {
      error "eco last: $entry is no connected input pin"
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    lassign [center [$iterm getBBox]] pin_x pin_y
    lassign [nearest_free_site $pin_x $pin_y [$master getWidth] [dbu 40]] x y orient
    set diode [odb::dbInst_create $block $master "eco_last_diode_$index"]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend changes "diode $entry [[$iterm getNet] getName]"
    puts [format "eco last: diode eco_last_diode_%d on %s at (%.2f, %.2f), %.2f um from %s" $index \
      [[$iterm getNet] getName] [um $x] [um $y] [um [expr { abs($x - $pin_x) + abs($y - $pin_y) }]] $entry]
    incr index
  }
  global_connect
}

# The timing pin or port of a report's endpoint name
proc endpoint_object { text } {
  if { [string first / $text] < 0 } {
    set port [get_ports -quiet $text]
    if { $port eq "" } {
      error "eco last: no port $text of the report"
    }
    return $port
  }
  return [report_pin $text]
}

# The paths under a setup target, worst corner each: a list of the endpoint's name, its slack and
# the cells of its data path (instance name, cell, stage delay)
proc setup_paths { target } {
  tee -quiet -variable report [list report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target -fields {fanout cap} -digits 4]
  set paths {}
  set in_data 0
  set cells {}
  set last ""
  foreach line [split $report "\n"] {
    if { [regexp {^Startpoint: } $line] } {
      set in_data 0
      set cells {}
      set last ""
      continue
    }
    if { [string match "*clock network delay*" $line] || [string match "*input external delay*" $line] } {
      set in_data 1
      continue
    }
    if { [string match "*data arrival time*" $line] } {
      set in_data 0
      set endpoint $last
      continue
    }
    if { [regexp {^\s*([-0-9.]+)\s+slack} $line -> slack] } {
      if { $endpoint eq "" } {
        error "eco last: a path of the setup report without its endpoint pin"
      }
      lappend paths [list $endpoint $slack $cells]
      set endpoint ""
      continue
    }
    if { !$in_data } {
      continue
    }
    if { [regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
            -> fanout cap delay time pin_name cell] } {
      set slash [string last / $pin_name]
      if { $slash > 0 } {
        lappend cells [list [string range $pin_name 0 [expr { $slash - 1 }]] $cell $delay]
      }
      set last $pin_name
    } elseif { [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin_name cell] } {
      set last $pin_name
    }
  }
  return $paths
}

# Takes a delay cell out: its loads go back on its input net, which is returned
proc remove_delay { inst } {
  lassign [cell_nets $inst] in out
  if { $in in {"" NULL} || $out in {"" NULL} } {
    error "eco last: delay cell [$inst getName] without its nets"
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  if { [llength [$out getBTerms]] } {
    error "eco last: delay cell [$inst getName] drives a port"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $in
}

# The guard: the test sessions' delay cells on paths under the func setup target step down the
# family, longest first, until the path's endpoint reaches the target
proc guard_paths { added } {
  global changes extra block
  set target $::env(ECO_LAST_SETUP_TARGET)
  for { set round 1 } { $round <= $::env(ECO_LAST_ROUNDS) } { incr round } {
    set paths [setup_paths $target]
    set count 0
    set bare 0
    foreach path $paths {
      lassign $path endpoint slack cells
      set delays {}
      foreach entry $cells {
        lassign $entry inst_name cell delay
        if { [dict exists $added $inst_name] && $cell in $::delay_family } {
          lappend delays [list $inst_name $delay]
        }
      }
      if { [llength $delays] == 0 } {
        incr bare
        continue
      }
      set object [endpoint_object $endpoint]
      set now [get_property $object slack_max]
      foreach entry [lsort -real -decreasing -index 1 $delays] {
        set inst_name [lindex $entry 0]
        while { $now ne "INF" && $now < $target } {
          set inst [$block findInst $inst_name]
          if { $inst eq "NULL" } {
            break
          }
          set master [[$inst getMaster] getName]
          set index [lsearch -exact $::delay_family $master]
          if { $index > 0 } {
            set shorter [lindex $::delay_family [expr { $index - 1 }]]
            replace_cell [get_cells [string map {[ \\[ ] \\]} $inst_name]] $shorter
            lappend changes "guard shorten $inst_name $master $shorter $endpoint"
          } else {
            set in [remove_delay $inst]
            dict set extra [$in getName] $in
            lappend changes "guard remove $inst_name $master $endpoint"
          }
          incr count
          set now [get_property $object slack_max]
        }
      }
      puts [format "eco last: guard %s from %.3f to %.3f ns" $endpoint $slack $now]
    }
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    puts [format "eco last: guard round %d, %d paths under the target, %d without test-session delay cells, %d changes, worst slack %.3f ns" \
      $round [llength $paths] $bare $count [get_property $worst slack]]
    if { $count == 0 } {
      break
    }
  }
}

# Data pins whose hold a delay cell can mend: registers' and macros' data inputs, and the
# partitions' inputs other than clocks
proc hold_pins { } {
  set pins [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        set pin [db_pin $iterm]
        if { [llength [get_property $pin clocks]] == 0 } {
          lappend pins $pin
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc partition_pin { pin } {
  return [expr { [get_property [get_cells -of_objects $pin] ref_name] eq "rau_part" }]
}

set before [cell_states]
set extra [dict create]
set changes {}
remove_fillers
global_route -start_incremental

if { $mode eq "func" } {
  set pins {}
  set list [open $::env(ECO_LAST_DIODES)]
  foreach line [split [read $list] "\n"] {
    if { [string trim $line] ne "" && ![string match #* [string trim $line]] } {
      lappend pins [string trim $line]
    }
  }
  close $list
  if { [llength $pins] } {
    add_pin_diodes $pins
  }
  # Capacitance first, since its buffers slow the paths after them
  fix_capacitance
  set buffered {}
  for { set round 1 } { $round <= $::env(ECO_LAST_ROUNDS) } { incr round } {
    lassign [violating_paths] stages macro_ends
    set count 0
    dict for {pin_name delay} $stages {
      set pin [report_pin $pin_name]
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set inst_name [$inst getName]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } {
        set nets [move_delay_to_scan $inst]
        if { [llength $nets] } {
          foreach net $nets {
            dict set extra [$net getName] $net
          }
          lappend changes "move $inst_name $master [format %.3f $delay]"
          incr count
          continue
        }
        set shorter [shorten_delay $cell]
        if { $shorter ne "" } {
          lappend changes "shorten $inst_name $master $shorter [format %.3f $delay]"
          incr count
        }
        continue
      }
      set stronger [stronger_cell $master]
      if { $stronger ne "" } {
        replace_cell $cell $stronger
        lappend changes "size $inst_name $master $stronger [format %.3f $delay]"
        incr count
      } elseif { $inst_name ni $buffered } {
        set box [$inst getBBox]
        insert_buffer -buffer_cell $::env(ECO_LAST_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
          -location [list [um [$box xMax]] [um [$box yMin]]] -buffer_name eco_last_buffer
        lappend buffered $inst_name
        lappend changes "buffer $inst_name $master [format %.3f $delay]"
        incr count
      }
    }
    foreach net [move_capture_clocks $macro_ends] {
      dict set extra [$net getName] $net
      incr count
    }
    # The worst slack comes from a path search: sta::worst_slack_cmd reads OpenSTA's incremental
    # worst-slack cache, which a round's batch of edits left at -12.042 ns, the arrival time of
    # eg_tdata[81]/D against a required time of zero (runs/eco.rst)
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    puts [format "eco last: setup round %d, %d slow stages, %d paths from macros, %d changes, worst slack %.3f ns" \
      $round [dict size $stages] [dict size $macro_ends] $count [get_property $worst slack]]
    if { $count == 0 } {
      break
    }
  }
  delay_partition_inputs $::env(ECO_LAST_PART_SETUP)
  # Faster paths can miss hold: repaired with scan_en free, as in the ECO rounds
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -skip_buffer_removal
  set_case_analysis 0 [get_ports scan_en]
  set critical [critical_nets $::env(ECO_LAST_TEST_SETUP_FLOOR)]
  set report [open $build/${name}_critical.txt w]
  puts $report [join $critical "\n"]
  close $report
  puts [format "eco last: %d nets under %.2f ns of func setup slack listed" [llength $critical] \
    $::env(ECO_LAST_TEST_SETUP_FLOOR)]
} elseif { $mode eq "guard" } {
  fix_capacitance
  set added [dict create]
  foreach session $::env(ECO_LAST_ADDED) {
    set list_file $build/${session}_added.txt
    if { ![file exists $list_file] } {
      error "eco last: no list of the cells that $session added, $list_file"
    }
    set report [open $list_file]
    foreach inst_name [split [string trim [read $report]] "\n"] {
      if { $inst_name ne "" } {
        dict set added $inst_name 1
      }
    }
    close $report
  }
  puts "eco last: [dict size $added] cells from the test sessions"
  guard_paths $added
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -skip_buffer_removal
  set_case_analysis 0 [get_ports scan_en]
  set lines {}
  foreach pin [hold_pins] {
    lappend lines "[get_full_name $pin] [get_property $pin slack_max]"
  }
  set report [open $build/${name}_budget.txt w]
  puts $report [join $lines "\n"]
  close $report
  puts "eco last: func setup slack of [llength $lines] data pins listed"
} elseif { $mode eq "retest" } {
  fix_capacitance
  set list_file $build/$::env(ECO_LAST_BUDGET)_budget.txt
  if { ![file exists $list_file] } {
    error "eco last: no list of func setup slack, $list_file"
  }
  set budget [dict create]
  set report [open $list_file]
  foreach line [split [string trim [read $report]] "\n"] {
    if { [llength $line] != 2 } {
      error "eco last: unreadable line of $list_file: $line"
    }
    dict set budget {*}$line
  }
  close $report
  set floor $::env(ECO_LAST_TEST_SETUP_FLOOR)
  set pins [hold_pins]
  for { set round 1 } { $round <= 2 } { incr round } {
    set count 0
    set refused 0
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      set limit [expr { [partition_pin $pin] ? $::env(ECO_LAST_PART_HOLD) : $::env(HOLD_MARGIN) }]
      if { $slack eq "INF" || $slack eq "" || $slack >= $limit } {
        continue
      }
      set pin_name [get_full_name $pin]
      set setup [expr { [dict exists $budget $pin_name] ? [dict get $budget $pin_name] : "" }]
      if { $setup eq "" || ($setup ne "INF" && $setup < $floor) } {
        puts [format "eco last: retest %s left at %.3f ns of hold, func setup %s" $pin_name $slack $setup]
        incr refused
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $::env(ECO_LAST_DELAY_CELL) -load_pins $pin \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name hold_eco_retest
      if { $setup ne "INF" } {
        dict set budget $pin_name [expr { $setup - $floor }]
      }
      lappend changes "retest delay $pin_name [format %.3f $slack]"
      incr count
    }
    puts "eco last: retest hold round $round, $count delay cells, $refused pins without func setup slack for one"
    if { $count == 0 } {
      break
    }
  }
  set misses {}
  foreach pin [concat $pins [all_outputs]] {
    set slack [get_property $pin slack_min]
    if { $slack ne "INF" && $slack ne "" && $slack < 0 } {
      lappend misses "[get_full_name $pin] [format %.3f $slack]"
    }
  }
  if { [llength $misses] } {
    error "eco last: [llength $misses] hold misses left after the retest: [lrange $misses 0 9]"
  }
} else {
  fix_capacitance
  delay_partition_inputs ""
  set list_file $build/$::env(ECO_LAST_CRITICAL)_critical.txt
  if { ![file exists $list_file] } {
    error "eco last: no list of the func session's critical nets, $list_file"
  }
  set report [open $list_file]
  set marked {}
  foreach net_name [split [string trim [read $report]] "\n"] {
    if { $net_name eq "" } {
      continue
    }
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      error "eco last: no net $net_name of $list_file"
    }
    $net setDoNotTouch 1
    lappend marked $net
  }
  close $report
  puts "eco last: [llength $marked] nets with little func setup slack kept from the hold repair"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -skip_buffer_removal
  foreach net $marked {
    $net setDoNotTouch 0
  }
  # The cells that this session added, for the guard
  set names {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]
         && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  set report [open $build/${name}_added.txt w]
  puts $report [join $names "\n"]
  close $report
  puts "eco last: [llength $names] cells added"
}
set report [open $build/reports/${name}_changes.txt w]
puts $report [join $changes "\n"]
close $report
puts "eco last: [llength $changes] changes"
write_stage_report ${name}_estimate

# Each session routes its own changes: nets that a session before had left unrouted arrive at
# the incremental global route with no guide, and 17 such nets stayed open (top_signoff_8). A
# session without a change only puts the fillers back.
set touched [legalize_changes $name $before $extra]
if { [dict size $touched] == 0 } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $build/$name.odb
  exit
}
lassign [route_nets $name $touched] markers antenna_nets
if { $markers > 0 || $antenna_nets > 0 } {
  error "eco last: $markers markers and $antenna_nets antenna nets left"
}
write_db $build/$name.odb
