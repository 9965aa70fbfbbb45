#!/bin/sh
# Feeds each stage a bad input and expects its check to stop it
# usage (from make flow-checks): flow/flow_checks.sh LEVEL
set -u
level=$1
build=build/$level
work=$build/flow_checks
for file in $build/synth.v $build/scan.odb $build/pdn.odb $build/pin_excludes.tcl constraints/$level/func.sdc; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
openroad="openroad -exit -no_init -threads $THREADS"
failures=0

# expect NAME STAGE MESSAGE [VARIABLE=VALUE...]
expect() {
  name=$1
  stage=$2
  message=$3
  shift 3
  folder=$work/$name
  log=$folder/logs/$stage.log
  mkdir -p "$folder/logs" "$folder/reports"
  cp $build/pin_excludes.tcl "$folder/"
  [ -f "$folder/synth.v" ] || ln -s ../../synth.v "$folder/synth.v"
  [ -f "$folder/scan.odb" ] || ln -s ../../scan.odb "$folder/scan.odb"
  [ -f "$folder/pdn.odb" ] || ln -s ../../pdn.odb "$folder/pdn.odb"
  if env BUILD_DIR="$folder" "$@" $openroad flow/$stage.tcl > "$log" 2>&1; then
    echo "FAIL $name: the $stage stage passed"
    failures=$((failures + 1))
  elif grep -q "$message" "$log"; then
    echo "ok   $name: $(grep -m1 "$message" "$log")"
  else
    echo "FAIL $name: the $stage stage stopped for another reason, see $log"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

# Macros overlap when the channel is negative
# (the partition's window pairs, or the top's egress pair, drawn into each other)
overlap_setting=PART_PAIR_CHANNEL
[ "$level" = rau_top ] && overlap_setting=TOP_SHARED_CHANNEL
expect macro_overlap floorplan "illegal macro placement" $overlap_setting=-150

# A cell placed off the rows has no rail under its supply pins
mkdir -p $work/stray_cell
cat > $work/stray_cell.tcl <<EOF
read_db $build/scan.odb
set block [ord::get_db_block]
set cell [odb::dbInst_create \$block [[ord::get_db] findMaster sg13g2_buf_1] stray_buffer]
\$cell setLocation 1000 1000
\$cell setPlacementStatus PLACED
write_db $work/stray_cell/scan.odb
EOF
$openroad $work/stray_cell.tcl > $work/stray_cell.log 2>&1 || { echo "could not build the stray cell input"; exit 1; }
expect stray_cell pdn "Unconnected instance stray_buffer"

# A constraint on a port that does not exist
cat > $work/unmatched.sdc <<EOF
source constraints/$level/func.sdc
set_false_path -to [get_ports no_such_port]
EOF
expect unmatched_sdc place "SDC objects that match nothing" SDC_FILE=$work/unmatched.sdc

# Clocks without port delays leave the outputs unconstrained
cat > $work/unconstrained.sdc <<EOF
create_clock -name clk -period 8.5333 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/environment.sdc
EOF
expect unconstrained_sdc place "unconstrained timing" SDC_FILE=$work/unconstrained.sdc

# A reach of 5 um, which the legalized port buffers exceed
[ "$level" = rau_part ] && expect port_cells place "port cells away from their pins" PORT_CELL_REACH=5 \
  SDC_FILE=constraints/$level/func.sdc

# A stamp over an SDC whose source line the file list cannot follow: the stamp stops
mkdir -p $work/sdc_source
printf 'source [file join [file dirname [info script]] no_such_ports.sdc]\n' > $work/sdc_source/func.sdc
if flow/stamp.sh $work/sdc_source/place.stamp $(python3 flow/sdc_files.py $work/sdc_source/func.sdc) \
  > $work/sdc_source.log 2>&1; then
  echo "FAIL sdc_source: the stamp passed"
  failures=$((failures + 1))
elif grep -q "missing input unreadable-sdc-source" $work/sdc_source.log; then
  echo "ok   sdc_source: $(grep -m1 "missing input" $work/sdc_source.log)"
else
  echo "FAIL sdc_source: the stamp stopped for another reason, see $work/sdc_source.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "$failures flow checks did not stop their stage"
  exit 1
fi
echo "every flow check stopped its stage on a bad input"
