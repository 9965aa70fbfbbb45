# Power grid
source $::env(FLOW_DIR)/common.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

# Supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if { $level eq "rau_part" } {
  # Cell rails up to TopMetal1 straps, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PART_STRAP_WIDTH) \
    -pitch $::env(PART_STRAP_PITCH) -offset $::env(PART_STRAP_OFFSET)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # SRAM supply pins run upright on Metal4, so Metal5 stripes cross them
  define_pdn_grid -name window -macro -cells $::env(WINDOW_MACRO) -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_stripe -grid window -layer Metal5 -width 2.0 -pitch $::env(WINDOW_STRAP_PITCH) -offset 4.0
  add_pdn_connect -grid window -layers {Metal4 Metal5}
  add_pdn_connect -grid window -layers {Metal5 TopMetal1}
}

if { $level eq "rau_top" } {
  # The top's grid is its own file, so that a change to it leaves the partition's stage alone
  source $::env(FLOW_DIR)/pdn_top.tcl
  top_grid_define
}

pdngen

if { $level eq "rau_top" } {
  top_grid_finish
}

check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb
