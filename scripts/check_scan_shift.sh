#!/bin/bash
# inputs from the environment: CHECK_DEF or CHECK_NETLIST, CHECK_SCAN_CHAINS, CHECK_OUT, LAYOUT_CHECK_RUN, SIM_GATE_RUN
set -u

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

out=${CHECK_OUT:-build/checks/scan_shift}
definition=${CHECK_SCAN_CHAINS:-build/flow/handoff/bse_scan_chains.txt}
mkdir -p "$out" || fail "can't make $out"
[ -n "${SIM_GATE_RUN:-}" ] || fail "SIM_GATE_RUN names no simulator"
[ -r "$definition" ] || fail "the chain definition $definition is missing"

# the chain definition as constants and cell probes of the testbench
include=$out/scan_chains.svh
rm -f "$include"
awk -v chains=8 -v source="$definition" -v include="$include" '
function bad(text) {
    printf "line %d of %s: %s\n", NR, source, text
    failed = 1
    exit 1
}
function flag(text) {
    if (text != "0" && text != "1") bad("\"" text "\" is neither 0 nor 1")
    return text
}
function port_index(text, prefix,    digits) {
    if (index(text, prefix "[") != 1 || substr(text, length(text)) != "]") bad("\"" text "\" is not a port of " prefix)
    digits = substr(text, length(prefix) + 2, length(text) - length(prefix) - 2)
    if (digits !~ /^[0-9]+$/ || digits + 0 >= chains) bad("\"" text "\" is not a port of " prefix)
    return digits + 0
}
function clock_flag(text) {
    if (text == "clk_axi") return 1
    if (text == "clk_core") return 0
    bad("\"" text "\" is not a clock port")
}
function reference(name) {
    if (name ~ /^[A-Za-z_][A-Za-z0-9_$]*$/) return name
    return "\\" name " "
}
function chain_of(text) {
    if (!(text in length_of)) bad("chain \"" text "\" is not declared before it")
    return text
}
function join_list(array, count,    text, i) {
    text = ""
    for (i = 0; i < count; i++) text = text (i ? "," : "") ((i % 16) ? " " : "\n    ") array[i]
    return text
}
BEGIN { cells = 0; latches = 0; declared = 0; given = 0 }
/^[ \t]*(#|$)/ { next }
$1 == "design" && NF == 2 {
    if ($2 != "bse") bad("the design is \"" $2 "\", not bse")
    next
}
$1 == "shift" && NF == 3 {
    if ($2 != "scan_en" && $2 != "test_mode") bad("\"" $2 "\" has no shift value in the testbench")
    shift[$2] = flag($3)
    next
}
$1 == "chain" && NF == 6 {
    if ($2 !~ /^[0-9]+$/ || $2 + 0 >= chains) bad("\"" $2 "\" is not a chain number")
    if ($2 in length_of) bad("chain " $2 " is declared twice")
    if ($5 !~ /^[0-9]+$/) bad("\"" $5 "\" is not a length")
    chain_in[$2] = port_index($3, "scan_in")
    chain_out[$2] = port_index($4, "scan_out")
    if (chain_in[$2] in input_used) bad($3 " feeds two chains")
    if (chain_out[$2] in output_used) bad($4 " ends two chains")
    input_used[chain_in[$2]] = 1
    output_used[chain_out[$2]] = 1
    length_of[$2] = $5 + 0
    chain_inverted[$2] = flag($6)
    count[$2] = 0
    declared++
    next
}
$1 == "cell" && NF == 6 {
    chain = chain_of($2)
    if ($3 != count[chain] + 1) bad("cell " $6 " is at position " $3 " where " count[chain] + 1 " is next")
    if ($6 in seen) bad("cell " $6 " is listed twice")
    seen[$6] = 1
    cell_chain[cells] = chain
    cell_position[cells] = $3
    cell_previous[cells] = count[chain] ? last[chain] : -1
    cell_axi[cells] = clock_flag($4)
    cell_inverted[cells] = flag($5)
    cell_name[cells] = "\"" $6 "\""
    probes = probes sprintf("assign cell_state[%d] = dut.%s.Q;\n", cells, reference($6))
    last[chain] = cells
    count[chain]++
    cells++
    next
}
$1 == "lockup" && NF == 6 {
    chain = chain_of($2)
    if ($3 != count[chain] || $3 == 0) bad("latch " $6 " follows cell " $3 " where the last cell listed is " count[chain])
    if ($6 in seen) bad("latch " $6 " is listed twice")
    seen[$6] = 1
    latch_chain[latches] = chain
    latch_position[latches] = $3
    latch_previous[latches] = last[chain]
    latch_axi[latches] = clock_flag($4)
    latch_inverted[latches] = flag($5)
    latch_name[latches] = "\"" $6 "\""
    probes = probes sprintf("assign latch_state[%d] = dut.%s.Q;\n", latches, reference($6))
    latches++
    next
}
{ bad("unparsed: " $0) }
END {
    if (failed) exit 1
    if (declared != chains) { printf "%s declares %d chains, not %d\n", source, declared, chains; exit 1 }
    for (port in shift) given++
    if (given != 2) { printf "%s gives the shift values of %d of scan_en and test_mode\n", source, given; exit 1 }
    for (chain = 0; chain < chains; chain++) {
        if (count[chain] != length_of[chain] || count[chain] == 0) {
            printf "chain %d of %s has length %d and lists %d cells\n", chain, source, length_of[chain], count[chain]
            exit 1
        }
        chain_in_list[chain] = chain_in[chain]
        chain_out_list[chain] = chain_out[chain]
        chain_length_list[chain] = length_of[chain]
        chain_inverted_list[chain] = chain_inverted[chain]
    }
    # one unused slot keeps the latch arrays legal where the chains have no latch
    slots = latches ? latches : 1
    if (!latches) {
        latch_chain[0] = 0; latch_position[0] = 1; latch_previous[0] = 0; latch_axi[0] = 0; latch_inverted[0] = 0
        latch_name[0] = "\"\""
        probes = probes "assign latch_state[0] = 1'\''b0;\n"
    }
    printf "// generated by scripts/check_scan_shift.sh from %s\n", source > include
    printf "localparam bit SHIFT_SCAN_EN = 1'\''b%d;\n", shift["scan_en"] > include
    printf "localparam bit SHIFT_TEST_MODE = 1'\''b%d;\n", shift["test_mode"] > include
    printf "localparam int CELLS = %d;\n", cells > include
    printf "localparam int LATCHES = %d;\n", latches > include
    printf "localparam int LATCH_SLOTS = %d;\n", slots > include
    printf "localparam int CHAIN_IN [CHAINS] = '\''{%s};\n", join_list(chain_in_list, chains) > include
    printf "localparam int CHAIN_OUT [CHAINS] = '\''{%s};\n", join_list(chain_out_list, chains) > include
    printf "localparam int CHAIN_LENGTH [CHAINS] = '\''{%s};\n", join_list(chain_length_list, chains) > include
    printf "localparam bit CHAIN_INVERTED [CHAINS] = '\''{%s};\n", join_list(chain_inverted_list, chains) > include
    printf "localparam int CELL_CHAIN [CELLS] = '\''{%s};\n", join_list(cell_chain, cells) > include
    printf "localparam int CELL_POSITION [CELLS] = '\''{%s};\n", join_list(cell_position, cells) > include
    printf "localparam int CELL_PREVIOUS [CELLS] = '\''{%s};\n", join_list(cell_previous, cells) > include
    printf "localparam bit CELL_ON_AXI [CELLS] = '\''{%s};\n", join_list(cell_axi, cells) > include
    printf "localparam bit CELL_INVERTED [CELLS] = '\''{%s};\n", join_list(cell_inverted, cells) > include
    printf "localparam string CELL_NAME [CELLS] = '\''{%s};\n", join_list(cell_name, cells) > include
    printf "localparam int LATCH_CHAIN [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_chain, slots) > include
    printf "localparam int LATCH_POSITION [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_position, slots) > include
    printf "localparam int LATCH_PREVIOUS [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_previous, slots) > include
    printf "localparam bit LATCH_ON_AXI [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_axi, slots) > include
    printf "localparam bit LATCH_INVERTED [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_inverted, slots) > include
    printf "localparam string LATCH_NAME [LATCH_SLOTS] = '\''{%s};\n", join_list(latch_name, slots) > include
    printf "wire [CELLS-1:0] cell_state;\nwire [LATCH_SLOTS-1:0] latch_state;\n%s", probes > include
    printf "%s: %d chains, %d cells, %d lockup %s\n", source, chains, cells, latches, latches == 1 ? "latch" : "latches"
}
' "$definition" > "$out/definition.log" 2>&1
status=$?
cat "$out/definition.log"
[ $status -eq 0 ] && [ -s "$include" ] || fail "the chain definition $definition can't be read"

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
timeout 3600 $SIM_GATE_RUN scan_shift_tb +incdir+"$out" tb/scan_shift_tb.sv tb/clock_gate_cell.v "$out/cells.v" "$netlist" \
    $models > "$out/simulation.log" 2>&1
status=$?
grep -E '^chain [0-9]+:' "$out/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift:' "$out/simulation.log" | tail -1)
if [ -z "$verdict" ]; then
    grep -iE 'error' "$out/simulation.log" | head -5
    fail "the simulation ended with status $status and no verdict, see $out/simulation.log"
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
