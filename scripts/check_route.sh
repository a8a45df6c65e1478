#!/bin/bash
# inputs from the environment: CHECK_DEF, CHECK_SPEF_DIR, CHECK_MODES (pairs of mode and SDC, the main mode
# first), CHECK_DRC_REPORT, CHECK_ROUTE_START (optional), CHECK_CONFIG, CHECK_PENDING, CHECK_OUT, LAYOUT_CHECK_RUN
set -u

fail() {
    echo "FAIL route: $*"
    exit 1
}

def=${CHECK_DEF:-build/flow/results/6_final.def}
spef_dir=${CHECK_SPEF_DIR:-build/checks/parasitics}
modes=${CHECK_MODES:-func constraints/bse_func.sdc shift constraints/bse_shift.sdc}
drc_report=${CHECK_DRC_REPORT:-build/flow/reports/route_drc.rpt}
config=${CHECK_CONFIG:-signoff/bse.toml}
pending=${CHECK_PENDING:-signoff/pending}
out=${CHECK_OUT:-build/checks/route}
mkdir -p "$out" || fail "can't make $out"
rm -f "$out"/*.log "$out"/*.rpt
[ -n "${LAYOUT_CHECK_RUN:-}" ] || fail "LAYOUT_CHECK_RUN names no layout tool"
[ -r "$def" ] || fail "the layout $def is missing"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
    spef=$spef_dir/$corner.spef
    [ -r "$spef" ] || fail "the parasitics $spef are missing"
    [ "$spef" -nt "$def" ] || fail "the parasitics $spef are older than $def"
done

# level of the open items
# sign-off names a level by the configuration's name, or else by its file name
[ -r "$config" ] || fail "the sign-off configuration $config is missing"
level=$(sed -n '/^\[/q; s/^name *= *"\(.*\)" *$/\1/p' "$config")
[ -n "$level" ] || level=$(basename "$config" .toml)
case $level in
    *[!A-Za-z0-9_-]*) fail "can't take the level from the name '$level' in $config" ;;
esac

# the layout items run in the session of the first mode
run_mode() {
    if [ $main -eq 1 ]; then
        CHECK_DEF=$def CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_SPEF_DIR=$spef_dir CHECK_LEVEL=$level CHECK_PENDING=$pending \
            CHECK_OUT=$out CHECK_DRC_REPORT=$drc_report timeout 3600 $LAYOUT_CHECK_RUN scripts/check_route.tcl > "$log" 2>&1
    else
        env -u CHECK_DRC_REPORT CHECK_DEF=$def CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_SPEF_DIR=$spef_dir \
            CHECK_LEVEL=$level CHECK_PENDING=$pending CHECK_OUT=$out timeout 3600 $LAYOUT_CHECK_RUN scripts/check_route.tcl > "$log" 2>&1
    fi
}

mode_complete() {
    grep -q "^ITEM DONE $mode$" "$log" && [ $status -eq 0 ]
}

source "$(dirname "$0")/mode_sessions.sh"
each_mode "$modes"

echo -n "$items" | sed 's/^ITEM //'
total=$(echo "$items" | grep -cE '^ITEM (PASS|FAIL|LISTED) ')
failed=$(echo "$items" | grep -c '^ITEM FAIL ')
listed=$(echo "$items" | grep -c '^ITEM LISTED ')
if [ "$failed" -gt 0 ]; then
    echo "FAIL route: $failed of $total items failed: $(echo "$items" | sed -n 's/^ITEM FAIL \([^:]*\):.*/\1/p' | tr '\n' ' ')"
    exit 1
elif [ "$listed" -gt 0 ]; then
    echo "PASS route: $((total - listed)) of $total items passed, $listed negative slacks listed as open items in $pending"
else
    echo "PASS route: all $total items passed"
fi
