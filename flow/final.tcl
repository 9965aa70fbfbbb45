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
# Each adjustment scales the extracted values, not the last adjustment: dividing by the slow
# factor here gave 0.79 of the nominal capacitance at the fast corner instead of 0.88
adjust_rc -cc_factor [dict get $rc_scale fast] -gndc_factor [dict get $rc_scale fast]
write_spef $build/final_fast.spef
read_spef $build/final_slow.spef

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constrained
write_stage_report final
report_clock_skew > $build/reports/final_skew.rpt
