# trunk pieces off the trunk rule
# The detailed router can leave a trunk net on Metal2 or Metal3 for some microns beside a pin whose via
# stack meets a neighbour's wide wire, or on a default-width jog where a wide wire changes track. Each
# such piece beyond the pins' via reach is listed in the stage's record, for the layout's own check to
# judge.
source [file join [file dirname [info script]] .. scripts net_shapes.tcl]

# the farthest point of a wire piece from the nearest pin, sampled along the piece
proc pin_reach {box pins} {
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

proc trunk_faults {} {
    global trunk_width trunk_pin_reach
    set width [ord::microns_to_dbu $trunk_width]
    set reach [ord::microns_to_dbu $trunk_pin_reach]
    set faults {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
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

set trunk_record [open $reports/route_trunk.txt w]
set faults [trunk_faults]
puts $trunk_record "trunk pieces off the rule: [llength $faults]"
foreach fault $faults {
    lassign $fault net box layer
    puts $trunk_record [format "  %s on %s at (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] $layer {*}[lmap v $box {ord::dbu_to_microns $v}]]
}
close $trunk_record
