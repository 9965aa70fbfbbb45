# Session set-up shared by the OpenROAD stages
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Corner views; repair stages load slow and fast, the others slow alone
set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow" }]
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
  set upper [string toupper $corner]
  read_liberty {*}$corner_args $::env(${upper}_LIB)
  foreach lib $::env(MACRO_${upper}_LIBS) {
    read_liberty {*}$corner_args $lib
  }
  if { $level eq "rau_top" } {
    read_liberty {*}$corner_args $::env(PART_VIEWS)/rau_part_$corner.lib
  }
}

source $::env(FLOW_DIR)/checks.tcl

# Wire estimates per corner from the platform's figures, with the capacitance scaled as
# sign-off scales the extraction rules for its max and min RC corners
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
proc set_corner_rc { } {
  global corners rc_scale
  set lines [split [read [open $::env(PLATFORM_DIR)/setRC.tcl]] "\n"]
  foreach corner $corners {
    foreach line $lines {
      if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] } {
        continue
      }
      set command [string trim $line]
      set index [lsearch -exact $command -capacitance]
      if { $index >= 0 } {
        lset command [expr { $index + 1 }] [expr { [lindex $command [expr { $index + 1 }]] * [dict get $rc_scale $corner] }]
      }
      if { [llength $corners] > 1 } {
        lappend command -corner $corner
      }
      {*}$command
    }
  }
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDefUnits] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDefUnits]) }]
}

proc instance_index { inst } {
  if { ![regexp {(\d+)\D*$} [$inst getName] -> index] } {
    error "no index in [$inst getName]"
  }
  return $index
}

proc box_span { box axis } {
  if { $axis eq "y" } {
    return [format "%.2f-%.2f" [um [$box yMin]] [um [$box yMax]]]
  }
  return [format "%.2f-%.2f" [um [$box xMin]] [um [$box xMax]]]
}

# Pin sides follow the data flow. The partition takes its stream on the west and
# has all else on the east; the top takes each stream beside its partition, egress
# on the east by its buffer, clock and reset on the east at mid-height, and bus and
# test pins on the north over the controller corner.
proc pin_constraints { } {
  global level
  set block [ord::get_db_block]
  set groups {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { $level eq "rau_part" } {
      set group [expr { [string match in_* $name] ? "west" : "east" }]
    } elseif { [regexp {^rx(\d)_} $name -> port] } {
      set group rx$port
    } elseif { [string match eg_* $name] } {
      set group egress
    } elseif { $name in {clk rst_n} } {
      set group core
    } else {
      set group north
    }
    dict lappend groups $group $name
  }
  if { $level eq "rau_part" } {
    set die [$block getDieArea]
    set middle [expr { [um [$die yMax]] / 2 }]
    # Pins keep 10 um from the corners, so that no wire to them runs outside the supply grid's
    # extent, and the routed partition's obstructions equal the early abstract's
    set span [format "%.2f-%.2f" 10.0 [expr { [um [$die yMax]] - 10.0 }]]
    set_io_pin_constraint -pin_names [dict get $groups west] -region left:$span
    set_io_pin_constraint -pin_names clk -region [format "right:%.2f-%.2f" [expr { $middle - 30 }] [expr { $middle + 30 }]]
    set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [dict get $groups east] clk] -region right:$span
    return
  }
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master eq "rau_part" } {
      set region left:[box_span [$inst getBBox] y]
      set_io_pin_constraint -pin_names [dict get $groups rx[instance_index $inst]] -region $region
    } elseif { $master eq $::env(QUEUE_MACRO) } {
      set queue [$inst getBBox]
    } elseif { $master eq $::env(WINDOW_MACRO) } {
      lappend egress [$inst getBBox]
    }
  }
  set egress_low [tcl::mathfunc::min {*}[lmap box $egress { um [$box yMin] }]]
  set_io_pin_constraint -pin_names [dict get $groups egress] \
    -region [format "right:%.2f-%.2f" $egress_low [um [$die yMax]]]
  set middle [expr { [um [$die yMax]] / 2 }]
  set_io_pin_constraint -pin_names [dict get $groups core] \
    -region [format "right:%.2f-%.2f" [expr { $middle - 50 }] [expr { $middle + 50 }]]
  set_io_pin_constraint -pin_names [dict get $groups north] \
    -region [format "top:%.2f-%.2f" [um [$queue xMax]] [um [$die xMax]]]
}

proc place_level_pins { args } {
  source $::build/pin_excludes.tcl
  pin_constraints
  place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) \
    {*}$::pin_excludes {*}$args
}

# Clock source of a register pin in shift: back through buffers, inverters and
# clock gates, and through a clock mux's scan input, to a port or a register
proc shift_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$inst findITerm A1] getNet] }
      default { return [$inst getName] }
    }
  }
  return ""
}

# Timing and area of a stage, as reports and a summary of figures
proc write_stage_report { stage } {
  global build corners
  set block [ord::get_db_block]
  foreach corner $corners {
    set corner_args [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded {*}$corner_args \
      -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded {*}$corner_args \
      -digits 3 > $build/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt

  set cell_count 0
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && \
               ![string match sg13g2_decap* [$master getName]] } {
      incr cell_count
      set cell_area [expr { $cell_area + $area }]
      if { [string match hold* [$inst getName]] } {
        set hold_area [expr { $hold_area + $area }]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set summary [open $build/reports/${stage}_summary.txt w]
  puts $summary [format "wns_ns %.3f" [expr { [sta::worst_slack_cmd max] * 1e9 }]]
  puts $summary [format "tns_ns %.3f" [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
  puts $summary [format "hold_ns %.3f" [expr { [sta::worst_slack_cmd min] * 1e9 }]]
  puts $summary "cells $cell_count"
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "hold_buffer_area_pct %.2f" [expr { 100 * $hold_area / $cell_area }]]
  puts $summary [format "core_area_um2 %.0f" $core_area]
  puts $summary [format "utilization_pct %.1f" [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
  close $summary
}

# The clock buffers of the wrappers carry the scan clocks' definitions, so repair may not remove them
proc keep_clock_cells { } {
  set cells [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *u_cell]
  if { [llength $cells] } {
    set_dont_touch $cells
  }
  puts "clock wrapper cells kept: [llength $cells]"
}

# Port registers and the register tree of the top, for its clock stages

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Registers at the ports: the first behind each data input and the last ahead of each output,
# scan and test ports aside
proc port_registers { block } {
  set test_ports {test_mode rst_n hresetn trst_n}
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]
         || [$bterm getName] in $test_ports } {
      continue
    }
    set forward [expr { [$bterm getIoType] eq "INPUT" }]
    set seen [dict create]
    set front [list $net]
    while { [llength $front] } {
      set next {}
      foreach net $front {
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [[$inst getMaster] isBlock] } {
            continue
          }
          if { [$inst findITerm CLK] ne "NULL" } {
            if { [[$iterm getMTerm] getName] ne "CLK" } {
              dict set registers [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $registers
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc driver_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Nets of a clock tree below its root net, through its buffers
proc tree_nets { root } {
  set found [dict create]
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set out [driver_output $inst]
        if { $out ne "" && [$out getNet] ne "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Clock pins below a tree's nets that are not its own buffers
proc tree_sinks { tree } {
  set sinks 0
  dict for {name net} $tree {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        incr sinks
      }
    }
  }
  return $sinks
}

proc balance_port_clocks { block root_name passes { target "" } } {
  set registers [port_registers $block]
  set band $::env(PORT_CLOCK_BAND)
  set reach [dbu $::env(PORT_CLOCK_REACH)]
  # Delay of a wire from a tree buffer to the buffer it drives, per um, from the repeated
  # wires of the top's tree (about 0.3 ns a mm)
  set wire_delay_per_dbu [expr { 0.3 / [dbu 1000.0] }]
  set root [$block findNet $root_name]
  if { $root eq "NULL" } {
    error "no net $root_name"
  }
  set sinks [tree_sinks [tree_nets $root]]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    # Only the register tree's own nets are candidates, so that no register changes clock
    set tree [tree_nets $root]
    set arrivals {}
    set by_leaf [dict create]
    dict for {name inst} $registers {
      set net [[$inst findITerm CLK] getNet]
      if { $net eq "NULL" || ![dict exists $tree [$net getName]] } {
        continue
      }
      set arrival [pin_arrival $inst CLK]
      lappend arrivals $arrival
      dict lappend by_leaf [[$net getFirstDriverInst] getName] $arrival
    }
    if { [llength $arrivals] == 0 } {
      error "no port register on the register tree"
    }
    if { $target eq "" } {
      set mean [expr { [::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
      set label mean
    } else {
      set mean $target
      set label target
    }
    set spread [expr { max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals]) }]
    puts [format "port clocks: pass %d, %d port registers, %s %.3f ns, furthest %.3f ns from it" \
      $pass [llength $arrivals] $label $mean $spread]
    if { $spread <= $band } {
      break
    }
    # Nets of the clock tree with their driver's arrival and the places of their pins
    set nets {}
    dict for {name net} $tree {
      set driver [$net getFirstDriverInst]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        continue
      }
      set places {}
      foreach iterm [$net getITerms] {
        lappend places [center [[$iterm getInst] getBBox]]
      }
      lappend nets [list $net [pin_arrival $driver [[[driver_output $driver] getMTerm] getName]] $places]
    }
    set moved 0
    set done {}
    # Leaves furthest from the mean first
    set order {}
    dict for {leaf_name leaf_arrivals} $by_leaf {
      lappend order [list $leaf_name [expr { [::tcl::mathop::+ {*}$leaf_arrivals] / double([llength $leaf_arrivals]) - $mean }]]
    }
    foreach entry [lsort -real -decreasing -index 1 [lmap e $order { list [lindex $e 0] [expr { abs([lindex $e 1]) }] [lindex $e 1] }]] {
      lassign $entry leaf_name off late
      if { $off <= $band } {
        continue
      }
      set leaf [$block findInst $leaf_name]
      set leaf_arrival [pin_arrival $leaf [[[driver_output $leaf] getMTerm] getName]]
      # The leaf and the buffers above it that drive it alone
      set chain [list $leaf]
      set node $leaf
      while { 1 } {
        set input [input_iterm $node]
        if { $input eq "" } {
          break
        }
        set parent [[$input getNet] getFirstDriverInst]
        if { $parent eq "NULL" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]
             || [input_iterm $parent] eq "" || ![dict exists $tree [[[input_iterm $parent] getNet] getName]]
             || [net_loads [$input getNet]] > 1 || [lsearch -exact $done [$parent getName]] >= 0 } {
          break
        }
        lappend chain $parent
        set node $parent
      }
      # Setup slack of the leaf's registers on each side: moving the leaf earlier takes from the
      # paths that they capture, later from those that they launch. top_final_4 moved a leaf
      # that also clocked egress buffer 1's read capture 2 ns ahead of that SRAM's clock, and
      # its setup fell to -0.935 ns. The tree stage, which aims at the port registers' own mean,
      # moves without this guard.
      set capture_slack 1e9
      set launch_slack 1e9
      foreach iterm [expr { $target eq "" ? {} : [[[driver_output $leaf] getNet] getITerms] }] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if { $other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL" } {
            continue
          }
          set pin [get_pins -quiet [get_full_name [get_cells [[$other getInst] getName]]]/[[$other getMTerm] getName]]
          if { $pin eq "" } {
            continue
          }
          set slack [get_property $pin slack_max]
          if { $slack eq "" || $slack eq "INF" } {
            continue
          }
          if { [$other isInputSignal] } {
            set capture_slack [expr { min($capture_slack, $slack) }]
          } elseif { [$other isOutputSignal] } {
            set launch_slack [expr { min($launch_slack, $slack) }]
          }
        }
      }
      set best ""
      foreach node $chain {
        set input [input_iterm $node]
        if { $input eq "" || [lsearch -exact $done [$node getName]] >= 0 } {
          continue
        }
        set node_in [pin_arrival $node [[$input getMTerm] getName]]
        lassign [center [$node getBBox]] nx ny
        foreach candidate $nets {
          lassign $candidate net arrival places
          if { $net eq [$input getNet] || [net_loads $net] >= 8 || [lsearch -exact $chain [$net getFirstDriverInst]] >= 0 } {
            continue
          }
          set distance ""
          foreach place $places {
            set d [expr { abs([lindex $place 0] - $nx) + abs([lindex $place 1] - $ny) }]
            if { $distance eq "" || $d < $distance } {
              set distance $d
            }
          }
          if { $distance > $reach } {
            continue
          }
          set predicted [expr { $leaf_arrival - $node_in + $arrival + $wire_delay_per_dbu * $distance }]
          set shift [expr { $predicted - $leaf_arrival }]
          if { ($shift < 0 && $capture_slack + $shift < $::env(SETUP_MARGIN))
               || ($shift > 0 && $launch_slack - $shift < $::env(SETUP_MARGIN)) } {
            continue
          }
          set miss [expr { abs($predicted - $mean) }]
          if { $miss < $off - 0.1 && ($best eq "" || $miss < $best_miss) } {
            set best [list $node $input $net]
            set best_miss $miss
            set best_predicted $predicted
          }
        }
      }
      if { $best eq "" } {
        puts [format "port clocks: %s stays, %.3f ns off (setup slack %.3f captured, %.3f launched)" \
          $leaf_name $late $capture_slack $launch_slack]
        continue
      }
      lassign $best node input net
      lappend ::port_clock_nets [$input getNet] $net
      $input disconnect
      $input connect $net
      lappend done {*}[lmap n $chain { $n getName }]
      estimate_parasitics -placement
      puts [format "port clocks: %s from %.3f to %.3f ns (%.3f predicted), %s now on %s" $leaf_name $leaf_arrival \
        [pin_arrival $leaf [[[driver_output $leaf] getMTerm] getName]] $best_predicted [$node getName] [$net getName]]
      incr moved
    }
    puts "port clocks: pass $pass, $moved leaves moved"
    if { $moved == 0 } {
      break
    }
  }
  if { [tree_sinks [tree_nets $root]] != $sinks } {
    error "the register tree had $sinks sinks and has [tree_sinks [tree_nets $root]] after the moves"
  }
}
