# One mode at one corner of the flat block in OpenSTA, run by scripts/flat_timing.sh

proc stop { text } {
  puts "flat_timing_session error: $text"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  if { $default eq "" } {
    stop "$name is not set"
  }
  return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set top_spef [setting FLAT_TOP_SPEF none]
set part_spef [setting FLAT_PART_SPEF none]
set sdc [setting FLAT_SDC]
set report [setting FLAT_REPORT]
set partitions [setting FLAT_PARTITIONS 4]
set derate [setting FLAT_DERATE 0.05]

# Views of the corner
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The kit characterizes its SRAMs at -55 C for the fast corner, the nearest to the cells' -40 C.
switch -- $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
set libraries [list $cell_dir/$cell_lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $sram_dir/${macro}_$sram_corner.lib
}
set inputs [concat $libraries [list $top_netlist $part_netlist $sdc]]
if { $top_spef ne "none" } {
  lappend inputs $top_spef $part_spef
}
foreach file $inputs {
  if { ![file readable $file] } {
    stop "missing input $file"
  }
}

foreach library $libraries {
  read_liberty $library
}

# Netlists; the partition is a module of the top, never a black box
read_verilog $part_netlist
read_verilog $top_netlist
if { [catch { link_design -no_black_boxes rau_top } message] || ![sta::network_is_linked] } {
  stop "rau_top does not link, a module or cell is missing (warnings above)"
}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if { [$inst is_leaf] && [$inst liberty_cell] eq "NULL" } {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if { [llength $unlinked] } {
  stop "[llength $unlinked] instances without a timing view, first [lindex $unlinked 0]"
}
set copies [lsort [lmap inst [get_cells -filter "ref_name == rau_part" *] { get_full_name $inst }]]
if { [llength $copies] != $partitions } {
  stop "rau_top holds [llength $copies] partition copies ([join $copies { }]), $partitions expected"
}
set leaf_count 0
foreach inst [get_cells -hierarchical *] {
  if { [$inst is_leaf] } {
    incr leaf_count
  }
}

# Parasitics, each file read with its own hierarchy divider
proc read_parasitics { file args } {
  if { [catch { exec grep -m1 {^\*DIVIDER} $file } line] } {
    stop "$file has no DIVIDER line"
  }
  sta::set_path_divider [lindex $line 1]
  set failed [catch { read_spef {*}$args $file } message]
  sta::set_path_divider /
  if { $failed } {
    stop "read_spef $args $file: $message"
  }
}

proc read_all_parasitics { } {
  read_parasitics $::top_spef
  foreach copy $::copies {
    read_parasitics $::part_spef -path $copy
  }
}

if { $top_spef ne "none" } {
  read_all_parasitics
}

# Constraints with the tree built, so port delays refer to the mean clock arrival
set ::clock_tree_built 1
if { [catch { source $sdc } message] } {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr { 1.0 - $derate }]
set_timing_derate -late [expr { 1.0 + $derate }]

# Loads of a driver pin or port at the leaves
proc load_count { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [[sta::top_instance] find_pin $name]
  }
  if { $pin eq "NULL" } {
    stop "unannotated driver $name not found"
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# The SDC's loads count only once the parasitics are read again. Drivers without a load, such as
# unused inputs, need no parasitics.
set unannotated -1
set unloaded 0
if { $top_spef ne "none" } {
  read_all_parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set section ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section] } {
      dict set found $section $count
    } elseif { $section ne "" && [string trim $line] ne "" } {
      if { [load_count [string trim $line]] } {
        incr unannotated
      } else {
        incr unloaded
      }
    }
  }
  if { ![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]
       || $unannotated + $unloaded != [dict get $found unannotated] + [dict get $found "partially unannotated"] } {
    stop "unparsed annotation report: $annotation"
  }
}

# Worst setup and hold, recovery and removal included
proc worst { side } {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if { ![llength $ends] } {
    return [list none none none]
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return [list [format %.3f $slack] $from $to]
}

lassign [worst max] setup setup_from setup_to
lassign [worst min] hold hold_from hold_to

set channel [open $report w]
puts $channel "mode $mode, corner $corner"
puts $channel "netlists $top_netlist $part_netlist"
puts $channel "parasitics $top_spef, $part_spef on [join $copies { }]"
puts $channel "libraries [join $libraries { }]"
puts $channel "derates early [expr { 1.0 - $derate }] late [expr { 1.0 + $derate }]"
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 3 -group_path_count 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 3 -group_path_count 1 >> $report
if { $top_spef ne "none" } {
  report_parasitic_annotation -report_unannotated >> $report
}

puts "flat_timing_session mode=$mode corner=$corner setup_ns=$setup hold_ns=$hold\
 unannotated=$unannotated unloaded=$unloaded cells=$leaf_count copies=[llength $copies]"
puts "flat_timing_session_path setup $setup_from -> $setup_to"
puts "flat_timing_session_path hold $hold_from -> $hold_to"
exit 0
