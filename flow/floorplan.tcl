# Floorplan: outline from the synthesized area, macros and pins by query
source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if { $level eq "rau_top" } {
  read_lef $::env(PART_VIEWS)/rau_part.lef
}
read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]

# Areas of the netlist, and what the scan flops will add
proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set scan_growth($plain) [expr { [master_area [[ord::get_db] findMaster $scan]] - [master_area [[ord::get_db] findMaster $plain]] }]
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [info exists scan_growth([$master getName])] && \
       [shift_clock_source [$inst findITerm CLK]] ni $::env(SCAN_EXCLUDE_CLOCKS) } {
    set scan_area [expr { $scan_area + $scan_growth([$master getName]) }]
  }
}

# Blocks in index order, read from the instance path
proc by_index { a b } {
  return [expr { [instance_index $a] - [instance_index $b] }]
}
set windows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(WINDOW_MACRO) } {
    lappend windows $inst
  }
}
set windows [lsort -command by_index $windows]

proc place_block { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "block %-45s %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}

set site_width 0.48
set row_height 3.78
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height

if { $level eq "rau_part" } {
  # Core: cells after scan, tree and repair at the target utilization, plus the macros, as a
  # 1.4:1 rectangle of whole rows and sites
  set grown_area [expr { ($cell_area + $scan_area) * (1.0 + $::env(GROWTH)) }]
  set free_area [expr { $grown_area / $::env(TARGET_UTIL) }]
  set core_area [expr { $free_area + $macro_area }]
  set aspect $::env(PART_ASPECT)
  set core_height [expr { floor(sqrt($core_area / $aspect) / $row_height) * $row_height }]
  set core_width [expr { floor($core_area / $core_height / $site_width) * $site_width }]

  # Two pairs of window macros, each pair facing one shared channel, and the corridor between
  # the pairs takes what the core's height leaves
  set window_master [[lindex $windows 0] getMaster]
  set window_width [um [$window_master getWidth]]
  set window_height [um [$window_master getHeight]]
  set pair_channel [expr { ceil($::env(PART_PAIR_CHANNEL) / $row_height) * $row_height }]
  set corridor [expr { $core_height - [llength $windows] * $window_height - 2 * $pair_channel }]
  if { $corridor < $::env(PART_MIN_CORRIDOR) } {
    error [format "corridor between the macro pairs %.2f um, less than %s um" $corridor $::env(PART_MIN_CORRIDOR)]
  }
  set utilization [expr { $grown_area / ($core_width * $core_height - $macro_area) }]

  set derivation [open $build/reports/floorplan_area.txt w]
  foreach channel_out [list stdout $derivation] {
    puts $channel_out [format "synthesized cell area        %10.0f um2" $cell_area]
    puts $channel_out [format "scan flops add                %10.0f um2" $scan_area]
    puts $channel_out [format "with %2.0f%% for tree and repair %9.0f um2" [expr { 100 * $::env(GROWTH) }] $grown_area]
    puts $channel_out [format "free core at %4.1f%%           %10.0f um2" [expr { 100 * $::env(TARGET_UTIL) }] $free_area]
    puts $channel_out [format "macros (%d)                   %10.0f um2" [llength $windows] $macro_area]
    puts $channel_out [format "core                         %10.0f um2" $core_area]
    puts $channel_out [format "core outline                 %7.2f x %.2f um (%.4f:1)" $core_width $core_height [expr { $core_width / $core_height }]]
    puts $channel_out [format "shared channels              %10.2f um" $pair_channel]
    puts $channel_out [format "corridor                     %10.2f um" $corridor]
    puts $channel_out [format "expected routed utilization  %10.1f %%" [expr { 100 * $utilization }]]
  }
  close $derivation
  set core_lx $margin_x
  set core_ly $margin_y
  set core_ux [expr { $core_lx + $core_width }]
  set core_uy [expr { $core_ly + $core_height }]
  initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr { $core_ux + $margin_x }] [expr { $core_uy + $margin_y }]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
}

if { $level eq "rau_top" } {
  # Partitions in a column on the west, partition 0 at the north under the macro strip
  set parts {}
  set egress {}
  set queue {}
  foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
      rau_part { lappend parts $inst }
      default {
        if { [[$inst getMaster] getName] eq $::env(WINDOW_MACRO) } {
          lappend egress $inst
        } elseif { [[$inst getMaster] getName] eq $::env(QUEUE_MACRO) } {
          lappend queue $inst
        }
      }
    }
  }
  set parts [lsort -command by_index $parts]
  set egress [lsort -command by_index $egress]
  set part_width [um [[[lindex $parts 0] getMaster] getWidth]]
  set part_height [um [[[lindex $parts 0] getMaster] getHeight]]
  set egress_width [um [[[lindex $egress 0] getMaster] getWidth]]
  set egress_height [um [[[lindex $egress 0] getMaster] getHeight]]

  proc snap_x { x } {
    global margin_x site_width
    return [expr { $margin_x + ceil(($x - $margin_x) / $site_width - 1e-9) * $site_width }]
  }
  proc snap_y { y } {
    global margin_y row_height
    return [expr { $margin_y + ceil(($y - $margin_y) / $row_height - 1e-9) * $row_height }]
  }
  set top_channel $::env(TOP_CHANNEL)
  set part_x [snap_x $::env(TOP_WEST_MARGIN)]
  set part_y [snap_y $::env(TOP_SOUTH_MARGIN)]
  set column_top [expr { $part_y + [llength $parts] * $part_height + ([llength $parts] - 1) * $top_channel }]
  set lower_y [snap_y [expr { $column_top + $top_channel }]]
  set upper_y [snap_y [expr { $lower_y + $egress_height + $::env(TOP_SHARED_CHANNEL) }]]
  set die_height [expr { [snap_y [expr { $upper_y + $egress_height + $::env(TOP_NORTH_MARGIN) }]] + $margin_y }]
  set die_width [expr { [snap_x [expr { $part_x + $part_width + $::env(TOP_EAST_STRIP) }]] + $margin_x }]
  set queue_x [snap_x [expr { $part_x + $egress_width + $top_channel }]]

  set free_area [expr { ($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $macro_area }]
  set grown_area [expr { ($cell_area + $scan_area) * (1.0 + $::env(GROWTH)) }]
  set derivation [open $build/reports/floorplan_area.txt w]
  foreach channel_out [list stdout $derivation] {
    puts $channel_out [format "synthesized cell area        %10.0f um2" $cell_area]
    puts $channel_out [format "scan flops add                %10.0f um2" $scan_area]
    puts $channel_out [format "with %2.0f%% for tree and repair %9.0f um2" [expr { 100 * $::env(GROWTH) }] $grown_area]
    puts $channel_out [format "partitions and macros (%d)     %10.0f um2" [expr { [llength $parts] + [llength $egress] + 1 }] $macro_area]
    puts $channel_out [format "die                          %7.2f x %.2f um" $die_width $die_height]
    puts $channel_out [format "free core                    %10.0f um2" $free_area]
    puts $channel_out [format "expected routed utilization  %10.1f %%" [expr { 100 * $grown_area / $free_area }]]
  }
  close $derivation
  set core_lx $margin_x
  set core_ly $margin_y
  set core_ux [expr { $die_width - $margin_x }]
  set core_uy [expr { $die_height - $margin_y }]
  initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
}

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if { $level eq "rau_part" } {
  # Window macros at the east edge in two mirrored pairs. The lower macro of a pair is flipped
  # (MX), so both pin edges face the pair's shared channel, where one wire of a write bus reaches
  # both macros' pins at the same x. The pairs stand against the core's south and north edges
  # and the corridor between them carries the east-bound buses to the pins.
  set macro_x [expr { $core_lx + floor(($core_width - $window_width) / $site_width) * $site_width }]
  set macro_ux [expr { $macro_x + $window_width }]
  proc on_row { y direction } {
    global core_ly row_height
    set rows [expr { ($y - $core_ly) / $row_height }]
    if { $direction eq "up" } {
      set rows [expr { ceil($rows - 1e-9) }]
    } else {
      set rows [expr { floor($rows + 1e-9) }]
    }
    return [expr { $core_ly + $rows * $row_height }]
  }
  set pair_y [list [list $core_ly [on_row [expr { $core_ly + $window_height + $pair_channel }] up]] \
    [list [on_row [expr { $core_uy - 2 * $window_height - $pair_channel }] down] [on_row [expr { $core_uy - $window_height }] down]]]
  set pin_excludes {}
  set channel_boxes {}
  foreach pair {0 1} {
    lassign [lindex $pair_y $pair] lower_y upper_y
    set channel_y [expr { $lower_y + $window_height }]
    place_block [lindex $windows [expr { 2 * $pair }]] $macro_x $lower_y MX
    place_block [lindex $windows [expr { 2 * $pair + 1 }]] $macro_x $upper_y R0
    lappend channel_boxes [list $macro_x $channel_y $macro_ux $upper_y]
    set upper_top [expr { $upper_y + $window_height }]
    lappend pin_excludes -exclude [format "right:%.2f-%.2f" [expr { $pair ? $lower_y - $::env(MACRO_HALO) : 0.0 }] \
      [expr { $channel_y + $::env(MACRO_HALO) }]]
    lappend pin_excludes -exclude [format "right:%.2f-%.2f" [expr { $upper_y - $::env(MACRO_HALO) }] \
      [expr { $pair ? $upper_top + $margin_y : $upper_top + $::env(MACRO_HALO) }]]
  }

  # The corridor is kept clear in global placement like the channels. A cell there that feeds
  # both pairs, such as the write-data register, would send its nets north-south over a macro,
  # where no layer is open.
  lappend channel_boxes [list $macro_x [expr { [lindex $pair_y 0 1] + $window_height }] $macro_ux [lindex $pair_y 1 0]]
}

if { $level eq "rau_top" } {
  # Partition column, index 0 at the north
  set y [expr { $part_y + ([llength $parts] - 1) * ($part_height + $top_channel) }]
  foreach inst $parts {
    place_block $inst $part_x [snap_y $y] R0
    set y [expr { $y - $part_height - $top_channel }]
  }

  # No cells between the partitions or between the column and the macro strip. The tree builder
  # puts branch points on the straight line between sinks, and a buffer legalized into a
  # channel then drives a net that can only cross a partition.
  set ordered [lsort -real -index 1 [lmap inst $parts { list $inst [um [[$inst getBBox] yMin]] }]]
  set gaps {}
  for { set i 0 } { $i < [llength $ordered] - 1 } { incr i } {
    set lower [[lindex $ordered $i 0] getBBox]
    set upper [[lindex $ordered [expr { $i + 1 }] 0] getBBox]
    lappend gaps [list [um [$lower xMin]] [um [$lower yMax]] [um [$lower xMax]] [um [$upper yMin]]]
  }

  # Egress macros face one shared channel, the lower one mirrored; the queue to their east
  place_block [lindex $egress 0] $part_x $upper_y R0
  place_block [lindex $egress 1] $part_x $lower_y MX
  place_block $queue $queue_x $upper_y R0
  set pin_excludes {}
  set channel_boxes {}
  set column_top [[lindex $ordered end 0] getBBox]
  lappend gaps [list [um [$column_top xMin]] [um [$column_top yMax]] [um [$column_top xMax]] \
    [um [[[lindex $egress 1] getBBox] yMin]]]
  foreach gap $gaps {
    create_blockage -region $gap
  }
}

check_macro_placement

# Rows around the macros; IHP needs no tap cells
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The channels hold capture and write registers, but only half full so that routing can leave them
foreach box $channel_boxes {
  create_blockage -region $box -max_density 50
}

# Pins, placed again once the cells are placed
set pins [open $build/pin_excludes.tcl w]
puts $pins [list set ::pin_excludes $pin_excludes]
close $pins
place_level_pins

report_design_area
write_db $build/floorplan.odb
