source [file join [file dirname [info script]] read.tcl]

# supply nets
source [file join [file dirname [info script]] supply.tcl]
global_connect

source [file join [file dirname [info script]] grid.tcl]
pdngen -failed_via_report $reports/pdn_failed_vias.txt
check_power_grid -net VDD -error_file $reports/pdn_VDD_faults.txt
check_power_grid -net VSS -error_file $reports/pdn_VSS_faults.txt

write_def $results/2_2_pdn.def
