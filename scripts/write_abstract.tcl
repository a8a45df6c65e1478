source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# every layer that the block uses is closed over the whole die, so that the chip crosses it on
# TopMetal2 alone and joins the supply pins from there
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
