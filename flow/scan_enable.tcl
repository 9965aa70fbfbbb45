# Scan-enable tree of either level

# Every flow SDC holds scan_en constant, so repair buffered its net for fanout and slew alone, with
# chains of sg13g2_buf_1 that missed the capture window by 7.841 ns (runs/scan_enable_window.rst).

# Cells and distances
set scan_enable_fanout 8
set scan_enable_wire_length 400.0
set scan_enable_repeater sg13g2_buf_8
set scan_enable_delay_cell sg13g2_dlygate4sd1_1
# Load in pF that each buffer drives at most, by strength; the wire counts at the platform's
# signal capacitance over a spanning tree of the net's pins
set scan_enable_drives {sg13g2_buf_2 0.03 sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 0.5}
set scan_enable_wire_cap 0.000173
set scan_enable_count 0
set scan_enable_created {}

# Buffers and delay cells behind a net, and the pins that they reach
proc scan_enable_tree_cells { net } {
  set cells {}
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) } {
        lappend sinks $iterm
        continue
      }
      lappend cells $inst
      set out [[$inst findITerm X] getNet]
      if { $out ne "NULL" } {
        lappend nets $out
      }
    }
  }
  return [list $cells $sinks]
}

proc scan_enable_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A location in the core and outside every macro and partition, near the one given
proc scan_enable_spot { x y } {
  global scan_enable_blocks
  set block [ord::get_db_block]
  set margin [dbu 5.0]
  if { ![info exists scan_enable_blocks] } {
    set scan_enable_blocks {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend scan_enable_blocks [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
          [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
      }
    }
  }
  for { set round 0 } { $round < 4 } { incr round } {
    set moved 0
    foreach box $scan_enable_blocks {
      lassign $box x0 y0 x1 y1
      if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
        continue
      }
      set gaps [list [expr { $x - $x0 }] [expr { $x1 - $x }] [expr { $y - $y0 }] [expr { $y1 - $y }]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x $x0 }
        1 { set x $x1 }
        2 { set y $y0 }
        3 { set y $y1 }
      }
      set moved 1
    }
    if { !$moved } {
      break
    }
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  return [list $x $y]
}

# Length in um of a rectilinear spanning tree over points {x y}
proc scan_enable_span { points } {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set length 0
  while { [llength $outside] } {
    set best -1
    foreach point $outside {
      lassign $point x y
      foreach other $inside {
        set distance [expr { abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) }]
        if { $best < 0 || $distance < $best } {
          set best $distance
          set nearest $point
        }
      }
    }
    incr length $best
    lappend inside $nearest
    set outside [lsearch -all -inline -not -exact $outside $nearest]
  }
  return [um $length]
}

proc scan_enable_pin_cap { iterm } {
  global scan_enable_caps
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if { ![info exists scan_enable_caps($name)] } {
    set pins [get_lib_pins -quiet */$name]
    if { [llength $pins] == 0 } {
      error "scan_enable: no timing view of $name"
    }
    set scan_enable_caps($name) [get_property [lindex $pins 0] capacitance]
  }
  return $scan_enable_caps($name)
}

# A new cell at a location and its output net, driving the loads {x y iterm}; with no master given,
# the weakest buffer that drives the load
proc scan_enable_cell { prefix x y loads { master "" } } {
  global scan_enable_count scan_enable_created scan_enable_drives scan_enable_wire_cap
  set block [ord::get_db_block]
  lassign [scan_enable_spot $x $y] x y
  if { $master eq "" } {
    set points [list [list $x $y]]
    set cap 0.0
    foreach load $loads {
      lappend points [lrange $load 0 1]
      set cap [expr { $cap + [scan_enable_pin_cap [lindex $load 2]] }]
    }
    set cap [expr { $cap + $scan_enable_wire_cap * [scan_enable_span $points] }]
    foreach {master limit} $scan_enable_drives {
      if { $cap <= $limit } {
        break
      }
    }
  }
  while { [$block findInst ${prefix}_$scan_enable_count] ne "NULL" || [$block findNet ${prefix}_net_$scan_enable_count] ne "NULL" } {
    incr scan_enable_count
  }
  set name ${prefix}_$scan_enable_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${prefix}_net_$scan_enable_count]
  incr scan_enable_count
  lappend scan_enable_created $inst
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# Repeaters on a line from a driver location to a load {x y iterm}, every scan_enable_wire_length
# or less; returns the load that the driver then takes
proc scan_enable_line { x y load } {
  global scan_enable_wire_length scan_enable_repeater
  lassign $load x1 y1
  set length [um [expr { abs($x1 - $x) + abs($y1 - $y) }]]
  set count [expr { int(ceil($length / $scan_enable_wire_length)) - 1 }]
  for { set step $count } { $step >= 1 } { incr step -1 } {
    set fraction [expr { double($step) / ($count + 1) }]
    set load [scan_enable_cell scan_enable_repeater [expr { round($x + $fraction * ($x1 - $x)) }] \
      [expr { round($y + $fraction * ($y1 - $y)) }] [list $load] $scan_enable_repeater]
  }
  return $load
}

# Loads {x y iterm} in k groups of equal size, cut across the longer side each time
proc scan_enable_split { loads k } {
  if { $k <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $loads]
  set low [expr { $k / 2 }]
  set cut [expr { round(double([llength $sorted]) * $low / $k) }]
  return [concat [scan_enable_split [lrange $sorted 0 [expr { $cut - 1 }]] $low] \
    [scan_enable_split [lrange $sorted $cut end] [expr { $k - $low }]]]
}

# A buffer at the middle of its loads, over a balanced tree of the given depth
proc scan_enable_node { loads depth } {
  global scan_enable_fanout
  if { $depth > 1 } {
    set count [expr { int(ceil(double([llength $loads]) / $scan_enable_fanout ** ($depth - 1))) }]
    set children {}
    foreach group [scan_enable_split $loads [expr { min($count, $scan_enable_fanout) }]] {
      lappend children [scan_enable_node $group [expr { $depth - 1 }]]
    }
    set loads $children
  }
  set x [expr { round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])) }]
  lassign [scan_enable_spot $x $y] x y
  return [scan_enable_cell scan_enable $x $y [lmap load $loads { scan_enable_line $x $y $load }]]
}

# Earliest or latest arrival in ns from a port at the pins of a corner, with the port free
proc scan_enable_arrival { port pins side corner } {
  set corner_args [expr { [llength $::corners] > 1 ? [list -corner $corner] : {} }]
  set paths [find_timing_paths -unconstrained -from $port -to $pins -path_delay $side {*}$corner_args \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "scan_enable: no path from [get_full_name $port] at the $corner corner"
  }
  return [expr { [get_property [lindex [get_property [lindex $paths 0] points] end] arrival] }]
}

# Latency range from the port to the level's own loads, and to each branch pin, at every corner
proc report_scan_enable_latency { { port_name scan_en } { branches {} } } {
  set block [ord::get_db_block]
  set port [get_ports $port_name]
  set pin [sta::get_port_pin $port]
  set held [sta::pin_case_logic_value $pin]
  if { $held ne "X" } {
    unset_case_analysis $port
  }
  lassign [scan_enable_tree_cells [[$block findBTerm $port_name] getNet]] cells sinks
  set own {}
  set branch_pins {}
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    set name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [scan_enable_is_branch $iterm $branches] } {
      lappend branch_pins $name
    } else {
      lappend own $name
    }
  }
  set figures {}
  foreach corner $::corners {
    set line [format "scan_enable: %s corner, %d cells, own loads %d at %.3f to %.3f ns" $corner [llength $cells] \
      [llength $own] [scan_enable_arrival $port $own min $corner] [scan_enable_arrival $port $own max $corner]]
    dict set figures $corner own [list [scan_enable_arrival $port $own min $corner] [scan_enable_arrival $port $own max $corner]]
    foreach branch $branch_pins {
      set early [scan_enable_arrival $port $branch min $corner]
      set late [scan_enable_arrival $port $branch max $corner]
      append line [format ", %s at %.3f to %.3f ns" [get_full_name $branch] $early $late]
      dict set figures $corner [get_full_name $branch] [list $early $late]
    }
    puts $line
  }
  if { $held ne "X" } {
    set_case_analysis $held $port
  }
  return $figures
}

proc scan_enable_is_branch { iterm branches } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach pattern $branches {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Every other cell is locked while the new ones are legalized
proc scan_enable_legalize { new } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc scan_enable_new_cells { } {
  set new [dict create]
  foreach inst $::scan_enable_created {
    dict set new [$inst getName] $inst
  }
  return $new
}

# The tree replaces every buffer and delay cell behind the port (-port, scan_en by default), and
# is legalized with every other cell locked. Load pins that match -branches (INSTANCE/PIN) each get
# a line of repeaters from the port buffer, and the others a balanced tree by location. With
# -own_min_latency, delay cells after the port buffer hold back the balanced tree until its earliest
# arrival at the fast corner is that many ns after the port.
#
# With -routed the caller has opened global_route -start_incremental, and routes the returned nets
# (route_nets of flow/eco_route.tcl). Their wires are not estimated until then, so the own branch
# reads early and the latency is left for the caller to report after extraction.
proc build_scan_enable_tree { args } {
  global scan_enable_fanout scan_enable_delay_cell scan_enable_created
  sta::parse_key_args build_scan_enable_tree args keys {-port -branches -own_min_latency} flags {-routed}
  set port_name [expr { [info exists keys(-port)] ? $keys(-port) : "scan_en" }]
  set branches [expr { [info exists keys(-branches)] ? $keys(-branches) : {} }]
  set routed [info exists flags(-routed)]
  unset -nocomplain ::scan_enable_blocks
  set scan_enable_created {}
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    error "scan_enable: no port $port_name"
  }
  set port_net [$bterm getNet]
  if { [info exists keys(-own_min_latency)] && "fast" ni $::corners } {
    error "scan_enable: -own_min_latency needs the fast corner loaded"
  }

  # Old tree
  lassign [scan_enable_tree_cells $port_net] cells sinks
  set own {}
  set branch_loads {}
  set diodes {}
  set branch_nets [dict create]
  foreach iterm $sinks {
    if { [scan_enable_is_branch $iterm $branches] } {
      dict set branch_nets [[$iterm getNet] getName] $iterm
    }
  }
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      lappend diodes $iterm
      continue
    }
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      error "scan_enable: $port_name reaches the clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [scan_enable_center $iterm] x y
    if { [scan_enable_is_branch $iterm $branches] } {
      lappend branch_loads [list $x $y $iterm]
    } else {
      lappend own [list $x $y $iterm]
    }
  }
  if { [llength $own] == 0 } {
    error "scan_enable: $port_name reaches no load of its own level"
  }
  set old_nets {}
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    if { $net ne "NULL" } {
      lappend old_nets $net
    }
  }
  # A diode beside a branch pin goes with that pin, and the old nets' others go with them
  set kept_diodes {}
  foreach iterm $diodes {
    set name [[$iterm getNet] getName]
    if { [dict exists $branch_nets $name] } {
      lappend kept_diodes [list $iterm [dict get $branch_nets $name]]
    } else {
      lappend cells [$iterm getInst]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  puts "scan_enable: [llength $cells] cells removed from $port_name, [llength $own] own loads, [llength $branch_loads] branch pins,\
 [llength $kept_diodes] of [llength $diodes] diodes kept"

  # Own loads, then the branches, from a buffer at the pin
  set depth [expr { max(1, int(ceil(log([llength $own]) / log($scan_enable_fanout) - 1e-9))) }]
  set own_root [scan_enable_node $own $depth]
  lassign [scan_enable_center [lindex [$bterm getBPins] 0]] x y
  lassign [scan_enable_spot $x $y] x y
  set root_loads [list [scan_enable_line $x $y $own_root]]
  set own_entry [lindex $root_loads 0 2]
  foreach load $branch_loads {
    lappend root_loads [scan_enable_line $x $y $load]
  }
  set root [scan_enable_cell scan_enable_root $x $y $root_loads]
  [lindex $root 2] connect $port_net
  foreach pair $kept_diodes {
    [lindex $pair 0] connect [[lindex $pair 1] getNet]
  }
  global_connect
  scan_enable_legalize [scan_enable_new_cells]
  if { !$routed } {
    estimate_parasitics -placement
  }

  # Hold of the level's own loads: delay cells at the root of their branch
  if { [info exists keys(-own_min_latency)] } {
    set port [get_ports $port_name]
    set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $held ne "X" } {
      unset_case_analysis $port
    }
    set own_pins [lmap load $own { get_pins [[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName] }]
    set target $keys(-own_min_latency)
    set start [scan_enable_arrival $port $own_pins min fast]
    set latency $start
    set step 0.0
    set added 0
    while { $latency < $target && $added < 12 } {
      set count [expr { $step > 0 ? int(ceil(($target - $latency) / $step)) : 1 }]
      for { set i 0 } { $i < $count } { incr i } {
        set root_net [$own_entry getNet]
        $own_entry disconnect
        set delay [scan_enable_cell scan_enable_delay $x $y [list [list $x $y $own_entry]] $scan_enable_delay_cell]
        [lindex $delay 2] connect $root_net
        set own_entry [lindex $delay 2]
        incr added
      }
      scan_enable_legalize [scan_enable_new_cells]
      if { !$routed } {
        estimate_parasitics -placement
      }
      set latency [scan_enable_arrival $port $own_pins min fast]
      set step [expr { ($latency - $start) / $added }]
    }
    puts [format "scan_enable: %d delay cells on the own branch, earliest own arrival %.3f ns at the fast corner (target %.3f)" \
      $added $latency $target]
    if { $held ne "X" } {
      set_case_analysis $held $port
    }
  }

  set new [scan_enable_new_cells]
  set masters [dict create]
  dict for {name inst} $new {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "scan_enable: [dict size $new] cells in the tree of $port_name, depth $depth below the root ($masters)"
  if { !$routed } {
    report_scan_enable_latency $port_name $branches
    return
  }

  # Nets to route again: the port's and those of the new cells
  set touched [dict create [$port_net getName] $port_net]
  dict for {name inst} $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $touched
}
