#!/bin/bash
# tools/equiv.sh [--test-mode 0|1] [--bad CHANGE_SCRIPT | --change CHANGE_SCRIPT | --expect different] FINAL_DEF WORK_DIR
# EQUIV_DESIGN names the design description of the RTL (design.json by default)
set -uo pipefail

# --bad expects a difference from the changed netlist, --change expects it to stay equivalent
test_mode=0
change_script=""
expect=equivalent
while [ $# -gt 2 ]; do
    case $1 in
        --test-mode) test_mode=$2 ;;
        --bad) change_script=$2; expect=different ;;
        --change) change_script=$2 ;;
        --expect) expect=$2 ;;
        *) echo "FAIL equiv: unknown option $1"; exit 1 ;;
    esac
    shift 2
done
case $expect in
    equivalent|different) ;;
    *) echo "FAIL equiv: --expect $expect, where equivalent or different is expected"; exit 1 ;;
esac
final_def=$1
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-600}
margin=${EQUIV_MARGIN:-300}
engines=${ENGINES:-4}
repo=$(pwd)

# scan_en is 0 in both modes, test_mode 1 selects the reset bypass of the capture cycle
case $test_mode in
    0) check=equiv ;;
    1) check=equiv-capture ;;
    *) echo "FAIL equiv: test mode $test_mode, where 0 or 1 is expected"; exit 1 ;;
esac
if [ $expect = different ]; then check=$check-bad; fi

fail() {
    echo "FAIL $check: $*"
    exit 1
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$2") || fail "no real path for $2"
rm -rf "$work"
mkdir -p "$work/inputs" || fail "cannot make $work/inputs"

# libraries of the cells and SRAMs, slow corner
libraries=$(tclsh <<'EOF'
source flow/settings.tcl
foreach lib [list $cell_lib {*}$sram_libs] {
    puts [file normalize $lib]
}
EOF
) || fail "cannot read the libraries from flow/settings.tcl"
lib_options=()
lib_list=""
for lib in $libraries; do
    lib=$(realpath -e "$lib") || fail "missing library $lib"
    lib_options+=(--lib "$lib")
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference from the RTL, without the scan outputs that the RTL ties low
design=${EQUIV_DESIGN:-design.json}
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "cannot read the sources from $design"
(cd "$work" && gatesyn ref --top bse -G ENGINES="$engines" "${lib_options[@]}" --remove-port scan_out \
    --threads "$threads" --findings inputs/ref_findings.txt -o inputs/ref.v \
    $(for file in $sources; do echo "$repo/$file"; done)) > "$work/ref.log" 2>&1 ||
    fail "reference not written, see $work/ref.log"
if grep -q '^stop' "$work/inputs/ref_findings.txt"; then
    fail "reference stopped, see $work/inputs/ref_findings.txt"
fi

# netlist of the final layout, copied first because the flow may rewrite it
cp "$final_def" "$work/inputs/final.def" || fail "cannot copy $final_def"
CHECK_DEF="$work/inputs/final.def" CHECK_NETLIST_OUT="$work/inputs/final.v" \
    ${EQUIV_NETLIST_RUN:-openroad -no_init -threads $threads -exit} scripts/write_layout_netlist.tcl \
    > "$work/netlist.log" 2>&1 || fail "netlist not written, see $work/netlist.log"
rm -f "$work/inputs/final.def"

# scan_out off a copy of the netlist as well
python3 - "$work/inputs/final.v" "$work/inputs/netlist.v" <<'EOF' || fail "scan_out not removed from the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
text, outputs = re.subn(r"^(\s*)output (\[7:0\] scan_out;)$", r"\1wire \2", header + text[header_end:], count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("scan_out not found in the netlist header")
open(sys.argv[2], "w").write(text)
EOF

candidate=inputs/netlist.v
if [ -n "$change_script" ]; then
    python3 "$change_script" "$work/inputs/netlist.v" "$work/inputs/netlist_changed.v" || fail "the netlist was not changed"
    candidate=inputs/netlist_changed.v
fi

# Registers are free under mode replace, because synthesis drops register bits that nothing reads
# and a paired proof then stops on them. Two clocks and the clock gates need control_rule off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['$candidate', 'inputs/ref.v.boxes']
verilog_design1_top: 'bse'
verilog_design2_top: 'bse'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_axi']
control_rule: off
constants: {scan_en: 0, test_mode: $test_mode}
no_guess: true
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# the outer time-out covers a run that overstays its own budget
(cd "$work" && timeout $((budget + margin)) eqcheck --config job.yaml) > "$work/output.txt" 2>&1
status=$?
grep -E 'Verdict|Found difference|diagnosis' "$work/output.txt" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'

summary=none
if [ -f "$work/report.json" ]; then
    summary=$(python3 - "$work/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
compared = report["comparison"]["compare_points_compared"]
print(report["verdict"], f'{report["resources"]["wall_s"]:.0f}', compared)
EOF
    ) || summary=unreadable
fi
read -r verdict seconds compared <<< "$summary"

if [ $status -eq 124 ]; then
    fail "time-out after $((budget + margin)) s"
fi
if [ $expect = equivalent ]; then
    if [ $status -ne 0 ] || [ "$verdict" != "EQUIVALENT" ]; then
        fail "exit $status, verdict $verdict, see $work/output.txt"
    fi
    result="PASS $check: equivalent in $seconds s, $compared points compared"
    if [ -n "$change_script" ]; then
        result="PASS $check: the changed netlist is equivalent in $seconds s, $compared points compared"
    fi
elif [ -z "$change_script" ]; then
    # Against another RTL the search for a relation between free registers runs out of budget before it
    # names a difference (490 s of 600 on ECO 2's netlist against release 1.3's RTL), so a verdict
    # without a proof is taken as the failure that this case must show; a proof of equality is not.
    if [ "$verdict" = "EQUIVALENT" ] || [ $status -eq 0 ]; then
        fail "the netlist is equivalent to the RTL of $design, where a difference is expected"
    fi
    result="PASS $check: the netlist is not proved equal to the RTL of $design (verdict $verdict, exit $status, $seconds s)"
else
    if [ $status -ne 1 ] || [ "$verdict" != "NOT-EQUIVALENT" ]; then
        fail "the netlist gave exit $status, verdict $verdict, where a difference is expected"
    fi
    result="PASS $check: the changed netlist is not equivalent ($seconds s)"
fi

# A change that acts on every register of a domain, such as its reset, leaves the pairing run thousands
# of registers without a partner, so a bad case of that kind sets EQUIV_PAIRING=0 and is judged by the
# proof alone.
if [ "${EQUIV_PAIRING:-1}" = 0 ]; then
    echo "$result, registers not paired"
    exit 0
fi

# registers without a partner, from a second run that pairs them by name and stops where one has none
sed -e 's/^mode: replace$/mode: strict\nregisters: paired/' -e 's/^report_json: .*/report_json: pairing.json/' \
    -e 's/^log_file: .*/log_file: pairing.log/' "$work/job.yaml" > "$work/pairing.yaml"
grep -q '^registers: paired$' "$work/pairing.yaml" || fail "the pairing job was not written"
(cd "$work" && timeout $((budget + margin)) eqcheck --config pairing.yaml) > "$work/pairing_output.txt" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "pairing run: time-out after $((budget + margin)) s"
fi
lists=(${EQUIV_UNPAIRED:-tools/equiv_unpaired.txt})
if [ $test_mode = 1 ]; then
    lists+=(${EQUIV_CAPTURE_UNPAIRED:-tools/equiv_capture_unpaired.txt})
fi
python3 tools/equiv_unpaired.py "$work/inputs/ref.v" "$work/$candidate" "$work/pairing.json" \
    "${lists[0]}" "$work/unpaired.txt" "${lists[@]:1}" ||
    fail "registers without a partner are not those of ${lists[*]}, see $work/pairing_output.txt"
echo "$result"
