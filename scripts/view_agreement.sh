#!/usr/bin/env bash
# Slack at the partitions' pins, the top with the partition's views against flat timing
set -uo pipefail
cd "$(dirname "$0")/.."

views=build/rau_part/views
flat=
out=build/checks/sta/view_agreement
modes="func"
corners="slow fast"
# The bar: the flow repairs setup and hold at both levels with a margin of 0.05 ns or more
# (SETUP_MARGIN, HOLD_MARGIN and ECO_SETUP_MARGIN in flow/config.mk), so a view whose slack at a
# partition pin is off by at most 20 ps still leaves 30 ps of that margin for the other differences
# between the flow's timing and sign-off's, and no pin that the flow closed misses in sign-off
# through the view alone.
limit=0.020
jobs=2
top_db=build/rau_top/final.odb
top_netlist=build/rau_top/final.v
part_netlist=build/rau_part/final.v
top_parasitics=build/signoff/rau_top/parasitics
part_parasitics=build/signoff/rau_part/parasitics
session_seconds=2400

declare -A spef_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

fail() {
  echo "view_agreement: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2; shift 2 ;;
    --flat) flat=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) fail "reason=\"unknown argument $1\"" ;;
  esac
done
if ! [[ $jobs =~ ^[12]$ ]]; then
  fail "reason=\"--jobs takes 1 or 2\""
fi

# Tools and files
for tool in sta openroad timeout python3; do
  command -v $tool > /dev/null || fail "reason=\"$tool not found\""
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "reason=\"FLOW_HOME or PDK_ROOT is not set\""
inputs=("$top_db" "$top_netlist" "$part_netlist")
for mode in $modes; do
  inputs+=("constraints/rau_top/$mode.sdc")
done
for corner in $corners; do
  [ -n "${spef_corner[$corner]:-}" ] || fail "reason=\"unknown corner $corner\""
  inputs+=("$views/rau_part_$corner.lib" "$top_parasitics/${spef_corner[$corner]}.spef"
    "$part_parasitics/${spef_corner[$corner]}.spef")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "reason=\"missing input $file\""
done
mkdir -p "$out/views" "$out/flat" || fail "reason=\"cannot create $out\""
cp scripts/view_agreement.tcl "$out/session.tcl" || fail "reason=\"cannot copy scripts/view_agreement.tcl\""

# Sessions: the views in openroad from the top's database, as sign-off reads them, and flat in sta
run_session() {
  local style=$1 mode=$2 corner=$3
  local tool="openroad -exit -no_init -threads 4" base=$out/$style/${mode}_$corner
  [ $style = flat ] && tool="sta -no_init -no_splash -exit"
  AGREE_STYLE=$style AGREE_MODE=$mode AGREE_CORNER=$corner AGREE_SDC=constraints/rau_top/$mode.sdc \
    AGREE_TOP_SPEF=$top_parasitics/${spef_corner[$corner]}.spef AGREE_PART_SPEF=$part_parasitics/${spef_corner[$corner]}.spef \
    AGREE_VIEW_DIR=$views AGREE_TOP_DB=$top_db AGREE_TOP_NETLIST=$top_netlist AGREE_PART_NETLIST=$part_netlist \
    AGREE_REFERENCE=top AGREE_PINS="in_key[66]" AGREE_REPORT=$base.txt \
    timeout $session_seconds $tool "$out/session.tcl" > $base.log 2>&1
  echo $? > $base.status
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("views $mode $corner")
    if [ -z "$flat" ]; then
      sessions+=("flat $mode $corner")
    fi
  done
done
for session in "${sessions[@]}"; do
  read -r style mode corner <<< "$session"
  rm -f "$out/$style/${mode}_$corner".{txt,log,status}
done
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session $session &
done
wait
flat=${flat:-$out/flat}

for session in "${sessions[@]}"; do
  read -r style mode corner <<< "$session"
  base=$out/$style/${mode}_$corner
  if [ "$(cat $base.status 2>/dev/null)" != 0 ] || ! grep -q '^view_agreement_session style=' $base.log; then
    reason=$(grep -m1 '^view_agreement_session error:' $base.log | sed 's/^view_agreement_session error: //')
    fail "reason=\"$style $mode/$corner did not run: ${reason:-see $base.log}\""
  fi
done

# Differences, flat less the views, for each mode, corner, side and check
python3 - "$out/views" "$flat" "$limit" $modes -- $corners <<'EOF'
import sys

views, flat, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
split = sys.argv.index("--")
modes, corners = sys.argv[4:split], sys.argv[split + 1:]


def read(path):
    pins = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 9:
                sys.exit(f"view_agreement: FAIL reason=\"unparsed line in {path}: {line.strip()}\"")
            pins[(words[0], words[1])] = words[2:]
    if not pins:
        sys.exit(f"view_agreement: FAIL reason=\"{path} holds no pins\"")
    return pins


problems = []
worst = None
print(f"{'mode':8} {'corner':6} {'pin':6} {'check':6} {'count':>5} {'mean_ns':>8} {'min_ns':>8} {'max_ns':>8}  worst pin")
for mode in modes:
    for corner in corners:
        seen = read(f"{views}/{mode}_{corner}.txt")
        reference = read(f"{flat}/{mode}_{corner}.txt")
        rows = []
        for key, (direction, *sides) in seen.items():
            if key not in reference:
                problems.append(f"{mode}/{corner} {'/'.join(key)} missing in flat")
                continue
            other = reference[key][1:]
            for index, check in ((0, "setup"), (3, "hold")):
                a, b = sides[index], other[index]
                if "INF" in (a, b):
                    if a != b:
                        problems.append(f"{mode}/{corner} {'/'.join(key)} {check}: views {a}, flat {b}")
                    continue
                rows.append((direction, check, float(b) - float(a), "/".join(key), a, b))
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                group = [row for row in rows if row[0] == direction and row[1] == check]
                if not group:
                    continue
                values = [row[2] for row in group]
                top = max(group, key=lambda row: abs(row[2]))
                print(f"{mode:8} {corner:6} {direction:6} {check:6} {len(group):5d} {sum(values) / len(values):+8.4f}"
                      f" {min(values):+8.4f} {max(values):+8.4f}  {top[3]} (views {top[4]}, flat {top[5]})")
                if worst is None or abs(top[2]) > abs(worst[0]):
                    worst = (top[2], f"{mode}/{corner} {top[3]} {check}")
for problem in problems[:20]:
    print(f"  {problem}")
if worst is None:
    sys.exit("view_agreement: FAIL reason=\"no pin compared\"")
figures = f"worst_ns={worst[0]:+.4f} at=\"{worst[1]}\" limit_ns={limit}"
if problems or abs(worst[0]) > limit:
    print(f"view_agreement: FAIL {figures} problems={len(problems)}")
    sys.exit(1)
print(f"view_agreement: PASS {figures}")
EOF
