#!/usr/bin/env bash
# Sign-off of both levels in every mode, and the checks of our own beside it
#
# The layouts are built first, one after the other. Then lanes run side by side: the partition's
# sign-off with its shift-power variant, the top's with its variant, the checks of our own that
# read the layouts, and, once both main runs are done, flat timing and the layout measures, which
# read their parasitics. The top's sign-off runs with three jobs, since each flat rule group of its DRC deck
# needs about 20 GB (runs/first_signoff.rst). Both full runs write their figures to
# runs/signoff.csv (--record).
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_logs
summary=build/signoff_logs/summary.txt
: > "$summary"

step() {
  local name=$1
  shift
  echo "=== $name (started $(date -u +%H:%M:%S))"
  local start=$SECONDS
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    echo "ok: $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAILED: $name ($((SECONDS - start)) s)" | tee -a "$summary"
    tail -n 20 "build/signoff_logs/$name.log"
  fi
  grep -E '^(SIGNOFF|[a-z_]+: (PASS|FAIL))' "build/signoff_logs/$name.log" | sed "s/^/$name: /" | tee -a "$summary" || true
}

# A sign-off run passes with PASS or with OPEN, where every miss stands in signoff/pending
signoff_run() {
  signoff run "$@" || return 1
}

# Layouts of both levels, the partition's views in between
step part_layout make LEVEL=rau_part gds
step part_views make LEVEL=rau_part views
step top_layout make LEVEL=rau_top gds
if grep -q '^FAILED: ' "$summary"; then
  echo "signoff: a layout failed; no sign-off run"
  exit 1
fi

# Sign-off, functional power and IR, then the shift variant for the shift drop. Flat timing and the
# layout measures read the parasitics and netlists that the two main runs write, so they wait for
# both (a run empties its folder first).
rm -f build/signoff_logs/*.done
(
  step part_signoff signoff_run signoff/rau_part.toml --record -j 6
  touch build/signoff_logs/part_signoff.done
  step part_shift_power signoff_run signoff/rau_part.toml -D suffix=-shift -D power_mode=shift \
    -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_part-shift -j 4
) &
(
  step top_signoff signoff_run signoff/rau_top.toml --record -j 3
  touch build/signoff_logs/top_signoff.done
  step top_shift_power signoff_run signoff/rau_top.toml -D suffix=-shift -D power_mode=shift \
    -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_top-shift -j 3
) &

# Checks of our own on the final layouts
(
  step scan_shift scripts/scan_shift.sh
  step bist_gate scripts/bist_gate.sh
  step tm2_spacing_part scripts/tm2_spacing.sh build/rau_part/final.gds
  step tm2_spacing_top scripts/tm2_spacing.sh build/rau_top/final.gds
  step antenna_strict scripts/antenna_strict.sh build/rau_top/final.gds
) &
(
  while [ ! -f build/signoff_logs/part_signoff.done ] || [ ! -f build/signoff_logs/top_signoff.done ]; do
    sleep 30
  done
  step flat_timing scripts/flat_timing.sh --jobs 2
  step layout_measures scripts/layout_measures.sh
) &
wait

passed=$(grep -c '^ok: ' "$summary")
failed=$(grep -c '^FAILED: ' "$summary")
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
