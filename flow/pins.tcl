set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set channel [open [file join [file dirname [info script]] pin_order.csv]]
set pins {south {} north {}}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name
    dict lappend pins $edge [list $order $name]
}
close $channel

set ports [lmap term [$block getBTerms] {$term getName}]
foreach edge {south north} {
    foreach entry [dict get $pins $edge] {
        if {[lindex $entry 1] ni $ports} { error "pin order names [lindex $entry 1], which is no port of the design" }
    }
}
if {[llength [dict get $pins south]] + [llength [dict get $pins north]] != [llength $ports]} {
    error "pin order holds [expr {[llength [dict get $pins south]] + [llength [dict get $pins north]]}] pins for [llength $ports] ports"
}

# south edge, spread evenly, lane 0 at the west end and the descriptor port at the east end
set south [lsort -integer -index 0 [dict get $pins south]]
set span [expr {$die_x1 - $die_x0 - 2 * $corner_clearance}]
set pitch [expr {floor($span / ([llength $south] - 1) / 0.48) * 0.48}]
set x [expr {ceil(($die_x0 + $corner_clearance) / 0.48) * 0.48}]
foreach entry $south {
    place_pin -pin_name [lindex $entry 1] -layer $pin_layer -location [list $x $die_y0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# north edge, packed towards the north-east corner
set north [lsort -integer -index 0 [dict get $pins north]]
set x [expr {floor(($die_x1 - $corner_clearance) / 0.48) * 0.48 - ([llength $north] - 1) * $north_pin_pitch}]
foreach entry $north {
    place_pin -pin_name [lindex $entry 1] -layer $pin_layer -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}
