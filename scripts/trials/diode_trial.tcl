# Trial of the last ECO's diode step on a copy of a routed database: a diode on the free site
# nearest to each listed pin (flow/eco_last.tcl's own procedures), legalized and routed with the
# ECO's route step (flow/eco_route.tcl), then written as diode_trial.odb beside the database.
# Outside the build and CI. It gave diode_trial_3 at commit 38b4e28 (runs/antenna_strict.rst).
#
# Run it on a copy of a build folder, from the repository's root, for example:
#   make -s LEVEL=rau_part --eval 'trial: ; BUILD_DIR=COPY TRIAL_FROM=route_clean \
#     TRIAL_PINS="PIN,PIN" $(OPENROAD) scripts/trials/diode_trial.tcl' trial
# with COPY a folder that holds route_clean.odb, and each PIN an instance pin as in
# flow/diode_pins_LEVEL.txt (brackets in instance names escaped).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {TRIAL_FROM TRIAL_PINS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "diode trial: $name is not set"
  }
}
read_db $build/$::env(TRIAL_FROM).odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# The diode procedures of the last ECO, from its own file
set channel [open $::env(FLOW_DIR)/eco_last.tcl]
set text [read $channel]
close $channel
set start [string first "proc nearest_free_site" $text]
set end [string first "\n# The timing pin or port" $text]
if { $start < 0 || $end < $start } {
  error "diode trial: the diode procedures were not found in flow/eco_last.tcl"
}
eval [string range $text $start $end]

set before [cell_states]
set changes {}
remove_fillers
global_route -start_incremental
add_pin_diodes [split $::env(TRIAL_PINS) ","]
set touched [legalize_changes diode_trial $before {}]
lassign [route_nets diode_trial $touched] markers antenna_nets
puts "diode trial: $markers markers, $antenna_nets antenna nets"
write_db $build/diode_trial.odb
