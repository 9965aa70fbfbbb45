#!/bin/bash
# Four-state simulation of rau_top in Icarus: no control output unknown after reset
# Usage: scripts/xcheck.sh [project root] (default: this checkout)
set -uo pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
out="$root/build/xcheck"
log="$out/xcheck.log"

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot create $out"

# RTL files in the order that design.json gives
files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
sources=()
for file in $files; do
  [ -f "$root/$file" ] || fail "missing $file"
  sources+=("$root/$file")
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for model in "${liberty[@]}" "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit file $model"
done

# Icarus does not take every SystemVerilog form of the RTL, so Yosys elaborates it into plain
# Verilog first. Its processes become multiplexers, which pass an unknown select on as unknown.
rm -f "$out/rau_top_elab.v" "$out/xcheck.vvp" "$log"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib ${liberty[*]}
  read_slang ${sources[*]} --top rau_top
  hierarchy -top rau_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/rau_top_elab.v" > /dev/null 2>&1
[ -s "$out/rau_top_elab.v" ] || fail "yosys could not elaborate the RTL (see $out/yosys.log)"

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s rau_xcheck_tb "${models[@]}" \
  "$root/rtl/rau_pkg.sv" "$out/rau_top_elab.v" "$root/tb/rau_xcheck_tb.sv" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/xcheck.vvp" ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  fail "iverilog could not compile the design (see $out/compile.log)"
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$log" 2>&1
status=$?
grep "XCHECK" "$log"
[ $status -eq 0 ] || fail "vvp ended with status $status (see $log)"
grep -q "^XCHECK PASS" "$log" || fail "no pass line in $log"
