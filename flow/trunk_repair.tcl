# trunk pieces off the trunk rule
# The detailed router can leave a trunk net on Metal2 or Metal3 for some microns beside a pin whose via
# stack meets a neighbour's wide wire, or on a default-width jog where a wide wire changes track.
source [file join [file dirname [info script]] .. scripts net_shapes.tcl]

# the farthest point of a wire piece from the nearest pin, sampled along the piece
proc pin_reach {box pins} {
    if {![llength $pins]} { return Inf }
    lassign $box x0 y0 x1 y1
    set step [ord::microns_to_dbu 0.5]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set reach 0
    for {set t 0} {1} {incr t $step} {
        set t [expr {min($t, $length)}]
        set x [expr {$horizontal ? $x0 + $t : ($x0 + $x1) / 2}]
        set y [expr {$horizontal ? ($y0 + $y1) / 2 : $y0 + $t}]
        set least ""
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            set dx [expr {max(0, max($px0 - $x, $x - $px1))}]
            set dy [expr {max(0, max($py0 - $y, $y - $py1))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$least eq "" || $distance < $least} { set least $distance }
        }
        set reach [expr {max($reach, $least)}]
        if {$t >= $length} break
    }
    return $reach
}

proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend nets $net }
    }
    return $nets
}

proc trunk_faults {} {
    global trunk_width trunk_pin_reach
    set width [ord::microns_to_dbu $trunk_width]
    set reach [ord::microns_to_dbu $trunk_pin_reach]
    set faults {}
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins [pin_boxes $net]
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 via
            if {$via} continue
            set box [list $x0 $y0 $x1 $y1]
            set thin [expr {min($x1 - $x0, $y1 - $y0) < $width}]
            if {$layer in {Metal4 Metal5} && !$thin} continue
            if {[pin_reach $box $pins] > $reach} { lappend faults [list $net $box $layer] }
        }
    }
    return $faults
}

# the part of a box that a list of boxes leaves uncovered, as a list of boxes
proc box_rest {box covers} {
    set rest [list $box]
    foreach cover $covers {
        set rest [subtract_box $rest $cover]
    }
    return $rest
}

# A narrow piece on Metal4 or Metal5 that lies wholly inside its own net's via pads and full-width metal
# on that layer is part of a via's landing and adds no narrow metal, as the layout's trunk check counts it.
proc via_landing {net box layer} {
    set width [ord::microns_to_dbu $::trunk_width]
    set covers {}
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape shape_layer x0 y0 x1 y1 via
        if {$shape_layer ne $layer || [list $x0 $y0 $x1 $y1] eq $box} continue
        if {$via || min($x1 - $x0, $y1 - $y0) >= $width} { lappend covers [list $x0 $y0 $x1 $y1] }
    }
    expr {![llength [box_rest $box $covers]]}
}

# A wire is written anew without the given pieces, each {layer x0 y0 x1 y1}: the segments that lie inside
# one, and the vias inside one that join its layer beyond the pins' reach. Every other segment, via and
# patch keeps its layer, rule and points, each written as a path of its own, as the router writes them.
proc drop_pieces {net pieces} {
    set reach [ord::microns_to_dbu $::trunk_pin_reach]
    set pins [pin_boxes $net]
    set wire [$net getWire]

    # the wire's shapes, each {kind layer type rule points extra}
    set shapes {}
    set places {}
    set here {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} break
        switch -- $code \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set type [$decoder getWireType]
                set rule ""
                set here [expr {$code == $odb::dbWireDecoder_JUNCTION ? [dict get $places [$decoder getJunctionValue]] : {}}]
            } \
            $odb::dbWireDecoder_RULE { set rule [$decoder getRule] } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [expr {$code == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
                if {[llength $here] && [lrange $here 0 1] ne [lrange $point 0 1]} {
                    lappend shapes [list segment $layer $type $rule [list $here $point] {}]
                }
                set here $point
            } \
            $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                lappend shapes [list [expr {$code == $odb::dbWireDecoder_TECH_VIA ? "via" : "block_via"}] $layer $type $rule [list $here] $via]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                if {$rule ne ""} { set rule [[$rule getNonDefaultRule] getLayerRule $layer] }
            } \
            $odb::dbWireDecoder_RECT { lappend shapes [list rect $layer $type $rule [list $here] [$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {} \
            default { error "trunk repair: the wire of [$net getName] holds a path of kind $code, which is not written anew" }
        if {[llength $here]} { dict set places [$decoder getJunctionId] [lrange $here 0 1] }
    }

    set kept {}
    foreach shape $shapes {
        lassign $shape kind layer type rule points extra
        set drop 0
        foreach piece $pieces {
            lassign $piece piece_layer x0 y0 x1 y1
            set inside 1
            foreach point $points {
                lassign $point x y
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { set inside 0 }
            }
            if {!$inside} continue
            if {$kind eq "segment" && [$layer getName] eq $piece_layer} { set drop 1 }
            if {$kind in {via block_via} && $piece_layer in [list [[$extra getBottomLayer] getName] [[$extra getTopLayer] getName]]} {
                lassign [lindex $points 0] x y
                if {[pin_reach [list $x $y $x $y] $pins] > $reach} { set drop 1 }
            }
        }
        if {!$drop} { lappend kept $shape }
    }
    set dropped [expr {[llength $shapes] - [llength $kept]}]
    if {!$dropped} { return 0 }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $kept {
        lassign $shape kind layer type rule points extra
        if {$rule eq "" || $rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
        foreach point $points { $encoder addPoint {*}$point }
        switch -- $kind {
            via { $encoder addTechVia $extra }
            block_via { $encoder addVia $extra }
            rect { $encoder addRect {*}$extra }
        }
    }
    $encoder end
    return $dropped
}

# A narrow piece on Metal4 or Metal5 that comes back after it was routed again is a jog where a wide
# wire changes track because another net holds the straight track, and the router squeezes the jog at
# the default width beside a grid via pad (clock_gate_trunk_0 in run signoff_1_9, beside net13587 on
# Metal5). The shorter wide wire along the layer's direction that meets the jog is taken out with it,
# with the wide stubs across, and so is every other net's wire on that layer within a trunk width and
# spacing of the jog's tracks along that wire, so that the router can take the straight track for the
# trunk and move the other nets.
proc jog_pieces {net box layer} {
    set width [ord::microns_to_dbu $::trunk_width]
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    lassign $box bx0 by0 bx1 by1
    set best ""
    set across {}
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape shape_layer x0 y0 x1 y1 via
        if {$via || $shape_layer ne $layer || min($x1 - $x0, $y1 - $y0) < $width} continue
        if {$x0 > $bx1 || $x1 < $bx0 || $y0 > $by1 || $y1 < $by0} continue
        if {($x1 - $x0 > $y1 - $y0) != $horizontal} {
            lappend across [list $layer $x0 $y0 $x1 $y1]
            continue
        }
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $x0 $y0 $x1 $y1] }
    }
    if {$best eq ""} { return {} }
    lassign $best length x0 y0 x1 y1
    set margin [ord::microns_to_dbu [expr {$::trunk_width + $::trunk_spacing}]]
    set wx0 [expr {min($x0, $bx0)}]
    set wy0 [expr {min($y0, $by0)}]
    set wx1 [expr {max($x1, $bx1)}]
    set wy1 [expr {max($y1, $by1)}]
    if {$x1 - $x0 >= $y1 - $y0} {
        set window [list $wx0 [expr {$wy0 - $margin}] $wx1 [expr {$wy1 + $margin}]]
    } else {
        set window [list [expr {$wx0 - $margin}] $wy0 [expr {$wx1 + $margin}] $wy1]
    }
    list [list [list $layer $x0 $y0 $x1 $y1] {*}$across] $window
}

# the wires of other nets than the trunk on a layer inside a window, by net
proc window_pieces {layer window} {
    lassign $window wx0 wy0 wx1 wy1
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {[$box xMin] > $wx1 || [$box xMax] < $wx0 || [$box yMin] > $wy1 || [$box yMax] < $wy0} continue
        foreach shape [wire_shapes $wire] {
            lassign $shape shape_layer x0 y0 x1 y1 via
            if {$via || $shape_layer ne $layer} continue
            if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} continue
            dict lappend found [$net getName] [list $layer $x0 $y0 $x1 $y1]
        }
    }
    return $found
}

# Trunk nets with pieces off the rule lose those pieces and are routed again from the wires that they
# keep, held to the trunk layers but for the ways into their pins. Whole trunk nets routed again in a full
# layout went down to Metal2 and Metal3 for hundreds of microns (runs lanes_r8 and trunk_p3), and held
# to the trunk layers from the first detailed route three of them came out 1.3 to 2.0 mm longer (run
# trunk_p2).
proc repair_trunk {report drc_report} {
    set channel [open $report w]
    set before {}
    for {set round 1} {$round <= 4} {incr round} {
        set pieces {}
        set seen {}
        set jogs {}
        foreach fault [trunk_faults] {
            lassign $fault net box layer
            if {$layer in {Metal4 Metal5} && [via_landing $net $box $layer]} continue
            dict lappend pieces [$net getName] [list $layer {*}$box]
            set key [list [$net getName] $layer $box]
            lappend seen $key
            if {$layer in {Metal4 Metal5} && $key in $before} { lappend jogs [list $net $box $layer] }
            puts $channel [format "round %d: %s on %s at (%.2f, %.2f) to (%.2f, %.2f)" $round [$net getName] $layer \
                {*}[lmap value $box {ord::dbu_to_microns $value}]]
        }
        set before $seen
        if {![dict size $pieces]} break
        global_route -start_incremental
        set others {}
        foreach jog $jogs {
            lassign $jog net box layer
            lassign [jog_pieces $net $box $layer] wide window
            if {$wide eq ""} continue
            dict lappend pieces [$net getName] {*}$wide
            puts $channel [format "round %d: jog of %s, its wire on %s at (%.2f, %.2f) to (%.2f, %.2f) taken out" $round \
                [$net getName] $layer {*}[lmap value [lrange [lindex $wide 0] 1 end] {ord::dbu_to_microns $value}]]
            dict for {name list} [window_pieces $layer $window] {
                dict lappend others $name {*}$list
            }
        }
        set dropped 0
        dict for {name list} $pieces {
            incr dropped [drop_pieces [[ord::get_db_block] findNet $name] $list]
        }
        set cleared 0
        dict for {name list} $others {
            incr cleared [drop_pieces [[ord::get_db_block] findNet $name] $list]
        }
        set ::trunk_repair_nets [dict keys $pieces]
        if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/trunk_repair.tcl]} {
            source $::env(FLOW_HOOKS)/trunk_repair.tcl
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -verbose 1
        puts $channel "round $round: $dropped wire paths taken out of [dict size $pieces] nets and routed again"
        if {[dict size $others]} {
            puts $channel "round $round: $cleared wire paths of [dict size $others] other nets beside jogs ([join [dict keys $others] {, }]) routed again"
        }
    }
    set left 0
    foreach fault [trunk_faults] {
        lassign $fault net box layer
        if {$layer in {Metal4 Metal5} && [via_landing $net $box $layer]} continue
        incr left
    }
    puts $channel "pieces off the rule left: $left"
    close $channel
}
