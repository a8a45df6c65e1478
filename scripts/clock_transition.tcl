# one corner and one mode of scripts/check_clock_transition.sh
# inputs from the environment: CHECK_DEF, CHECK_SPEF, CHECK_SDC, CHECK_CORNER, CHECK_MODE, CHECK_LIMIT, CHECK_PINS_OUT
source flow/settings.tcl
source [file join [file dirname [info script]] clock_tree_pins.tcl]
source [file join [file dirname [info script]] corner_views.tcl]

read_corner_layout $::env(CHECK_CORNER) $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# a pin's arrival asked for before any report finds no timing graph and crashes the timer, so a report
# comes first
report_tns

set pins [clock_tree_pins]
if {![llength $pins]} { error "no clock-tree pin found" }

# every clock net must be routed, or its slew is read without wires
set unrouted {}
foreach entry $pins {
    set net [lindex $entry 3]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set unrouted [$net getName] 1
    }
}
if {[dict size $unrouted]} {
    error "[dict size $unrouted] clock nets have no wires, such as [lindex [dict keys $unrouted] 0]"
}

set limit $::env(CHECK_LIMIT)
set worst_slew -1.0
set worst_pin ""
set over 0
set kinds {port 0 through 0 end 0}
set record [open $::env(CHECK_PINS_OUT) w]
foreach entry $pins {
    lassign $entry name clock kind
    if {$kind eq "port"} {
        set slew [get_property [get_ports $name] slew_max]
    } else {
        set slew [get_property [get_pins $name] slew_max]
    }
    if {![string is double -strict $slew]} { error "no slew at $name" }
    dict incr kinds $kind
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$slew > $limit} { incr over }
    puts $record [format "%.4f %s %s %s" $slew $clock $kind $name]
}
close $record

puts [format "RESULT pins=%d ports=%d tree=%d clock_pins=%d worst=%.3f over=%d at=%s" [llength $pins] \
    [dict get $kinds port] [dict get $kinds through] [dict get $kinds end] $worst_slew $over $worst_pin]
