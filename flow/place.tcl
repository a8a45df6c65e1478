source [file join [file dirname [info script]] read.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density
write_def $results/3_1_global.def

source [file join [file dirname [info script]] scan_stitch.tcl]

# repair and legal placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# legalizing moves cells far enough to break a few slew limits again, so repair once more on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
set record [open $reports/place_wns.txt w]
puts $record "legal placement: worst slack [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"

# setup repair on ideal clocks
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $record "setup repair: worst slack [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
close $record
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area > $reports/place_area.txt

write_def $results/3_place.def
