source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

read_block_lefs
read_def $::env(CHECK_DEF)

# fill and decap cells have no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CHECK_NETLIST_OUT)
