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
log=$run_dir/$(basename "${gds%%.*}").log
[ $status -eq 124 ] && fail "$figures reason=\"time-out after $seconds s\""
[ -s "$log" ] || fail "$figures reason=\"no LVS log, see $run_dir/run.log\""
if grep -q "Congratulations! Netlists match." "$log"; then
  echo "handoff_lvs: PASS $topcell $figures"
elif grep -q "Netlists don't match" "$log"; then
  grep -m 10 -iE "mismatch|not match|^ERROR" "$log"
  fail "$topcell $figures reason=\"netlists do not match, see $run_dir\""
else
  tail -5 "$run_dir/run.log"
  fail "$topcell $figures reason=\"no verdict in $log\""
fi
