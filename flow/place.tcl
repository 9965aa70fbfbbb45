# Placement of one level
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/stitch.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]

# Slow corner with 5% OCV
set_corner_rc
read_sdc_strict $::env(SDC_FILE)
set_timing_derate -early [expr { 1.0 - $::env(DERATE) }]
set_timing_derate -late [expr { 1.0 + $::env(DERATE) }]

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells

# Channels of the partition. Each window macro's own cells, those on a net of at most 12 pins
# that reaches that macro's pins and no other macro's, stand in the channel that its pins face,
# and no other cell does during global placement. Without that the placer spread shared logic
# such as the drain mux over the channels, and its nets crossed the macros, where only TopMetal1
# runs north-south (runs/part_route_fence.rst). Fences (regions with groups) made the placer
# diverge (GPL-0305), so the channels are blocked for global placement instead, and each own cell
# is set beside the pin it serves and held there until the blockages go.
proc own_cells { } {
  set block [ord::get_db_block]
  set owner [dict create]
  set pin_x [dict create]
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getName] ne $::env(WINDOW_MACRO) } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12 } {
        continue
      }
      set shared 0
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] isBlock] && [$other getInst] ne $macro } {
          set shared 1
        }
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        set name [$inst getName]
        if { $shared || ([dict exists $owner $name] && [dict get $owner $name] ne $macro) } {
          dict set owner $name shared
        } else {
          dict set owner $name $macro
          set box [$iterm getBBox]
          dict set pin_x $name [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      }
    }
  }
  set cells {}
  dict for {name macro} $owner {
    if { $macro ne "shared" } {
      lappend cells [list [$block findInst $name] $macro [dict get $pin_x $name]]
    }
  }
  return $cells
}

proc block_channels { } {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 } {
      set box [$blockage getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blockages
}

proc seat_own_cells { cells } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set counts [dict create]
  foreach entry $cells {
    lassign $entry inst macro x
    if { [$macro getOrient] eq "MX" } {
      set y [expr { [[$macro getBBox] yMax] + 2 * $row_height }]
    } else {
      set y [expr { [[$macro getBBox] yMin] - 3 * $row_height }]
    }
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
    $inst setPlacementStatus FIRM
    dict incr counts [$macro getName]
  }
  dict for {macro count} $counts {
    puts "own cells beside $macro: $count"
  }
}

# A net with loads in both pairs' channels, macro pins or the macros' own cells, gets a buffer
# at the west mouth of each pair's channel for the loads there, held in place during global
# placement. Each branch then runs east in its own channel and the rest of the net stays in the
# west band. Without them the repair's Steiner trees joined the two channels straight over the
# inner macros, where no layer runs north-south (trial_pairs3: 1,356 overflowed edges there).
# Clock nets are left to the tree.
proc buffer_pairs { own } {
  set block [ord::get_db_block]
  set windows {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(WINDOW_MACRO) } {
      lappend windows $inst
    }
  }
  set windows [lsort -command { apply { {a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $windows]
  set pair_of [dict create]
  set mouths {}
  foreach {lower upper} $windows {
    dict set pair_of [$lower getName] [llength $mouths]
    dict set pair_of [$upper getName] [llength $mouths]
    lappend mouths [list [expr { [[$lower getBBox] xMin] + [dbu 4.0] }] \
      [expr { ([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2 }]]
  }
  foreach entry $own {
    lassign $entry inst macro
    dict set pair_of [$inst getName] [dict get $pair_of [$macro getName]]
  }
  set shared {}
  foreach net [$block getNets] {
    set driver [$net getFirstDriverInst]
    if { [$net getSigType] ne "SIGNAL" || ($driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]) } {
      continue
    }
    set loads [dict create]
    set clock 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]] } {
        set clock 1
      }
      if { [$iterm isInputSignal] && [dict exists $pair_of $name] } {
        dict lappend loads [dict get $pair_of $name] "$name/[[$iterm getMTerm] getName]"
      }
    }
    if { !$clock && [dict size $loads] > 1 } {
      lappend shared $loads
    }
  }
  foreach loads $shared {
    dict for {pair pins} $loads {
      lassign [lindex $mouths $pair] x y
      insert_buffer -buffer_cell $::env(PAIR_BUFFER) -load_pins [lmap pin $pins { get_pins $pin }] \
        -location [list [um $x] [um $y]] -buffer_name pair_buffer
    }
  }
  set placed {}
  foreach inst [$block getInsts] {
    if { [string match pair_buffer* [$inst getName]] } {
      $inst setPlacementStatus FIRM
      lappend placed $inst
    }
  }
  puts "pair buffers: [llength $placed] on [llength $shared] nets into both pairs"
  return $placed
}

set channel_blockages {}
set own {}
set pair_buffers {}
if { $level eq "rau_part" } {
  set own [own_cells]
  set pair_buffers [buffer_pairs $own]
  set channel_blockages [block_channels]
}

set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
seat_own_cells $own

set lengths [stitch_scan_chains $build/chains.txt]
if { $level eq "rau_part" && [llength $lengths] != $::env(PART_CHAINS) } {
  error "[llength $lengths] scan chains in the partition, PART_CHAINS is $::env(PART_CHAINS)"
}
check_constrained

place_level_pins
set placement_args {}
if { $::env(TIMING_DRIVEN) } {
  lappend placement_args -timing_driven
}
global_placement -density $density {*}$placement_args
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach entry $own {
  [lindex $entry 0] setPlacementStatus PLACED
}
foreach buffer $pair_buffers {
  $buffer setPlacementStatus PLACED
}

# Each partition's clock mux drives one long wire that the tree builder leaves unbuffered, so
# the mux sits at the partition's clock pin and the tree carries the distance instead
if { $level eq "rau_top" } {
  foreach part [$block getInsts] {
    if { [[$part getMaster] getName] ne "rau_part" } {
      continue
    }
    set index [instance_index $part]
    set mux [$block findInst "g_part_clock\\\[$index\\\].u_mux.u_cell"]
    if { $mux eq "NULL" } {
      error "no clock mux for [$part getName]"
    }
    set pin [[$part findITerm clk] getBBox]
    $mux setLocation [expr { [$pin xMax] + [dbu 4] }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    $mux setPlacementStatus PLACED
  }
}

# One tie per load, next to it; flops without a reset tie their RESET_B high
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 $tie
}
estimate_parasitics -placement
buffer_ports

# Ports that buffer_ports passed over, at the partition
#
# Timing-driven global placement keeps the buffers of its own repair, and buffer_ports leaves a
# port whose net already ends in buffers. In part_final_8 scan_in[0..2] and rst_n so drove wires of
# 0.8 to 1.5 mm straight from the pin, which the partition's timing view can only lump onto the
# top's driver (runs/port_buffers.rst). Each such port gets a buffer at its pin here. The top's
# ports stay as buffer_ports leaves them: the chip times them on the top's own netlist and
# parasitics, and its hand-off views agreed with the full netlist (runs/handoff.rst).
set seat_ports [expr { $level eq "rau_part" }]
if { $seat_ports } {
  foreach bterm [data_ports] {
    set cells [pin_cells $bterm]
    if { [llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]
         && [pin_distance $bterm [lindex $cells 0]] <= $::env(PORT_CELL_REACH) } {
      continue
    }
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name [get_nets [[$bterm getNet] getName]]] \
      -location [list [um $x] [um $y]] -buffer_name port_buffer
    puts "port buffer at [$bterm getName], which had [llength $cells] cells on its net"
  }
}

# Repair skips nets held constant, so the test controls are freed while their trees are buffered
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls

# The partial channel blockages only thin out global placement; the legalizer takes them as hard
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
if { $seat_ports } { seat_port_cells }
detailed_placement

# Setup repair on legal positions, then legalize what it changed; hold waits for the clock tree
estimate_parasitics -placement
repair_setup
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
if { $seat_ports } { seat_port_cells }
detailed_placement
optimize_mirroring
check_placement -verbose
if { $seat_ports } { check_port_cells }

global_connect
check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}

# Placed timing
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    incr cell_count
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
  }
}
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "wns_ns %.3f" [expr { $wns * 1e9 }]]
puts $summary [format "tns_ns %.3f" [expr { $tns * 1e9 }]]
puts $summary [format "hold_ns %.3f" [expr { $hold * 1e9 }]]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
close $summary

write_db $build/place.odb
write_def $build/place.def
