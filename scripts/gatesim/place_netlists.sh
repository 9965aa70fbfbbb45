#!/bin/bash
# Netlists of both placed databases into build/checks/gate/place, for runs before the final netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
command -v openroad > /dev/null || { echo "openroad not found"; exit 1; }
mkdir -p build/checks/gate/place || exit 1
for level in rau_part rau_top; do
  [ -f build/$level/place.odb ] || { echo "missing build/$level/place.odb"; exit 1; }
  DATABASE=build/$level/place.odb NETLIST=build/checks/gate/place/$level.v \
    timeout 300 openroad -exit -no_init -threads 1 scripts/gatesim/write_netlist.tcl \
    > build/checks/gate/place/$level.log 2>&1 \
    || { echo "cannot write the $level netlist (build/checks/gate/place/$level.log)"; exit 1; }
done
