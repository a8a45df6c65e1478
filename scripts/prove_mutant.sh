#!/bin/bash
# inputs from the environment: MUTANT_CASE, a folder with change.patch and mutant.txt, CHECK_OUT, ENGINES,
# and MUTANT_RTL, the RTL folder that the change applies to (rtl, or an ECO's patched copy)
set -u

fail() {
    echo "FAIL mutant_proof: $*"
    exit 1
}

case_folder=${MUTANT_CASE:-tests/cases/mutant_decode_engine}
out=${CHECK_OUT:-build/checks/mutant_proof}
export ENGINES=${ENGINES:-4}
[ -r "$case_folder/change.patch" ] || fail "$case_folder/change.patch is missing"
[ -r "$case_folder/mutant.txt" ] || fail "$case_folder/mutant.txt is missing"
rm -rf "$out" && mkdir -p "$out/rtl" || fail "can't make $out"

# the RTL copy with the change
source_rtl=${MUTANT_RTL:-rtl}
[ -d "$source_rtl" ] || fail "$source_rtl is missing"
cp "$source_rtl"/*.sv "$out/rtl/" || fail "can't copy the RTL"
patch -s -d "$out" -p1 < "$case_folder/change.patch" || fail "the change does not apply to the RTL"
changed=""
for file in "$source_rtl"/*.sv; do
    cmp -s "$file" "$out/rtl/$(basename "$file")" || changed="$changed $(basename "$file")"
done
[ $(echo $changed | wc -w) -eq 1 ] || fail "the change must touch one RTL file, it touches:$changed"
changed=${changed# }
original="$source_rtl/$changed"
changed=rtl/$changed
[ $(diff "$original" "$out/$changed" | grep -c '^[<>]') -eq 2 ] || fail "the change must replace one line"
echo "changed line: $(diff "$original" "$out/$changed" | grep '^>' | sed 's/^> *//')"

# the netlist change that the source change stands for
# A mutant inverts one bit of a constant (bit) or ties a pin to a constant (stuck), at a cell of the
# given width or at an SRAM instance, which has no width. A module with submodules names their files
# (files), and one with SRAMs their masters (models), whose kit models join the proof. An observation
# patch in the case folder (observe), applied to both copies, masks an output at the times when the
# module's users do not read it.
export MUTANT_STUCK="" MUTANT_FILES="" MUTANT_MODELS="" MUTANT_CELL_WIDTH=""
observe=""
masters=""
while read -r key value; do
    case $key in
        cell_type) export MUTANT_CELL_TYPE=$value ;;
        cell_src) export MUTANT_CELL_SRC=$value ;;
        cell_width) export MUTANT_CELL_WIDTH=$value ;;
        port) export MUTANT_PORT=$value ;;
        bit) export MUTANT_BIT=$value ;;
        stuck) export MUTANT_STUCK=$value ;;
        files) MUTANT_FILES=$value ;;
        models) masters=$value ;;
        observe) observe=$case_folder/$value ;;
        ''|'#'*) ;;
        *) fail "$case_folder/mutant.txt: unknown key $key" ;;
    esac
done < "$case_folder/mutant.txt"
for name in MUTANT_CELL_TYPE MUTANT_CELL_SRC MUTANT_PORT; do
    [ -n "${!name:-}" ] || fail "$case_folder/mutant.txt names no ${name#MUTANT_}"
done
[ -n "${MUTANT_BIT:-}" ] || [ -n "$MUTANT_STUCK" ] || fail "$case_folder/mutant.txt names neither a bit nor a stuck value"
if [ -n "$observe" ]; then
    [ -r "$observe" ] || fail "$observe is missing"
    mkdir -p "$out/original/rtl" && cp "$original" "$out/original/rtl/" || fail "can't copy $original"
    patch -s -d "$out/original" -p1 < "$observe" || fail "the observation does not apply to the RTL"
    patch -s -d "$out" -p1 < "$observe" || fail "the observation does not apply to the changed RTL"
    original=$out/original/$changed
    echo "observed: $(diff "$source_rtl/$(basename "$changed")" "$original" | grep '^>' | sed 's/^> *//' | paste -sd ' ')"
fi
files=""
for file in $MUTANT_FILES; do
    [ -r "$source_rtl/$file" ] || fail "$source_rtl/$file is missing"
    files="$files $source_rtl/$file"
done
export MUTANT_FILES=${files# }
sram_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=""
for master in $masters; do
    ports=${master#RM_IHPSG13_}
    core=$(ls "$sram_folder/RM_IHPSG13_${ports%%_*}"_core_behavioral_bm_bist*.v 2>/dev/null | head -1)
    [ -r "$sram_folder/$master.v" ] || fail "the SRAM model $sram_folder/$master.v is missing"
    [ -n "$core" ] || fail "the SRAM core model of $master is missing"
    [[ " $models " == *" $core "* ]] || models="$models $core"
    models="$models $sram_folder/$master.v"
done
export MUTANT_MODELS=${models# }
export MUTANT_OUT=$out MUTANT_ORIGINAL=$original MUTANT_SOURCE=$out/$changed
export MUTANT_MODULE=$(basename "$changed" .sv)

# abc inside Yosys can hang where TMPDIR is long, so both steps run with /tmp
TMPDIR=/tmp timeout 600 yosys -c scripts/prove_mutant.tcl > "$out/netlists.log" 2>&1
status=$?
grep -E '^(netlist change|source change|FAIL mutant_proof)' "$out/netlists.log"
grep -q '^FAIL mutant_proof' "$out/netlists.log" && exit 1
[ $status -eq 0 ] || fail "the netlists were not written (status $status), see $out/netlists.log"
grep -q '^source change matches the netlist change' "$out/netlists.log" || fail "no verdict on the change, see $out/netlists.log"
cmp -s <(grep -E '^(input|output)' "$out/original.map") <(grep -E '^(input|output)' "$out/mutant.map") \
    || fail "the ports of the two netlists differ"

# sequential equivalence from the all-zero state, for every input sequence
start=$(date +%s)
TMPDIR=/tmp timeout 900 yosys-abc -c "dsec $out/original.aig $out/mutant.aig" > "$out/dsec.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
latches=$(grep -E '^\s+[0-9]+\s+\$_DFF_P_' "$out/original.stat" | awk '{print $1}')
if grep -q 'Networks are equivalent' "$out/dsec.log"; then
    echo "PASS mutant_proof: $MUTANT_MODULE at ENGINES=$ENGINES equal to the original with the change, $latches registers, $seconds s"
elif grep -q 'NOT EQUIVALENT' "$out/dsec.log"; then
    grep 'NOT EQUIVALENT' "$out/dsec.log"
    fail "$MUTANT_MODULE with the change differs from the original, $seconds s"
else
    fail "no answer after $seconds s (status $status), see $out/dsec.log"
fi
