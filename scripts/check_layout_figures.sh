#!/bin/bash
# inputs from the environment: CHECK_DEF, CHECK_FLOORPLAN_DEF, CHECK_GDS, CHECK_SPEF_DIR, CHECK_MODES (pairs of
# mode and SDC, the main mode first), CHECK_OUT, LAYOUT_CHECK_RUN, PYTHON_EXE
set -u

fail() {
    echo "FAIL layout_figures: $*"
    exit 1
}

# skew bound of each clock at the slow corner, derived in the Project checks document
skew_limit=0.40
def=${CHECK_DEF:-build/flow/results/6_final.def}
floorplan=${CHECK_FLOORPLAN_DEF:-build/flow/results/2_1_floorplan.def}
gds=${CHECK_GDS:-build/flow/results/6_final.gds}
spef=${CHECK_SPEF_DIR:-build/checks/parasitics}/slow_1p08V_125C.spef
modes=${CHECK_MODES:-func constraints/bse_func.sdc shift constraints/bse_shift.sdc}
out=${CHECK_OUT:-build/checks/layout_figures}
mkdir -p "$out" || fail "can't make $out"
rm -f "$out"/*.log "$out"/*.sdc
[ -n "${LAYOUT_CHECK_RUN:-}" ] || fail "LAYOUT_CHECK_RUN names no layout tool"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE names no Python with KLayout"
for file in "$def" "$floorplan" "$spef"; do
    [ -r "$file" ] || fail "$file is missing"
done
[ "$spef" -nt "$def" ] || fail "the parasitics $spef are older than $def"

# the figures of the layout are read in the session of the first mode, the derate in every one
run_mode() {
    if [ $main -eq 1 ]; then
        expected=6
        CHECK_DEF=$def CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_OUT=$out CHECK_FLOORPLAN_DEF=$floorplan CHECK_SPEF=$spef \
            CHECK_SKEW_LIMIT=$skew_limit timeout 1800 $LAYOUT_CHECK_RUN scripts/layout_figures.tcl > "$log" 2>&1
    else
        expected=1
        CHECK_DEF=$def CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_OUT=$out \
            timeout 1800 $LAYOUT_CHECK_RUN scripts/layout_figures.tcl > "$log" 2>&1
    fi
}

mode_complete() {
    [ $status -eq 0 ] && [ "$(grep -c '^ITEM ' "$log")" -eq $expected ]
}

source "$(dirname "$0")/mode_sessions.sh"
each_mode "$modes"

CHECK_GDS=$gds timeout 1800 "$PYTHON_EXE" scripts/check_top_metal2.py > "$out/top_metal2.log" 2>&1
status=$?
found=$(grep -c '^ITEM ' "$out/top_metal2.log")
[ "$found" -eq 2 ] || fail "the TopMetal2 check did not run (status $status), see $out/top_metal2.log"
items="$items$(grep '^ITEM ' "$out/top_metal2.log")"

echo "$items" | sed -n 's/^ITEM //p'
failed=$(echo "$items" | grep -c '^ITEM FAIL')
total=$(echo "$items" | grep -c '^ITEM ')
if [ "$failed" -eq 0 ]; then
    echo "PASS layout_figures: all $total figures within their limits"
else
    echo "FAIL layout_figures: $failed of $total figures off, $(echo "$items" | sed -n 's/^ITEM FAIL \([^:]*\):.*/\1/p' | tr '\n' ' ')"
    exit 1
fi
