# Partition views for the top, from the placed database
source $::env(FLOW_DIR)/common.tcl
read_db $build/place.odb
set_corner_rc
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/abstract/rau_part.lef

# The timing model counts the clock network's delay into every arc. Before the real tree
# the bare clock net would add about 14 ns, so a quick tree built in this session only
# stands in for it; the placed database is not written back.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
write_timing_model -library_name rau_part_$corners -cell_name rau_part $build/abstract/rau_part_$corners.lib
