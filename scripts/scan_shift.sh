#!/bin/bash
# Scan shift through all chains of the gate-level rau_top, clocked by the forwarded scan clocks
# Usage: scripts/scan_shift.sh [--place] [--bad netlist|chains] [--part-netlist FILE]
#   [--top-netlist FILE] [--part-chains FILE] [--top-chains FILE] [--table FILE] [--doc FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

part_netlist=build/rau_part/final.v
top_netlist=build/rau_top/final.v
part_chains=build/rau_part/chains.txt
top_chains=build/rau_top/chains.txt
document=doc/integration.rst
table=doc/scan_chains.csv
label=final
bad=""
while [ $# -gt 0 ]; do
  case "$1" in
    --place) label=place ;;
    --bad) bad=${2:-}; shift ;;
    --part-netlist) part_netlist=${2:-}; label=given; shift ;;
    --top-netlist) top_netlist=${2:-}; label=given; shift ;;
    --part-chains) part_chains=${2:-}; shift ;;
    --top-chains) top_chains=${2:-}; shift ;;
    --table) table=${2:-}; shift ;;
    --doc) document=${2:-}; shift ;;
    *) fail "unknown option $1" ;;
  esac
  shift
done

# Before the final netlists exist, --place writes netlists of the placed databases
if [ "$label" = place ]; then
  message=$(scripts/gatesim/place_netlists.sh) || fail "$message"
  part_netlist=build/checks/gate/place/rau_part.v
  top_netlist=build/checks/gate/place/rau_top.v
fi
for file in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains" "$table" "$document"; do
  [ -s "$file" ] || fail "missing $file"
done

out=build/checks/gate/runs/scan_shift_$label${bad:+_bad_$bad}
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Bad inputs, both must fail: neighbouring flops of partition chain 2 with their scan inputs
# swapped in a netlist copy, or top chain 17 listed one flop short
case "$bad" in
  "") ;;
  netlist)
    python3 scripts/gatesim/bad_input.py swap "$part_netlist" "$part_chains" "$out/rau_part.v" 2 500 \
      || fail "cannot make the bad netlist"
    part_netlist=$out/rau_part.v
    ;;
  chains)
    python3 scripts/gatesim/bad_input.py shorten "$top_chains" "$out/top_chains.txt" 17 \
      || fail "cannot make the bad chain list"
    top_chains=$out/top_chains.txt
    ;;
  *) fail "unknown bad input $bad" ;;
esac

# The published pin map must match the netlists and chain lists. A miss fails the run at the
# end, after the shift has shown what the pins do.
python3 scripts/scan_map.py check --csv "$table" --rst "$document" --part-netlist "$part_netlist" \
  --top-netlist "$top_netlist" --part-chains "$part_chains" --top-chains "$top_chains" > "$out/table.txt"
table_status=$?
cat "$out/table.txt"

chains=(--package rtl/rau_pkg.sv --part-chains "$part_chains" --top-chains "$top_chains" --stimulus "$out/stimulus.hex")
shifts=$(python3 scripts/gatesim/scan_check.py stimulus "${chains[@]}") || { echo "$shifts"; exit 1; }
[[ "$shifts" =~ ^[0-9]+$ ]] || fail "no shift count from the stimulus step"

folder=clean
[ "$bad" = netlist ] && folder=bad_netlist
binary=$(scripts/gatesim/build.sh clean "$part_netlist" "$top_netlist" $folder | tail -1)
[ -x "$binary" ] || fail "no simulation model"

start=$(date +%s)
timeout 600 "$binary" +test=shift +stimulus="$out/stimulus.hex" +trace="$out/trace.txt" +shifts="$shifts" \
  +limit_us=$((shifts / 20 + 100)) > "$out/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -eq 124 ] && fail "simulation timed out after $seconds s ($out/sim.log)"
[ $status -eq 0 ] || fail "simulation ended with status $status ($out/sim.log)"
grep "^GATE FAIL" "$out/sim.log" | head -5
grep -q "^GATE end errors=0$" "$out/sim.log" || fail "simulation reported errors ($out/sim.log)"

python3 scripts/gatesim/scan_check.py check "${chains[@]}" --trace "$out/trace.txt" --table "$table" \
  > "$out/check.txt"
status=$?
sed "\$s/\$/ sim_seconds=$seconds/" "$out/check.txt"
[ $table_status -eq 0 ] || fail "$table does not match the netlists (scan_map)"
exit $status
