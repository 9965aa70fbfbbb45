# One mode's constraints of a level as one file, run by scripts/handoff.sh: the mode's SDC files
# read in order on the routed database at the three corners, with the clocks propagated, as
# sign-off reads them, and written out again by write_sdc

source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${level}_$corner.spef
}
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC_FILES) {
  read_sdc_strict $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# The register each port delay counts from is the one nearest the mean clock arrival at all three
# corners together, where sign-off picks it in a session a corner
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $level, mode $::env(HANDOFF_MODE): [join $::env(HANDOFF_SDC_FILES) {, }] as read on the routed level, written by write_sdc"
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: $level $::env(HANDOFF_MODE) [llength [all_clocks]] clocks, [llength [split $text "\n"]] lines"
