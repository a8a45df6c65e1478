#!/bin/bash
# inputs from the environment: SIM_RUN, which sets the engine count, CHECK_OUT, CHECK_DESIGN (design.json by
# default), whose RTL is simulated, and CHECK_REPLACE, files that
# take the place of the RTL files of the same name
set -u

fail() {
    echo "FAIL clock_gating: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/clock_gating}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN names no simulator"

design=${CHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design can't be read"
sources=""
for file in $files; do
    for replacement in ${CHECK_REPLACE:-}; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    [ -r "$file" ] || fail "$file is missing"
    sources="$sources $file"
done
for replacement in ${CHECK_REPLACE:-}; do
    [[ " $sources " == *" $replacement "* ]] || fail "$replacement replaces no RTL file"
done

views=$(echo 'source flow/settings.tcl; puts $sram_masters' | tclsh) || fail "flow/settings.tcl can't be read"
sram_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=$(ls "$sram_folder"/RM_IHPSG13_*P_core_behavioral_bm_bist*.v 2>/dev/null | tr '\n' ' ')
for master in $views; do
    [ -r "$sram_folder/$master.v" ] || fail "the SRAM model $sram_folder/$master.v is missing"
    models="$models $sram_folder/$master.v"
done

cell_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cells="-v $cell_folder/sg13g2_stdcell.v -v $cell_folder/sg13g2_udp.v"

bench="tb/clock_gating_tb.sv tb/clock_gating_probe.sv tb/clock_gating_sram_probe.sv tb/clock_gate_cell.v"
timeout 300 $SIM_RUN clock_gating_tb $bench $sources $models $cells > "$out/simulation.log" 2>&1
status=$?
grep -E '^(cycle [0-9]+: |missing |unlisted |[A-Za-z ]+ gate( of engine [0-9]+)?: |microcode SRAM of engine [0-9]+: )' \
    "$out/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) clock_gating:' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/simulation.log"
echo "$verdict"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $out/simulation.log"
[[ $verdict == PASS* ]]
