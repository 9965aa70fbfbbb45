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

# Ports that carry data: signal ports with a cell on their net, the clocks' own ports aside
proc data_ports { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports } {
      continue
    }
    if { [llength [pin_cells $bterm]] } {
      lappend ports $bterm
    }
  }
  return $ports
}

# Cells at a port's pin: the loads of an input's net or the drivers of an output's net, diodes aside
proc pin_cells { bterm } {
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    if { $input ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Distance in um from a port's pin to the centre of a cell, along the axes
proc pin_distance { bterm inst } {
  lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  lassign [center [$inst getBBox]] x y
  return [um [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
}

# The cells at the data ports go back beside their pins ahead of a legalization, which otherwise
# moves them on as the cells around them grow: the clock tree stage took the partition's in_key
# buffers from 25 to 57 um off their pins (part_final_8)
proc seat_port_cells { } {
  set core [[ord::get_db_block] getCoreArea]
  foreach bterm [data_ports] {
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    foreach inst [pin_cells $bterm] {
      if { [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      set master [$inst getMaster]
      set x [expr { min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
      set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
      $inst setLocation $x $y
    }
  }
}

# A diode beside a pin of an instance: an sg13g2_antennanp just outside the instance's edge
# nearest to the pin, joined to the pin's net, placed for the legalizer to find it a site
proc diode_beside { iterm name } {
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set gaps [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr { [$box xMin] - [dbu 3.0] }] }
    1 { set x [expr { [$box xMax] + [dbu 1.0] }] }
    2 { set y [expr { [$box yMin] - [dbu 5.0] }] }
    3 { set y [expr { [$box yMax] + [dbu 1.0] }] }
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  return $diode
}

# The clock buffers of the wrappers carry the scan clocks' definitions, so repair may not remove them
proc keep_clock_cells { } {
  set cells [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *u_cell]
  if { [llength $cells] } {
    set_dont_touch $cells
  }
  puts "clock wrapper cells kept: [llength $cells]"
}

# Port registers and clock arrivals of the top, for its clock stages

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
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

# Mean clock arrival of clk at all its registers, and the arrival at each of the given registers
# that it clocks, by name, in ns at the first corner loaded; each is midway between early and
# late, as the port budgets count them
proc port_clock_arrivals { registers } {
  global corners
  set names [dict create]
  foreach inst $registers {
    dict set names [$inst getName] 1
  }
  set all {}
  set port [dict create]
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set corner [lindex $corners 0]
    set time [expr { [dict exists $by_corner $corner] ? [dict get $by_corner $corner] : [lindex [dict values $by_corner] 0] }]
    lappend all $time
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [dict exists $names $name] } {
      dict set port $name [expr { $time * 1e9 }]
    }
  }
  return [list [expr { [tcl::mathop::+ {*}$all] / [llength $all] * 1e9 }] $port]
}

# One line on the port registers against the clock's mean arrival
proc port_clock_summary { mean by_name } {
  set arrivals [dict values $by_name]
  set low [expr { [tcl::mathfunc::min {*}$arrivals] - $mean }]
  set high [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]
  set average [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean }]
  return [format "%d port registers %+.3f to %+.3f ns from the clock's mean %.3f ns, on average %+.3f" \
    [llength $arrivals] $low $high $mean $average]
}
