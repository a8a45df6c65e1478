set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read.tcl]
routing_setup

# global route
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
set record [open $reports/route_wns.txt w]
puts $record "global route: setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts $record "repair: setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/route_antennas_global.txt

# decoupling capacitance
# decap cells go in ahead of the detailed route, so that the router keeps its wires clear of their
# Metal1. Placed beside routed wires they broke the kit's rule M1.b.
source [file join [file dirname [info script]] supply.tcl]
source [file join [file dirname [info script]] decap.tcl]
write_def $results/5_1_global.def

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
close $record

# trunk pieces off the rule
source [file join [file dirname [info script]] trunk_repair.tcl]
repair_trunk $reports/route_trunk_repair.txt $reports/route_drc.rpt
write_def_fixed_trunk $results/5_2_detail.def

