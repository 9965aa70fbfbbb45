#!/usr/bin/env bash
# Both levels from the committed sources to sign-off, with the checks of our own
#
# The top is built on the partition's early abstract while the partition routes, since only its
# ECO stages need the routed partition's views. The top's ECO rounds time the partition with the
# views of its antenna stage, so they run beside the partition's own ECO; the top's last ECO and
# final stage read the partition's final views. The partition's sign-off runs while the top
# finishes. The top's record run has only the strict antenna check beside it: one DRC rule group
# took 25 GB in one KLayout process on a layout with 14,964 markers and was killed beside other
# heavy jobs (make_signoff_6, top_signoff_9). The own checks that read both record runs come
# last. runs/make_signoff.rst gives the schedule with each branch's threads and memory.
set -uo pipefail
cd "$(dirname "$0")/.."

# make -n signoff lists the steps and the stages that each make step would run
dry_run=0
flags=${MAKEFLAGS:-}
flags=${flags%% *}
[[ $flags != -* && $flags == *n* ]] && dry_run=1
[ "${1:-}" = --dry-run ] && dry_run=1

# The thread counts are flow/config.mk's (THREADS and ROUTE_THREADS) and each sign-off run's -j is
# given below. A variable given to make signoff would reach every stage and change the layouts,
# so none is taken.
if [[ " ${MAKEFLAGS:-} " == *" -- "* ]]; then
  echo "signoff: make signoff takes no variables (${MAKEFLAGS#* -- })"
  exit 2
fi
unset MAKEFLAGS MAKEOVERRIDES MFLAGS MAKELEVEL
memory_limit_gb=40

logs=build/signoff_logs
summary=$logs/summary.txt
memory_log=$logs/memory.txt
running=$logs/running
if [ $dry_run = 0 ]; then
  mkdir -p "$logs"
  rm -rf "$running" "$memory_log"
  mkdir -p "$running"
  : > "$summary"
  threads=$(printf 'include flow/config.mk\nthreads:\n\t@echo THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS)\n' | make -s -f - threads)
  echo "signoff: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo +), started $(date -u '+%F %T'), $threads" \
    | tee -a "$summary"
  scripts/memlog.sh $$ "$memory_log" "$running" 10 &
  memlog_job=$!
fi

# Stages that a make step would run, each with its thread count, from make -n. A stage that an
# earlier step lists is left out, since make -n on an empty build lists every stage each time.
listed=""
dry_stages() {
  local stages
  stages=$("$@" -n 2>&1 | awk -v listed="$listed" '
    BEGIN { split(listed, names, "\n"); for (name in names) seen[names[name]] = 1 }
    function flush_call(note) {
      if (call != "") print "      (" call note ")"
      call = ""
    }
    /^make / {
      flush_call(": stages listed above")
      call = "make " substr($0, 6)
      call_level = call
      sub(/.*LEVEL=/, "", call_level)
      sub(/ .*/, "", call_level)
      next
    }
    /^for corner in / {
      corners = $0; sub(/^for corner in /, "", corners); sub(/; do.*/, "", corners)
      # A recipe from a define comes as one line, with the stage and its session on it
      if (!sub(/^for corner in [^;]*; do /, "")) next
    }
    /^ *echo "\[rau_[a-z]+\] / {
      stage = $0
      sub(/^[^"]*"/, "", stage)
      sub(/".*/, "", stage)
      sub(/ \$corner$/, " " corners, stage)
      if ($0 !~ /(openroad|yosys|flow\/gds\.sh)/) next
    }
    stage != "" && /(openroad|yosys|flow\/gds\.sh)/ {
      threads = "1"
      if (match($0, /-threads [0-9]+/)) threads = substr($0, RSTART + 9, RLENGTH - 9)
      if (match($0, /THREADS=[0-9]+/)) threads = substr($0, RSTART + 8, RLENGTH - 8)
      if (!(stage in seen)) {
        flush_call(index(stage, "[" call_level "]") == 1 ? "" : ": stages listed above")
        print "      " stage " (threads " threads ")"
        seen[stage] = 1
      }
      stage = ""
    }
    END { flush_call(": stages listed above") }')
  [ -n "$stages" ] && echo "$stages"
  listed+=$(echo "$stages" | sed -n 's/^ *\(\[rau_[a-z]*\] [a-z_ ]*\) (threads.*/\1/p')$'\n'
}

# One step: its log, result, times and peak memory go to the summary
step() {
  local name=$1
  shift
  local start=$SECONDS
  local began
  began=$(date -u +%H:%M:%S)
  if [ $dry_run = 1 ]; then
    local shown="$*"
    echo "    $name: $shown"
    [[ " $* " == *" make "* ]] && dry_stages "$@"
    return 0
  fi
  echo "=== $name (started $began)"
  "$@" > "$logs/$name.log" 2>&1 &
  local job=$!
  echo $job > "$running/$name.pid"
  wait $job
  local status=$?
  rm -f "$running/$name.pid"
  local memory
  memory=$(scripts/memlog.sh --peak "$memory_log" "$name" | sed -n 's/.* peak=\([0-9.]*GB\).*/\1/p')
  local result=ok
  [ $status -eq 0 ] || result=FAILED
  echo "$result: $name ($((SECONDS - start)) s, $began to $(date -u +%H:%M:%S), peak ${memory:-unsampled})" \
    | tee -a "$summary"
  [ $status -eq 0 ] || tail -n 20 "$logs/$name.log"
  grep -E '^(SIGNOFF|[a-z_]+: (PASS|FAIL))' "$logs/$name.log" | sed "s/^/$name: /" | tee -a "$summary"
  return $status
}

# A step left out because one before it failed counts as failed
skip() {
  [ $dry_run = 1 ] && return 0
  echo "FAILED: $1 (not run: $2 failed)" | tee -a "$summary"
}

# A branch runs in the background and leaves its process id in job; a dry run lists it in place
job=0
branch() {
  if [ $dry_run = 1 ]; then
    echo "  branch $1, beside the next ones"
    "$@"
    job=0
    return 0
  fi
  "$@" &
  job=$!
}
join() {
  [ $dry_run = 1 ] && { echo "  wait for $1"; return 0; }
  [ "$2" -eq 0 ] && return 1
  wait "$2"
}

# Branches, their threads (flow/config.mk: THREADS 4, ROUTE_THREADS 8) and jobs. The critical
# path runs at nice 5, the branches beside it at nice 10, so that they take the cores it leaves.
# A sign-off run exits 0 with PASS, with OPEN (every miss stands in signoff/pending) or with PARTIAL.
critical=(nice -n 5)
beside=(nice -n 10)
partition_finish() {
  step part_finish "${critical[@]}" make LEVEL=rau_part gds views
}
top_early() {
  step top_early "${beside[@]}" make LEVEL=rau_top antenna
}
partition_signoff() {
  step tm2_spacing_part scripts/tm2_spacing.sh build/rau_part/final.gds
  step part_signoff "${beside[@]}" signoff run signoff/rau_part.toml --record -j 6
  step part_shift_power "${beside[@]}" signoff run signoff/rau_part.toml -D suffix=-shift -D power_mode=shift \
    -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_part-shift -j 4
}
antenna_check() {
  step antenna_strict "${critical[@]}" scripts/antenna_strict.sh build/rau_top/final.gds
}
flat_checks() {
  step flat_timing "${critical[@]}" scripts/flat_timing.sh --jobs 2
  step layout_measures "${critical[@]}" scripts/layout_measures.sh
}
gate_checks() {
  step tm2_spacing_top scripts/tm2_spacing.sh build/rau_top/final.gds
  step scan_shift "${critical[@]}" scripts/scan_shift.sh
  step bist_gate "${critical[@]}" scripts/bist_gate.sh
}
top_shift() {
  step top_shift_power "${critical[@]}" signoff run signoff/rau_top.toml -D suffix=-shift -D power_mode=shift \
    -D workload=shift -D power_scale=1.0 --only power,ir --out build/signoff/rau_top-shift -j 2
}

# The partition up to its clock tree and early abstract, which the top's floorplan reads
[ $dry_run = 1 ] && echo "signoff steps (make -n): a branch runs beside the steps after it until its wait"
all_steps="part_route top_early part_finish top_eco tm2_spacing_part part_signoff part_shift_power top_layout supply_points top_signoff
  antenna_strict flat_timing layout_measures tm2_spacing_top scan_shift bist_gate top_shift_power"
# Every step after the named one, left out because the named one failed
skip_after() {
  local after=$1 failed=$2 name found=0
  for name in $all_steps; do
    [ $found = 1 ] && skip "$name" "$failed"
    [ "$name" = "$after" ] && found=1
  done
}
if ! step part_early "${critical[@]}" make LEVEL=rau_part abstract; then
  skip part_route part_early
  skip_after part_route part_early
else
  # The partition routes to its antenna stage, and writes timing views from that database, while
  # the top is built up to its antenna stage on the early abstract. Both makes check the
  # partition's stages up to the tree, and find them current.
  branch top_early
  top_job=$job
  step part_route "${critical[@]}" make LEVEL=rau_part antenna-views
  part_status=$?
  join top_early "$top_job"
  top_status=$?
  if [ $part_status -ne 0 ] || [ $top_status -ne 0 ]; then
    failed_step=top_early
    [ $part_status -ne 0 ] && failed_step=part_route
    skip_after top_early $failed_step
  else
    # The partition's ECO and the top's ECO rounds side by side: the top's rounds time the partition
    # with the antenna stage's views. The top's make checks the partition's stages up to its
    # antenna stage, and finds them current.
    branch partition_finish
    finish_job=$job
    step top_eco "${critical[@]}" make LEVEL=rau_top route_clean
    eco_status=$?
    join part_finish "$finish_job"
    finish_status=$?
    if [ $finish_status -ne 0 ]; then
      skip_after top_eco part_finish
    else
      # The partition's sign-off beside the top's last ECO, which reads the partition's final views
      branch partition_signoff
      signoff_job=$job
      layout_status=1
      layout_step=top_eco
      if [ $eco_status -ne 0 ]; then
        skip top_layout top_eco
      else
        layout_step=top_layout
        step top_layout "${critical[@]}" make LEVEL=rau_top gds
        layout_status=$?
      fi

      # The top's record run once the partition's sign-off is done, since its levels check reads the
      # partition's record run. Only the strict antenna check (one KLayout job, 3 GB) runs beside it.
      join partition_signoff "$signoff_job"
      # The drop check's supply points follow the final layout's taps (scripts/layout_map.py)
      if [ $layout_status -eq 0 ] || [ $dry_run = 1 ]; then
        step supply_points python3 scripts/layout_map.py sources --def build/rau_top/final.def \
          --toml signoff/rau_top.toml
        layout_status=$?
        layout_step=supply_points
      fi
      if [ $layout_status -eq 0 ] || [ $dry_run = 1 ]; then
        branch antenna_check
        tail_jobs=("antenna_check:$job")
        step top_signoff "${critical[@]}" signoff run signoff/rau_top.toml --record -j 3

        # Flat timing and the layout measures read both record runs' parasitics and netlists
        for name in flat_checks gate_checks top_shift; do
          branch $name
          tail_jobs+=("$name:$job")
        done
        for entry in "${tail_jobs[@]}"; do
          join "${entry%:*}" "${entry#*:}"
        done
      else
        if [ $layout_step = supply_points ]; then
          skip_after supply_points supply_points
        else
          skip_after top_layout $layout_step
        fi
      fi
    fi
  fi
fi
[ $dry_run = 1 ] && exit 0

# Peak memory of the whole run, against the limit
kill "$memlog_job" 2>/dev/null
wait "$memlog_job" 2>/dev/null
machine=$(scripts/memlog.sh --peak "$memory_log" machine | sed -n 's/.* peak=\([0-9.]*GB\) at=\([^ ]*\).*/\1 at \2/p')
if memory=$(scripts/memlog.sh --peak "$memory_log" --limit $memory_limit_gb); then
  echo "ok: memory (${memory#memory: }; machine in use at most ${machine:-unsampled})" | tee -a "$summary"
else
  echo "FAILED: memory (${memory#memory: }; machine in use at most ${machine:-unsampled})" | tee -a "$summary"
fi

passed=$(grep -c '^ok: ' "$summary")
failed=$(grep -c '^FAILED: ' "$summary")
echo "signoff: $passed passed, $failed failed, $((SECONDS / 60)) min" | tee -a "$summary"
[ "$failed" -eq 0 ]
