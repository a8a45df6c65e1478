source [file join [file dirname [info script]] read.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# fixed outline
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# utilization of the netlist with its scan twins
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set outline [open $reports/floorplan_outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "sram_area_um2 %.1f" $sram_area]
puts $outline [format "core_um %.2f %.2f %.2f %.2f" {*}[lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $v}]]
puts $outline [format "die_um %.2f %.2f %.2f %.2f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
puts $outline [format "utilization_pct %.2f" $utilization]
close $outline
puts [format "floorplan: cells and SRAMs fill %.2f%% of the fixed core, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

# A netlist over the target utilization is reported by the floorplan check. The outline only fails it
# once the cells and SRAMs pass the placement density.
if {$utilization > 100.0 * $place_density} {
    puts [format "FAIL floorplan: %.2f%% of the core is over the placement density of %.0f%%" $utilization [expr {100.0 * $place_density}]]
    exit 1
}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_def $results/2_1_floorplan.def
