source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set corner $::env(VIEW_CORNER)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS)
}
if {[info exists ::env(VIEW_LIBERTY)]} {
    write_timing_model -library_name bse_$corner -cell_name bse $::env(VIEW_LIBERTY)
}
