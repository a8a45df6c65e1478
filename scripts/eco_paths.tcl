# inputs from the environment: CHECK_DEF, CHECK_CORNER, CHECK_SDC, CHECK_OUT, CHECK_ECO_NETS (the nets that
# the ECO stage changed), and CHECK_SPEF, or none for wires estimated from the placement
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

foreach name {CHECK_DEF CHECK_CORNER CHECK_SDC CHECK_OUT CHECK_ECO_NETS} {
    if {![info exists ::env($name)]} {
        puts "FAIL eco paths: $name is not given"
        exit 1
    }
}
foreach path [list $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_ECO_NETS)] {
    if {![file readable $path]} {
        puts "FAIL eco paths: $path is missing"
        exit 1
    }
}

read_corner_layout $::env(CHECK_CORNER) $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

set channel [open $::env(CHECK_ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net]} { lappend nets $net }
}
if {[llength $nets] != [llength $names]} {
    puts "FAIL eco paths: [expr {[llength $names] - [llength $nets]}] of the changed nets are not in the layout"
    exit 1
}

# paths through the changed nets, and the transition and load on each
file mkdir $::env(CHECK_OUT)
set pins {}
foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] { lappend pins $pin }
}
set out [open $::env(CHECK_OUT)/paths_$::env(CHECK_CORNER).txt w]
puts $out "corner $::env(CHECK_CORNER), wires $wires, [llength $nets] changed nets, [llength $pins] loads"
foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $out "[expr {$delay eq "max" ? "setup" : "hold"}] [format %.3f $slack] $endpoint"
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts "eco paths $::env(CHECK_CORNER): worst [expr {$delay eq "max" ? "setup" : "hold"}] [format %.3f $worst]"
}
set most 0.0
set where ""
foreach pin $pins {
    foreach rise {rise fall} {
        set slew [get_property $pin slew_max_$rise]
        if {$slew > $most} {
            set most $slew
            set where [get_full_name $pin]
        }
    }
}
puts $out "largest transition [format %.3f $most] ns at $where"
puts "eco paths $::env(CHECK_CORNER): largest transition [format %.3f $most] ns at $where"
close $out
