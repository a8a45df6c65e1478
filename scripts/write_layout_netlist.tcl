source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# fill and decap cells have no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CHECK_NETLIST_OUT)
