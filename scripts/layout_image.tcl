source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] corner_views.tcl]

read_block_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# decap and fill cells
# the viewer draws cells this small only when they are highlighted, and no highlight colour is neutral.
# Each run of abutting decap and fill cells in a row becomes one grey box on TopMetal1, whose supply
# straps are not drawn, in a net made for the picture alone. Whole runs are needed because the viewer skips
# shapes narrower than a pixel.
set spans {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set runs {}
dict for {y row} $spans {
    set run {}
    foreach span [lsort -integer -index 0 $row] {
        lassign $span left right top
        if {[llength $run] && $left == [lindex $run 2]} {
            lset run 2 $right
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $left $y $right $top]
        }
    }
    lappend runs $run
}
set spacer_net [odb::dbNet_create $block image_spacers]
$spacer_net setSpecial
set spacer_wire [odb::dbSWire_create $spacer_net ROUTED]
set spacer_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach run $runs {
    odb::dbSBox_create $spacer_wire $spacer_layer {*}$run STRIPE
}

# spare cell groups
# each group becomes an orange square of 40 um, or its own box if larger, on TopMetal2 in a net made for
# the picture alone, so that a group of one row still shows at the picture's scale
set groups_box {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {![dict exists $groups_box $group]} {
        dict set groups_box $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [dict get $groups_box $group] x0 y0 x1 y1
        dict set groups_box $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
# groups whose spares a metal-only change uses are drawn in white on Metal3, which no drawn net uses
set used_groups {}
if {[info exists ::env(IMAGE_SPARE_MAPPING)] && $::env(IMAGE_SPARE_MAPPING) ne ""} {
    set channel [open $::env(IMAGE_SPARE_MAPPING)]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        dict set used_groups [lindex [split $line \t] 2] 1
    }
    close $channel
}
set marker_net [odb::dbNet_create $block image_spares]
$marker_net setSpecial
set marker_wire [odb::dbSWire_create $marker_net ROUTED]
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
set used_layer [[ord::get_db_tech] findLayer Metal3]
set half [ord::microns_to_dbu 20.0]
set marker_bin [ord::microns_to_dbu 50.0]
set marker_boxes {}
dict for {group box} $groups_box {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set marker [list [expr {min($x0, $x - $half)}] [expr {min($y0, $y - $half)}] [expr {max($x1, $x + $half)}] [expr {max($y1, $y + $half)}]]
    odb::dbSBox_create $marker_wire [expr {[dict exists $used_groups $group] ? $used_layer : $marker_layer}] {*}$marker STRIPE
    lassign $marker x0 y0 x1 y1
    for {set column [expr {$x0 / $marker_bin}]} {$column <= $x1 / $marker_bin} {incr column} {
        for {set row [expr {$y0 / $marker_bin}]} {$row <= $y1 / $marker_bin} {incr row} {
            dict lappend marker_boxes $column,$row $marker
        }
    }
}

# cells under a marker stay undrawn, since the highlight of a cell covers the layers
proc under_marker {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$x / $::marker_bin}],[expr {$y / $::marker_bin}]
    if {![dict exists $::marker_boxes $key]} { return 0 }
    foreach marker [dict get $::marker_boxes $key] {
        lassign $marker x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# cells by unit, SRAMs, decap and fill, spares, and the clock trunk
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/Metal4" color white
gui::set_display_controls "Layers/Metal5" color white
gui::set_display_controls "Layers/TopMetal1" color "#808080"
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" color "#ff8c00"
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal3" color "#ffffff"
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false

# only focused nets are drawn: the trunk, which carries the clock_trunk rule, and the spacer boxes
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        gui::focus_net $net
    }
}
gui::focus_net $spacer_net
gui::focus_net $marker_net

# the database keeps the escapes of the flat names, so one character stands for each of them
set groups {
    0 gen_engine??0??.*
    1 gen_engine??1??.*
    2 gen_engine??2??.*
    3 gen_engine??3??.*
    4 u_payload.*
    5 u_queue.*
    6 u_host.*
    7 u_*crossbar.*
}
foreach inst [$block getInsts] {
    if {[under_marker $inst]} continue
    set name [$inst getName]
    foreach {color pattern} $groups {
        if {[string match $pattern $name]} {
            gui::highlight_inst $name $color
            break
        }
    }
}

# logic cells by the unit of the registers that they drive
# A unit is matched as the prefix of its own cells' names, written as the database writes them.
set logic {}
set units [open $::env(IMAGE_UNITS)]
gets $units
while {[gets $units line] >= 0} {
    lassign [split $line \t] name cell class unit
    if {$class ne "combinational"} continue
    set prefix "[string map {\[ \\\[ \] \\\]} $unit]."
    foreach {color pattern} $groups {
        if {[string match $pattern $prefix]} {
            dict set logic $name $color
            break
        }
    }
}
close $units
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $logic $name] && ![under_marker $inst]} {
        gui::highlight_inst [$inst getName] [dict get $logic $name]
    }
}

set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
