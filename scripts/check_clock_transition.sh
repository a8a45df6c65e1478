#!/bin/bash
# inputs from the environment: CHECK_DEF, CHECK_SPEF_DIR, CHECK_MODES (pairs of mode and SDC), CHECK_OUT,
# LAYOUT_CHECK_RUN
set -u

fail() {
    echo "FAIL clock_transition: $*"
    exit 1
}

limit=0.4
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
def=${CHECK_DEF:-build/flow/results/6_final.def}
spef_dir=${CHECK_SPEF_DIR:-build/checks/parasitics}
modes=${CHECK_MODES:-func constraints/bse_func.sdc shift constraints/bse_shift.sdc}
out=${CHECK_OUT:-build/checks/clock_transition}
mkdir -p "$out" || fail "can't make $out"
rm -f "$out"/summary.txt "$out"/*.log "$out"/*.pins
[ -n "${LAYOUT_CHECK_RUN:-}" ] || fail "LAYOUT_CHECK_RUN names no layout tool"
[ -r "$def" ] || fail "the layout $def is missing"

value() {
    echo "$result" | sed -n "s/.* $1=\([^ ]*\).*/\1/p"
}

# one session for each corner and mode, since a mode's SDC can't be taken back
set -- $modes
[ $# -ge 2 ] && [ $(($# % 2)) -eq 0 ] || fail "CHECK_MODES holds no pairs of mode and SDC"
runs=0
over=0
worst=0
worst_at=""
while [ $# -ge 2 ]; do
    mode=$1
    sdc=$2
    shift 2
    [ -r "$sdc" ] || fail "the SDC $sdc of mode $mode is missing"
    for corner in $corners; do
        spef=$spef_dir/$corner.spef
        [ -r "$spef" ] || fail "the parasitics $spef are missing"
        [ "$spef" -nt "$def" ] || fail "the parasitics $spef are older than $def"
        log=$out/${mode}_$corner.log
        CHECK_DEF=$def CHECK_SPEF=$spef CHECK_SDC=$sdc CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_LIMIT=$limit \
            CHECK_PINS_OUT=$out/${mode}_$corner.pins \
            timeout 1800 $LAYOUT_CHECK_RUN scripts/clock_transition.tcl > "$log" 2>&1
        status=$?
        result=$(grep '^RESULT ' "$log" | tail -1)
        [ $status -eq 0 ] && [ -n "$result" ] || fail "$mode at $corner did not run (status $status), see $log"
        pins=$(value pins)
        slew=$(value worst)
        count=$(value over)
        pin=${result##* at=}
        [[ $pins =~ ^[0-9]+$ && $count =~ ^[0-9]+$ && $slew =~ ^[0-9.]+$ ]] || fail "can't read '$result' in $log"
        echo "$mode $corner: $pins clock-tree pins, worst $slew ns at $pin, $count over $limit ns"
        if [ "$count" -gt 0 ]; then
            awk -v limit=$limit '$1 > limit' "$out/${mode}_$corner.pins" | sort -rn | head -5 | sed 's/^/    over: /'
        fi
        over=$((over + count))
        runs=$((runs + 1))
        if awk -v a="$slew" -v b="$worst" 'BEGIN { exit !(a > b) }'; then
            worst=$slew
            worst_at="$pin in $mode at $corner"
        fi
    done
done

echo "worst_ns $worst" > "$out/summary.txt"
echo "worst_at $worst_at" >> "$out/summary.txt"
echo "runs $runs" >> "$out/summary.txt"
echo "over $over" >> "$out/summary.txt"
if [ $over -eq 0 ]; then
    echo "PASS clock_transition: worst $worst ns at $worst_at, every clock-tree pin within $limit ns in $runs corners and modes"
else
    echo "FAIL clock_transition: $over clock-tree pin readings over $limit ns in $runs corners and modes, worst $worst ns at $worst_at"
    exit 1
fi
