# Partition views for the top: abstract LEF and one corner's timing model
source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb
set corner $::env(CORNERS)

# Parasitics as sign-off reads them, the nominal extraction with the corner's capacitance scale in its
# unit. The flow's own fast SPEF holds 0.79 of the nominal capacitance instead of 0.88, since adjust_rc
# scales the extraction and not the previous call's result.
set channel [open $build/final_typ.spef]
set spef [read $channel]
close $channel
if { [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT [dict get $rc_scale $corner] PF" spef] != 1 } {
  error "views: $build/final_typ.spef has no nominal C_UNIT line"
}
set scaled $build/views/final_$corner.spef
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
set clock_port [get_ports clk]
set data_ports [get_ports -filter "direction == input" [all_inputs -no_clocks]]
foreach port [concat $clock_port $data_ports] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Slew axes of the tables (ns). At the slow corner the top's partition pins read 0.05 to 1.7 ns on data
# and 0.14 to 0.16 ns on the clock (top_final_11).
set data_slews {0.02 0.06 0.15 0.4 0.9 1.8}
set clock_slews {0.02 0.08 0.16 0.32 0.64}
set data_base 0.06
set clock_base 0.16
set_input_transition $clock_base $clock_port
set_input_transition $data_base $data_ports

# The tool's own model at the base slews
set base $build/views/rau_part_${corner}_base.lib
write_timing_model -library_name rau_part_$corner -cell_name rau_part $base
report_clock_latency > $build/reports/views_latency_$corner.rpt

# write_timing_model leaves out the SDC's derates. The input checks are found again from the worst
# paths with the derates in force, data late against the clock early for setup and the reverse for
# hold, as flat timing applies them. The output arcs stay underated: the top derates the partition's
# arcs as cell delays, while it derates no check.
proc input_check { port edge side } {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    if { !([$end is_check] || [$end is_gated_clock] || [$end is_latch_check] || [$end is_data_check]) } {
      continue
    }
    set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
    set data [expr { [$end data_arrival_time] - $start }]
    set clock [$end target_clk_delay]
    set value [expr { ($side eq "max" ? $data - $clock : $clock - $data) + [$end margin] }]
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  return [expr { $worst eq "" ? "" : [sta::time_sta_ui $worst] }]
}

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

# Clock latency of every register, early and late
proc register_latencies { } {
  set found {}
  foreach pin [all_registers -clock_pins] {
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
# moved the registers 4.3 ps apart (part_final_7), well inside the views' 20 ps agreement.
proc clock_shifts { } {
  set_input_transition $::clock_base $::clock_port
  set base [register_latencies]
  set shifts {}
  foreach slew $::clock_slews {
    set_input_transition $slew $::clock_port
    set moves {{} {}}
    dict for {pin times} [register_latencies] {
      foreach index {0 1} {
        lset moves $index end+1 [expr { [lindex $times $index] - [lindex [dict get $base $pin] $index] }]
      }
    }
    set shift {}
    foreach values $moves {
      set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
      if { $spread > 0.006 } {
        error "views: a clock slew of $slew ns moves the register latencies unevenly ($spread ns apart)"
      }
      lappend shift [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    }
    dict set shifts $slew $shift
  }
  set_input_transition $::clock_base $::clock_port
  return $shifts
}

# Arrival and slew at each output over its load, at the base clock slew. The tool's own tables lump
# the partition's wire onto the output's driver, read 61 to 102 ps late at the slow corner
# (part_views_1) and only bound the arrivals, to 5%. The timer keeps each net's reduced model from
# the SDC's load until the parasitics are read again, so they are read for each load.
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
            lappend arrivals [[$paths next] arrival]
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
  foreach line $lines {
    regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table template
    if { [regexp {^\s*values\("([^"]*)"\);$} $line -> values] } {
      if { $type in {setup_rising hold_rising} && $template eq "scalar" } {
        dict set checks $pin [string range $type 0 end-7] [string range $table 0 3] $values
      } elseif { $type eq "rising_edge" && $table in {cell_rise cell_fall} } {
        dict set arcs $pin [string range $table 5 end] [split [string map {" " ""} $values] ","]
      } elseif { $type in {min_clock_tree_path max_clock_tree_path} } {
        dict set insertions $type [string range $table 5 end] $values
      }
    } elseif { ![info exists loads] && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> loads] } {
      set loads [split [string map {" " ""} $loads] ","]
    }
  }
  return [list $lines $checks $arcs $insertions $loads]
}
lassign [read_model $base] lines tool tool_arcs insertions loads

# Derated checks at each data slew, and the clock's shifts
set derated {}
foreach slew $data_slews {
  set_input_transition $slew $data_ports
  dict set derated $slew [input_checks]
}
set_input_transition $data_base $data_ports
set derated_shifts [clock_shifts]

# Without derates: the clock's shifts and the output arcs, and the checks again, which must equal
# the tool's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain_shifts [clock_shifts]
set plain [input_checks]
set output_ports [lmap name [dict keys $tool_arcs] { get_ports $name }]
set arcs [output_arcs $output_ports $loads]

# Checks of the model
set problems {}
dict for {pin types} $tool {
  dict for {type edges} $types {
    dict for {edge value} $edges {
      if { ![dict exists $plain $pin $type $edge] } {
        lappend problems "$pin $type $edge: the model has $value ns, the paths none"
        continue
      }
      set found [dict get $plain $pin $type $edge]
      if { abs($found - $value) > 0.001 } {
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
      } elseif { abs([lindex [dict get $arcs $pin $edge $load] 0] - $value) > 0.05 * $value } {
        lappend problems "$pin $edge: the model has $value ns at $load pF, the arrival [lindex [dict get $arcs $pin $edge $load] 0]"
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
set output {}
set skip 0
foreach line $lines {
  if { $skip } {
    incr skip -1
    continue
  }
  regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  regexp {^(\s*)} $line -> indent
  if { [regexp {^\s*lu_table_template\(template_1\) \{$} $line] } {
    lappend output {*}$templates $line
  } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge] } {
    set check [string range $type 0 end-7]
    set rows {}
    foreach clock $clock_slews {
      lassign [dict get $derated_shifts $clock] early late
      set shift [expr { $check eq "setup" ? -$early : $late }]
      lappend rows [row [lmap slew $data_slews { expr { [dict get $derated $slew $pin $check $edge] + $shift } }]]
    }
    lappend output "$indent${edge}_constraint(view_check) \{" "$indent  index_1([row $clock_slews]);" \
      "$indent  index_2([row $data_slews]);" "$indent  values([join $rows {, }]);"
    set skip 1
  } elseif { $type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(template_1\) \{$} $line -> edge] } {
    set rows {}
    foreach clock $clock_slews {
      set shift [lindex [dict get $plain_shifts $clock] 1]
      lappend rows [row [lmap load $loads { expr { [lindex [dict get $arcs $pin $edge $load] 0] + $shift } }]]
    }
    lappend output "$indent\cell_$edge\(view_delay) \{" "$indent  index_1([row $clock_slews]);" \
      "$indent  index_2([row $loads]);" "$indent  values([join $rows {, }]);"
    set skip 2
  } elseif { $type eq "rising_edge" && [regexp {^\s*(rise|fall)_transition\(template_1\) \{$} $line -> edge] } {
    set slews [lmap load $loads { lindex [dict get $arcs $pin $edge $load] 2 }]
    lappend output $line "$indent  index_1([row $loads]);" "$indent  values([row $slews]);"
    set skip 2
  } elseif { $type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*cell_(rise|fall)\(scalar\) \{$} $line -> edge] } {
    set side [expr { $type eq "min_clock_tree_path" ? 0 : 1 }]
    set value [dict get $insertions $type $edge]
    set values [lmap clock $clock_slews { expr { $value + [lindex [dict get $plain_shifts $clock] $side] } }]
    lappend output "$indent\cell_$edge\(view_insertion) \{" "$indent  index_1([row $clock_slews]);" \
      "$indent  values([row $values]);"
    set skip 1
  } else {
    lappend output $line
  }
}
set channel [open $build/views/rau_part_$corner.lib w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $base $scaled

# The view's figures at the base slews beside the tool's
set channel [open $build/reports/views_checks_$corner.rpt w]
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
foreach slew $clock_slews {
  puts $channel [format "%.3f %9.5f %9.5f %9.5f" $slew {*}[dict get $derated_shifts $slew] [lindex [dict get $plain_shifts $slew] 1]]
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
  write_abstract_lef -bloat_occupied_layers $build/views/rau_part_bare.lef

  # The cell pins on each port's net, from which scripts/lef_antenna.py gives the abstract's pins their
  # antenna areas
  set channel [open $build/reports/views_pins.tsv w]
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
