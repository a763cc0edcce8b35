#!/bin/sh
# the floorplan check must fail on a turned SRAM, a pin off its edge and an outline far too large
# for what it holds
cd "$(dirname "$0")/../../.." || exit 1
output=$(python3 scripts/check_floorplan.py --levels eoc_quadrant --only macros,pins,utilization --quadrant tests/cases/floorplan_bad/eoc_quadrant.def)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "floorplan_bad: the check passed a broken floorplan"
  exit 1
fi
echo "$output" | grep -q "^FAIL macros: .*g_region\[1\].*placed S, pins not down" || { echo "floorplan_bad: turned SRAM not reported"; exit 1; }
echo "$output" | grep -q "^FAIL pins: .*scan_out\[3\] on the left edge" || { echo "floorplan_bad: moved pin not reported"; exit 1; }
echo "$output" | grep -q "^FAIL utilization: eoc_quadrant [0-9.]*% of 1.695 mm2" || { echo "floorplan_bad: utilization not reported"; exit 1; }

# the same SRAMs in an outline cut down around two of them: far over the routability bound
crowded=$(mktemp --suffix .def)
sed 's/^DIEAREA .*/DIEAREA ( 250000 435000 ) ( 1250000 560000 ) ;/' tests/cases/floorplan_bad/eoc_quadrant.def > "$crowded"
output=$(python3 scripts/check_floorplan.py --levels eoc_quadrant --only routability --quadrant "$crowded")
status=$?
rm -f "$crowded"
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q "^FAIL routability: eoc_quadrant [0-9.]*% in" || { echo "floorplan_bad: crowded outline not reported"; exit 1; }
echo "floorplan_bad: failed as expected"
