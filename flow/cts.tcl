# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set_corner_rc
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
# Delay cells are barred from synthesis but serve hold repair at the macro inputs
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

# Port registers of the top on a net of their own
#
# Sign-off holds the registers on port paths within 0.5 ns of the clock's mean arrival. In the
# shared register tree the egress output slice in the north margin came up to 1.01 ns late at the
# slow corner (top_final_11, runs/top_clock_tree.rst). Its registers go behind port_clock_root, at
# their centre, so that the builder gives them a compact tree and leaves of their own.
if { $level eq "rau_top" } {
  set core_net [$block findNet core_clk]
  if { $core_net eq "NULL" } {
    error "no net core_clk"
  }
  set port_insts {}
  dict for {name inst} [port_registers $block] {
    if { [[$inst findITerm CLK] getNet] eq $core_net } {
      lappend port_insts $inst
    }
  }
  if { [llength $port_insts] == 0 } {
    error "no port register on core_clk"
  }
  set xs {}
  set ys {}
  foreach inst $port_insts {
    lassign [center [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set port_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] port_clock_root]
  $port_root setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $port_root setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block port_clk]
  $port_net setSigType CLOCK
  [$port_root findITerm X] connect $port_net
  foreach inst $port_insts {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $port_net
  }
  [$port_root findITerm A] connect $core_net
  puts "port clocks: [llength $port_insts] port registers on port_clk"
}

# Liberty allows a fanout of 8, so leaf clusters stay at 8 and the root is buffered by distance
set test_controls [get_ports {scan_en test_mode}]
# The command's wrapper drops -delay_buffer_derate, so the setting goes to the tree builder directly
cts::set_delay_buffer_derate $::env(CTS_DELAY_BUFFER_DERATE)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets -apply_ndr none

# Trunk from the core clock mux to the port registers' root
#
# The builder hangs port_clock_root on its macro tree, behind the delay buffers that balance that
# tree and a wire of 1.7 mm, and there the port registers came 0.15 ns later against the mean at
# the typical corner than at the slow one (top_port_tree_1, runs/top_clock_tree.rst). The root is
# fed by a trunk of its own instead, up the east strip from the mux and west to the root. It starts
# with a buffer every PORT_CLOCK_SPACING and gains one on its longest span at a time, which keeps
# it built like the tree's own repeated wires, until the port registers' mean arrival at the slow
# corner is within PORT_CLOCK_BAND of the clock's mean less PORT_CLOCK_LEAD.
if { $level eq "rau_top" } {
  # Arrivals are read with the builder's buffers legalized. Before that the clock's mean read
  # 0.66 ns later, and a trunk tuned on them came out two buffers longer.
  detailed_placement
  set_propagated_clock [all_clocks]
  set trunk_buffer [lindex $::env(CTS_BUFFERS) 0]
  set root_input [$port_root findITerm A]
  $root_input disconnect
  $root_input connect $core_net
  lassign [center [[$core_net getFirstDriverInst] getBBox]] start_x start_y
  lassign [center [$port_root getBBox]] end_x end_y
  set rise [expr { abs($end_y - $start_y) }]
  set length [expr { $rise + abs($end_x - $start_x) }]
  proc trunk_point { along } {
    global start_x start_y end_x end_y rise
    if { $along <= $rise } {
      return [list [um $start_x] [um [expr { $start_y + ($end_y > $start_y ? $along : -$along) }]]]
    }
    set across [expr { $along - $rise }]
    return [list [um [expr { $start_x + ($end_x > $start_x ? $across : -$across) }]] [um $end_y]]
  }
  # Inserts a trunk buffer at a point of the trunk ahead of the given load pin
  proc insert_trunk_buffer { load along } {
    global trunk_buffer
    insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
      -location [trunk_point $along] -buffer_name port_clock_trunk
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
  }

  # Points along the trunk and the load pin that each drives, from the mux to the root
  set count [expr { max(1, int($length / [dbu $::env(PORT_CLOCK_SPACING)])) }]
  set trunk {}
  set load [get_pins port_clock_root/A]
  for { set i [expr { $count - 1 }] } { $i >= 0 } { incr i -1 } {
    set along [expr { $length * $i / $count }]
    set cell [insert_trunk_buffer $load $along]
    set trunk [linsert $trunk 0 [list $along [get_full_name $cell]]]
    set load [get_pins [get_full_name $cell]/A]
  }
  set target_lead $::env(PORT_CLOCK_LEAD)
  while { 1 } {
    estimate_parasitics -placement
    lassign [port_clock_arrivals $port_insts] mean arrivals
    if { [dict size $arrivals] != [llength $port_insts] } {
      error "clk reaches [dict size $arrivals] of [llength $port_insts] port registers"
    }
    set off [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] - ($mean - $target_lead) }]
    puts [format "port clocks: %d trunk buffers, %s" [llength $trunk] [port_clock_summary $mean $arrivals]]
    if { $off >= -$::env(PORT_CLOCK_BAND) || [llength $trunk] >= 64 } {
      break
    }
    set longest 0
    for { set i 0 } { $i < [llength $trunk] } { incr i } {
      set from [lindex $trunk $i 0]
      set to [expr { $i + 1 < [llength $trunk] ? [lindex $trunk [expr { $i + 1 }] 0] : $length }]
      if { $to - $from > $longest } {
        set longest [expr { $to - $from }]
        set span $i
      }
    }
    set from [lindex $trunk $span 0]
    set load [expr { $span + 1 < [llength $trunk] ? [get_pins [lindex $trunk [expr { $span + 1 }] 1]/A] : [get_pins port_clock_root/A] }]
    set along [expr { $from + $longest / 2 }]
    set cell [insert_trunk_buffer $load $along]
    set trunk [linsert $trunk [expr { $span + 1 }] [list $along [get_full_name $cell]]]
  }
  if { $off > $::env(PORT_CLOCK_BAND) } {
    puts [format "port clocks: the trunk at its widest spacing is %.3f ns later than the target" $off]
  }
}

# The partition's clock pin drives one strong buffer beside it, so that the top's clock mux
# sees a small load. It goes in after the tree, which skips a net that has a buffer already.
if { $level eq "rau_part" } {
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk -buffer_name clk_pin_buffer \
    -location [list [expr { [um [$pin xMin]] - 10.0 }] [um [$pin yMin]]]
}
if { $level eq "rau_part" } { seat_port_cells }
detailed_placement

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency > $build/reports/cts_latency.rpt
if { $level eq "rau_top" } {
  lassign [port_clock_arrivals $port_insts] mean arrivals
  puts "port clocks: legalized, [port_clock_summary $mean $arrivals]"
}

# Repair at both corners; hold keeps a margin for extraction and for the top's flat view
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
repair_setup

# Hold is repaired with scan_en free, so the chains' shift paths get it too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
repair_setup

# The scan-enable tree is built for the capture window, which the fanout and slew repair left
# 7.6 ns deep in the partition (runs/scan_enable_window.rst). At the top its own flops get at
# least 1.0 ns: they must not see the change before their phase-40 edge, 0.91 ns after the port.
if { $level eq "rau_top" } {
  build_scan_enable_tree -branches {u_part*/scan_en} -own_min_latency 1.0
} else {
  build_scan_enable_tree
}
if { $level eq "rau_part" } { seat_port_cells }
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
if { $level eq "rau_top" } {
  lassign [port_clock_arrivals $port_insts] mean arrivals
  puts "port clocks: repaired, [port_clock_summary $mean $arrivals]"
}
write_stage_report cts
if { $level eq "rau_part" } { check_port_cells }
write_db $build/cts.odb
