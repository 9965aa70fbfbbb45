# Session set-up shared by the OpenROAD stages
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Slow corner views
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
if { $level eq "rau_top" } {
  read_liberty build/rau_part/abstract/rau_part_slow.lib
}

source $::env(FLOW_DIR)/checks.tcl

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
    set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
    set_io_pin_constraint -pin_names [dict get $groups east] -region right:*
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
