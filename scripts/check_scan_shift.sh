#!/bin/bash
# inputs from the environment: CHECK_DEF or CHECK_NETLIST, CHECK_SCAN_REPORT, CHECK_OUT, LAYOUT_CHECK_RUN, SIM_GATE_RUN
set -u

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/scan_shift}
report=${CHECK_SCAN_REPORT:-build/flow/reports/scan_chains.txt}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_GATE_RUN:-}" ] || fail "SIM_GATE_RUN names no simulator"
[ -r "$report" ] || fail "the chain report $report is missing"

# chain lengths from the flow's report
lengths=$(awk 'NR > 1 && NF >= 2 { printf "+length%d=%d ", $1, $2 }' "$report")
chains=$(awk 'NR > 1 && NF >= 2' "$report" | wc -l)
[ "$chains" -eq 8 ] || fail "$report lists $chains chains, not 8"

# netlist of the final layout, without fill
netlist=${CHECK_NETLIST:-}
if [ -z "$netlist" ]; then
    def=${CHECK_DEF:-build/flow/results/6_final.def}
    [ -r "$def" ] || fail "the layout $def is missing"
    [ -n "${LAYOUT_CHECK_RUN:-}" ] || fail "LAYOUT_CHECK_RUN names no layout tool"
    netlist=$out/bse_layout.v
    rm -f "$netlist"
    CHECK_DEF=$def CHECK_NETLIST_OUT=$netlist timeout 600 $LAYOUT_CHECK_RUN scripts/write_layout_netlist.tcl \
        > "$out/netlist.log" 2>&1 || fail "the netlist could not be written from $def, see $out/netlist.log"
fi
[ -r "$netlist" ] || fail "the netlist $netlist is missing"

# cell models from the Liberty of the cells. Its state table gives the clock gate no function, so the
# testbench brings that one model.
views=$(echo 'source flow/settings.tcl; puts $cell_lib; puts $sram_masters' | tclsh) || fail "flow/settings.tcl can't be read"
liberty=$(echo "$views" | head -1)
[ -r "$liberty" ] || fail "the cell Liberty $liberty is missing"
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "no cell models from $liberty, see $out/cells.log"

sram_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=$(ls "$sram_folder"/RM_IHPSG13_*P_core_behavioral_bm_bist*.v 2>/dev/null | tr '\n' ' ')
for master in $(echo "$views" | tail -n +2); do
    [ -r "$sram_folder/$master.v" ] || fail "the SRAM model $sram_folder/$master.v is missing"
    models="$models $sram_folder/$master.v"
done

# shift through every chain
timeout 1800 $SIM_GATE_RUN scan_shift_tb tb/scan_shift_tb.sv tb/clock_gate_cell.v "$out/cells.v" "$netlist" \
    $models $lengths > "$out/simulation.log" 2>&1
status=$?
grep -E '^chain [0-9]+:' "$out/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift:' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation ended with status $status and no verdict, see $out/simulation.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
