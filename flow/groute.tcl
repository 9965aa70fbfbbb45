# Global route, antenna repair and repair on routed parasitics
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set_corner_rc
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_cells
unset_dont_use [get_lib_cells {*/sg13g2_dlygate4sd* */sg13g2_antennanp}]
set test_controls [get_ports {scan_en test_mode}]

# Crowding Metal2 slows detailed routing, so it keeps most of its tracks free
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over a macro, Metal4 holds its supply pins and Metal5 the straps and vias that join them, so
# the router may count on fewer tracks there than the obstructions leave. The pin edge stays open.
# A region that reaches the die's outer gcells made the router count twelve times the layer's
# tracks (GRT-0053 read -1165% on Metal5 for macros against the core's edge), so regions keep
# 15 um off the die's edges.
set die_top [um [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rau_part" } {
    set box [$inst getBBox]
    set region [list [um [$box xMin]] [expr { [um [$box yMin]] + 10.0 }] [um [$box xMax]] [um [$box yMax]]]
    if { [$inst getOrient] eq "MX" } {
      set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [expr { [um [$box yMax]] - 10.0 }]]
    }
    lset region 1 [expr { max([lindex $region 1], 15.0) }]
    lset region 3 [expr { min([lindex $region 3], $die_top - 15.0) }]
    foreach {layer adjustment} $::env(GRT_MACRO_ADJUSTMENTS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}
# Where the gaps between a macro's supply rails are no usable tracks, the layer is obstructed
# over the whole macro, so that neither router counts on them (runs/part_route_fence.rst)
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rau_part" } {
    set box [$inst getBBox]
    foreach layer $::env(MACRO_OBSTRUCTIONS) {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
# The partition's routing stays within the supply grid's extent from south to north, so that the
# abstract written from the routed partition has the same obstructions as the early one that the
# top is built with. Only the horizontal layers are obstructed: on the vertical ones the router
# counted no track out of the lowest gcell row, and two tie nets there stayed overflowed after
# 100 rounds (part_groute_17).
if { $level eq "rau_part" } {
  set grid_low {}
  set grid_high {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        lappend grid_low [$shape yMin]
        lappend grid_high [$shape yMax]
      }
    }
  }
  set die [$block getDieArea]
  set grid_low [tcl::mathfunc::min {*}$grid_low]
  set grid_high [tcl::mathfunc::max {*}$grid_high]
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
         [$layer getRoutingLevel] <= [[$tech findLayer TopMetal1] getRoutingLevel] } {
      if { $grid_low > [$die yMin] } {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $grid_low
      }
      if { $grid_high < [$die yMax] } {
        odb::dbObstruction_create $block $layer [$die xMin] $grid_high [$die xMax] [$die yMax]
      }
    }
  }
  puts [format "routing kept within y %.3f to %.3f um" [um $grid_low] [um $grid_high]]
}
# A hardened partition's abstract has no antenna values, so a top net into a partition input can
# break the rule at the gate inside while check_antennas passes: the strict antenna check of
# top_final_4 found 244 markers, up to a ratio of 4,474.5, all at the partitions' input gates by
# their east edge (runs/runs.csv, own_checks_5). Each partition input gets a diode beside its pin,
# outside the partition, before the global route; the legalizer finds it a site.
if { $level eq "rau_top" } {
  set diodes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rau_part" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      # Just outside the partition edge nearest to the pin
      diode_beside $iterm "partition_diode_$diodes"
      incr diodes
    }
  }
  global_connect
  detailed_placement
  puts "groute: $diodes diodes beside the partitions' inputs"
  if { $diodes == 0 } {
    error "no partition input found for a diode"
  }
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt \
  -verbose

# Antennas, then timing on the routed estimate. Incremental routing around the repairs stopped
# with a negative edge usage (GRT-0229), so the level is routed again in full after them.
repair_antennas -iterations 5 -ratio_margin 10
estimate_parasitics -global_routing
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
repair_setup

# Hold is repaired with scan_en free, so the chains' shift paths get it too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
repair_setup
detailed_placement
global_connect
global_route -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion_eco.rpt
# One pass of antenna repair on this route: the partition's second pass of make_signoff_7 spent
# about 45 minutes rerouting around the 2 diodes of its second iteration (groute_speed_1 left 9
# nets over the ratio after one pass, in 47 s). The antenna stage repairs the detailed route.
repair_antennas -iterations 1 -ratio_margin 10
check_antennas -report_file $build/reports/groute_antenna.rpt

estimate_parasitics -global_routing
check_constrained
write_stage_report groute

# Fill goes in before detailed routing, with no decap cells, so the router sees the final rows
filler_placement $::env(FILL_CELLS)
global_connect
write_db $build/groute.odb
write_guides $build/route.guide
