source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# decap and fill cells
# the viewer draws cells this small only when they are highlighted, and no highlight colour is neutral.
# Each run of abutting decap and fill cells in a row becomes one grey box on TopMetal2, which the block
# leaves empty, in a net made for the picture alone. Whole runs are needed because the viewer skips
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
set spacer_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach run $runs {
    odb::dbSBox_create $spacer_wire $spacer_layer {*}$run STRIPE
}

# spare cell groups
# each group becomes a magenta square of 24 um or its own box, if larger, on TopVia2, which the block
# leaves empty, so that a group of one row still shows at the picture's scale
set groups_box {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName]] -> group]} continue
    set box [$inst getBBox]
    if {![dict exists $groups_box $group]} {
        dict set groups_box $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [dict get $groups_box $group] x0 y0 x1 y1
        dict set groups_box $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
set marker_net [odb::dbNet_create $block image_spares]
$marker_net setSpecial
set marker_wire [odb::dbSWire_create $marker_net ROUTED]
set marker_layer [[ord::get_db_tech] findLayer TopVia2]
set half [ord::microns_to_dbu 12.0]
dict for {group box} $groups_box {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    odb::dbSBox_create $marker_wire $marker_layer [expr {min($x0, $x - $half)}] [expr {min($y0, $y - $half)}] \
        [expr {max($x1, $x + $half)}] [expr {max($y1, $y + $half)}] STRIPE
}

# cells by unit, SRAMs, decap and fill, spares, and the clock trunk
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/Metal4" color white
gui::set_display_controls "Layers/Metal5" color white
gui::set_display_controls "Layers/TopMetal2" color "#808080"
gui::set_display_controls "Layers/TopVia2" visible true
gui::set_display_controls "Layers/TopVia2" color "#ff00ff"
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
foreach {color pattern} $groups {
    select -type Inst -name $pattern -highlight $color
}
gui::clear_selections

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
    if {[dict exists $logic $name]} {
        gui::highlight_inst [$inst getName] [dict get $logic $name]
    }
}

set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
