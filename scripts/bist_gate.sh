#!/bin/bash
# Memory BIST of all 19 macros on the gate-level rau_top, started and read over the TAP
# Usage: scripts/bist_gate.sh [--place] [--bad] [--part-netlist FILE] [--top-netlist FILE]
#   [--plant MACRO ADDRESS BIT] [--table FILE] [--doc FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "bist_gate: FAIL $*"
  exit 1
}

part_netlist=build/rau_part/final.v
top_netlist=build/rau_top/final.v
document=doc/integration.rst
table=doc/bist_map.csv
label=final
bad=0
plant=(u_part2.u_window.g_macro[1] 300 17)
while [ $# -gt 0 ]; do
  case "$1" in
    --place) label=place ;;
    --bad) bad=1 ;;
    --part-netlist) part_netlist=${2:-}; label=given; shift ;;
    --top-netlist) top_netlist=${2:-}; label=given; shift ;;
    --plant) plant=("${2:-}" "${3:-}" "${4:-}"); shift 3 ;;
    --table) table=${2:-}; shift ;;
    --doc) document=${2:-}; shift ;;
    *) fail "unknown option $1" ;;
  esac
  shift
done
[[ "${plant[1]}" =~ ^[0-9]+$ && "${plant[2]}" =~ ^[0-9]+$ ]] || fail "--plant needs MACRO ADDRESS BIT"

# Before the final netlists exist, --place writes netlists of the placed databases
if [ "$label" = place ]; then
  message=$(scripts/gatesim/place_netlists.sh) || fail "$message"
  part_netlist=build/checks/gate/place/rau_part.v
  top_netlist=build/checks/gate/place/rau_top.v
fi
for file in "$part_netlist" "$top_netlist" "$table" "$document"; do
  [ -s "$file" ] || fail "missing $file"
done

out=build/checks/gate/runs/bist_gate_$label$([ $bad = 1 ] && echo _bad)
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# The published BIST map must match the macros of the netlists. A miss fails the run at the end.
python3 scripts/bist_map.py check --csv "$table" --rst "$document" --part-netlist "$part_netlist" \
  --top-netlist "$top_netlist" > "$out/table.txt"
table_status=$?
cat "$out/table.txt"

clean_model=$(scripts/gatesim/build.sh clean "$part_netlist" "$top_netlist" | tail -1)
[ -x "$clean_model" ] || fail "no clean simulation model"
planted_model=$(scripts/gatesim/build.sh planted "$part_netlist" "$top_netlist" | tail -1)
[ -x "$planted_model" ] || fail "no planted simulation model"

# Clean and planted runs side by side, one thread each. The planted model flips one read bit
# of one macro (partition 2, window macro 1 unless --plant names another), and only that macro
# may fail. --bad plants the same fault in the clean run, which must then fail.
plant_options=(+plant_macro="${plant[0]}" +plant_address="${plant[1]}" +plant_bit="${plant[2]}")
start=$(date +%s)
if [ $bad = 1 ]; then
  timeout 600 "$planted_model" +test=bist +limit_us=1500 "${plant_options[@]}" > "$out/clean.log" 2>&1 &
else
  timeout 600 "$clean_model" +test=bist +limit_us=1500 > "$out/clean.log" 2>&1 &
fi
clean_job=$!
timeout 600 "$planted_model" +test=bist +limit_us=1500 "${plant_options[@]}" > "$out/planted.log" 2>&1
planted_status=$?
wait $clean_job
clean_status=$?
seconds=$(($(date +%s) - start))
for run in clean planted; do
  status_name=${run}_status
  status=${!status_name}
  [ $status -eq 124 ] && fail "$run run timed out after $seconds s ($out/$run.log)"
  [ $status -eq 0 ] || fail "$run run ended with status $status ($out/$run.log)"
done

python3 scripts/gatesim/bist_check.py --clean "$out/clean.log" --planted "$out/planted.log" --map "$table" \
  > "$out/check.txt"
status=$?
sed "\$s/\$/ sim_seconds=$seconds/" "$out/check.txt"
[ $table_status -eq 0 ] || fail "$table does not match the netlists (bist_map)"
exit $status
