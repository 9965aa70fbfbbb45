#!/usr/bin/env bash
# Antenna ratios of a GDS, counting a driver's diffusion only from the metal that reaches it
set -uo pipefail
start=$PWD
cd "$(dirname "$0")/.."

decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}
limit=200

give_up() {
  echo "$1"
  echo "antenna_strict: FAIL markers=0 worst_ratio=0"
  exit 1
}

# Sample nets, each a 0.13 um2 gate with a long Metal2 wire and one driver diffusion
if [ "${1:-}" = "--samples" ]; then
  folder=build/checks/gds
  mkdir -p "$folder"
  "$python" - "$folder" <<'EOF' || give_up "sample GDS files not written"
import sys
import klayout.db as db


def sample(path, wire_length, driver_on_metal1):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_sample")

    def draw(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    # Gate and poly contact up to Metal2
    draw(1, 0, 0, 2, 1)
    draw(5, 0.935, -0.5, 1.065, 2.8)
    draw(5, 0.75, 2.3, 1.25, 2.8)
    draw(6, 0.92, 2.47, 1.08, 2.63)
    draw(8, 0.75, 2.3, 1.25, 2.8)
    draw(19, 0.905, 2.455, 1.095, 2.645)
    draw(10, 0.75, 2.3, 1.25, 2.8)

    # Long Metal2 wire
    end = 1.0 + wire_length
    draw(10, 0.9, 2.45, end, 2.65)

    # Driver diffusion beside the gate on Metal1, or past the wire's end through Metal3 only
    if driver_on_metal1:
        draw(1, 3, 0, 4, 1)
        draw(6, 3.42, 0.42, 3.58, 0.58)
        draw(8, 0.75, 0.25, 3.75, 0.75)
        draw(8, 0.75, 0.25, 0.85, 2.8)
    else:
        draw(1, end + 5, 0, end + 6, 1)
        draw(6, end + 5.42, 0.42, end + 5.58, 0.58)
        draw(8, end + 5.25, 0.25, end + 5.75, 0.75)
        draw(19, end + 5.405, 0.405, end + 5.595, 0.595)
        draw(10, end + 5.25, 0.25, end + 5.75, 0.75)
        draw(29, end + 5.405, 0.405, end + 5.595, 0.595)
        draw(29, end - 0.095, 2.455, end + 0.095, 2.645)
        draw(10, end - 0.25, 2.3, end + 0.25, 2.8)
        draw(30, end - 0.25, 0.25, end + 5.75, 0.75)
        draw(30, end - 0.25, 0.25, end + 0.25, 2.8)
    layout.write(path)


folder = sys.argv[1]
sample(f"{folder}/antenna_m3_driver.gds", 200.0, False)
sample(f"{folder}/antenna_m1_driver.gds", 200.0, True)
sample(f"{folder}/antenna_below_limit.gds", 123.0, False)
sample(f"{folder}/antenna_above_limit.gds", 130.0, False)
EOF
  status=0
  for sample in antenna_m3_driver:1 antenna_m1_driver:0 antenna_below_limit:0 antenna_above_limit:1; do
    echo "=== ${sample%:*}.gds"
    scripts/antenna_strict.sh "$folder/${sample%:*}.gds" antenna_sample
    result=$?
    if [ "$result" -ne "${sample#*:}" ]; then
      echo "unexpected exit $result on ${sample%:*}.gds"
      status=1
    fi
  done
  exit $status
fi

gds=build/rau_top/final.gds
[ -n "${1:-}" ] && gds=$(cd "$start" && realpath -ms "$1")
top=${2:-}
[ -f "$decks/antenna.drc" ] || give_up "no antenna deck under $decks"
command -v klayout >/dev/null || give_up "no klayout"
command -v "$python" >/dev/null || give_up "no $python"
[ -f "$gds" ] || give_up "$gds: no such file"

level=$(basename "$(dirname "$(realpath "$gds")")")
out=$(realpath -m "build/checks/gds/antenna/${level}_$(basename "$gds" .gds)")
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log"

# Strict copy of the kit's deck: no net takes the diode limit, and each metal's area counts
# only while no diffusion is joined at or below that metal
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc" \
  || give_up "strict deck not written"

# A kit update could turn the edit into a silent no-op, so each edited line is counted
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
expect_once() {
  local count
  count=$(grep -cF -- "$1" "$out/strict.drc")
  [ "$count" -eq 1 ] || give_up "strict deck: '$1' found $count times, expected once"
}
expect_once "put('has_diode', 0)"
expect_once '{ "d" => diode, var => eval(layer.to_s) },'
expect_once "area(d) > 0.16 ? 0 : area(#{var}) / area"
expect_once "script_dir = '$decks'"
[ "$changed" -eq 4 ] || give_up "strict deck: $changed lines changed, expected 4"

# The deck takes its thread count from the threads variable
options=(-rd "input=$(realpath "$gds")" -rd "report=$out/antenna.lyrdb" -rd threads=4)
[ -n "$top" ] && options+=(-rd "topcell=$top")
echo "strict antenna deck on $gds, log $out/antenna.log"
time_limit=${ANTENNA_TIME_LIMIT:-90m}
timeout --kill-after=60 "$time_limit" /usr/bin/time -f "elapsed %e s, peak %M KB" \
  klayout -b -r "$out/strict.drc" "${options[@]}" > "$out/antenna.log" 2>&1
result=$?
grep -E '^elapsed' "$out/antenna.log"
[ "$result" -eq 124 ] && give_up "klayout stopped after the time limit of $time_limit"
[ "$result" -eq 0 ] || give_up "klayout exited with $result, see $out/antenna.log"
[ -s "$out/antenna.lyrdb" ] || give_up "no report $out/antenna.lyrdb"

# Markers: a gate whose cumulative metal ratio is over the deck's limit fails, and so does any
# marker of another rule
"$python" - "$out/antenna.lyrdb" "$limit" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

path, limit = sys.argv[1], float(sys.argv[2])
ratio_tags = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

try:
    root = tree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    # The last rule of the deck proves that it ran to the end
    if "Ant.i" not in categories:
        raise ValueError("report lacks category Ant.i, the deck did not finish")

    gates = {}
    others = {}
    markers = 0
    for item in root.iter("item"):
        markers += 1
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            others[category] = others.get(category, 0) + 1
            continue
        tag = ratio_tags.get(match.group(1))
        ratio = None
        for value in values:
            found = re.fullmatch(rf"\[#{tag}\] float: (\S+)", value.strip())
            if found:
                ratio = float(found.group(1))
        shape = next((value for value in values if value.startswith("polygon:")), None)
        if tag is None or ratio is None or shape is None:
            raise ValueError(f"unparsed marker in {category}: {values[:2]}")
        key = (cell, shape)
        if ratio > gates.get(key, (0.0, ""))[0]:
            gates[key] = (ratio, category)
except Exception as error:
    print(f"{path}: {type(error).__name__}: {error}")
    print("antenna_strict: FAIL markers=0 worst_ratio=0")
    sys.exit(1)

worst = max((ratio for ratio, _ in gates.values()), default=0.0)
above_limit = sum(1 for ratio, _ in gates.values() if ratio > limit)
for (cell, shape), (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:20]:
    print(f"  {ratio:9.1f} {category} {cell} {shape}")
for category, count in sorted(others.items()):
    print(f"  {count} markers {category}")

verdict = "FAIL" if above_limit or others else "PASS"
print(f"antenna_strict: {verdict} markers={markers} worst_ratio={worst:.1f} "
      f"gates_above_{limit:g}={above_limit} other_markers={sum(others.values())}")
sys.exit(1 if verdict == "FAIL" else 0)
EOF
