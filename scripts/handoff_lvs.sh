#!/usr/bin/env bash
# LVS of a hand-off layout against its CDL netlist with the kit's KLayout deck, timed
# usage: handoff_lvs.sh GDS NETLIST TOPCELL RUN_DIR SECONDS
set -uo pipefail

gds=$1
netlist=$2
topcell=$3
run_dir=$4
seconds=$5
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py

fail() {
  echo "handoff_lvs: FAIL $*"
  exit 1
}

for file in "$gds" "$netlist" "$deck"; do
  [ -s "$file" ] || fail "reason=\"missing input $file\""
done
command -v /usr/bin/time > /dev/null || fail "reason=\"/usr/bin/time not found\""
rm -rf "$run_dir"
mkdir -p "$run_dir" || fail "reason=\"cannot create $run_dir\""

# Hierarchical extraction: flat, the SRAM arrays alone take the time of the whole block
/usr/bin/time -v -o "$run_dir/time.txt" timeout "$seconds" nice -n 10 python3 "$deck" --layout="$gds" \
  --netlist="$netlist" --topcell="$topcell" --run_mode=deep --run_dir="$run_dir" > "$run_dir/run.log" 2>&1
status=$?
elapsed=$(sed -n 's/^\s*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$run_dir/time.txt")
peak_kb=$(sed -n 's/^\s*Maximum resident set size (kbytes): //p' "$run_dir/time.txt")
figures="elapsed=${elapsed:-?} peak_gb=$(awk -v kb="${peak_kb:-0}" 'BEGIN { printf "%.1f", kb / 1048576 }')"
name=$(basename "$gds")
log=$run_dir/${name%%.*}.log
lvsdb=${log%.log}.lvsdb
[ $status -eq 124 ] && fail "$figures reason=\"time-out after $seconds s\""
[ -s "$log" ] && [ -s "$lvsdb" ] || fail "$figures reason=\"no LVS log or database, see $run_dir/run.log\""

# The deck's own verdict is kept for the record. The kit's SRAM layouts and their CDL disagree under
# the deck in two leaf cells (RSC_IHPSG13_CDLYX1_DUMMY, RSC_IHPSG13_WLDRVX8), which leaves every
# circuit above them uncompared, so the two netlists that the deck read are compared again with
# the SRAM macros as black boxes, their pins and the nets on them still matched.
if grep -q "Congratulations! Netlists match." "$log"; then
  deck_verdict="match"
elif grep -q "Netlists don't match" "$log"; then
  deck_verdict="no match"
else
  tail -5 "$run_dir/run.log"
  fail "$topcell $figures reason=\"no verdict in $log\""
fi
$PYTHON_EXE "$(dirname "$0")/handoff_checks.py" lvs --lvsdb "$lvsdb" --top "$topcell" --blank 'RM_IHPSG13_*' \
  > "$run_dir/compare.log" 2>&1
verdict=$(tail -1 "$run_dir/compare.log")
if [[ $verdict == *PASS* ]]; then
  echo "handoff_lvs: PASS $topcell $figures deck=\"$deck_verdict\""
else
  head -20 "$run_dir/compare.log"
  fail "$topcell $figures deck=\"$deck_verdict\" reason=\"netlists do not match with the SRAMs as black boxes, see $run_dir/compare.log\""
fi
