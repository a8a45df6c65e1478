#!/bin/bash
# inputs from the environment: SIM_RUN, which sets the engine count, CHECK_OUT, CHECK_DESIGN (design.json by
# default), whose RTL is simulated, and CHECK_REPLACE, files that
# take the place of the RTL files of the same name
set -u

fail() {
    echo "FAIL reset_x: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/reset_x}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN names no simulator"

source scripts/simulation_inputs.sh

timeout 600 $SIM_RUN reset_x_tb tb/reset_x_tb.sv tb/clock_gate_cell.v $sources $models $cells \
    > "$out/simulation.log" 2>&1
status=$?
grep -E ' is unknown in ' "$out/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) reset_x:' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/simulation.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
