#!/bin/bash
# inputs from the environment: SIM_BENCH_RUN, CHECK_OUT, CHECK_DESIGN (design.json by default), whose RTL
# and bench runs are simulated, CHECK_RUNS, bench runs that replace the design's, CHECK_NAME, the check's name
# in its verdict, and CHECK_REPLACE, files that take the place of the RTL files of the same name
set -u
check=${CHECK_NAME:-assertions}

fail() {
    echo "FAIL $check: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/assertions}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_BENCH_RUN:-}" ] || fail "SIM_BENCH_RUN names no simulator"

source scripts/simulation_inputs.sh
design=${CHECK_DESIGN:-design.json}
read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$design" "$1" \
        || fail "$design can't be read"
}
bench=$(read_design 'd["bench"]["files"]')
includes=$(read_design 'd["bench"]["inc"]')
runs=${CHECK_RUNS:-$(read_design 'd["bench"]["plusargs"]')}
[ -n "$runs" ] || fail "$design names no bench run"
for file in $bench; do
    [ -r "$file" ] || fail "$file is missing"
done
options=""
for folder in $includes; do
    options="$options -I$folder"
done

# every bench run with the RTL's assertions evaluated in four states
failed=""
for run in $runs; do
    name=${run#+test=}
    log=$out/$name.log
    timeout 600 $SIM_BENCH_RUN bse_tb $options $bench $sources tb/clock_gate_cell.v $models $cells $run +period_ns=7.8125 \
        > "$log" 2>&1
    status=$?
    asserts=$(grep -cE 'assertion failed|Assertion failed' "$log")
    first=$(grep -m1 -E 'assertion failed|Assertion failed' "$log")
    if [ $status -ne 0 ] || [ "$asserts" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        echo "$name: status $status, $asserts failed assertions, ${first:-no failed assertion}, see $log"
        failed="$failed $name"
    else
        echo "$name: passed, no assertion failed"
    fi
done
[ -z "$failed" ] || fail "bench runs with a failed assertion or no pass:$failed"
echo "PASS $check: every bench run passed with the RTL assertions on"
