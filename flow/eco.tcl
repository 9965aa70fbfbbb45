# Timing ECO on the routed level, from its extracted parasitics at the slow and fast corners
#
# A round reads ECO_FROM.odb with the parasitics ECO_SPEF_CORNER.spef, and writes ECO_TO.odb and
# its reports under the name ECO_TO. The second round starts from the first's database, whose rerouted
# nets and antenna diodes had cost the partition 0.215 ns of setup (runs/eco.rst).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/eco_route.tcl
read_db $build/$::env(ECO_FROM).odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set from $::env(ECO_FROM)
set eco_name $::env(ECO_TO)
foreach corner $corners {
  read_spef -corner $corner $build/$::env(ECO_SPEF)_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
write_stage_report ${eco_name}_before
if { !$::env(ECO_REPAIR) } {
  puts "eco: no repair at this level (ECO_REPAIR 0); the routed database passes unchanged"
  write_db $build/$eco_name.odb
  exit
}

proc center_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The timing pin of a name that a report prints: the instance's brackets are escaped, the bus
# bit's are not
proc sta_pin { name } {
  set slash [string last / $name]
  set inst [string range $name 0 [expr { $slash - 1 }]]
  return [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/[string range $name [expr { $slash + 1 }] end]"]
}

# The pins over a limit in report_check_types, once each
proc violating_pins { args } {
  tee -quiet -variable report [list report_check_types {*}$args -violators]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      set pin [sta_pin $name]
      if { $pin eq "" } {
        error "no pin $name of the report"
      }
      dict set pins $name $pin
    }
  }
  return [dict values $pins]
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
    foreach pin [violating_pins -max_slew -max_capacitance] {
      set cell [pin_driver $pin]
      if { $cell ne "" } {
        dict set drivers [get_full_name $cell] $cell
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
# The first round reads the antenna stage's last reports, a later one the round's before it
if { $from eq "antenna" } {
  set drc_file [last_report antenna_drc]
  set antenna_file [last_report antenna]
} else {
  set drc_file $build/reports/${from}_left_drc.rpt
  set antenna_file $build/reports/${from}_left_antenna.rpt
}
set file $drc_file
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
set file $antenna_file
if { $file ne "" } {
  foreach {match name} [regexp -all -inline {(?n)^Net: (\S+)} [read [open $file]]] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set left $name $net
    }
  }
}
puts "eco: [dict size $left] nets of the antenna stage's markers and antenna misses routed again"

# A macro input over its slew limit gets a buffer beside the pin that drives it alone: the
# partition's write data reach window macro 1 from drivers south of macro 0 around that macro,
# with up to 484 fF of wire (0.807 ns at A_DIN[32] after the first ECO, limit 0.595 ns)
#
# The threshold is ECO_MACRO_INPUT_SLEW, under the SRAM views' limit: the route after the repair
# lengthened two such nets of part_final_4 to 0.602 and 0.600 ns against 0.595. A pin that an
# earlier round's buffer drives already is left to size_drivers.
proc buffer_macro_inputs { } {
  set block [ord::get_db_block]
  set count 0
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [$net getFirstDriverInst]
      if { $driver ne "NULL" && [string match eco_macro_input* [$driver getName]] } {
        continue
      }
      if { [get_property $pin slew_max] > $::env(ECO_MACRO_INPUT_SLEW) } {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set macro [[$iterm getInst] getBBox]
    lassign [center_of [$iterm getBBox]] x y
    # Beside the pin, outside the macro, on the side of the edge that the pin lies on
    if { $y - [$macro yMin] < [$macro yMax] - $y } {
      set y [expr { [$macro yMin] - [dbu 4.0] }]
    } else {
      set y [expr { [$macro yMax] + [dbu 4.0] }]
    }
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name eco_macro_input
    incr count
  }
  puts "eco: $count macro inputs over $::env(ECO_MACRO_INPUT_SLEW) ns of slew buffered"
}

# A register clock pin slower than ECO_CLOCK_PIN_SLEW whose tree buffer is the strongest already
# moves to a leaf net within ECO_CLOCK_PIN_REACH that has room under the fanout limit, a fast
# driver and an arrival within 0.25 ns of the pin's: the partition's level-6 buffer in the west
# channel fed u_realign.write_data[33] 750 um away, 202 ps at the typical corner after the first ECO
proc move_slow_clock_pins { } {
  set block [ord::get_db_block]
  set moved 0
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $::env(ECO_CLOCK_PIN_SLEW)
         || ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    lassign [center_of [$iterm getBBox]] px py
    set best ""
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_leaf_* [$inst getName]] } {
        continue
      }
      set out ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] } {
          set out $candidate
        }
      }
      if { $out eq "" || [$out getNet] eq "NULL" || [$out getNet] eq $old } {
        continue
      }
      set loads 0
      foreach load [[$out getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr loads
        }
      }
      lassign [center_of [$inst getBBox]] x y
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $loads >= 8 || $distance > [dbu $::env(ECO_CLOCK_PIN_REACH)] } {
        continue
      }
      set driver_pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
      set offset [expr { abs([get_property $driver_pin arrival_max_rise] - $arrival) }]
      if { $offset > 0.25 || [get_property $driver_pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW) / 2 } {
        continue
      }
      if { $best eq "" || $distance < $best_distance } {
        set best [$out getNet]
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      puts "eco: no leaf net near [get_full_name $pin] to take it"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend nets $old $best
    incr moved
    puts [format "eco: %s from %s to %s, %.0f um away" [get_full_name $pin] [$old getName] [$best getName] [um $best_distance]]
  }
  puts "eco: $moved slow clock pins moved"
  return $nets
}

# An output over its capacitance limit whose cell has no stronger twin (a macro's, or a delay
# cell's) gets a buffer beside the pin that takes over the net: the egress macros' read data at
# the top (83.6 fF against 64 on top_signoff_2), a partition hold cell (313 fF against 300)
proc buffer_heavy_loads { } {
  set count 0
  foreach pin [violating_pins -max_capacitance] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match sg13g2_* $master] && [stronger_cell $master] ne "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center_of [$iterm getBBox]] x y
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
      -location [list [um $x] [um $y]] -buffer_name eco_load
    incr count
  }
  puts "eco: $count outputs over their capacitance limit with no stronger cell buffered"
}

remove_fillers
set before [cell_states]
global_route -start_incremental

buffer_macro_inputs
set resized [size_drivers]
buffer_heavy_loads
set clock_nets [move_slow_clock_pins]
set report [open $build/reports/${eco_name}_resized.txt w]
puts $report [join $resized "\n"]
close $report

# Hold with scan_en free, as in the earlier stages; buffers are not removed, so no net merges
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
# The partition's global routes no longer match its nets after the antenna rounds, and setup
# repair stopped building a buffer tree from them (RSZ-0074), so there it sizes and swaps only
# with the level's ECO_SETUP_MARGIN, which allows for what the route after it costs
set ::env(SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_setup -skip_buffer_removal {*}$::env(ECO_SETUP_ARGS)

# Only new and resized cells move in legalization. The wires of every net on a new, moved or
# resized cell are routed again, and those of the antenna stage's markers and of the clock nets
# that a slow clock pin left or joined.
set touched [legalize_changes eco $before {}]
dict for {name net} $left {
  dict set touched $name $net
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets routed again with those of the markers and the moved clock pins"
route_again $touched $build/reports/${eco_name}_drc.rpt
set markers [report_count $build/reports/${eco_name}_drc.rpt {^violation type}]
puts "eco: $markers violations"

lassign [antenna_rounds $build/reports/${eco_name}_antenna $build/reports/${eco_name}_antenna_drc \
  $build/reports/${eco_name}_drc.rpt] round drc_report
set antenna_report $build/reports/${eco_name}_antenna_$round.rpt
set nets [report_count $antenna_report {^Net:}]
puts "eco: $nets nets over the antenna ratio after $round rounds"
file copy -force $drc_report $build/reports/${eco_name}_left_drc.rpt
file copy -force $antenna_report $build/reports/${eco_name}_left_antenna.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $build/$eco_name.odb
