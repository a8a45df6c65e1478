#!/bin/bash
# inputs from the environment: SIM_RUN, which sets the engine count, CHECK_OUT, CHECK_DESIGN (design.json by
# default), whose RTL is simulated, CHECK_REPLACE, files that take the place of the RTL files of the same
# name, and CHECK_PLUSARGS, given to the simulation
set -u

fail() {
    echo "FAIL clock_gating: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/clock_gating}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN names no simulator"

source scripts/simulation_inputs.sh

bench="tb/clock_gating_tb.sv tb/clock_gating_probe.sv tb/clock_gating_sram_probe.sv tb/clock_gate_cell.v"
timeout 300 $SIM_RUN clock_gating_tb $bench $sources $models $cells ${CHECK_PLUSARGS:-} > "$out/simulation.log" 2>&1
status=$?
grep -E '^(cycle [0-9]+: |missing |unlisted |[A-Za-z ]+ gate( of engine [0-9]+)?: |microcode SRAM of engine [0-9]+: )' \
    "$out/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) clock_gating:' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/simulation.log"
echo "$verdict"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $out/simulation.log"
[[ $verdict == PASS* ]]
