# the boxes of a net's instance pins and port pins, each {x0 y0 x1 y1} in database units
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# the metal shapes of a routed wire, each {layer x0 y0 x1 y1 via}, with the metal of each via on its own layers
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
    }
    return $boxes
}
proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend shapes {*}[via_boxes $via $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $shapes
}

# the parts of boxes that a cover leaves
proc subtract_box {boxes cover} {
    lassign $cover cx0 cy0 cx1 cy1
    set left {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend left $box
            continue
        }
        if {$x0 < $cx0} { lappend left [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend left [list $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$y0 < $cy0} { lappend left [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend left [list $mx0 $cy1 $mx1 $y1] }
    }
    return $left
}
