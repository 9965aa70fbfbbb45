# Partition views for the top: abstract LEF and one corner's timing model
source $::env(FLOW_DIR)/common.tcl

# VIEWS_FROM names another routed database of the level, whose views and reports take its name:
# the top's ECO rounds time the partition with the views of its antenna stage's database, written
# before the partition's own ECO (runs/make_signoff.rst)
set from [expr { [info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final" }]
set views_name [expr { $from eq "final" ? "views" : "views_$from" }]
read_db $build/$from.odb
set corner $::env(CORNERS)
set design [[ord::get_db_block] getName]

# Hand-off views of either level go to the folder that VIEWS_HANDOFF names. Their clock-to-output
# arcs carry the derates, the late ones in a late library and the early ones in an early library,
# since one Liberty table serves both sides of the analysis.
set handoff [expr { [info exists ::env(VIEWS_HANDOFF)] ? $::env(VIEWS_HANDOFF) : "" }]
set view_dir [expr { $handoff eq "" ? "$build/$views_name" : $handoff }]
set report_dir [expr { $handoff eq "" ? "$build/reports" : $handoff }]

# Parasitics as sign-off reads them, the nominal extraction with the corner's capacitance scale in its
# unit. The flow's own fast SPEF holds 0.79 of the nominal capacitance instead of 0.88, since adjust_rc
# scales the extraction and not the previous call's result.
set channel [open $build/${from}_typ.spef]
set spef [read $channel]
close $channel
if { [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT [dict get $rc_scale $corner] PF" spef] != 1 } {
  error "views: $build/${from}_typ.spef has no nominal C_UNIT line"
}
set scaled $view_dir/${from}_$corner.spef
set channel [open $scaled w]
puts -nonewline $channel $spef
close $channel
unset spef
read_spef $scaled

# The view is written from bare pins with a given slew. A driver on the clock would add its delay to
# every arc, and one on a data input its own delay to the input's checks, which the top counts again.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set data_ports [get_ports -filter "direction == input" [all_inputs -no_clocks]]
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}
set clock_ports [get_ports [dict keys $port_clocks]]
foreach port [concat $clock_ports $data_ports] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Slew axes of the tables (ns). At the slow corner the top's partition pins read 0.05 to 1.7 ns on data
# and 0.14 to 0.16 ns on the clock (top_final_11).
set data_slews {0.02 0.06 0.15 0.4 0.9 1.8}
set clock_slews {0.02 0.08 0.16 0.32 0.64}
set data_base 0.06
set clock_base 0.16
set_input_transition $clock_base $clock_ports
set_input_transition $data_base $data_ports

# The tool's own model at the base slews
set base $view_dir/${design}_${corner}_base.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $base
report_clock_latency > $report_dir/${views_name}_latency_$corner.rpt

# write_timing_model leaves out the SDC's derates. The input checks are found again from the worst
# paths with the derates in force, data late against the clock early for setup and the reverse for
# hold, as flat timing applies them. The flow's output arcs stay underated: the top derates the
# partition's arcs as cell delays, while it derates no check. A reset input bounded by a maximum
# delay that ignores clock latency (the top's rst_n, hresetn and trst_n) gets its check without it.
proc input_check { port edge side } {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    set bounded [$end is_path_delay]
    if { !([$end is_check] || [$end is_gated_clock] || [$end is_latch_check] || [$end is_data_check] || $bounded) } {
      continue
    }
    if { $bounded } {
      dict set ::bounded_ports [get_name $port] 1
    }
    set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
    set data [expr { [$end data_arrival_time] - $start }]
    set clock [expr { $bounded ? 0.0 : [$end target_clk_delay] }]
    set value [expr { ($side eq "max" ? $data - $clock : $clock - $data) + [$end margin] }]
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  return [expr { $worst eq "" ? "" : [sta::time_sta_ui $worst] }]
}

set bounded_ports {}
proc input_checks { } {
  set found {}
  foreach port $::data_ports {
    foreach edge {rise fall} {
      foreach { side type } {max setup min hold} {
        set value [input_check $port $edge $side]
        if { $value ne "" } {
          dict set found [get_name $port] $type $edge $value
        }
      }
    }
  }
  return $found
}

# Clock latency of every register of a clock, early and late
proc register_latencies { clock } {
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { [string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e3 && abs($late) < 1e3 } {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# The clock pin's slew moves only the first buffer of the tree, so each register's latency moves by
# nearly the same amount, which then shifts every check and clock-to-output arc. The first buffer's
# output slew still follows its input a little: on the paired partition the largest clock slew
# moved the registers 4.3 ps apart (part_final_7), and the top's tck registers 6.3 ps at the fast
# corner (handoff_1), well inside the views' 20 ps agreement. A bounded reset's check, which
# ignores the clock latency, does not move with it.
proc clock_shifts { port } {
  set clock [dict get $::port_clocks [get_name $port]]
  set_input_transition $::clock_base $port
  set base [register_latencies $clock]
  set shifts {}
  foreach slew $::clock_slews {
    set_input_transition $slew $port
    set moves {{} {}}
    dict for {pin times} [register_latencies $clock] {
      foreach index {0 1} {
        lset moves $index end+1 [expr { [lindex $times $index] - [lindex [dict get $base $pin] $index] }]
      }
    }
    set shift {}
    foreach values $moves {
      set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
      if { $spread > 0.010 } {
        error "views: a clock slew of $slew ns moves the register latencies of $clock unevenly ($spread ns apart)"
      }
      lappend shift [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    }
    dict set shifts $slew $shift
  }
  set_input_transition $::clock_base $port
  return $shifts
}

proc all_clock_shifts { } {
  set shifts {}
  foreach port $::clock_ports {
    dict set shifts [get_name $port] [clock_shifts $port]
  }
  return $shifts
}

# Time of the clock edge that launched a path: an arc from a falling edge counts from that edge
proc launch_time { path } {
  if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || [sta::find_clock $clock] eq "NULL" } {
    return 0.0
  }
  return [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]]
}

# Arrival and slew at each output over its load, at the base clock slew. The tool's own tables lump
# the partition's wire onto the output's driver, read 61 to 102 ps late at the slow corner
# (part_views_1) and only bound the arrivals, to 5% or 0.12 ns, whichever is more: the top's tdo,
# launched on the falling edge, reads 1.645 ns against the tool's 1.735 (top_views_1). The timer
# keeps each net's reduced model from the SDC's load until the parasitics are read again, so they
# are read for each load.
proc output_arcs { ports loads } {
  set found {}
  foreach load $loads {
    set_load $load $ports
    read_spef $::scaled
    sta::worst_slack_cmd max
    foreach port $ports {
      set vertex [lindex [[[sta::top_instance] find_pin [get_name $port]] vertices] 0]
      foreach edge {rise fall} {
        set times {}
        foreach side {max min} {
          set arrivals {}
          set paths [$vertex path_iterator $edge $side]
          while { [$paths has_next] } {
            set path [$paths next]
            lappend arrivals [expr { [$path arrival] - [launch_time $path] }]
          }
          $paths finish
          if { [llength $arrivals] } {
            lappend times [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
          }
        }
        if { [llength $times] == 2 } {
          dict set found [get_name $port] $edge $load [list {*}$times [sta::time_sta_ui [$vertex slew $edge max]]]
        }
      }
    }
  }
  return $found
}

# The tool's checks, clock-to-output arcs and insertion delays
proc read_model { file } {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set checks {}
  set arcs {}
  set insertions {}
  set related {}
  foreach line $lines {
    regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table template
    if { [regexp {related_pin : "(.*)";} $line -> clock] } {
      dict set related $pin $clock
    }
    if { [regexp {^\s*values\("([^"]*)"\);$} $line -> values] } {
      if { $type in {setup_rising hold_rising} && $template eq "scalar" } {
        dict set checks $pin [string range $type 0 end-7] [string range $table 0 3] $values
      } elseif { $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} } {
        dict set arcs $pin [string range $table 5 end] [split [string map {" " ""} $values] ","]
      } elseif { $type in {min_clock_tree_path max_clock_tree_path} } {
        dict set insertions $pin $type $sense [string range $table 5 end] $values
      }
    } elseif { ![info exists loads] && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> loads] } {
      set loads [split [string map {" " ""} $loads] ","]
    }
  }
  return [list $lines $checks $arcs $insertions $loads $related]
}
lassign [read_model $base] lines tool tool_arcs insertions loads related

# Derated checks at each data slew, and the clock's shifts
set derated {}
foreach slew $data_slews {
  set_input_transition $slew $data_ports
  dict set derated $slew [input_checks]
}
set_input_transition $data_base $data_ports
set derated_shifts [all_clock_shifts]
set output_ports [lmap name [dict keys $tool_arcs] { get_ports $name }]
if { $handoff ne "" } {
  set derated_arcs [output_arcs $output_ports $loads]
}

# Without derates: the clock's shifts and the output arcs, and the checks again, which must equal
# the tool's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain_shifts [all_clock_shifts]
set plain [input_checks]
set arcs [output_arcs $output_ports $loads]

# Checks of the model. The tool's check of a bounded reset counts the clock latency that the
# maximum delay ignores, so it is not compared.
set problems {}
dict for {pin types} $tool {
  dict for {type edges} $types {
    dict for {edge value} $edges {
      if { ![dict exists $plain $pin $type $edge] } {
        lappend problems "$pin $type $edge: the model has $value ns, the paths none"
        continue
      }
      set found [dict get $plain $pin $type $edge]
      if { abs($found - $value) > 0.001 && ![dict exists $bounded_ports $pin] } {
        lappend problems "$pin $type $edge: the model has $value ns, the underated paths $found"
      }
      foreach slew $data_slews {
        if { ![dict exists $derated $slew $pin $type $edge] } {
          lappend problems "$pin $type $edge: no derated path at a data slew of $slew ns"
        }
      }
      if { [dict exists $derated $data_base $pin $type $edge] && [dict get $derated $data_base $pin $type $edge] <= $found } {
        lappend problems "$pin $type $edge: derated [dict get $derated $data_base $pin $type $edge] ns, not above $found"
      }
    }
  }
}
dict for {pin edges} $tool_arcs {
  dict for {edge values} $edges {
    foreach load $loads value $values {
      if { ![dict exists $arcs $pin $edge $load] } {
        lappend problems "$pin $edge: no arrival at a load of $load pF"
      } elseif { abs([lindex [dict get $arcs $pin $edge $load] 0] - $value) > max(0.05 * $value, 0.12) } {
        lappend problems "$pin $edge: the model has $value ns at $load pF, the arrival [lindex [dict get $arcs $pin $edge $load] 0]"
      }
      if { $handoff ne "" && ![dict exists $derated_arcs $pin $edge $load] } {
        lappend problems "$pin $edge: no derated arrival at a load of $load pF"
      }
    }
  }
}
if { ![dict size $tool] || ![dict size $tool_arcs] } {
  lappend problems "the model has no input checks or no output arcs"
}
if { [llength $problems] } {
  fail_check "views: the $corner model and the paths disagree" $problems
}

# The final view: the checks over clock and data slew, the clock-to-output arcs and insertion delays
# over clock slew
proc axis { values } {
  return [join [lmap value $values { format %.5f $value }] ", "]
}

proc row { values } {
  return "\"[axis $values]\""
}

set templates [list \
  "  lu_table_template(view_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1([row $clock_slews]);" \
  "    index_2([row $data_slews]);" \
  "  \}" \
  "  lu_table_template(view_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1([row $clock_slews]);" \
  "    index_2([row $loads]);" \
  "  \}" \
  "  lu_table_template(view_insertion) \{" \
  "    variable_1 : input_net_transition;" \
  "    index_1([row $clock_slews]);" \
  "  \}"]
# The flow's view, or the hand-off's late and early views: the arcs, the arrival in them (late 0,
# early 1), the clock shifts and the side of the shift that they take, and the insertion delays'
# scale. The tool's insertion delays are underated, so the hand-off scales them by the derate.
if { $handoff eq "" } {
  set variants [list "" $arcs 0 $plain_shifts 1 {1.0 1.0}]
} else {
  set derate $::env(DERATE)
  set scales [list [expr { 1.0 - $derate }] [expr { 1.0 + $derate }]]
  set variants [list _late $derated_arcs 0 $derated_shifts 1 $scales _early $derated_arcs 1 $derated_shifts 0 $scales]
}
array set notes {
  _late "Late view of the hand-off: every arc and check carries the on-chip derate of the sign-off SDC. Read it as the maximum library with the early view as the minimum library, and derate neither again."
  _early "Early view of the hand-off: every arc and check carries the on-chip derate of the sign-off SDC. Read it as the minimum library with the late view as the maximum library, and derate neither again."
}
foreach {suffix view_arcs arrival shifts shift_side insertion_scales} $variants {
  set output {}
  set skip 0
  set pin_load 0.0
  foreach line $lines {
    if { $skip } {
      incr skip -1
      continue
    }
    regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {^\s*capacitance : ([0-9.]+);$} $line -> pin_load
    regexp {^(\s*)} $line -> indent
    # The hand-off's load axis counts the output pin's own capacitance, as a timer adds it to the
    # net's load; the flow's tables leave it out
    set load_axis [expr { $suffix eq "" ? $loads : [lmap load $loads { expr { $load + $pin_load } }] }]
    if { [regexp {^\s*lu_table_template\(template_1\) \{$} $line] } {
      lappend output {*}$templates $line
    } elseif { $suffix ne "" && [regexp {^library \((.*)\) \{$} $line -> name] } {
      lappend output "library ($name$suffix) \{"
    } elseif { $suffix ne "" && [regexp {^(\s*comment\s*): "";$} $line -> key] } {
      lappend output "$key: \"$notes($suffix)\";"
    } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge] } {
      set check [string range $type 0 end-7]
      set rows {}
      foreach clock $clock_slews {
        lassign [dict get $derated_shifts [dict get $related $pin] $clock] early late
        set shift [expr { [dict exists $bounded_ports $pin] ? 0.0 : $check eq "setup" ? -$early : $late }]
        lappend rows [row [lmap slew $data_slews { expr { [dict get $derated $slew $pin $check $edge] + $shift } }]]
      }
      lappend output "$indent${edge}_constraint(view_check) \{" "$indent  index_1([row $clock_slews]);" \
        "$indent  index_2([row $data_slews]);" "$indent  values([join $rows {, }]);"
      set skip 1
    } elseif { $type in {rising_edge falling_edge} && [regexp {^\s*cell_(rise|fall)\(template_1\) \{$} $line -> edge] } {
      set rows {}
      foreach clock $clock_slews {
        set shift [lindex [dict get $shifts [dict get $related $pin] $clock] $shift_side]
        lappend rows [row [lmap load $loads { expr { [lindex [dict get $view_arcs $pin $edge $load] $arrival] + $shift } }]]
      }
      lappend output "$indent\cell_$edge\(view_delay) \{" "$indent  index_1([row $clock_slews]);" \
        "$indent  index_2([row $load_axis]);" "$indent  values([join $rows {, }]);"
      set skip 2
    } elseif { $type in {rising_edge falling_edge} && [regexp {^\s*(rise|fall)_transition\(template_1\) \{$} $line -> edge] } {
      set slews [lmap load $loads { lindex [dict get $view_arcs $pin $edge $load] 2 }]
      lappend output $line "$indent  index_1([row $load_axis]);" "$indent  values([row $slews]);"
      set skip 2
    } elseif { $type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*cell_(rise|fall)\(scalar\) \{$} $line -> edge] } {
      set side [expr { $type eq "min_clock_tree_path" ? 0 : 1 }]
      set value [expr { [dict get $insertions $pin $type $sense $edge] * [lindex $insertion_scales $side] }]
      set values [lmap clock $clock_slews { expr { $value + [lindex [dict get $shifts $pin $clock] $side] } }]
      lappend output "$indent\cell_$edge\(view_insertion) \{" "$indent  index_1([row $clock_slews]);" \
        "$indent  values([row $values]);"
      set skip 1
    } else {
      lappend output $line
    }
  }
  set channel [open $view_dir/${design}_$corner$suffix.lib w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}
file delete $base $scaled

# The view's figures at the base slews beside the tool's
set channel [open $report_dir/${views_name}_checks_$corner.rpt w]
puts $channel "# input check edge: tool, underated paths, derated paths (ns; data slew $data_base ns, clock slew $clock_base ns)"
dict for {pin types} $tool {
  dict for {type edges} $types {
    dict for {edge value} $edges {
      puts $channel [format "%-20s %-5s %-4s %9.5f %9.5f %9.5f" $pin $type $edge $value \
        [dict get $plain $pin $type $edge] [dict get $derated $data_base $pin $type $edge]]
    }
  }
}
set load [lindex $loads 1]
puts $channel "# output edge: tool, late and early arrival, slew (ns; load $load pF, clock slew $clock_base ns)"
dict for {pin edges} $tool_arcs {
  dict for {edge values} $edges {
    puts $channel [format "%-20s %-4s %9.5f %9.5f %9.5f %9.5f" $pin $edge [lindex $values 1] {*}[dict get $arcs $pin $edge $load]]
  }
}
puts $channel "# clock slew: latency shift early and late derated, underated (ns)"
foreach port $clock_ports {
  set name [get_name $port]
  foreach slew $clock_slews {
    set line [format "%.3f %9.5f %9.5f %9.5f" $slew {*}[dict get $derated_shifts $name $slew] \
      [lindex [dict get $plain_shifts $name $slew] 1]]
    puts $channel [expr { [llength $clock_ports] > 1 ? "$name $line" : $line }]
  }
}
close $channel
puts "views: $corner model, [dict size $tool] inputs' checks derated, [dict size $tool_arcs] outputs' arcs from their arrivals"

# The routing obstructions (over the window macros and the bands outside the supply grid) are the
# router's, not metal: the abstract counted them as occupied and covered the whole die, unlike the
# early abstract that the top is built with (runs/part_route_fence.rst). They go before it is written.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set obstructions [$block getObstructions]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "views: [llength $obstructions] routing obstructions left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $view_dir/${design}_bare.lef

  # The cell pins on each port's net, from which scripts/lef_antenna.py gives the abstract's pins their
  # antenna areas
  set channel [open $report_dir/${views_name}_pins.tsv w]
  foreach bterm [$block getBTerms] {
    set cells {}
    if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL" } {
      foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        lappend cells [[$mterm getMaster] getName]/[$mterm getName]/[$mterm getIoType]
      }
    }
    puts $channel [join [list [$bterm getName] [$bterm getIoType] {*}$cells] "\t"]
  }
  close $channel
}
