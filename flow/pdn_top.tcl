# The top's power grid, sourced by flow/pdn.tcl: TopMetal2 straps north to south over the partitions'
# TopMetal1 supply pins, TopMetal1 bars in the channels, the taps, and the joins in the east strip
# (runs/top_grid.rst)

# Before pdngen: the grids
proc top_grid_define { } {
  set block [ord::get_db_block]
  # TopMetal2 straps run over the partitions' TopMetal1 supply pins, so they share their pitch and phase
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "rau_part" } {
      set part $inst
    }
  }
  set ground_x {}
  foreach mpin [[[$part getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "TopMetal1" } {
        lappend ground_x [expr { ([$box xMin] + [$box xMax]) / 2 + [lindex [$part getLocation] 0] }]
      }
    }
  }
  set pitch $::env(PART_STRAP_PITCH)
  set core [$block getCoreArea]
  set first [um [tcl::mathfunc::min {*}$ground_x]]
  set offset [expr { fmod($first - [um [$core xMin]], $pitch) }]
  puts [format "TopMetal2 straps: pitch %.2f, offset %.2f from the core edge" $pitch $offset]

  # pdngen lays straps along a layer's preferred direction. Here TopMetal2 runs north-south
  # and TopMetal1 east-west, so both turn for the grid and turn back after it.
  set tech [ord::get_db_tech]
  [$tech findLayer TopMetal1] setDirection HORIZONTAL
  [$tech findLayer TopMetal2] setDirection VERTICAL

  # Cell rails reach TopMetal2 through Metal4 straps under it, since a rail is too narrow for TopVia2
  define_pdn_grid -name top -voltage_domains CORE
  add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid top -layer Metal4 -width 2.0 -pitch $pitch -offset $offset
  add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch $pitch \
    -offset $offset -extend_to_boundary

  # TopMetal1 mesh in every channel across the die, clear of the partitions' own TopMetal1
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [$box xMin] < [dbu $::env(TOP_WEST_MARGIN)] + [dbu 1] } {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set mesh_height [expr { 2 * $::env(TOP_MESH_WIDTH) + $::env(TOP_MESH_SPACING) }]
  set bottom [$core yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [um [expr { $low - $bottom }]] > $mesh_height + 10.0 } {
      set center [um [expr { ($bottom + $low) / 2 - [$core yMin] }]]
      add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TOP_MESH_WIDTH) \
        -spacing $::env(TOP_MESH_SPACING) -pitch [expr { 2 * $mesh_height }] \
        -offset [expr { $center - $mesh_height / 2 + $::env(TOP_MESH_WIDTH) / 2 }] \
        -number_of_straps 1 -extend_to_boundary
    }
    set bottom $high
  }
  add_pdn_connect -grid top -layers {Metal1 Metal4}
  add_pdn_connect -grid top -layers {Metal4 TopMetal1}
  add_pdn_connect -grid top -layers {Metal4 TopMetal2}
  add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

  # Partitions join through their TopMetal1 pins alone
  define_pdn_grid -name partition -macro -cells rau_part -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # SRAM pins upright on Metal4, crossed by Metal5 and joined up to TopMetal2
  define_pdn_grid -name sram -macro -cells [list $::env(WINDOW_MACRO) $::env(QUEUE_MACRO)] \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal2}
}

# The box of a via's shapes on one layer, placed at x y, or nothing
proc via_layer_box { via layer_name x y } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq $layer_name } {
      return [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return ""
}

# After pdngen: the taps, the TopMetal1 straps of the east strip and the stacks along its straps
proc top_grid_finish { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  [$tech findLayer TopMetal1] setDirection VERTICAL
  [$tech findLayer TopMetal2] setDirection HORIZONTAL

  # Five taps per rail on TopMetal2 at the die edges: VDD three north and two south, VSS the reverse,
  # each on the strap nearest to its fraction of the die's width. The east strip draws most of the
  # top's own current and is fed only through the channels' bars, so the taps lean east: with the
  # workload's power on this grid, taps at 1/6, 1/2 and 5/6 north and 1/4 and 3/4 south read
  # 0.76% on VDD where these read 0.68% (runs/top_grid.rst).
  set die [$block getDieArea]
  set width [um [$die dx]]
  set taps {VDD {north {0.18 0.58 0.92} south {0.36 0.88}} VSS {north {0.36 0.88} south {0.18 0.58 0.92}}}
  set tap_length 10.0
  foreach {net_name sides} $taps {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if { $bterm eq "NULL" } {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getDY] > [$wire getDX] } {
          lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
      }
    }
    dict for {side fractions} $sides {
      foreach fraction $fractions {
        set target [dbu [expr { $fraction * $width }]]
        set best ""
        foreach strap $straps {
          lassign $strap x0 x1 y0 y1
          set distance [expr { abs(($x0 + $x1) / 2 - $target) }]
          if { $best eq "" || $distance < $best_distance } {
            set best $strap
            set best_distance $distance
          }
        }
        lassign $best x0 x1 y0 y1
        if { $side eq "north" } {
          set y1 [$die yMax]
          set y0 [expr { $y1 - [dbu $tap_length] }]
        } else {
          set y0 [$die yMin]
          set y1 [expr { $y0 + [dbu $tap_length] }]
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        puts [format "tap %s %s at x %.1f" $net_name $side [um [expr { ($x0 + $x1) / 2 }]]]
      }
    }
  }
  check_topmetal2_spacing

  # Metal4 and TopMetal2 straps both run north-south, one over the other, and pdngen joins them only
  # where a TopMetal1 bar crosses, in the channels about 1,070 um apart: the east strip's rails
  # dropped 3.9% (runs/top_grid.rst). East-west Metal5 straps to join them made pdngen stop on the
  # channels between the partitions (PDN-0179), so the stacks that pdngen built at the bars
  # (Metal4 to Metal5, Metal5 to TopMetal1, TopMetal1 to TopMetal2) are repeated every
  # TOP_JOIN_PITCH along each strap longer than TOP_JOIN_MIN_LENGTH, clear of the bars. Their pads
  # block Metal5 and TopMetal1 tracks, so short straps, such as those beside the egress macros'
  # shared channel, stay as they were: stacks there overflowed the global route.
  #
  # The stack copied is the one at a bar: of the vias of each kind at a strap's x, the smallest.
  # The partitions' macro grid joins their TopMetal1 pins to the TopMetal2 straps with via6 arrays
  # up to 1,021 um long at the same x; copying one of those made the VDD-VSS short on TopMetal1 at
  # (847.74, 4288.47) um of top_signoff_2. Each new stack also keeps TOP_JOIN_SPACING from every
  # shape of the other supply net on Metal4 to TopMetal2.
  set pitch [dbu $::env(TOP_JOIN_PITCH)]
  set clearance [dbu $::env(TOP_JOIN_CLEARANCE)]
  set min_length [dbu $::env(TOP_JOIN_MIN_LENGTH)]
  set spacing [dbu $::env(TOP_JOIN_SPACING)]
  set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}
  set upper_vias {via4 via5 via6}
  # Shapes of each supply net on the upper layers, as boxes
  set shapes [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getBlockVia]
          if { $via eq "NULL" || [lindex [split [$via getName] _] 0] ni $upper_vias } {
            continue
          }
        } elseif { [[$wire getTechLayer] getName] ni $upper_layers } {
          continue
        }
        dict lappend shapes $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  # Over the partitions each TopMetal2 strap has a TopMetal1 strap under it, the partition's own
  # supply pin, joined along its length by the via6 array of the partition grid. In the east strip
  # the TopMetal2 strap stood alone above the Metal4 one, and its drop was 1.129% on VDD at
  # (1549.2, 2758.89) um (top_signoff_3, runs/top_grid.rst). Each strap there that lies clear of
  # every block gets the same array, at each of the partitions' arrays' spans between the channels:
  # its TopMetal1 enclosure is the TopMetal1 strap, and the stacks above join the Metal4 strap to it.
  set blocks {}
  set long_arrays [dict create VDD {} VSS {}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set other [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]
    set arrays [dict create]
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getBlockVia]
          if { $via ne "NULL" && [string match via6_* [$via getName]] && [$wire getDY] >= $min_length } {
            lassign [$wire getViaXY] x y
            dict set arrays $y [list $swire $via [$wire getDX] [$wire getDY]]
          }
        } elseif { [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getDY] > [$wire getDX] } {
          lappend straps [list [expr { ([$wire xMin] + [$wire xMax]) / 2 }] [$wire yMin] [$wire yMax]]
        }
      }
    }
    set added 0
    foreach strap $straps {
      lassign $strap x low high
      dict for {y array} $arrays {
        lassign $array swire via dx dy
        set x0 [expr { $x - $dx / 2 - $spacing }]
        set x1 [expr { $x + $dx / 2 + $spacing }]
        set y0 [expr { $y - $dy / 2 - $spacing }]
        set y1 [expr { $y + $dy / 2 + $spacing }]
        if { $y0 < $low || $y1 > $high } {
          continue
        }
        set clear 1
        foreach box [concat $blocks [dict get $shapes $other]] {
          lassign $box bx0 by0 bx1 by1
          if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
            set clear 0
            break
          }
        }
        if { !$clear } {
          continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        dict lappend shapes $net_name [list $x0 $y0 $x1 $y1]
        dict lappend long_arrays $net_name [list [expr { $x - $dx / 2 }] [expr { $y - $dy / 2 }] \
          [expr { $x + $dx / 2 }] [expr { $y + $dy / 2 }]]
        puts [format "%s: TopMetal1 strap and via6 array under the TopMetal2 strap at x %.2f, y %.2f to %.2f um" \
          $net_name [um $x] [um [expr { $y - $dy / 2 }]] [um [expr { $y + $dy / 2 }]]]
        incr added
      }
    }
    puts "$net_name: $added TopMetal1 straps with via6 arrays added outside the blocks"
    if { $added == 0 } {
      error "no TopMetal1 strap added under the TopMetal2 straps outside the blocks on $net_name"
    }
  }

  # A copied stack's TopVia1 array, from a 12 um bar, is 1.26 um wide, so its TopMetal1 pad is
  # narrower than TM1.a's 1.64 um. Where no single TopMetal1 shape of its net covers the pad (at the
  # ends of the east strip's via6 arrays, where the stack has no via6 of its own, and in the north
  # margin under a via6 of 22 x 2 um), it gets a TopMetal1 patch TOP_STACK_PAD_WIDTH wide: 7 TM1.a
  # markers on top_final_9 (top_s9_drc). The stage stops if a patch would come within TopMetal1
  # space (1.64 um) of the other supply net's TopMetal1.
  set pad_width [dbu $::env(TOP_STACK_PAD_WIDTH)]
  set topmetal1_space [dbu 1.64]
  set topmetal1_layer [$tech findLayer TopMetal1]
  # TopMetal1 of each supply net: all of it, and the shapes that can cover a pad (no pads)
  set topmetal1 [dict create VDD {} VSS {}]
  set covers [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          if { [[$wire getTechLayer] getName] eq "TopMetal1" } {
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            dict lappend topmetal1 $net_name $box
            dict lappend covers $net_name $box
          }
          continue
        }
        set via [$wire getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        set box [via_layer_box $via TopMetal1 {*}[$wire getViaXY]]
        if { $box eq "" } {
          continue
        }
        dict lappend topmetal1 $net_name $box
        if { [lindex [split [$via getName] _] 0] ne "via5" } {
          dict lappend covers $net_name $box
        }
      }
    }
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set other [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]
    set stacks [dict create]
    set bars {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getBlockVia]
          if { $via eq "NULL" } {
            continue
          }
          set kind [lindex [split [$via getName] _] 0]
          if { $kind in $upper_vias } {
            lassign [$wire getViaXY] x y
            set area [expr { double([$wire getDX]) * [$wire getDY] }]
            if { ![dict exists $stacks $x $kind] || $area < [lindex [dict get $stacks $x $kind] 2] } {
              dict set stacks $x $kind [list $swire $via $area [$wire getDX] [$wire getDY]]
            }
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if { $layer eq "TopMetal1" } {
          lappend bars [list [$wire yMin] [$wire yMax]]
        } elseif { $layer eq "Metal4" && [$wire getDY] > [$wire getDX] } {
          lappend straps [list [expr { ([$wire xMin] + [$wire xMax]) / 2 }] [$wire yMin] [$wire yMax]]
        }
      }
    }
    set added 0
    set skipped 0
    set without_via6 0
    set patched 0
    dict for {x kinds} $stacks {
      if { [dict size $kinds] != 3 } {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_x low high
        if { $strap_x != $x || $high - $low < $min_length } {
          continue
        }
        for { set y [expr { $low + $clearance }] } { $y <= $high - $clearance } { incr y $pitch } {
          set clear 1
          foreach bar $bars {
            if { $y > [lindex $bar 0] - $clearance && $y < [lindex $bar 1] + $clearance } {
              set clear 0
            }
          }
          if { !$clear } {
            continue
          }
          # The stack's extent, grown by the spacing, against the other net's shapes
          set half_x 0
          set half_y 0
          foreach kind $upper_vias {
            lassign [dict get $kinds $kind] swire via area dx dy
            set half_x [expr { max($half_x, $dx / 2 + $spacing) }]
            set half_y [expr { max($half_y, $dy / 2 + $spacing) }]
          }
          foreach box [dict get $shapes $other] {
            lassign $box x0 y0 x1 y1
            if { $x0 < $x + $half_x && $x1 > $x - $half_x && $y0 < $y + $half_y && $y1 > $y - $half_y } {
              set clear 0
              break
            }
          }
          if { !$clear } {
            incr skipped
            continue
          }
          # Over a strap's TopMetal1 strap the via6 array joins TopMetal1 to TopMetal2 already, and
          # a stack's via6 there put its cuts on other offsets than the array's: 14,964 TV2.b
          # markers (TopVia2 space, top_signoff_7). The stack's TopVia1 lands on the array's strap.
          lassign [dict get $kinds via6] swire via dx dy
          set under_array 0
          foreach box [dict get $long_arrays $net_name] {
            lassign $box x0 y0 x1 y1
            if { $x0 < $x + $dx / 2 && $x1 > $x - $dx / 2 && $y0 < $y + $dy / 2 && $y1 > $y - $dy / 2 } {
              set under_array 1
              break
            }
          }
          foreach kind $upper_vias {
            if { $kind eq "via6" && $under_array } {
              incr without_via6
              continue
            }
            lassign [dict get $kinds $kind] swire via
            odb::dbSBox_create $swire $via $x $y STRIPE
            set box [via_layer_box $via TopMetal1 $x $y]
            if { $box ne "" } {
              dict lappend topmetal1 $net_name $box
              if { $kind ne "via5" } {
                dict lappend covers $net_name $box
              }
            }
          }
          dict lappend shapes $net_name [list [expr { $x - $half_x }] [expr { $y - $half_y }] \
            [expr { $x + $half_x }] [expr { $y + $half_y }]]
          incr added

          # TopMetal1 patch over the stack's TopVia1 pad
          lassign [dict get $kinds via5] swire via
          lassign [via_layer_box $via TopMetal1 $x $y] x0 y0 x1 y1
          if { min($x1 - $x0, $y1 - $y0) >= $pad_width } {
            continue
          }
          set covered 0
          foreach box [dict get $covers $net_name] {
            lassign $box bx0 by0 bx1 by1
            if { $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1 } {
              set covered 1
              break
            }
          }
          if { $covered } {
            continue
          }
          # The narrow side grows to the width, about the pad's center
          if { $x1 - $x0 < $pad_width } {
            set x0 [expr { ($x0 + $x1) / 2 - $pad_width / 2 }]
            set x1 [expr { $x0 + $pad_width }]
          }
          if { $y1 - $y0 < $pad_width } {
            set y0 [expr { ($y0 + $y1) / 2 - $pad_width / 2 }]
            set y1 [expr { $y0 + $pad_width }]
          }
          foreach box [dict get $topmetal1 $other] {
            lassign $box bx0 by0 bx1 by1
            if { $bx0 < $x1 + $topmetal1_space && $bx1 > $x0 - $topmetal1_space
                 && $by0 < $y1 + $topmetal1_space && $by1 > $y0 - $topmetal1_space } {
              error [format "a TopMetal1 patch of %s at (%.3f, %.3f) um would come within 1.64 um of %s" \
                $net_name [um $x0] [um $y0] $other]
            }
          }
          odb::dbSBox_create $swire $topmetal1_layer $x0 $y0 $x1 $y1 STRIPE
          dict lappend topmetal1 $net_name [list $x0 $y0 $x1 $y1]
          dict lappend covers $net_name [list $x0 $y0 $x1 $y1]
          dict lappend shapes $net_name [list $x0 $y0 $x1 $y1]
          puts [format "%s: TopMetal1 patch (%.3f, %.3f) to (%.3f, %.3f) um over a stack's TopVia1 pad" \
            $net_name [um $x0] [um $y0] [um $x1] [um $y1]]
          incr patched
        }
      }
    }
    puts "$net_name: $added Metal4 to TopMetal2 stacks added along the straps ($without_via6 of them on a\
      TopMetal1 strap with its via6 array, without a via6 of their own, $patched with a TopMetal1 patch),\
      $skipped kept off near $other"
    if { $added == 0 } {
      error "no Metal4 to TopMetal2 stack added on $net_name"
    }
  }
}
