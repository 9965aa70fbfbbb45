#!/usr/bin/env bash
# Sign-off of both levels in every mode, and the checks of our own beside it
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/signoff_logs
summary=build/signoff_logs/summary.txt
: > "$summary"

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok: $name" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAILED: $name" | tee -a "$summary"
    tail -n 20 "build/signoff_logs/$name.log"
  fi
  grep -E '^(SIGNOFF|[a-z_]+: (PASS|FAIL))' "build/signoff_logs/$name.log" | tee -a "$summary" || true
}

# A sign-off run passes with PASS or with OPEN, where every miss stands in signoff/pending
signoff_run() {
  signoff run "$@" -j 8 || return 1
}

# Layouts of both levels, the partition's views in between
step part_layout make LEVEL=rau_part gds
step part_views make LEVEL=rau_part views
step top_layout make LEVEL=rau_top gds

# Sign-off, functional power and IR, then the shift variant for the shift drop
step part_signoff signoff_run signoff/rau_part.toml
step top_signoff signoff_run signoff/rau_top.toml
step part_shift_power signoff_run signoff/rau_part.toml -D suffix=-shift -D power_mode=shift \
  -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_part-shift
step top_shift_power signoff_run signoff/rau_top.toml -D suffix=-shift -D power_mode=shift \
  -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_top-shift

# Checks of our own on the final layouts
step scan_shift scripts/scan_shift.sh
step bist_gate scripts/bist_gate.sh
step flat_timing scripts/flat_timing.sh --jobs 2
step layout_measures scripts/layout_measures.sh
step tm2_spacing_part scripts/tm2_spacing.sh build/rau_part/final.gds
step tm2_spacing_top scripts/tm2_spacing.sh build/rau_top/final.gds
step antenna_strict scripts/antenna_strict.sh build/rau_top/final.gds

echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
