# Parasitics of a routed database, one SPEF a corner, for the ECO that follows
source $::env(FLOW_DIR)/common.tcl
read_db $build/$::env(EXTRACT_FROM).odb

# The rules are nominal; sign-off takes 1.12 and 0.88 of their capacitance for max and min RC.
# The database is not written here, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set extract_corners [expr { [info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : "slow fast" }]

# The nominal extraction, which the partition's views read
if { "typ" in $extract_corners } {
  write_spef $build/$::env(EXTRACT_FROM)_typ.spef
}
if { "slow" in $extract_corners } {
  adjust_rc -cc_factor [dict get $rc_scale slow] -gndc_factor [dict get $rc_scale slow]
  write_spef $build/$::env(EXTRACT_FROM)_slow.spef
}
# Each adjustment scales the extracted values, not the last adjustment: dividing by the slow
# factor here gave 0.79 of the nominal capacitance at the fast corner instead of 0.88
if { "fast" in $extract_corners } {
  adjust_rc -cc_factor [dict get $rc_scale fast] -gndc_factor [dict get $rc_scale fast]
  write_spef $build/$::env(EXTRACT_FROM)_fast.spef
}
