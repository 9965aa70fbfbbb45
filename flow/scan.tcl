# Scan flop replacement, ahead of the power grid
source $::env(FLOW_DIR)/common.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en eq "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
}

# TAP and scan clock ring stay out of the chains
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![info exists scan_master($master)] } {
    continue
  }
  set source [shift_clock_source [$inst findITerm CLK]]
  if { $source in $::env(SCAN_EXCLUDE_CLOCKS) } {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($master) $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en
  incr replaced
}

set report [open $build/reports/scan_replace.txt w]
puts $report "replaced $replaced"
puts $report "kept [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
puts "scan replacement: $replaced flops replaced, [llength $kept] left out (clocks $::env(SCAN_EXCLUDE_CLOCKS))"

write_db $build/scan.odb
