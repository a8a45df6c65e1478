source [file join [file dirname [info script]] read.tcl]

source [file join [file dirname [info script]] scan_swap.tcl]

# outline from the synthesized netlist with its scan twins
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
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width / $aspect_ratio / $row_height))}]

# the die keeps the aspect ratio, so the margin at the top and bottom follows from the one at the sides
set die_height [expr {($sites * $site_width + 2 * $core_margin_x) / $aspect_ratio}]
set core_margin_y [expr {round(($die_height - $rows * $row_height) / 2.0 / 0.42) * 0.42}]
set core_x1 [expr {$core_margin_x + $sites * $site_width}]
set core_y1 [expr {$core_margin_y + $rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]

set core [$block getCoreArea]
set die [$block getDieArea]
set outline [open $reports/floorplan_outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "sram_area_um2 %.1f" $sram_area]
puts $outline [format "core_um %.2f %.2f %.2f %.2f" {*}[lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $v}]]
puts $outline [format "die_um %.2f %.2f %.2f %.2f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $sram_area) / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
close $outline

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_def $results/2_1_floorplan.def
