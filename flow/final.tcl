set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read.tcl]
routing_setup
source [file join [file dirname [info script]] supply.tcl]
global_route
set record [open $reports/route_wns.txt a]

# repair on the routed wires
# the detailed router takes a few nets round the ends of the macro rows, far longer than their global
# routes, so slew, load and timing are repaired once more on the extracted wires and the changed nets
# routed again. The new routes of the repaired nets can again run long, so a second round repairs slew
# and load alone where the extracted wires still break a limit (six pins at up to 0.885 ns in run
# lanes_r3).
set rerouted 0
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results/5_route.spef
    read_corner_parasitics $results/5_route.spef
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts $record "routed repair round $round: $over slew and load violations before it"
    if {$round > 1 && $over == 0} break
    set before [net_pins]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$round == 1} {
        repair_timing -setup -setup_margin $routed_setup_margin
        repair_timing -hold -hold_margin $routed_hold_margin

        # a hold buffer put at the driver of a long net leaves the net's slew to it, so slew and load
        # are repaired once more (hold3880 drove 510 um at 1.17 ns in run route_p)
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    } else {
        # the second round's buffers can speed a path that the first round padded, so hold is
        # repaired again (an SRAM data pin at -0.200 ns at the slow corner after the round)
        repair_timing -hold -hold_margin $routed_hold_margin
    }
    detailed_placement
    set after [net_pins]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
puts $record "routed repair: $rerouted nets routed again"

# sign-off fixes on the routed layout
# The clock sinks of eco_leaf_sinks take a buffer of their own beside them, off a leaf whose other sinks
# lie far from them, and the nets of eco_reroute_nets are routed again whole (Design plan, section Clock
# tree; the reasons stand in the settings).
set before [net_pins]
global_route -start_incremental
if {[llength $eco_leaf_sinks] > 0} {
    set x 0
    set y 0
    foreach pin $eco_leaf_sinks {
        lassign [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getLocation] px py
        set x [expr {$x + $px / [llength $eco_leaf_sinks]}]
        set y [expr {$y + $py / [llength $eco_leaf_sinks]}]
    }
    insert_buffer -load_pins $eco_leaf_sinks -buffer_cell $eco_leaf_buffer -buffer_name eco_leaf \
        -net_name eco_leaf_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement
set after [net_pins]
set fixed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && $name ni $eco_reroute_nets} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr fixed
}
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts $record "sign-off fixes: [llength $eco_leaf_sinks] clock sinks on their own buffer, $fixed nets routed again"
source [file join [file dirname [info script]] trunk_record.tcl]
check_antennas -report_file $reports/route_antennas.txt
write_def_fixed_trunk $results/5_route.def

# fill
filler_placement $fill_cells

global_connect
check_placement -verbose
write_def_fixed_trunk $results/6_final.def

# timing on extracted wires, after the final DEF is written
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_final.spef
read_corner_parasitics $results/6_final.spef
puts $record "extracted: setup [format %.3f [sta::worst_slack -max -corner slow]] tns [format %.3f [sta::total_negative_slack -max -corner slow]] hold slow [format %.3f [sta::worst_slack -min -corner slow]] hold fast [format %.3f [sta::worst_slack -min -corner fast]]"
close $record
report_checks -path_delay max -sort_by_slack -group_path_count 20 -corner slow -fields {slew cap fanout} > $reports/route_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner fast > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 -corner slow > $reports/route_endpoints_setup_slow.txt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 -corner fast > $reports/route_endpoints_setup_fast.txt
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 -corner slow > $reports/route_endpoints_hold_slow.txt
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 -corner fast > $reports/route_endpoints_hold_fast.txt
report_clock_skew > $reports/route_skew.txt
report_design_area > $reports/route_area.txt
