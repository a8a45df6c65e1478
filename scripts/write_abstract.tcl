source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

read_block_lefs
read_def $::env(VIEW_DEF)

# every layer that the block uses is closed over the whole die, so that the chip crosses it on
# TopMetal2 alone and joins the supply pins from there
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
