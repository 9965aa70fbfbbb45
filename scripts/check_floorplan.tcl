# Floorplan and scan targets of a placed level, with LEVEL, ODB, CHAINS and UTIL_BAND from the environment

set level rau_part
if { [info exists ::env(LEVEL)] } {
  set level $::env(LEVEL)
}
if { $level ni {rau_part rau_top} } {
  puts "check_floorplan: unknown level '$level'"
  exit 2
}

set misses {}
proc miss { text } {
  lappend ::misses $text
}

proc stop { text } {
  puts "check_floorplan $::level: $text"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}

# Inputs
set odb_file build/$level/place.odb
if { [info exists ::env(ODB)] } {
  set odb_file $::env(ODB)
}
set chains_file build/$level/chains.txt
if { [info exists ::env(CHAINS)] } {
  set chains_file $::env(CHAINS)
}
set util_band {45 60}
if { [info exists ::env(UTIL_BAND)] } {
  set util_band $::env(UTIL_BAND)
}
foreach file [list $odb_file $chains_file flow/config.mk rtl/rau_pkg.sv] {
  if { ![file readable $file] } {
    stop "missing input $file"
  }
}

# Flow settings, from the make include with its line continuations joined
set config_text [string map [list "\\\n" " "] [read [open flow/config.mk]]]
set settings {}
foreach line [split $config_text "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    stop "flow/config.mk sets no $name"
  }
  return [dict get $::settings $name]
}

set package_text [read [open rtl/rau_pkg.sv]]
foreach name {PART_CHAINS TOP_CHAINS NUM_PORTS} {
  if { ![regexp "localparam int $name = (\\d+);" $package_text -> value] } {
    stop "rtl/rau_pkg.sv sets no $name"
  }
  set package($name) $value
}

if { [catch { read_db $odb_file } message] } {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Settings against the plan
if { abs([setting TARGET_UTIL] - 0.56) > 1e-6 } {
  miss "TARGET_UTIL is [setting TARGET_UTIL], the plan asks 0.56"
}
if { [setting PART_CHAINS] != $package(PART_CHAINS) } {
  miss "PART_CHAINS is [setting PART_CHAINS] in the flow and $package(PART_CHAINS) in rau_pkg"
}
if { [setting TOP_CHANNEL] > 50 } {
  miss "TOP_CHANNEL is [setting TOP_CHANNEL] um, more than 50 um between partitions"
}
if { [setting MACRO_HALO] <= 0 } {
  miss "MACRO_HALO is [setting MACRO_HALO], so the macros have no keep-out"
}

# Routing layers
set top_layer [dict get {rau_part TopMetal1 rau_top TopMetal2} $level]
set top_routing [$tech findLayer $top_layer]
set routing_range [split [setting ROUTING_LAYERS] -]
set highest [$tech findLayer [lindex $routing_range end]]
if { $highest eq "NULL" } {
  miss "ROUTING_LAYERS names an unknown layer [lindex $routing_range end]"
} elseif { [$highest getRoutingLevel] > [$top_routing getRoutingLevel] } {
  miss "ROUTING_LAYERS reaches [$highest getName], above $top_layer"
}
if { [$block getMaxRoutingLayer] > [$top_routing getRoutingLevel] } {
  miss "the database routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], above $top_layer"
}

# Utilization of the free core area
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} } {
    set cell_area [expr { $cell_area + $area }]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
if { $unplaced } {
  miss "$unplaced standard cells are not placed"
}
# The 56% target binds the partition only; the top's outline follows the partition column
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
lassign $util_band util_low util_high
if { $level eq "rau_part" && ($utilization < $util_low || $utilization > $util_high) } {
  miss [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization $util_low $util_high]
}

# Macro keep-outs: no row and no standard cell within the halo
set halo [expr { round([setting MACRO_HALO] * $dbu) - 1 }]
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr { [$box xMin] - $halo }]
  set ly [expr { [$box yMin] - $halo }]
  set ux [expr { [$box xMax] + $halo }]
  set uy [expr { [$box yMax] + $halo }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax] } {
      miss "row [$row getName] lies within the keep-out of [$macro getName]"
      break
    }
  }
}

# Pin sides
set die [$block getDieArea]
proc pin_side { bterm } {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$::die xMin] } {
        lappend sides west
      } elseif { [$box xMax] >= [$::die xMax] } {
        lappend sides east
      } elseif { [$box yMax] >= [$::die yMax] } {
        lappend sides north
      } elseif { [$box yMin] <= [$::die yMin] } {
        lappend sides south
      } else {
        lappend sides inside
      }
      if { [[$box getTechLayer] getRoutingLevel] > [$::top_routing getRoutingLevel] } {
        miss "pin [$bterm getName] is on [[$box getTechLayer] getName], above $::top_layer"
      }
    }
  }
  return [lsort -unique $sides]
}

if { $level eq "rau_part" } {
  set pin_plan {
    in_* west
    * east
  }
} else {
  set pin_plan {
    rx* west
    eg_* east
    clk east
    rst_n east
    ahb_* north
    hclk north
    hresetn north
    tck north
    trst_n north
    tms north
    tdi north
    tdo north
    tdo_en north
    test_mode north
    scan_* north
  }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set wanted ""
  foreach {pattern side} $pin_plan {
    if { [string match $pattern $name] } {
      set wanted $side
      break
    }
  }
  set sides [pin_side $bterm]
  incr pin_count
  if { $wanted eq "" } {
    miss "pin $name has no side in the plan"
  } elseif { $sides ne $wanted } {
    miss "pin $name is on [expr { $sides eq {} ? {no side, it has no shape} : $sides }], the plan puts it $wanted"
  }
}

# Clock and reset at mid-height of the top's east edge
if { $level eq "rau_top" } {
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      miss "the top has no pin $name"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set height [expr { double([$box yMin] - [$die yMin]) / [$die dy] }]
    if { $height < 1.0 / 3 || $height > 2.0 / 3 } {
      miss [format "pin %s sits at %.0f%% of the east edge, not in its middle third" $name [expr { 100 * $height }]]
    }
  }
}

# Macro pairs and outline
set window_macro [setting WINDOW_MACRO]
if { $level eq "rau_part" } {
  set aspect [expr { double([$die dx]) / [$die dy] }]
  if { abs($aspect / [setting PART_ASPECT] - 1.0) > 0.01 } {
    miss [format "the die is %.4f:1, more than 1%% from %s:1" $aspect [setting PART_ASPECT]]
  }
  set column {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] ne $window_macro } {
      miss "[$macro getName] is a [[$macro getMaster] getName], the partition holds only window macros"
      continue
    }
    lappend column $macro
    if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
      miss "window macro [$macro getName] is not fixed ([$macro getPlacementStatus])"
    }
    set gap [um [expr { [$core xMax] - [[$macro getBBox] xMax] }]]
    if { $gap < 0.0 || $gap >= 0.48 } {
      miss [format "window macro %s ends %.2f um short of the core's east edge" [$macro getName] $gap]
    }
  }
  if { [llength $column] != 4 } {
    miss "the partition holds [llength $column] window macros, the plan has 4"
  } else {
    # From the south: a mirrored macro, its pair's macro facing it, then the second pair
    set column [lsort -command { apply { {a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $column]
    set orients [lmap macro $column { $macro getOrient }]
    if { $orients ne {MX R0 MX R0} } {
      miss "the window macros are [join $orients {, }] from the south, the plan asks MX, R0, MX, R0"
    }
    if { [llength [lsort -unique [lmap macro $column { [$macro getBBox] xMin }]]] > 1 } {
      miss "the window macros do not stand in one column"
    }
  }
} else {
  set egress {}
  set partitions {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if { $master eq $window_macro } {
      lappend egress $macro
    } elseif { $master eq "rau_part" } {
      lappend partitions $macro
    }
  }
  if { [llength $egress] != 2 } {
    miss "the top holds [llength $egress] egress macros, the plan has 2"
  } else {
    set orients [lsort [lmap macro $egress { $macro getOrient }]]
    if { $orients ne {MX R0} } {
      miss "the egress macros are [join $orients { and }], the plan asks one R0 and one MX"
    }
    if { [[[lindex $egress 0] getBBox] xMin] != [[[lindex $egress 1] getBBox] xMin] } {
      miss "the egress macros do not stand one above the other"
    }
  }
  if { [llength $partitions] != $package(NUM_PORTS) } {
    miss "the top holds [llength $partitions] partitions, the plan has $package(NUM_PORTS)"
  } else {
    set partitions [lsort -command { apply { {a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $partitions]
    foreach partition $partitions {
      if { [$partition getOrient] ne "R0" } {
        miss "partition [$partition getName] is [$partition getOrient], the plan asks R0"
      }
      # The floorplan rounds the margin up to the next site
      set margin [um [expr { [[$partition getBBox] xMin] - [$die xMin] }]]
      set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
      if { $margin < [setting TOP_WEST_MARGIN] || $margin >= [setting TOP_WEST_MARGIN] + $site_width } {
        miss [format "partition %s stands %.2f um from the west edge, the plan asks %s um" [$partition getName] $margin [setting TOP_WEST_MARGIN]]
      }
    }
    for { set index 1 } { $index < [llength $partitions] } { incr index } {
      set below [[lindex $partitions [expr { $index - 1 }]] getBBox]
      set above [[lindex $partitions $index] getBBox]
      set gap [um [expr { [$above yMin] - [$below yMax] }]]
      if { $gap > 50.0 } {
        miss [format "the channel below %s is %.2f um, more than 50 um" [[lindex $partitions $index] getName] $gap]
      }
    }
  }
}

# Scan chains
proc read_chains { file } {
  set chains {}
  set channel [open $file]
  set current ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+) (\S+) (\S+) clock (\S+) length (\d+)$} $line -> index in out clock length] } {
      set current $index
      dict set chains $index [dict create clock $clock length $length flops {}]
    } elseif { [regexp {^\s+(\S+)$} $line -> flop] && $current ne "" } {
      dict with chains $current { lappend flops $flop }
    } elseif { [string trim $line] ne "" } {
      close $channel
      stop "unparsed line in $file: $line"
    }
  }
  close $channel
  return $chains
}

set chains [read_chains $chains_file]
set expected [dict get {rau_part PART_CHAINS rau_top TOP_CHAINS} $level]
if { [dict size $chains] != $package($expected) } {
  miss "[dict size $chains] scan chains, rau_pkg's $expected is $package($expected)"
}
set lengths {}
set seen {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  if { [llength $flops] != [dict get $chain length] } {
    miss "chain $index lists [llength $flops] flops but says [dict get $chain length]"
  }
  if { [regexp {(^|\.)stage1(\[|$)} [lindex $flops end]] } {
    miss "chain $index ends on a synchronizer's first stage [lindex $flops end]"
  }
  foreach flop $flops {
    if { [dict exists $seen $flop] } {
      miss "flop $flop is in chains [dict get $seen $flop] and $index"
    }
    dict set seen $flop $index
    if { [$block findInst $flop] eq "NULL" } {
      miss "chain $index names $flop, which is not in $odb_file"
    }
  }
  lappend lengths [llength $flops]
}

# Every chain of the block within 10% of the longest, the partition's with the top's
set all_lengths $lengths
if { $level eq "rau_top" } {
  if { ![file readable build/rau_part/chains.txt] } {
    stop "missing input build/rau_part/chains.txt, which the top's chains are held against"
  }
  dict for {index chain} [read_chains build/rau_part/chains.txt] {
    lappend all_lengths [dict get $chain length]
  }
}
if { [llength $all_lengths] } {
  set longest [tcl::mathfunc::max {*}$all_lengths]
  set shortest [tcl::mathfunc::min {*}$all_lengths]
  if { $shortest < 0.9 * $longest } {
    miss "chain lengths $shortest to $longest differ by more than 10% of the longest"
  }
}

# Summary
puts [format "check_floorplan %s: %s, utilization %.1f%%, %d macros, %d pins, chains %s" \
  $level $odb_file $utilization [llength $macros] $pin_count [join $lengths /]]
if { [llength $misses] } {
  foreach text $misses {
    puts "  miss: $text"
  }
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
