# Areas, channels and clock figures of one level's database, run by scripts/layout_measures.sh

proc stop { text } {
  puts "layout_measures_session error: $text"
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

set level [setting MEASURE_LEVEL]
set task [setting MEASURE_TASK]
set odb_file [setting MEASURE_ODB]
if { ![file readable $odb_file] } {
  stop "missing input $odb_file"
}

proc figure { name args } {
  puts "layout_measures_figure level=$::level figure=$name [join $args { }]"
}

# Physical-only cells are left out of every area
proc physical_only { master } {
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    return 1
  }
  return [regexp -nocase {fill|decap} [$master getName]]
}

proc area { box } {
  return [expr { double([$box dx]) * [$box dy] / $::dbu / $::dbu }]
}

proc geometry { } {
  global level
  set block [ord::get_db_block]
  set cell_area 0.0
  set cell_count 0
  set hold_area 0.0
  set hold_count 0
  set macro_area 0.0
  set skipped_area 0.0
  set skipped_count 0
  set unplaced 0
  set partitions {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $master_area }]
      if { [$master getName] eq "rau_part" } {
        lappend partitions $inst
      } else {
        lappend macros $inst
      }
      continue
    }
    if { [physical_only $master] } {
      set skipped_area [expr { $skipped_area + $master_area }]
      incr skipped_count
      continue
    }
    set cell_area [expr { $cell_area + $master_area }]
    incr cell_count
    if { ![$inst isPlaced] } {
      incr unplaced
    }

    # Hold repair names its buffers hold<N>; delay cells count wherever they come from
    set leaf [lindex [split [$inst getName] /] end]
    if { [string match hold* $leaf] || [string match sg13g2_dlygate* [$master getName]] } {
      set hold_area [expr { $hold_area + $master_area }]
      incr hold_count
    }
  }
  if { $cell_count == 0 } {
    stop "no standard cells in the database"
  }
  if { $unplaced } {
    stop "$unplaced standard cells are not placed"
  }

  set free_area [expr { [area [$block getCoreArea]] - $macro_area }]
  figure utilization [format "value=%.2f cells=%d cell_area_um2=%.0f free_area_um2=%.0f left_out=%d left_out_um2=%.0f" \
    [expr { 100.0 * $cell_area / $free_area }] $cell_count $cell_area $free_area $skipped_count $skipped_area]
  figure hold_buffers [format "value=%.3f count=%d area_um2=%.0f" \
    [expr { 100.0 * $hold_area / $cell_area }] $hold_count $hold_area]

  if { $level ne "rau_top" } {
    return
  }

  # Channels of the partition column, south to north, then up to the top's macros
  if { [llength $partitions] < 2 } {
    stop "the top holds [llength $partitions] partitions"
  }
  set partitions [lsort -command { apply { {a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $partitions]
  set column_west [[[lindex $partitions 0] getBBox] xMin]
  set column_east [[[lindex $partitions 0] getBBox] xMax]
  foreach partition $partitions {
    if { ![$partition isPlaced] } {
      stop "partition [$partition getName] is not placed"
    }
    set box [$partition getBBox]
    if { [$box xMin] != $column_west || [$box xMax] != $column_east } {
      stop "partition [$partition getName] is out of the column"
    }
  }
  for { set index 1 } { $index < [llength $partitions] } { incr index } {
    set below [lindex $partitions [expr { $index - 1 }]]
    set above [lindex $partitions $index]
    set gap [expr { double([[$above getBBox] yMin] - [[$below getBBox] yMax]) / $::dbu }]
    figure channel [format "name=%s-%s value=%.2f" [$below getName] [$above getName] $gap]
  }
  set column_top [[[lindex $partitions end] getBBox] yMax]
  set nearest ""
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$box yMin] < $column_top || [$box xMax] <= $column_west || [$box xMin] >= $column_east } {
      continue
    }
    if { $nearest eq "" || [$box yMin] < [[$nearest getBBox] yMin] } {
      set nearest $macro
    }
  }
  if { $nearest eq "" } {
    stop "no macro stands above the partition column"
  }
  set gap [expr { double([[$nearest getBBox] yMin] - $column_top) / $::dbu }]
  figure channel [format "name=%s-%s value=%.2f" [[lindex $partitions end] getName] [$nearest getName] $gap]
}

# Clock latency of the core clock at every register of the level, macros and partitions aside
proc clocks { } {
  global level
  set corner [setting MEASURE_CORNER]
  set sdc [setting MEASURE_SDC]
  set spef [setting MEASURE_SPEF none]
  set part_lib [setting MEASURE_PART_LIB none]
  set clock_name [setting MEASURE_CLOCK clk]
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  # The kit characterizes its SRAMs at -55 C for the fast corner, the nearest to the cells' -40 C.
  switch -- $corner {
    slow {
      set libraries [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
      set sram_corner slow_1p08V_125C
    }
    fast {
      set libraries [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
      set sram_corner fast_1p32V_m55C
    }
    default {
      stop "unknown corner $corner"
    }
  }
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/${macro}_$sram_corner.lib
  }
  if { $level eq "rau_top" } {
    lappend libraries $part_lib
  }
  set inputs [concat $libraries [list $sdc]]
  if { $spef ne "none" } {
    lappend inputs $spef
  }
  foreach file $inputs {
    if { ![file readable $file] } {
      stop "missing input $file"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::odb_file

  if { $spef ne "none" } {
    if { [catch { exec grep -m1 {^\*DIVIDER} $spef } line] } {
      stop "$spef has no DIVIDER line"
    }
    sta::set_path_divider [lindex $line 1]
    set failed [catch { read_spef $spef } message]
    sta::set_path_divider /
    if { $failed } {
      stop "read_spef $spef: $message"
    }
    set source extracted
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set source estimated
  }
  set ::clock_tree_built 1
  if { [catch { uplevel #0 [list source $sdc] } message] } {
    stop "$sdc: $message"
  }
  set_propagated_clock [all_clocks]
  if { $spef eq "none" } {
    estimate_parasitics -placement
  }

  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        lappend blocks [$master getName]
      }
    }
  }
  set latencies {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in $blocks } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      stop "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies [list $arrival [get_full_name $pin]]
  }
  if { [llength $latencies] == 0 } {
    stop "clock $clock_name reaches no register"
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set total 0.0
  foreach entry $latencies {
    set total [expr { $total + [lindex $entry 0] }]
  }
  figure clock [format "corner=%s clock=%s registers=%d latency_min_ns=%.3f latency_mean_ns=%.3f latency_max_ns=%.3f skew_ns=%.3f parasitics=%s earliest=%s latest=%s" \
    $corner $clock_name [llength $latencies] $earliest [expr { $total / [llength $latencies] }] $latest \
    [expr { $latest - $earliest }] $source $earliest_pin $latest_pin]
}

switch -- $task {
  geometry {
    if { [catch { read_db $odb_file } message] } {
      stop "cannot read $odb_file: $message"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    geometry
  }
  clocks {
    clocks
  }
  default {
    stop "unknown task $task"
  }
}
exit 0
