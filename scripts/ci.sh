#!/usr/bin/env bash
# CI checks, counted as passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok: $name"
    grep -E '^(figures:|SIGNOFF|check_floorplan)' "build/ci/$name.log" || true
  else
    failed=$((failed + 1))
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# A sign-off step passes on exit 0 with a verdict line of PASS, OPEN or PARTIAL
signoff_step() {
  signoff run "$@" -j 8 || return 1
}

step lock signoff lock
step top_function signoff_step signoff/rau_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step part_function signoff_step signoff/rau_part.toml --only lock,design,bench,mutants --out build/signoff/ci_part_function
step xcheck scripts/xcheck.sh
step completion_monitor scripts/gatesim/bench.sh rtl
step part_place make LEVEL=rau_part place
step part_early signoff_step signoff/rau_part.toml --early build/rau_part/place.odb
step part_floorplan env LEVEL=rau_part openroad -no_init -exit scripts/check_floorplan.tcl
step top_synth make LEVEL=rau_top synth
step top_early signoff_step signoff/rau_top.toml --early build/rau_top/synth.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
