#!/bin/bash
# Scan and BIST tables of doc/integration.rst, written from the netlists and chain lists
# Usage: scripts/pin_map.sh --layout TEXT [--part-netlist FILE] [--top-netlist FILE]
#   [--part-chains FILE] [--top-chains FILE] [--top-def FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "pin_map: FAIL $*"
  exit 1
}

part_netlist=build/rau_part/final.v
top_netlist=build/rau_top/final.v
part_chains=build/rau_part/chains.txt
top_chains=build/rau_top/chains.txt
top_def=build/rau_top/final.def
layout=""
while [ $# -gt 0 ]; do
  case "$1" in
    --layout) layout=${2:-}; shift ;;
    --part-netlist) part_netlist=${2:-}; shift ;;
    --top-netlist) top_netlist=${2:-}; shift ;;
    --part-chains) part_chains=${2:-}; shift ;;
    --top-chains) top_chains=${2:-}; shift ;;
    --top-def) top_def=${2:-}; shift ;;
    *) fail "unknown option $1" ;;
  esac
  shift
done
[ -n "$layout" ] || fail "--layout names the layouts, with their runs and commits"
for file in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains" "$top_def"; do
  [ -s "$file" ] || fail "missing $file"
done

python3 scripts/scan_map.py write --part-netlist "$part_netlist" --top-netlist "$top_netlist" \
  --part-chains "$part_chains" --top-chains "$top_chains" \
  --csv doc/scan_chains.csv --rst doc/integration.rst --layout "$layout" || exit 1
python3 scripts/bist_map.py write --part-netlist "$part_netlist" --top-netlist "$top_netlist" \
  --csv doc/bist_map.csv --rst doc/integration.rst --layout "$layout" || exit 1
python3 scripts/layout_map.py write --def "$top_def" --rst doc/integration.rst --layout "$layout" || exit 1
