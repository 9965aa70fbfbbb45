#!/usr/bin/env bash
# Hand-off views of the partition and the top from their routed databases, and the read-back checks
set -uo pipefail
cd "$(dirname "$0")/.."

part=${PART_DIR:-build/rau_part}
top=${TOP_DIR:-build/rau_top}
part_views=${PART_VIEWS_DIR:-$part/views}
out=${HANDOFF_DIR:-build/handoff}
work=$out/work
corners="slow typ fast"
check_corners="slow fast"
levels="rau_part rau_top"
declare -A level_dir=([rau_part]=$part [rau_top]=$top)
session_seconds=5400
lvs_seconds=10800

lvs_pids=()

fail() {
  echo "handoff: FAIL $*"
  for pid in "${lvs_pids[@]}"; do
    kill -- -"$pid" 2> /dev/null
  done
  exit 1
}

# Tools, settings and inputs
for tool in openroad sta klayout python3 sha256sum timeout; do
  command -v $tool > /dev/null || fail "reason=\"$tool not found\""
done
for name in PYTHON_EXE PDK_ROOT FLOW_DIR PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB TYP_LIB FAST_LIB DERATE THREADS; do
  [ -n "${!name:-}" ] || fail "reason=\"$name is not set; run make handoff\""
done
cell_cdl=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
sram_cdl=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl
lvs_deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py
inputs=("$cell_cdl" "$lvs_deck" "$part_views/rau_part.lef" signoff/rau_part.toml signoff/rau_top.toml)
for level in $levels; do
  for file in final.odb final.gds final.v final_pg.v final_typ.spef; do
    inputs+=("${level_dir[$level]}/$file")
  done
done
for corner in $corners; do
  inputs+=("$part_views/rau_part_$corner.lib")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "reason=\"missing input $file\""
done
rm -rf "$out"
mkdir -p "$work/checks" || fail "reason=\"cannot create $out\""
for level in $levels; do
  mkdir -p "$out/$level" "$work/$level"
done

# Runs the commands of a list two at a time, each with its log, and stops at the first that failed
running() {
  local pid count=0
  for pid in "$@"; do
    kill -0 "$pid" 2> /dev/null && count=$((count + 1))
  done
  echo $count
}
run_sessions() {
  local list=$1 pids=() logs=() index
  while IFS='|' read -r log command; do
    [ -n "$log" ] || continue
    while [ "$(running "${pids[@]}")" -ge 2 ]; do
      sleep 5
    done
    timeout $session_seconds nice -n 10 bash -c "$command" > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
  done < "$list"
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || { tail -20 "${logs[$index]}"; fail "reason=\"session failed, log ${logs[$index]}\""; }
  done
}
openroad_run="openroad -exit -no_init -threads $THREADS"

# Parasitics: the nominal extraction with each corner's capacitance scale in its unit, as sign-off
# and the views read it. The flow's own fast SPEF is scaled from its slow one (0.79 of nominal).
read -r -a scales <<< "$(sed -n 's/^set rc_scale {\(.*\)}$/\1/p' flow/common.tcl)"
declare -A scale=([${scales[0]}]=${scales[1]} [${scales[2]}]=${scales[3]} [${scales[4]}]=${scales[5]})
for level in $levels; do
  nominal=${level_dir[$level]}/final_typ.spef
  [ "$(grep -c '^\*C_UNIT 1 PF$' "$nominal")" = 1 ] || fail "reason=\"$nominal has no nominal C_UNIT line\""
  for corner in $corners; do
    [ -n "${scale[$corner]:-}" ] || fail "reason=\"no capacitance scale for $corner in flow/common.tcl\""
    { echo "// $level $corner: the flow's nominal extraction of the routed level (final_typ.spef) with the capacitance scaled by ${scale[$corner]} in C_UNIT, as sign-off extracts the corner and as the Liberty views were written"
      sed "s/^\*C_UNIT 1 PF$/*C_UNIT ${scale[$corner]} PF/" "$nominal"; } > "$out/$level/${level}_$corner.spef" \
      || fail "reason=\"cannot write the $level $corner SPEF\""
  done
done
echo "handoff: parasitics of both levels at $corners"

# Layouts and netlists
for level in $levels; do
  cp "${level_dir[$level]}/final.gds" "$out/$level/$level.gds" &&
    cp "${level_dir[$level]}/final.v" "$out/$level/$level.v" &&
    cp "${level_dir[$level]}/final_pg.v" "$out/$level/${level}_pg.v" || fail "reason=\"cannot copy the $level layout and netlists\""
done
cp "$part_views/rau_part.lef" "$out/rau_part/rau_part.lef" || fail "reason=\"cannot copy the partition's LEF\""

# Netlists for LVS, from the hand-off's power-aware netlists through the kit's cell CDL
for level in $levels; do
  masters="$cell_cdl"
  for macro in $MACRO_NAMES; do
    masters="$masters $sram_cdl/$macro.cdl"
  done
  extra_lef=
  if [ $level = rau_top ]; then
    extra_lef=$part_views/rau_part.lef
    masters="$masters $out/rau_part/rau_part.cdl"
  fi
  cat > "$work/$level/cdl.tcl" <<EOF
foreach lef [list $TECH_LEF $SC_LEF $MACRO_LEFS $extra_lef] {
  read_lef \$lef
}
read_verilog $out/$level/${level}_pg.v
link_design $level
write_cdl -include_fillers -masters [list $masters] $out/$level/$level.cdl
EOF
  openroad -exit -no_init "$work/$level/cdl.tcl" > "$work/$level/cdl.log" 2>&1 && [ -s "$out/$level/$level.cdl" ] \
    || fail "reason=\"no CDL of $level, log $work/$level/cdl.log\""
done
echo "handoff: CDL netlists of both levels"

# LVS of the partition with the kit's deck, the top's only with HANDOFF_LVS_TOP=1. It takes the
# longest of all, so it runs beside the views and its result is read at the end.
lvs_levels=rau_part
[ "${HANDOFF_LVS_TOP:-0}" = 1 ] && lvs_levels="rau_part rau_top"
# The SRAM netlists share their leaf cells, which are kept once.
for level in $lvs_levels; do
  netlist=$work/$level/lvs.cdl
  sources=("$cell_cdl")
  for macro in $MACRO_NAMES; do
    sources+=("$sram_cdl/$macro.cdl")
  done
  [ $level = rau_top ] && sources+=("$out/rau_part/rau_part.cdl")
  sources+=("$out/$level/$level.cdl")
  awk 'toupper($1) == ".SUBCKT" { skip = seen[$2]++ } !skip { print } toupper($1) == ".ENDS" { skip = 0 }' \
    "${sources[@]}" > "$netlist" || fail "reason=\"cannot write $netlist\""
  setsid scripts/handoff_lvs.sh "$out/$level/$level.gds" "$netlist" $level "$work/$level/lvs" $lvs_seconds \
    > "$work/checks/lvs_$level.log" 2>&1 &
  lvs_pids+=($!)
done

# Liberty views, one corner a session (a session with several corners gives the fast view the slow
# delays), from the SDC without a driver on the clocks; the slow session also writes the abstract.
# The top's sessions, the longest, go first.
sessions=$work/views.list
: > "$sessions"
for level in rau_top rau_part; do
  for corner in $corners; do
    echo "$work/$level/views_$corner.log|BUILD_DIR=${level_dir[$level]} LEVEL=$level CORNERS=$corner PART_VIEWS=$part_views VIEWS_HANDOFF=$work/$level SDC_FILE=constraints/$level/func.sdc $openroad_run flow/views.tcl" >> "$sessions"
  done
done
run_sessions "$sessions"
for level in $levels; do
  for corner in $corners; do
    for side in late early; do
      cp "$work/$level/${level}_${corner}_$side.lib" "$out/$level/" || fail "reason=\"no $level $corner $side view\""
    done
  done
done
echo "handoff: Liberty views of both levels at $corners"

# The top's abstract with the antenna areas of the cells, macros and partitions on its port nets
antenna_lefs="$SC_LEF $MACRO_LEFS $part_views/rau_part.lef"
python3 scripts/lef_antenna.py write --pins "$work/rau_top/views_pins.tsv" --bare "$work/rau_top/rau_top_bare.lef" \
  --out "$out/rau_top/rau_top.lef" $antenna_lefs || fail "reason=\"the top's abstract has no antenna areas\""

# Every mode's constraints as one file
sessions=$work/sdc.list
: > "$sessions"
for level in $levels; do
  python3 - "signoff/$level.toml" > "$work/$level/modes.txt" <<'EOF' || fail "reason=\"no modes in signoff/$level.toml\""
import sys
import tomllib
with open(sys.argv[1], "rb") as config:
    modes = tomllib.load(config).get("mode", [])
if not modes:
    sys.exit(1)
for mode in modes:
    print(mode["name"], " ".join(mode["sdc"]))
EOF
  while read -r mode files; do
    echo "$work/$level/sdc_$mode.log|BUILD_DIR=${level_dir[$level]} LEVEL=$level CORNERS=\"$corners\" PART_VIEWS=$part_views HANDOFF_SPEF_DIR=$out/$level HANDOFF_MODE=$mode HANDOFF_SDC_FILES=\"$files\" HANDOFF_SDC=$out/$level/${level}_$mode.sdc $openroad_run scripts/handoff_sdc.tcl" >> "$sessions"
  done < "$work/$level/modes.txt"
done
run_sessions "$sessions"
echo "handoff: constraints of $(cat $work/*/modes.txt | wc -l) modes"

# Manifest of the hand-off
( cd "$out" && find . -path ./work -prune -o -type f ! -name MANIFEST -print | sed 's|^\./||' | sort | while read -r file; do
    printf "%s %12d %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
  done ) > "$work/MANIFEST" && mv "$work/MANIFEST" "$out/MANIFEST" || fail "reason=\"cannot write the manifest\""
echo "handoff: $(wc -l < "$out/MANIFEST") files in $out/MANIFEST"

# Read-back checks; each writes its log, and its last line says PASS or FAIL
results=()
check() {
  local name=$1
  shift
  timeout $session_seconds "$@" > "$work/checks/$name.log" 2>&1
  local status=$? verdict
  verdict=$(tail -1 "$work/checks/$name.log")
  if [ $status -ne 0 ] || [[ $verdict != *PASS* ]]; then
    results+=("FAIL $name (log $work/checks/$name.log)")
    tail -15 "$work/checks/$name.log"
  else
    results+=("PASS $name: $verdict")
  fi
}

# The merged GDS, and each level's abstract against its GDS
empty='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
check gds_merged $PYTHON_EXE scripts/handoff_checks.py merged --gds "$out/rau_top/rau_top.gds" --top rau_top \
  --expect rau_part=4 --expect RM_IHPSG13_1P_512x64_c2_bm_bist=18 --expect RM_IHPSG13_1P_256x32_c2_bm_bist=1 \
  --block rau_part="$out/rau_part/rau_part.gds" --allow-empty "$empty"
check top_antenna python3 scripts/lef_antenna.py check --pins "$work/rau_top/views_pins.tsv" --lef "$out/rau_top/rau_top.lef" $antenna_lefs
for level in $levels; do
  check lef_$level $PYTHON_EXE scripts/handoff_checks.py lef --lef "$out/$level/$level.lef" --gds "$out/$level/$level.gds" \
    --top $level --pins "$work/$level/views_pins.tsv"
done

# Liberty against the full netlist: port slacks of both at the slow and the fast corner
sessions=$work/slacks.list
: > "$sessions"
for level in $levels; do
  $PYTHON_EXE scripts/handoff_checks.py wrapper --netlist "$out/$level/$level.v" --top $level --out "$work/$level/wrapper.v" \
    > "$work/$level/wrapper.log" 2>&1 || fail "reason=\"no wrapper for $level, log $work/$level/wrapper.log\""
  sdc_files=$(sed -n 's/^func //p' "$work/$level/modes.txt")
  for corner in $check_corners; do
    echo "$work/checks/slacks_${level}_full_$corner.log|SLACKS_STYLE=full BUILD_DIR=${level_dir[$level]} LEVEL=$level CORNERS=$corner PART_VIEWS=$part_views SLACKS_SPEF=$out/$level/${level}_$corner.spef SLACKS_SDC=\"$sdc_files\" SLACKS_REPORT=$work/$level/slacks_full_$corner.txt SLACKS_PORTS_SDC=$work/$level/ports_$corner.sdc $openroad_run scripts/handoff_slacks.tcl" >> "$sessions"
  done
done
run_sessions "$sessions"
for level in $levels; do
  for corner in $check_corners; do
    upper=${corner^^}_LIB
    SLACKS_STYLE=view CORNERS=$corner SLACKS_CELLS=${!upper} SLACKS_LATE=$out/$level/${level}_${corner}_late.lib SLACKS_EARLY=$out/$level/${level}_${corner}_early.lib \
      SLACKS_WRAPPER=$work/$level/wrapper.v SLACKS_TOP=${level}_view SLACKS_PORTS_SDC=$work/$level/ports_$corner.sdc \
      SLACKS_REPORT=$work/$level/slacks_view_$corner.txt timeout $session_seconds sta -no_init -no_splash -exit scripts/handoff_slacks.tcl \
      > "$work/checks/slacks_${level}_view_$corner.log" 2>&1
    # The bar is view_agreement.sh's: 20 ps of the flow's repair margin of 0.05 ns or more
    check liberty_${level}_$corner $PYTHON_EXE scripts/handoff_checks.py ports --full "$work/$level/slacks_full_$corner.txt" \
      --view "$work/$level/slacks_view_$corner.txt" --limit 0.020
  done
done

# The LVS runs started above
for index in "${!lvs_pids[@]}"; do
  wait "${lvs_pids[$index]}"
done
for level in $lvs_levels; do
  verdict=$(tail -1 "$work/checks/lvs_$level.log")
  if [[ $verdict == *PASS* ]]; then
    results+=("PASS lvs_$level: $verdict")
  else
    results+=("FAIL lvs_$level (log $work/checks/lvs_$level.log)")
    tail -15 "$work/checks/lvs_$level.log"
  fi
done

for result in "${results[@]}"; do
  echo "handoff: $result"
done
if printf '%s\n' "${results[@]}" | grep -q '^FAIL'; then
  fail "checks=${#results[@]} failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')"
fi
echo "handoff: PASS checks=${#results[@]} out=$out"
