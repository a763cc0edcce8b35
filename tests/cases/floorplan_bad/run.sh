#!/bin/sh
# the floorplan check must fail on a turned SRAM and a pin off its edge
cd "$(dirname "$0")/../../.." || exit 1
output=$(python3 scripts/check_floorplan.py --levels eoc_quadrant --only macros,pins --quadrant tests/cases/floorplan_bad/eoc_quadrant.def)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "floorplan_bad: the check passed a broken floorplan"
  exit 1
fi
echo "$output" | grep -q "^FAIL macros: .*g_region\[1\].*placed S, pins not down" || { echo "floorplan_bad: turned SRAM not reported"; exit 1; }
echo "$output" | grep -q "^FAIL pins: .*scan_out\[3\] on the left edge" || { echo "floorplan_bad: moved pin not reported"; exit 1; }
echo "floorplan_bad: failed as expected"
