# Scan clocks of the top after the tree, judged in shift mode at the slow corner alone
source $::env(FLOW_DIR)/common.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set_corner_rc
set ::clock_tree_built 1
read_sdc_strict constraints/rau_top/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell $::env(TEST_CLOCK_DELAY_CELL)
set hold_target $::env(TEST_CLOCK_HOLD_TARGET)

# Register clock pins behind a net, through the tree's buffers and inverters
proc sinks_behind { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      switch -glob -- [[$inst getMaster] getName] {
        sg13g2_buf_* -
        sg13g2_dlygate* { set output X }
        sg13g2_inv_* { set output Y }
        sg13g2_lgcp_* -
        sg13g2_slgcp_* { set output GCLK }
      }
      if { $output ne "" } {
        set out [[$inst findITerm $output] getNet]
        if { $out ne "NULL" } {
          lappend nets $out
        }
      } else {
        lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# A chain of delay cells ahead of the given load pins of a net, placed at its driver
set chain_count 0
proc insert_delay_chain { load_pins count } {
  global delay_cell chain_count
  set net [get_nets -of_objects [lindex $load_pins 0]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  set inserted {}
  for { set i 0 } { $i < $count } { incr i } {
    incr chain_count
    insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects [lindex $load_pins 0]]] \
      -load_pins $load_pins -location $location -buffer_name test_clock_delay_${chain_count}_
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] \
      -filter "direction == output"]]
    lappend inserted [get_full_name $cell]
    set load_pins [get_pins [get_full_name $cell]/A]
  }
  return $inserted
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# The scan phases reach the clock muxes over long wires from the ring in the north-east corner
repair_clock_nets -max_wire_length $::env(TEST_CLOCK_WIRE_LENGTH)
estimate_parasitics -placement

# In shift and capture the AHB and core trees share scan phase 4 from one buffer, so the shorter
# AHB tree is delayed at its root until the two means of register arrival agree
set latencies [::clock_arrival::latencies]
set phase4 [dict get $latencies scan_clk4]
set ahb_sinks [sinks_behind [[[$block findInst u_ahb_clock.u_cell] findITerm X] getNet]]
set ahb_times {}
set core_times {}
dict for {pin corners} $phase4 {
  set time [lindex [dict values $corners] 0]
  if { [sta::get_full_name $pin] in $ahb_sinks } {
    lappend ahb_times $time
  } else {
    lappend core_times $time
  }
}
set gap [expr { ([mean $core_times] - [mean $ahb_times]) * 1e9 }]
set count [expr { max(0, int(round($gap / $::env(TEST_CLOCK_CELL_DELAY)))) }]
puts [format "test clocks: core tree %.3f ns, AHB tree %.3f ns over %d registers, %d delay cells" \
  [expr { [mean $core_times] * 1e9 }] [expr { [mean $ahb_times] * 1e9 }] [llength $ahb_times] $count]
set ahb_net [get_nets -of_objects [get_pins u_ahb_clock.u_cell/X]]
set inserted [insert_delay_chain [get_pins -of_objects $ahb_net -filter "direction == input"] $count]
estimate_parasitics -placement

# The tester launches port data on the forwarded phase, which leaves the ring ahead of the
# partition's clock mux and tree. Each forwarded phase is delayed until its inputs keep the hold target.
for { set phase 0 } { $phase < 5 } { incr phase } {
  set port [get_ports [format {scan_clk_out[%d]} $phase]]
  set clock scan_clk_out$phase
  set paths [find_timing_paths -path_delay min -from [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "no hold path from the forwarded phase $phase"
  }
  set slack [expr { [get_property [lindex $paths 0] slack] }]
  # In func mode the forwarded phase is a tck output with 6 ns of its 10, which bounds the chain
  set count [expr { max(0, int(ceil(($hold_target - $slack) / $::env(TEST_CLOCK_CELL_DELAY)))) }]
  set count [expr { min($count, $::env(TEST_CLOCK_MAX_CELLS)) }]
  puts [format "test clocks: phase %d inputs hold %.3f ns, %d delay cells on the forwarded clock" $phase $slack $count]
  if { $count == 0 } {
    continue
  }

  # The port's own buffer is the one load that takes the delay
  set port_driver ""
  foreach iterm [[[$block findBTerm [format {scan_clk_out[%d]} $phase]] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set port_driver [[$iterm getInst] getName]
    }
  }
  set buffer_input [get_pins $port_driver/A]
  lappend inserted {*}[insert_delay_chain $buffer_input $count]
  estimate_parasitics -placement
}

# The chains are clock cells from here on
detailed_placement
global_connect
if { [llength $inserted] } {
  set_dont_touch [get_cells $inserted]
}
foreach phase {0 1 2 3 4} {
  set paths [find_timing_paths -path_delay min -from [get_clocks scan_clk_out$phase] -group_path_count 1 -endpoint_path_count 1]
  puts [format "test clocks: phase %d inputs hold now %.3f ns" $phase [get_property [lindex $paths 0] slack]]
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/test_clocks_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/test_clocks_setup.rpt
write_db $build/cts.odb
