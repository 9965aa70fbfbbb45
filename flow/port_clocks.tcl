# Port registers of the top's core clock against the clock's mean arrival, on the routed database
#
# From the tree stage on the port registers hang on a subtree of their own (flow/cts.tcl). Their
# leaves are no longer moved once the top is routed, since such moves traded one register for
# another (top_final_4 and top_final_8, runs/top_clock_tree.rst). This step reads the antenna
# stage's database with its extracted parasitics at one corner, lists every port register's
# arrival against [mean_clock_arrival clk], and hands the database on to the ECO as it is.
source $::env(FLOW_DIR)/common.tcl
if { [llength $corners] != 1 } {
  error "port clocks: one corner a session, not $corners"
}
read_db $build/antenna.odb
set block [ord::get_db_block]
set_corner_rc
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/antenna_$corners.spef

lassign [port_clock_arrivals [dict values [port_registers $block]]] mean arrivals
if { [dict size $arrivals] == 0 } {
  error "no port register on clk"
}
set report [open $build/reports/port_clocks.rpt w]
puts $report [format "# port registers on clk at the %s corner: clock arrival and its offset from the mean %.3f ns" $corners $mean]
foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
  puts $report [format "%-64s %.3f %+.3f" [string map {\\ {}} $name] $arrival [expr { $arrival - $mean }]]
}
close $report
puts "port clocks: [port_clock_summary $mean $arrivals]"
file copy -force $build/antenna.odb $build/port_clocks.odb

# Reports that go with the database
# The ECO's first round reads the markers and antenna misses left on the database it starts from.
# This step changes nothing, so those are the antenna stage's newest round reports, or none.
foreach {kind left} {antenna_drc left_drc antenna left_antenna} {
  set last -1
  foreach file [glob -nocomplain $build/reports/${kind}_*.rpt] {
    if { [regexp "${kind}_(\\d+)\\.rpt\$" $file -> round] && $round > $last } {
      set last $round
    }
  }
  set copy $build/reports/port_clocks_$left.rpt
  file delete $copy
  if { $last >= 0 } {
    file copy $build/reports/${kind}_$last.rpt $copy
  } else {
    close [open $copy w]
  }
  puts "port clocks: [file tail $copy] from [expr { $last >= 0 ? "${kind}_$last.rpt" : "no report" }]"
}
