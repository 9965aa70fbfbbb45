# Metal fill, hand-off files and the final timing on extracted parasitics
source $::env(FLOW_DIR)/common.tcl
read_db $build/eco_last.odb
set block [ord::get_db_block]

# The grid stage's long via6 arrays under the east strip's TopMetal2 straps overlap the via6 of
# the Metal4-to-TopMetal2 stacks along the same straps, and their cuts, on other offsets, broke
# TV2.b (TopVia2 spacing 1.06 um) 14,964 times (top_signoff_7). The array joins TopMetal1 to
# TopMetal2 there already, and each stack's TopVia1 lands on the array's TopMetal1 strap, so the
# cuts of a via6 that overlaps a long array of its net go, and its metal stays. The grid stage
# leaves these stacks' via6 out itself since commit 0b6fc44, and top_final_9 had none left here;
# the step stays for a grid that puts one back.
proc remove_via6_under_arrays { min_length } {
  set block [ord::get_db_block]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set arrays {}
    set others {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] || [$wire getBlockVia] eq "NULL" || ![string match via6_* [[$wire getBlockVia] getName]] } {
          continue
        }
        if { [$wire getDY] >= $min_length } {
          lappend arrays [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        } else {
          lappend others $wire
        }
      }
    }
    foreach wire $others {
      foreach box $arrays {
        lassign $box x0 y0 x1 y1
        if { [$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0 } {
          # Its TopMetal1 and TopMetal2 stay as plain shapes: without its TopMetal1 a channel
          # bar and an array's end left a neck under 1.64 um (TM1.a, 3 markers in top_signoff_8)
          set swire [$wire getSWire]
          lassign [$wire getViaXY] vx vy
          foreach via_box [[$wire getBlockVia] getBoxes] {
            set layer [$via_box getTechLayer]
            if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
              odb::dbSBox_create $swire $layer [expr { $vx + [$via_box xMin] }] [expr { $vy + [$via_box yMin] }] \
                [expr { $vx + [$via_box xMax] }] [expr { $vy + [$via_box yMax] }] STRIPE
            }
          }
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
  puts "final: $removed via6 under a long via6 array replaced by their metal"
}
remove_via6_under_arrays [dbu $::env(TOP_JOIN_MIN_LENGTH)]

# The grid stage copies the stack at each TopMetal1 bar along the top's straps (flow/pdn_top.tcl).
# The copy's TopVia1 array, from a 12 um bar, is 1.26 um wide, and its TopMetal1 pad, narrower than
# TM1.a's 1.64 um, stands out of the TopMetal1 under it where the copy has no via6 (at the ends of
# the east strip's via6 arrays) or a via6 of 22 x 2 um (in the north margin): 7 TM1.a markers on
# top_final_9 (top_s9_drc). A supply TopVia1 whose TopMetal1 pad is narrower than
# TOP_STACK_PAD_WIDTH and lies inside no single TopMetal1 shape of its net gets a TopMetal1 patch
# that wide over it. The stage stops if a patch would come within TopMetal1 space (1.64 um) of the
# other supply net's TopMetal1; signal wires near a patch are left to sign-off's DRC.
proc patch_topvia1_pads { width } {
  set block [ord::get_db_block]
  set space [dbu 1.64]
  set shapes [dict create VDD {} VSS {}]
  set pads [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          if { [[$wire getTechLayer] getName] eq "TopMetal1" } {
            dict lappend shapes $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
          continue
        }
        set via [$wire getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        set kind [lindex [split [$via getName] _] 0]
        lassign [$wire getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" || [$layer getName] ne "TopMetal1" } {
            continue
          }
          set shape [list [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
            [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]]
          if { $kind eq "via5" } {
            dict lappend pads $net_name [list $swire $layer {*}$shape]
          } else {
            dict lappend shapes $net_name $shape
          }
        }
      }
    }
  }
  set patched 0
  foreach net_name {VDD VSS} {
    set other [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]
    foreach pad [dict get $pads $net_name] {
      lassign $pad swire layer x0 y0 x1 y1
      if { min($x1 - $x0, $y1 - $y0) >= $width } {
        continue
      }
      set inside 0
      foreach shape [dict get $shapes $net_name] {
        lassign $shape sx0 sy0 sx1 sy1
        if { $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1 } {
          set inside 1
          break
        }
      }
      if { $inside } {
        continue
      }
      # The narrow side grows to the width, about the pad's center
      if { $x1 - $x0 < $width } {
        set center [expr { ($x0 + $x1) / 2 }]
        set x0 [expr { $center - $width / 2 }]
        set x1 [expr { $x0 + $width }]
      }
      if { $y1 - $y0 < $width } {
        set center [expr { ($y0 + $y1) / 2 }]
        set y0 [expr { $center - $width / 2 }]
        set y1 [expr { $y0 + $width }]
      }
      foreach shape [concat [dict get $shapes $other] [lmap p [dict get $pads $other] { lrange $p 2 5 }]] {
        lassign $shape sx0 sy0 sx1 sy1
        if { $sx0 < $x1 + $space && $sx1 > $x0 - $space && $sy0 < $y1 + $space && $sy1 > $y0 - $space } {
          error [format "final: a TopMetal1 patch of %s at (%.3f, %.3f) um would come within 1.64 um of %s" \
            $net_name [um $x0] [um $y0] $other]
        }
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      puts [format "final: %s TopMetal1 patch (%.3f, %.3f) to (%.3f, %.3f) um" $net_name [um $x0] [um $y0] [um $x1] [um $y1]]
      incr patched
    }
  }
  puts "final: $patched TopVia1 pads under TopMetal1 width given a TopMetal1 patch"
}
patch_topvia1_pads [dbu $::env(TOP_STACK_PAD_WIDTH)]

density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect
check_supply_connections

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# One SPEF a corner: the rules are nominal, and sign-off takes 1.12 and 0.88 of their capacitance
# for the max and min RC corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final_typ.spef
adjust_rc -cc_factor [dict get $rc_scale slow] -gndc_factor [dict get $rc_scale slow]
write_spef $build/final_slow.spef
set fast_factor [expr { [dict get $rc_scale fast] / [dict get $rc_scale slow] }]
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $build/final_fast.spef
read_spef $build/final_slow.spef

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constrained
write_stage_report final
report_clock_skew > $build/reports/final_skew.rpt
