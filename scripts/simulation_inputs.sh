# sourced by the simulation checks after their own fail function: sets sources, the RTL files of
# CHECK_DESIGN (design.json by default) with CHECK_REPLACE's files in place of those of the same name,
# models, the SRAM models, and cells, the standard-cell library options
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
