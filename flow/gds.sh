#!/bin/sh
# Streams the final DEF of a level to GDS, with the cells' and macros' layouts merged in
# usage: gds.sh BUILD_DIR DESIGN GDS...
set -e
build=$1
design=$2
shift 2

$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $PLATFORM_DIR/sg13g2.lyt \
  --output $build/klayout.lyt --lef-files $TECH_LEF $SC_LEF $MACRO_LEFS $EXTRA_LEFS \
  --reference-dir $build --map-files $PLATFORM_DIR/sg13g2.map

# The SRAM layouts hold empty placeholder cells of their bit kit
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files="$*" \
  -rd seal_file="" -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map=$PLATFORM_DIR/sg13g2.map -r $FLOW_HOME/util/def2stream.py

# Written again without its time stamps, so that the same DEF gives the same bytes: the top's
# sign-off takes a partition's power and verdict only from a run on the same GDS
$PYTHON_EXE - $build/final.gds <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
EOF
