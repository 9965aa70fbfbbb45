#!/usr/bin/env bash
# Landing checks, counted as passed and failed steps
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
  else
    failed=$((failed + 1))
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
  fi
}

verdict() {
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1"
}

signoff_step() {
  local log=build/ci/$1.log
  shift
  signoff run "$@" >"$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  [ $status -eq 0 ] && verdict "$log.raw" >/dev/null
}

step lock signoff lock
step part_function signoff_step part_function signoff/rau_part.toml --only lock,design,bench
step top_function signoff_step top_function signoff/rau_top.toml --only lock,design,bench
step xcheck scripts/xcheck.sh
step part_place make LEVEL=rau_part place
step part_early signoff_step part_early signoff/rau_part.toml --early build/rau_part/place.odb
step part_floorplan openroad -exit -no_splash scripts/check_floorplan.tcl
step top_synth make LEVEL=rau_top synth
step top_early signoff_step top_early signoff/rau_top.toml --early build/rau_top/synth.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
