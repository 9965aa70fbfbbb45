#!/bin/bash
# The bench with tb/rau_tb_completion.sv bound into the partitions, on the RTL or on netlists
# Usage: scripts/gatesim/bench.sh rtl [TEST...]
#        scripts/gatesim/bench.sh gate PART_NETLIST TOP_NETLIST [TEST...]
# TEST is a run name of design.json (workload, shift, ...); default every run. Exits 1 when a run
# fails, lacks its completion figures, or the model cannot be built.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "bench: $*" >&2
  exit 1
}

variant=${1:-}
shift || true
case "$variant" in
  rtl) ;;
  gate)
    [ $# -ge 2 ] || fail "gate needs the partition and top netlists"
    part_netlist=$(realpath "$1")
    top_netlist=$(realpath "$2")
    shift 2
    ;;
  *) fail "usage: scripts/gatesim/bench.sh rtl|gate [PART_NETLIST TOP_NETLIST] [TEST...]" ;;
esac
for tool in verilator python3 flock sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Design files, bench files, runs and the first clock's period from design.json
read_design() {
  python3 -c "
import json, sys
design = json.load(open('design.json'))
key = sys.argv[1]
if key == 'period':
    print(design['clocks'][0]['period_ns'])
elif key == 'runs':
    print('\n'.join(design['bench']['plusargs']))
else:
    print('\n'.join(design[key] if key == 'files' else design['bench']['files']))
" "$1"
}
design_files=$(read_design files) || fail "cannot read design.json"
bench_files=$(read_design bench) || fail "cannot read design.json"
period=$(read_design period) || fail "cannot read design.json"
mapfile -t runs < <(read_design runs)

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macro_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

if [ "$variant" = rtl ]; then
  out="$root/build/checks/bench/rtl"
  design=($design_files)
else
  grep -q "^module rau_part\b" "$part_netlist" || fail "$part_netlist has no module rau_part"
  grep -q "^module rau_top\b" "$top_netlist" || fail "$top_netlist has no module rau_top"
  out="$root/build/checks/bench/gate"
  design=(rtl/rau_pkg.sv "$part_netlist" "$top_netlist")
fi
sources=("$out/cells.v" "${macro_models[@]}" "${design[@]}" $bench_files tb/rau_tb_completion.sv)
for file in "$liberty" "${sources[@]:1}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
exec 9> "$out.lock"
flock 9

# Model, rebuilt only when a source or the options change
python3 scripts/gatesim/cell_models.py "$liberty" "$out/cells.v" > /dev/null \
  || fail "cannot make the cell models from $liberty"
options=(--binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-MULTIDRIVEN +define+FUNCTIONAL --x-initial unique --x-assign unique --top-module rau_tb)
stamp=$( (cat "${sources[@]}"; echo "${options[*]}"; verilator --version) | sha256sum | cut -c1-16)
binary="$out/obj/Vrau_tb"
if [ ! -x "$binary" ] || [ "$(cat "$out/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj" "$out/stamp"
  start=$(date +%s)
  timeout 1500 nice -n 5 verilator "${options[@]}" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
    grep -E "%Error" "$out/build.log" | head -20 >&2
    fail "verilator ended with status $status (see $out/build.log)"
  fi
  echo "$stamp" > "$out/stamp"
  echo "bench: $variant model in $(($(date +%s) - start)) s"
fi

# Runs; one with traffic must report its completion records
selected=("$@")
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  test=${name#test=}
  test=${test%%,*}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $test " ]]; then
    continue
  fi
  log="$out/run.$name.log"
  start=$(date +%s)
  timeout 3600 nice -n 5 "$binary" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  figures=$(grep -oE "^FIGURE completion_(records|latency_max|latency_direct_min|latency_direct_max) [0-9-]+" "$log" \
    | sed 's/^FIGURE //' | tr '\n' ' ')
  verdict=PASS
  if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    verdict=FAIL
  elif ! grep -q "^FIGURE completion_records" "$log"; then
    verdict="FAIL (no completion records line)"
  elif ! grep -q "^FIGURE completion_records 0$" "$log" && ! grep -q "^FIGURE completion_latency_direct_max" "$log"; then
    verdict="FAIL (records but no figure)"
  fi
  echo "run $name: $verdict ${figures}(${seconds} s, $log)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    grep "BENCH FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
done
echo "bench $variant: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
