# Early partition views for the top, from the database with the clock tree
source $::env(FLOW_DIR)/common.tcl
read_db $build/cts.odb
set_corner_rc

# The view is written from a bare clock pin, as the routed views are
set ::clock_tree_built 1
set ::timing_view 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name rau_part_$corners -cell_name rau_part $build/abstract/rau_part_$corners.lib
report_clock_latency > $build/reports/abstract_latency_$corners.rpt

# The abstract without antenna areas, and the cell pins on each port's net, from which
# scripts/lef_antenna.py gives its pins their areas
if { $corners eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build/abstract/rau_part_bare.lef
  set channel [open $build/reports/abstract_pins.tsv w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set cells {}
    if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL" } {
      foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        lappend cells [[$mterm getMaster] getName]/[$mterm getName]/[$mterm getIoType]
      }
    }
    puts $channel [join [list [$bterm getName] [$bterm getIoType] {*}$cells] "\t"]
  }
  close $channel
}
