#!/bin/sh
# the floorplan check must fail on a turned SRAM, a pin off its edge, an outline far too large for
# what it holds, spares out of reach, chained or unreported, and full rows at the top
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

# spare groups laid over the quadrant's own detailed placement, which must pass before each case
# breaks them
layout=build/eoc_quadrant/6_detail_place.def
chains=build/eoc_quadrant/reports/scan_chains.tsv
[ -f "$layout" ] && [ -f "$chains" ] || { echo "floorplan_bad: $layout and $chains are needed for the spare cases"; exit 1; }
spares=$(mktemp -d)
trap 'rm -rf "$spares"' EXIT
python3 tests/cases/floorplan_bad/spares.py "$layout" "$chains" "$spares" || exit 1
check_spares() {
  python3 scripts/check_floorplan.py --levels eoc_quadrant --only spares,grid --quadrant "$spares/$1" \
    --quadrant-spares "$spares/$2" --quadrant-chains "$3"
}
output=$(check_spares good.def good.tsv "$chains")
status=$?
echo "$output"
[ $status -eq 0 ] || { echo "floorplan_bad: the spare groups fail before any change"; exit 1; }

# the groups of a band across the quadrant cleared
output=$(check_spares sparse.def sparse.tsv "$chains")
status=$?
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q "^FAIL grid: eoc_quadrant sg13g2_[a-z0-9_]*: farthest logic cell .* [0-9]* cells beyond the 240 um reach" \
  || { echo "floorplan_bad: logic cell out of the spares' reach not reported"; exit 1; }

# a spare flip-flop at the end of chain 2
output=$(check_spares good.def good.tsv "$spares/chained.tsv")
status=$?
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q "^FAIL spares: eoc_quadrant: spares in the scan chains: spare_g000_sdfrbpq_0 in chain 2" \
  || { echo "floorplan_bad: chained spare flip-flop not reported"; exit 1; }

# a spare of the layout left out of the report
output=$(check_spares good.def unreported.tsv "$chains")
status=$?
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q "^FAIL spares: eoc_quadrant: [0-9]* spare_\* instances in the layout, 1 missing from the report, such as spare_g000_xor2_0" \
  || { echo "floorplan_bad: unreported spare not reported"; exit 1; }

# the bottom strip of release 1.2's top, packed full
output=$(python3 scripts/check_floorplan.py --levels recife_eoc --only rows --no-listed --top tests/cases/floorplan_bad/recife_eoc_bottom.def \
  --quadrant tests/cases/floorplan_bad/eoc_quadrant.def)
status=$?
echo "$output"
[ $status -ne 0 ] && echo "$output" | grep -q "^FAIL rows: recife_eoc bottom 40 um fullest stretch: ROW_[0-8] x [0-9.]* to [0-9.]* y [0-9.]*: [0-9.]*% used of" \
  || { echo "floorplan_bad: full bottom rows not reported"; exit 1; }
echo "floorplan_bad: failed as expected"
