# Slack at a set of pins of the partition copies in one mode and corner, run by scripts/view_agreement.sh.
# AGREE_STYLE=views reads the top's database with the partition's Liberty view in openroad, as
# sign-off does; AGREE_STYLE=flat reads both netlists with the partition as a module in sta.

proc stop { text } {
  puts "view_agreement_session error: $text"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
  return $::env($name)
}

set style [setting AGREE_STYLE]
set mode [setting AGREE_MODE]
set corner [setting AGREE_CORNER]
set sdc [setting AGREE_SDC]
set top_spef [setting AGREE_TOP_SPEF]
set report [setting AGREE_REPORT]
set derate 0.05

# Views of the corner
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow { lassign {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} cell_lib sram_corner }
  fast { lassign {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} cell_lib sram_corner }
  default { stop "unknown corner $corner" }
}
set libraries [list $cell_dir/$cell_lib.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $sram_dir/${macro}_$sram_corner.lib
}
if { $style eq "views" } {
  lappend libraries [setting AGREE_VIEW_DIR]/rau_part_$corner.lib
  set inputs [concat $libraries [list [setting AGREE_TOP_DB] $top_spef $sdc]]
} elseif { $style eq "flat" } {
  set part_spef [setting AGREE_PART_SPEF]
  set inputs [concat $libraries [list [setting AGREE_TOP_NETLIST] [setting AGREE_PART_NETLIST] $top_spef $part_spef $sdc]]
} else {
  stop "unknown style $style"
}
foreach file $inputs {
  if { ![file readable $file] } {
    stop "missing input $file"
  }
}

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

# Design and parasitics
foreach library $libraries {
  read_liberty $library
}
if { $style eq "views" } {
  read_db $::env(AGREE_TOP_DB)
} else {
  read_verilog $::env(AGREE_PART_NETLIST)
  read_verilog $::env(AGREE_TOP_NETLIST)
  if { [catch { link_design -no_black_boxes rau_top }] || ![sta::network_is_linked] } {
    stop "rau_top does not link"
  }
}
set copies [lsort [lmap inst [get_cells -filter "ref_name == rau_part" *] { get_full_name $inst }]]
if { [llength $copies] != 4 } {
  stop "[llength $copies] partition copies"
}

proc read_all_parasitics { } {
  read_parasitics $::top_spef
  if { $::style eq "flat" } {
    foreach copy $::copies {
      read_parasitics $::part_spef -path $copy
    }
  }
}
read_all_parasitics

# Port delays count from the register nearest the mean clock arrival. Sign-off takes the mean over
# the top's own registers, the macros left out, and so does the flat session here, so that a port
# path differs only by the partition's view. The SDC sources /opt/signoff/sdc.tcl again, so the
# filter follows each source.
proc own_registers { args } {
  if { [info commands ::clock_arrival::latencies] eq "" || [info exists ::own_registers]
       && [info body ::clock_arrival::latencies] eq $::own_registers } {
    return
  }
  catch { rename ::clock_arrival::all_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { { skip {} } } {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set cell [[[$pin instance] cell] name]
        if { ![regexp {^u_part\d+/} $name] && ![string match RM_IHPSG13_* $cell] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  set ::own_registers [info body ::clock_arrival::latencies]
}
if { $style eq "flat" && [setting AGREE_REFERENCE] eq "top" } {
  trace add execution source leave own_registers
}

# Constraints as sign-off reads them; the parasitics again, for the SDC's loads
set ::clock_tree_built 1
if { [catch { source $sdc } message] } {
  stop "$sdc: $message"
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_timing_derate -early [expr { 1.0 - $derate }]
set_timing_derate -late [expr { 1.0 + $derate }]
read_all_parasitics

# The mean clock arrival and its register, for the record
set reference [format %.4f [mean_clock_arrival clk]]
set chosen [lmap key [array names ::clock_arrival::chosen clk,*] { string range $key 4 end }]

# The worst path through each pin of the set: at an input, into the view's own check or into the
# partition, at an output, out of it. The lowest and highest bit of each port stand for the port, and
# AGREE_PINS adds others.
proc worst { pin side } {
  if { $::style eq "views" && [sta::pin_direction $pin] eq "input" } {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  }
  set found [list INF - -]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { [lindex $found 0] eq "INF" || $slack < [lindex $found 0] } {
      set found [list [format %.4f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

set ports {}
foreach pin [get_pins [lindex $copies 0]/*] {
  set name [string range [get_full_name $pin] [string length [lindex $copies 0]/] end]
  if { [sta::pin_direction $pin] ni {input output} || [regexp {^(clk|scan_.*|test_mode|VDD|VSS)$} $name] } {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  dict lappend ports $bus [expr { $bit eq "" ? -1 : $bit }]
}
set names {}
dict for {bus bits} $ports {
  set bits [lsort -integer -unique $bits]
  foreach bit [lsort -unique [list [lindex $bits 0] [lindex $bits end]]] {
    lappend names [expr { $bit < 0 ? $bus : "$bus\[$bit\]" }]
  }
}
if { [info exists ::env(AGREE_PINS)] } {
  lappend names {*}$::env(AGREE_PINS)
}

sta::worst_slack_cmd max
set channel [open $report w]
puts $channel "# style $style mode $mode corner $corner mean $reference reference [join $chosen ,]"
set count 0
foreach copy $copies {
  foreach name [lsort -unique $names] {
    set pin [get_pins $copy/$name]
    puts $channel [join [list $copy $name [sta::pin_direction $pin] {*}[worst $pin max] {*}[worst $pin min]] " "]
    incr count
  }
}
close $channel

# Full paths of the pins named in AGREE_DETAIL ("u_part0/in_key[44] min ...")
if { [info exists ::env(AGREE_DETAIL)] } {
  foreach { name side } $::env(AGREE_DETAIL) {
    set pin [get_pins $name]
    if { $style eq "views" && [sta::pin_direction $pin] eq "input" } {
      set through [list -to $pin]
    } else {
      set through [list -through $pin]
    }
    report_checks {*}$through -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 4 >> $report.paths
  }
}
puts "view_agreement_session style=$style mode=$mode corner=$corner pins=$count reference=$reference"
exit 0
