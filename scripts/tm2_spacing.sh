#!/usr/bin/env bash
# TopMetal2 spacing beside wide lines, on build/rau_top/final.gds unless a GDS is named
set -uo pipefail
start=$PWD
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
if ! "$python" -c "import klayout.db" 2>/dev/null; then
  echo "no KLayout Python module in $python"
  echo "tm2_spacing: FAIL violations=0 wide_lines=0"
  exit 1
fi

# Sample pairs of 10 um lines: 4 um apart over 60 um must fail, 6 um apart and a 40 um run pass
if [ "${1:-}" = "--samples" ]; then
  folder=build/checks/gds
  "$python" scripts/tm2_spacing.py --samples "$folder" || exit 1
  status=0
  for sample in tm2_close:1 tm2_apart:0 tm2_short:0; do
    "$python" scripts/tm2_spacing.py "$folder/${sample%:*}.gds"
    result=$?
    if [ "$result" -ne "${sample#*:}" ]; then
      echo "unexpected exit $result on ${sample%:*}.gds"
      status=1
    fi
  done
  exit $status
fi

# GDS paths are taken from where the script was called
arguments=()
for argument in "$@"; do
  case $argument in
    *.gds) arguments+=("$(cd "$start" && realpath -ms "$argument")") ;;
    *) arguments+=("$argument") ;;
  esac
done
exec "$python" scripts/tm2_spacing.py "${arguments[@]}"
