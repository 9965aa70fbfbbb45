# Metal fill, hand-off files and the final timing on extracted parasitics
source $::env(FLOW_DIR)/common.tcl
read_db $build/route_clean.odb
set block [ord::get_db_block]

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
