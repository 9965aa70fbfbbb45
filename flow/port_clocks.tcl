# Port registers of the top's core clock near the clock's mean arrival, on the routed database
#
# Sign-off holds each register on a port path within 0.5 ns of the mean clock arrival at all the
# clock's registers (its 'mean', the one that the port budgets count from; 'signoff help timing').
# The tree stage's balancing (flow/macro_clocks.tcl) aims at the mean of the port registers
# themselves, at the placement estimate: top_final_3 then had its port registers at 5.5 to 5.8 ns
# against a mean of 4.953 ns at the slow corner (0.675 ns, 188 of 324 over). This session reads the
# routed database after the antenna stage with the functional constraints and the extracted
# parasitics at the slow corner, ahead of the scan-test hold sessions, aims the leaves that serve port registers at
# [mean_clock_arrival clk] less PORT_CLOCK_LEAD, moves them as the tree stage does, removes the
# tree buffers left without a load, and routes the nets it changed.
source $::env(FLOW_DIR)/common.tcl
if { [llength $corners] != 1 } {
  error "port clocks: one corner a session, not $corners"
}
read_db $build/antenna.odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/antenna_$corners.spef

set mean [mean_clock_arrival clk]
set target [expr { $mean - $::env(PORT_CLOCK_LEAD) }]
puts [format "port clocks: mean arrival of clk %.3f ns, target %.3f ns" $mean $target]
remove_fillers
global_route -start_incremental
set ::port_clock_nets {}
set tree [tree_nets [$block findNet core_clk_regs]]
# One pass: a moved leaf's new wire is not in the parasitics, so its arrival after a move reads
# early and a second pass would move it back; the pass counts that wire at 0.3 ns a mm instead
balance_port_clocks $block core_clk_regs 1 $target

# Tree buffers that drive nothing now
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set out [driver_output $inst]
    if { $out eq "" || [$out getNet] eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { [net_loads $net] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $tree [$net getName]] } {
      set input [input_iterm $inst]
      if { $input ne "" } {
        lappend ::port_clock_nets [$input getNet]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
set touched [dict create]
foreach net $::port_clock_nets {
  if { ![catch { $net getName } name] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build/reports/port_clocks_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set report [open $build/reports/port_clocks_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
# The markers and antenna misses that this route leaves, for the ECO's first round
file copy -force $build/reports/port_clocks_drc.rpt $build/reports/port_clocks_left_drc.rpt
check_antennas -report_file $build/reports/port_clocks_left_antenna.rpt
filler_placement $::env(FILL_CELLS)
global_connect
puts "port clocks: $removed tree buffers without load removed, [dict size $touched] nets routed, $markers markers"
write_db $build/port_clocks.odb
