#!/usr/bin/env bash
# Memory of a process tree and of its running steps, sampled until the tree's root ends
#
#   scripts/memlog.sh ROOT_PID LOG STEP_FOLDER [SECONDS]    log a sample every SECONDS (10)
#   scripts/memlog.sh --peak LOG [STEP] [--limit GB]        peak of the tree, or of one step
#
# A step is running while STEP_FOLDER holds NAME.pid with the process id of its command. Each
# sample line reads: time, own=MB (the whole tree), machine=MB (in use on the machine, other
# users' runs included), then NAME=MB for each running step. Memory is the resident set summed
# over a subtree, so pages that processes share count more than once and the figure errs high.
set -uo pipefail

# Peak of the log
if [ "${1:-}" = --peak ]; then
  log=${2:-}
  step=own
  limit=
  shift 2
  while [ $# -gt 0 ]; do
    case "$1" in
      --limit) limit=${2:-}; shift ;;
      *) step=$1 ;;
    esac
    shift
  done
  if [ ! -s "$log" ]; then
    echo "memory: FAIL no samples in $log"
    exit 1
  fi
  if [ -n "$limit" ] && ! [[ $limit =~ ^[0-9]+([.][0-9]+)?$ ]]; then
    echo "memory: FAIL limit '$limit' is not a number of GB"
    exit 1
  fi
  awk -v step="$step" -v limit="$limit" '
    {
      for (field = 2; field <= NF; field++) {
        split($field, pair, "=")
        if (pair[1] == step && (pair[2] + 0 > peak || !found)) {
          peak = pair[2] + 0
          when = $1
          found = 1
        }
      }
      samples++
    }
    END {
      if (!found) {
        printf "memory: FAIL no sample of %s among %d\n", step, samples
        exit 1
      }
      verdict = (limit == "") ? "" : (peak / 1024 > limit ? "FAIL " : "PASS ")
      printf "memory: %s%s peak=%.1fGB at=%s samples=%d%s\n", verdict, step, peak / 1024, when, samples,
        (limit == "") ? "" : sprintf(" limit=%sGB", limit)
      exit (verdict == "FAIL ")
    }' "$log"
  exit
fi

root=${1:-}
log=${2:-}
steps=${3:-}
interval=${4:-10}
if ! [[ $root =~ ^[0-9]+$ ]] || [ -z "$log" ] || [ ! -d "$steps" ]; then
  echo "usage: scripts/memlog.sh ROOT_PID LOG STEP_FOLDER [SECONDS]" >&2
  exit 2
fi

while kill -0 "$root" 2>/dev/null; do
  machine=$(awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { free = $2 } END { print int((total - free) / 1024) }' /proc/meminfo)
  running=$(for file in "$steps"/*.pid; do [ -f "$file" ] && echo "$(basename "$file" .pid)=$(cat "$file")"; done)
  ps -e -o pid=,ppid=,rss= | awk -v root="$root" -v machine="$machine" -v running="$running" -v now="$(date -u +%FT%T)" '
    { parent[$1] = $2; rss[$1] = $3 }
    # Sum of a subtree, each process found by walking up from it
    function subtree(top,    pid, node, total, depth) {
      total = 0
      for (pid in rss) {
        node = pid
        for (depth = 0; depth < 64 && node != "" && node != 0 && node != top; depth++) {
          node = parent[node]
        }
        if (node == top) {
          total += rss[pid]
        }
      }
      return int(total / 1024)
    }
    END {
      line = now " own=" subtree(root) " machine=" machine
      count = split(running, entries, "\n")
      for (item = 1; item <= count; item++) {
        if (split(entries[item], pair, "=") == 2 && (pair[2] in rss)) {
          line = line " " pair[1] "=" subtree(pair[2])
        }
      }
      print line
    }' >> "$log"
  sleep "$interval"
done
