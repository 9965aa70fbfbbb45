#!/bin/bash
# Verilator model of the gate-level rau_top with its four partitions and 19 macros
# Usage: scripts/gatesim/build.sh clean|planted PART_NETLIST TOP_NETLIST [FOLDER]
# Prints the simulation binary on the last line; exits 1 when it cannot be built.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=$1
part_netlist=$2
top_netlist=$3
folder=${4:-$1}

fail() {
  echo "gatesim build: $*" >&2
  exit 1
}

case "$variant" in
  clean | planted) ;;
  *) fail "unknown variant $variant" ;;
esac
for tool in verilator python3 flock sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
core_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
macro_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
bench="$root/tb/gate/rau_gate_tb.sv"
package="$root/rtl/rau_pkg.sv"
for file in "$liberty" "$core_model" "${macro_models[@]}" "$bench" "$package" "$part_netlist" "$top_netlist"; do
  [ -s "$file" ] || fail "missing $file"
done
grep -q "^module rau_part\b" "$part_netlist" || fail "$part_netlist has no module rau_part"
grep -q "^module rau_top\b" "$top_netlist" || fail "$top_netlist has no module rau_top"

out="$root/build/checks/gate/sim/$folder"
mkdir -p "$out" || fail "cannot create $out"
exec 9> "$out.lock"
flock 9

# Sources; the planted variant reads a copy of the kit's core model with one read fault
python3 "$root/scripts/gatesim/cell_models.py" "$liberty" "$out/cells.v" > /dev/null \
  || fail "cannot make the cell models from $liberty"
if [ "$variant" = planted ]; then
  python3 "$root/scripts/gatesim/plant_sram.py" "$core_model" "$out/sram_core.v" || fail "cannot plant the fault"
  core_model="$out/sram_core.v"
fi
sources=("$package" "$out/cells.v" "$core_model" "${macro_models[@]}" "$part_netlist" "$top_netlist" "$bench")

# Rebuilt only when a source or the options change
options=(--binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-MULTIDRIVEN +define+FUNCTIONAL --top-module rau_gate_tb)
stamp=$( (cat "${sources[@]}"; echo "${options[*]}"; verilator --version) | sha256sum | cut -c1-16)
binary="$out/obj/Vrau_gate_tb"
if [ -x "$binary" ] && [ "$(cat "$out/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "$binary"
  exit 0
fi

rm -rf "$out/obj" "$out/stamp"
start=$(date +%s)
timeout 1500 verilator "${options[@]}" -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
  grep -E "%Error" "$out/build.log" | head -20 >&2
  fail "verilator ended with status $status (see $out/build.log)"
fi
echo "$stamp" > "$out/stamp"
echo "gatesim build: $variant model in $(($(date +%s) - start)) s" >&2
echo "$binary"
