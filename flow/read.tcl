source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

if {[info exists ::env(FLOW_DEF)]} {
    read_def $::env(FLOW_DEF)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design bse
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
