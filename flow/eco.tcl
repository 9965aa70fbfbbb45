# Timing ECO on the routed level, from its extracted parasitics at the slow and fast corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $build/$::env(ECO_FROM).odb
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

proc center_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The next stronger cell of the same function, or nothing
proc stronger_cell { master } {
  if { ![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if { ![regexp "^${base}_(\\d+)\$" $name -> strength] || $strength <= $drive } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && ($best eq "" || $strength < $best_strength) } {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

# The cell that drives a pin's net, unless a port or a macro drives it
proc pin_driver { pin } {
  if { [get_property $pin direction] eq "output" } {
    return [get_cells -of_objects $pin]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# Slew and capacitance misses, and clock pins slower than ECO_CLOCK_PIN_SLEW at the slow corner,
# by the drive strength of the cell that drives the net, a step a round. No repair_design here:
# on the top's extracted wires it split fanout nets with sg13g2_buf_1 cells that then drove up
# to 392 fF, and setup fell from -0.259 to -3.790 ns (runs/eco.rst).
proc size_drivers { } {
  set resized {}
  for { set round 1 } { $round <= 3 } { incr round } {
    set drivers [dict create]
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $report "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if { $pin eq "" } {
          continue
        }
        set cell [pin_driver $pin]
        if { $cell ne "" } {
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    foreach pin [all_registers -clock_pins] {
      if { [get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW) } {
        set cell [pin_driver $pin]
        if { $cell ne "" } {
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    set count 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      if { ![string match sg13g2_* $master] } {
        continue
      }
      set stronger [stronger_cell $master]
      if { $stronger eq "" } {
        continue
      }
      replace_cell $cell $stronger
      lappend resized "$name $master $stronger"
      incr count
    }
    puts "eco: electrical round $round, $count drivers made stronger"
    if { $count == 0 } {
      break
    }
  }
  return $resized
}

# The newest report of a kind that the antenna stage wrote, or nothing
proc last_report { kind } {
  global build
  set last -1
  foreach file [glob -nocomplain $build/reports/${kind}_*.rpt] {
    if { [regexp "${kind}_(\\d+)\\.rpt\$" $file -> round] && $round > $last } {
      set last $round
    }
  }
  return [expr { $last < 0 ? "" : "$build/reports/${kind}_$last.rpt" }]
}

# The nets of the markers that the antenna stage's last route left, and its nets over the antenna
# ratio, are routed again: the router kept a short of the partition's net8156 through 30
# iterations of each later route when its wires stayed (runs/eco.rst). That net entered window
# macro 1 on Metal5, which stays open over the macros, and dropped to Metal4 inside, onto the
# macro's VDD rail and the Metal4 obstruction; so Metal5 is obstructed too over the first
# ECO_SHORT_REACH um of a macro beside each marker that touches an obstruction.
set left {}
set tech [ord::get_db_tech]
set reach [dbu $::env(ECO_SHORT_REACH)]
set file [last_report antenna_drc]
if { $file ne "" } {
  set text [read [open $file]]
  set number {([0-9.]+)}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      "srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
    foreach {name} [regexp -all -inline {net:(\S+)} $sources] {
      if { [string match net:* $name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set left $name $net
      }
    }
    if { ![string match *obstruction* $sources] } {
      continue
    }
    set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    foreach inst [$block getInsts] {
      set bounds [$inst getBBox]
      if { ![[$inst getMaster] isBlock] || [lindex $box 0] < [$bounds xMin] || [lindex $box 2] > [$bounds xMax]
           || [lindex $box 1] < [$bounds yMin] || [lindex $box 3] > [$bounds yMax] } {
        continue
      }
      set low [expr { [$inst getOrient] eq "MX" ? [$bounds yMax] - $reach : [$bounds yMin] }]
      odb::dbObstruction_create $block [$tech findLayer Metal5] \
        [expr { max([$bounds xMin], [lindex $box 0] - $reach) }] $low \
        [expr { min([$bounds xMax], [lindex $box 2] + $reach) }] [expr { $low + $reach }]
      puts "eco: Metal5 obstructed over [$inst getName] beside the marker at ($x0, $y0) um"
    }
  }
}
set file [last_report antenna]
if { $file ne "" } {
  foreach {match name} [regexp -all -inline {(?n)^Net: (\S+)} [read [open $file]]] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set left $name $net
    }
  }
}
puts "eco: [dict size $left] nets of the antenna stage's markers and antenna misses routed again"

remove_fillers
set before [cell_states]
# Cells that the level's test-mode hold session added before this one count as new
if { [file exists $build/eco_test_cells.txt] } {
  set added [read [open $build/eco_test_cells.txt]]
  foreach name $added {
    dict unset before $name
  }
  puts "eco: [llength $added] cells from the test-mode hold repair"
}
global_route -start_incremental

# A macro output over its capacitance limit gets a buffer beside the pin, which then drives the net
set macro_buffers 0
tee -quiet -variable report {report_check_types -max_capacitance -violators}
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { $pin eq "" || [get_property $pin direction] ne "output"
       || [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [center_of [$iterm getBBox]] x y
  insert_buffer -buffer_cell $::env(ECO_MACRO_OUTPUT_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
    -location [list [um $x] [um $y]] -buffer_name eco_macro_output
  incr macro_buffers
}
puts "eco: $macro_buffers macro outputs over their capacitance limit buffered"

set resized [size_drivers]
set report [open $build/reports/eco_resized.txt w]
puts $report [join $resized "\n"]
close $report

# Hold with scan_en free, as in the earlier stages; buffers are not removed, so no net merges
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
# The partition's global routes no longer match its nets after the antenna rounds, and setup
# repair stopped building a buffer tree from them (RSZ-0074), so there it sizes and swaps only
repair_setup -skip_buffer_removal {*}$::env(ECO_SETUP_ARGS)

# Only new and resized cells move in legalization; the others are locked meanwhile
set changed [cell_states]
set locked {}
dict for {name state} $changed {
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $state 0] } {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
dict for {name net} $left {
  dict set touched $name $net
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
