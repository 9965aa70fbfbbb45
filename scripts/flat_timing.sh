#!/usr/bin/env bash
# Flat timing of rau_top with its partition copies read as modules, every mode at the slow and fast corner
set -uo pipefail
cd "$(dirname "$0")/.."

# Inputs, as the sign-off runs of both levels leave them
part_dir=build/signoff/rau_part
top_dir=build/signoff/rau_top
part_netlist=
top_netlist=
modes="func shift capture bist"
corners="slow fast"
out=build/checks/sta/flat_timing
unannotated_max=10
parasitics=1

# A session of the whole block takes about 5 GB, so by default they run one at a time.
jobs=1
session_seconds=2400

declare -A spef_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --part-dir) part_dir=$2; shift 2 ;;
    --top-dir) top_dir=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --unannotated-max) unannotated_max=$2; shift 2 ;;
    --no-spef) parasitics=0; shift ;;
    *) fail "reason=\"unknown argument $1\"" ;;
  esac
done
part_netlist=${part_netlist:-$part_dir/layout/final.v}
top_netlist=${top_netlist:-$top_dir/layout/final.v}
if ! [[ $jobs =~ ^[1-4]$ ]]; then
  fail "reason=\"--jobs takes 1 to 4\""
fi

# Tools and files
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "reason=\"$tool not found\""
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "reason=\"FLOW_HOME or PDK_ROOT is not set\""
inputs=("$part_netlist" "$top_netlist")
for mode in $modes; do
  inputs+=("constraints/rau_top/$mode.sdc")
done
for corner in $corners; do
  [ -n "${spef_corner[$corner]:-}" ] || fail "reason=\"unknown corner $corner\""
  if [ $parasitics -eq 1 ]; then
    inputs+=("$top_dir/parasitics/${spef_corner[$corner]}.spef" "$part_dir/parasitics/${spef_corner[$corner]}.spef")
  fi
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "reason=\"missing input $file\""
done
mkdir -p "$out" || fail "reason=\"cannot create $out\""

# Sessions
run_session() {
  local mode=$1 corner=$2
  local top_spef=none part_spef=none
  if [ $parasitics -eq 1 ]; then
    top_spef=$top_dir/parasitics/${spef_corner[$corner]}.spef
    part_spef=$part_dir/parasitics/${spef_corner[$corner]}.spef
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/rau_top/$mode.sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef FLAT_REPORT=$out/${mode}_$corner.rpt \
    timeout $session_seconds sta -no_init -no_splash -exit "$out/session.tcl" \
    > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.status"
}

# OpenSTA reads a script one command at a time, so the sessions run a copy that no edit can reach
cp scripts/flat_timing.tcl "$out/session.tcl" || fail "reason=\"cannot copy scripts/flat_timing.tcl\""

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
    rm -f "$out/${mode}_$corner".{log,rpt,status}
  done
done
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session $session &
done
wait

# Results
misses=()
worst_setup=
worst_hold=
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  name=$mode/$corner
  log=$out/${mode}_$corner.log
  status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo missing)
  line=$(grep -m1 '^flat_timing_session mode=' "$log")
  if [ "$status" != 0 ] || [ -z "$line" ]; then
    reason=$(grep -m1 '^flat_timing_session error:' "$log" | sed 's/^flat_timing_session error: //')
    [ "$status" = 124 ] && reason="timed out after $session_seconds s"
    reason=${reason:-"sta ended with status $status, see $log"}
    echo "flat_timing $name: did not run: $reason"
    misses+=("$name did not run")
    continue
  fi
  setup=$(sed -n 's/.* setup_ns=\([^ ]*\).*/\1/p' <<< "$line")
  hold=$(sed -n 's/.* hold_ns=\([^ ]*\).*/\1/p' <<< "$line")
  unannotated=$(sed -n 's/.* unannotated=\([^ ]*\).*/\1/p' <<< "$line")
  setup_path=$(grep -m1 '^flat_timing_session_path setup ' "$log" | cut -d' ' -f3-)
  hold_path=$(grep -m1 '^flat_timing_session_path hold ' "$log" | cut -d' ' -f3-)
  number='^-?[0-9]+\.[0-9]+$'
  if ! [[ $setup =~ $number && $hold =~ $number && $unannotated =~ ^-?[0-9]+$ ]]; then
    echo "flat_timing $name: unparsed result: $line"
    misses+=("$name unparsed")
    continue
  fi
  echo "flat_timing $name: setup_ns=$setup hold_ns=$hold unannotated=$unannotated"
  echo "  setup $setup_path"
  echo "  hold  $hold_path"
  if awk -v value="$setup" 'BEGIN { exit !(value < 0) }'; then
    misses+=("$name setup")
  fi
  if awk -v value="$hold" 'BEGIN { exit !(value < 0) }'; then
    misses+=("$name hold")
  fi
  if [ $parasitics -eq 1 ] && [ "$unannotated" -gt "$unannotated_max" ]; then
    misses+=("$name $unannotated unannotated drivers")
  fi
  if [ -z "$worst_setup" ] || awk -v a="$setup" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; then
    worst_setup="$setup $name"
  fi
  if [ -z "$worst_hold" ] || awk -v a="$hold" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; then
    worst_hold="$hold $name"
  fi
done

# Verdict
figures="setup_ns=${worst_setup%% *} setup_at=${worst_setup#* } hold_ns=${worst_hold%% *} hold_at=${worst_hold#* } sessions=${#sessions[@]}"
if [ $parasitics -eq 0 ]; then
  misses+=("no parasitics read, so the figures are not signed")
  figures="$figures parasitics=none"
else
  figures="$figures parasitics=read"
fi
if [ -z "$worst_setup" ]; then
  figures="sessions=${#sessions[@]}"
fi
if [ ${#misses[@]} -gt 0 ]; then
  reasons=$(printf '%s, ' "${misses[@]}")
  fail "$figures misses=${#misses[@]} reason=\"${reasons%, }\""
fi
echo "flat_timing: PASS $figures"
