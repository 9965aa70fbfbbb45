#!/usr/bin/env bash
# Sign-off of both levels in every mode, and the checks of our own beside it
#
# The layouts are built first, one after the other. Then the partition's sign-off with its
# shift-power variant runs beside the checks of our own that read the layouts; then the top's
# sign-off alone, with two jobs, since a flat rule group of its DRC deck needs 20 to 25 GB and
# with three jobs alone the machine's 47 GB ran out (runs/first_signoff.rst, make_signoff_6,
# top_signoff_9); then its shift-power variant beside flat timing and the
# layout measures, which read both main runs' parasitics. Both full runs write their figures to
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

# Sign-off, functional power and IR, then the shift variant for the shift drop. The top's run
# goes alone: beside the partition's run and the strict antenna check, its DRC (a KLayout process
# of 25 GB) ran the machine's 47 GB out and was killed (make_signoff_6). Flat timing and the
# layout measures read the parasitics and netlists that the two main runs write, so they come last
# (a run empties its folder first).
(
  step part_signoff signoff_run signoff/rau_part.toml --record -j 6
  step part_shift_power signoff_run signoff/rau_part.toml -D suffix=-shift -D power_mode=shift \
    -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_part-shift -j 4
) &
# Checks of our own on the final layouts
(
  step scan_shift scripts/scan_shift.sh
  step bist_gate scripts/bist_gate.sh
  step tm2_spacing_part scripts/tm2_spacing.sh build/rau_part/final.gds
  step tm2_spacing_top scripts/tm2_spacing.sh build/rau_top/final.gds
  step antenna_strict scripts/antenna_strict.sh build/rau_top/final.gds
) &
wait

step top_signoff signoff_run signoff/rau_top.toml --record -j 2
step top_shift_power signoff_run signoff/rau_top.toml -D suffix=-shift -D power_mode=shift \
  -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_top-shift -j 3 &
step flat_timing scripts/flat_timing.sh --jobs 2
step layout_measures scripts/layout_measures.sh
wait

passed=$(grep -c '^ok: ' "$summary")
failed=$(grep -c '^FAILED: ' "$summary")
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
