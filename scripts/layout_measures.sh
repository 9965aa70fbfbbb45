#!/usr/bin/env bash
# Utilization, top channels, hold-buffer area and core clock latency of both levels' final databases
set -uo pipefail
cd "$(dirname "$0")/.."

# Inputs
part_odb=build/rau_part/final.odb
top_odb=build/rau_top/final.odb
signoff_dir=build/signoff
parasitics=auto
part_lib_slow=build/rau_part/views/rau_part_slow.lib
part_lib_fast=build/rau_part/views/rau_part_fast.lib
out=build/checks/sta/layout_measures

# Limits
util_target=56
util_low=56
util_high=60
channel_max=50
hold_max=10

corners="slow fast"
declare -A spef_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

fail() {
  echo "layout_measures: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --part-odb) part_odb=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --parasitics) parasitics=$2; shift 2 ;;
    --part-lib-slow) part_lib_slow=$2; shift 2 ;;
    --part-lib-fast) part_lib_fast=$2; shift 2 ;;
    --util-band) util_low=$2; util_high=$3; shift 3 ;;
    --channel-max) channel_max=$2; shift 2 ;;
    --hold-max) hold_max=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "reason=\"unknown argument $1\"" ;;
  esac
done
[[ $parasitics == auto || $parasitics == estimated ]] || fail "reason=\"--parasitics takes auto or estimated\""
for value in "$util_low" "$util_high" "$channel_max" "$hold_max"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "reason=\"limit $value is not a number\""
done

for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "reason=\"$tool not found\""
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "reason=\"FLOW_HOME or PDK_ROOT is not set\""
for file in "$part_odb" "$top_odb" "$part_lib_slow" "$part_lib_fast" constraints/rau_part/func.sdc constraints/rau_top/func.sdc; do
  [ -s "$file" ] || fail "reason=\"missing input $file\""
done
mkdir -p "$out" || fail "reason=\"cannot create $out\""
rm -f "$out"/*.log "$out"/*.status

# Sessions, two at a time with two threads each
run_session() {
  local name=$1
  shift
  env "$@" timeout 1200 openroad -exit -no_init -threads 2 scripts/layout_measures.tcl > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

declare -A odb=([rau_part]=$part_odb [rau_top]=$top_odb)
declare -A part_lib=([slow]=$part_lib_slow [fast]=$part_lib_fast)
sessions=()
for level in rau_part rau_top; do
  sessions+=("${level}_geometry MEASURE_LEVEL=$level MEASURE_TASK=geometry MEASURE_ODB=${odb[$level]}")
  for corner in $corners; do
    # Extracted parasitics count only when the sign-off run is newer than the database
    spef=$signoff_dir/$level/parasitics/${spef_corner[$corner]}.spef
    if [ $parasitics = estimated ] || [ ! -s "$spef" ] || [ "$spef" -ot "${odb[$level]}" ]; then
      spef=none
    fi
    sessions+=("${level}_clocks_$corner MEASURE_LEVEL=$level MEASURE_TASK=clocks MEASURE_ODB=${odb[$level]} \
MEASURE_CORNER=$corner MEASURE_SDC=constraints/$level/func.sdc MEASURE_SPEF=$spef MEASURE_PART_LIB=${part_lib[$corner]}")
  done
done
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run_session $session &
done
wait

# Figures of every session
misses=()
figures=()
declare -A ran
for session in "${sessions[@]}"; do
  name=${session%% *}
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    ran[$name]=1
    continue
  fi
  reason=$(grep -m1 '^layout_measures_session error:' "$out/$name.log" | sed 's/^layout_measures_session error: //')
  [ "$status" = 124 ] && reason="timed out"
  echo "layout_measures $name: did not run: ${reason:-openroad ended with status $status, see $out/$name.log}"
  misses+=("$name did not run")
done

# Every session that ran gives its figures
expected=("rau_part_geometry rau_part utilization" "rau_part_geometry rau_part hold_buffers"
  "rau_top_geometry rau_top hold_buffers" "rau_top_geometry rau_top channel")
for level in rau_part rau_top; do
  for corner in $corners; do
    expected+=("${level}_clocks_$corner $level clock")
  done
done
for entry in "${expected[@]}"; do
  read -r session level figure <<< "$entry"
  if [ -n "${ran[$session]:-}" ] && ! grep -q "^layout_measures_figure level=$level figure=$figure " "$out/$session.log"; then
    echo "layout_measures $session: no $figure figure in $out/$session.log"
    misses+=("$level $figure unparsed")
  fi
done

figure_lines() {
  local session=$1 level=$2 figure=$3
  [ -n "${ran[$session]:-}" ] && grep -h "^layout_measures_figure level=$level figure=$figure " "$out/$session.log"
}

value_of() {
  sed -n "s/.* $1=\([^ ]*\).*/\1/p" <<< "$2"
}

beyond() {
  awk -v value="$1" -v low="$2" -v high="$3" 'BEGIN { exit !(value < low || value > high) }'
}

number='^-?[0-9]+\.[0-9]+$'

# Utilization of the partition
if line=$(figure_lines rau_part_geometry rau_part utilization); then
  value=$(value_of value "$line")
  verdict=PASS
  if ! [[ $value =~ $number ]] || beyond "$value" "$util_low" "$util_high"; then
    verdict=FAIL
    misses+=("utilization $value%")
  fi
  echo "layout_measures rau_part utilization_pct=$value target=$util_target band=$util_low..$util_high" \
    "cells=$(value_of cells "$line") cell_area_um2=$(value_of cell_area_um2 "$line")" \
    "free_core_um2=$(value_of free_area_um2 "$line") left_out=$(value_of left_out "$line") $verdict"
  figures+=("utilization_pct=$value")
fi

# Channels of the top
if lines=$(figure_lines rau_top_geometry rau_top channel); then
  widest=
  while read -r line; do
    name=$(value_of name "$line")
    value=$(value_of value "$line")
    verdict=PASS
    if ! [[ $value =~ $number ]] || beyond "$value" 0 "$channel_max"; then
      verdict=FAIL
      misses+=("channel $name $value um")
    fi
    echo "layout_measures rau_top channel_um=$value between=$name limit=$channel_max $verdict"
    if [ -z "$widest" ] || awk -v a="$value" -v b="$widest" 'BEGIN { exit !(a > b) }'; then
      widest=$value
    fi
  done <<< "$lines"
  figures+=("channel_max_um=$widest")
fi

# Hold buffers and clocks of each level
for level in rau_part rau_top; do
  if line=$(figure_lines ${level}_geometry $level hold_buffers); then
    value=$(value_of value "$line")
    verdict=PASS
    if ! [[ $value =~ $number ]] || beyond "$value" 0 "$hold_max"; then
      verdict=FAIL
      misses+=("$level hold buffers $value%")
    fi
    echo "layout_measures $level hold_buffer_pct=$value count=$(value_of count "$line")" \
      "area_um2=$(value_of area_um2 "$line") limit=$hold_max $verdict"
    figures+=("hold_${level#rau_}_pct=$value")
  fi
  for corner in $corners; do
    line=$(figure_lines ${level}_clocks_$corner $level clock) || continue
    skew=$(value_of skew_ns "$line")
    latency=$(value_of latency_max_ns "$line")
    if ! [[ $skew =~ $number && $latency =~ $number ]]; then
      misses+=("$level $corner clock unparsed")
      continue
    fi
    echo "layout_measures $level clock=$(value_of clock "$line") corner=$corner skew_ns=$skew" \
      "latency_ns=$(value_of latency_min_ns "$line")..$latency" \
      "mean_ns=$(value_of latency_mean_ns "$line") registers=$(value_of registers "$line")" \
      "parasitics=$(value_of parasitics "$line")"
    figures+=("skew_${level#rau_}_${corner}_ns=$skew" "latency_${level#rau_}_${corner}_ns=$latency")
  done
done

# Verdict
if [ ${#misses[@]} -gt 0 ]; then
  reasons=$(printf '%s, ' "${misses[@]}")
  fail "${figures[*]} misses=${#misses[@]} reason=\"${reasons%, }\""
fi
echo "layout_measures: PASS ${figures[*]}"
