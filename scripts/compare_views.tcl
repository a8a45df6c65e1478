# inputs from the environment: COMPARE_SIDE (flat or view), COMPARE_CORNER, COMPARE_MODE (func or shift),
# COMPARE_SDC, COMPARE_VIEWS (the hand-off folder), COMPARE_FIGURES (the figures file that the side writes), and
# for the flat side COMPARE_DEF, for the view side COMPARE_LIBERTY (the view under test) and COMPARE_FLAT (the
# flat side's figures)
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

proc fail {text} {
    puts "FAIL compare_views: $text"
    exit 1
}

foreach name {COMPARE_SIDE COMPARE_CORNER COMPARE_MODE COMPARE_SDC COMPARE_VIEWS COMPARE_FIGURES} {
    if {![info exists ::env($name)]} { fail "$name is not given" }
}
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set views $::env(COMPARE_VIEWS)
if {![file readable $::env(COMPARE_SDC)]} { fail "the constraints $::env(COMPARE_SDC) are missing" }

# A difference that would hide a miss (optimistic) fails above 20 ps at the corner where that check
# binds, the slow corner for setup and late clock-to-output and the fast corner for hold and early
# clock-to-output, and above 40 ps at the others. Any difference of the clock latency fails above 20 ps.
# The chip times the view with its own 50 ps of hold uncertainty, which is not meant for model error,
# and balances its tree to the view's insertion delay. A pessimistic difference fails above 100 ps. The
# chip's late derate falls on the whole of a clock-to-output arc, the block's wires included, which flat
# timing derates by 1.05 only, so such arcs read up to about 60 ps late. More than that would have the
# chip repair paths that meet.
set binding {c2o_late slow_1p08V_125C through_late slow_1p08V_125C setup slow_1p08V_125C
    hold fast_1p32V_m40C c2o_early fast_1p32V_m40C through_early fast_1p32V_m40C}
set binding_tolerance 0.020
set other_tolerance 0.040
set pessimistic_tolerance 0.100

# In the functional mode the reset pins are asynchronous and bounded by a maximum delay that ignores the
# clock latency, which a setup arc from the clock pin cannot express, so their setup is not compared there
# (Integration notes, section Boundary timing). In shift they are timed inputs like any other.
set asynchronous_inputs [expr {$mode eq "func" ? {rst_core_n rst_axi_n} : {}}]

# the block, flat
if {$side eq "flat"} {
    set spef [file join $views bse_$corner.spef]
    foreach path [list $::env(COMPARE_DEF) $spef] {
        if {![file readable $path]} { fail "$path is missing" }
    }
    read_corner_layout $corner $::env(COMPARE_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
    read_spef $spef

# the view as one cell, in a netlist of its own with the block's ports
} elseif {$side eq "view"} {
    foreach name {COMPARE_LIBERTY COMPARE_FLAT} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is not given or not readable" }
    }
    set abstract [file join $views bse.lef]
    if {![file readable $abstract]} { fail "the abstract $abstract is missing" }
    read_lef $tech_lef
    read_lef $abstract
    read_liberty [lindex [corner_libs $corner] 0]
    read_liberty $::env(COMPARE_LIBERTY)
    set cell [sta::find_liberty_cell bse]
    if {$cell eq "NULL" || $cell eq ""} { fail "$::env(COMPARE_LIBERTY) has no cell bse" }
    set names {}
    set lines {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [$port bus_name]
        set range ""
        regexp {^(.*)(\[\d+:\d+\])$} $name -> name range
        lappend names $name
        lappend lines "  $direction $range $name;"
    }
    $ports finish
    set wrapper [file join [file dirname $::env(COMPARE_FIGURES)] bse_view.v]
    set channel [open $wrapper w]
    puts $channel "module bse_view ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  bse view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design bse_view

    # the cell of the view takes the mode's derate, as it will in the chip
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
} else {
    fail "COMPARE_SIDE is $side, not flat or view"
}

# figures at the ports: clock-to-output at each output, taken from the launching edge at the clock pin, the
# delay through the block where an input reaches an output, and at each input the latest and earliest arrival
# that its setup and hold checks allow
proc ns {seconds} { expr {$seconds * 1e9} }
proc launch_edge {path} {
    set tag [$path tag]
    if {[llength $tag] < 5 || [set clock [sta::find_clock [lindex $tag 3]]] eq "NULL"} { return "" }
    return [lindex [$clock waveform] [expr {[lindex $tag 4] eq "^" ? 0 : 1}]]
}
proc start_name {path} { get_full_name [[$path start_path] pin] }

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs [get_full_name $port] }
}

# Paths through the block start at an input delay, which the mode constraints give against a register clock
# pin that only the flat side has. They are measured from the input and kept apart from the clock-to-output
# figures, which are taken from the worst path that a clock launches.
set figures {}
foreach {kind delay} {through_late max through_early min} {
    if {![llength $data_inputs]} break
    foreach end [find_timing_paths -from [get_ports $data_inputs] -to [all_outputs] -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1] {
        set path [$end path]
        lappend figures [list $kind [get_full_name [$path pin]] [ns [expr {[$path arrival] - [[$path start_path] arrival]}]]]
    }
}
sta::find_requireds
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[[sta::top_instance] find_pin $name] vertices] 0]
    foreach {kind delay} {c2o_late max c2o_early min} {
        set path [sta::vertex_worst_arrival_path $vertex $delay]
        if {$path eq "NULL"} continue
        if {[start_name $path] ni $data_inputs} {
            if {[set edge [launch_edge $path]] ne ""} {
                lappend figures [list $kind $name [ns [expr {[$path arrival] - $edge}]]]
            }
            continue
        }

        # Where an input reaches the output as well, the paths that a clock launches are searched for each edge of
        # the output apart. A search for unique paths keeps one edge for each set of pins, the edge of the worst
        # path from the input, and a view's clock-to-output arc has the same pins for both edges.
        set figure ""
        foreach edge_option {-rise_to -fall_to} {
            foreach end [find_timing_paths $edge_option $port -path_delay $delay -group_path_count 50 \
                -endpoint_path_count 50 -unique_paths_to_endpoint -sort_by_slack] {
                set found [$end path]
                if {[start_name $found] in $data_inputs || [set edge [launch_edge $found]] eq ""} continue
                set time [ns [expr {[$found arrival] - $edge}]]
                if {$figure eq "" || ($delay eq "max" ? $time > $figure : $time < $figure)} { set figure $time }
            }
        }
        if {$figure ne ""} { lappend figures [list $kind $name $figure] }
    }
}

# At an input the worst check is taken, not a path to an output, and the figure is the arrival at the input
# moved by that check's slack. An unconnected input starts no path.
foreach name $data_inputs {
    foreach {kind delay sign} {setup max 1 hold min -1} {
        set ends [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 50 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            if {[$end is_output_delay] || [launch_edge [$end path]] eq ""} continue
            set start [[$end path] start_path]
            lappend figures [list $kind $name [ns [expr {[$start arrival] + $sign * [$end slack]}]]]
            break
        }
    }
}

# clock latency at the registers, rise to rise, with the view's own tree taken from its tables. The view
# gives its insertion delay without the derate, as a tree builder reads it, so both sides are read without.
unset_timing_derate
set options [expr {$side eq "view" ? "-include_internal_latency" : ""}]
sta::with_output_to_variable text [list report_clock_latency {*}$options -digits 6]
set clock ""
set edges ""
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edges $from$to
        continue
    }
    if {$edges eq "riserise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        lappend figures [list latency_early $clock $early] [list latency_late $clock $late]
    }
}

set channel [open $::env(COMPARE_FIGURES) w]
foreach figure $figures {
    puts $channel [format "%s %s %.6f" {*}$figure]
}
close $channel
set kinds {}
foreach figure $figures { dict incr kinds [lindex $figure 0] }
puts "$side $mode $corner: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
if {$side eq "flat"} {
    if {![dict exists $kinds latency_late] || ![dict exists $kinds c2o_late] || ![dict exists $kinds setup]} {
        fail "$mode $corner: the flat timing gave no clock latency, clock-to-output or setup figure"
    }
    exit 0
}

# the view against the flat block
proc read_figures {path} {
    set table {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} { fail "can't read '$line' in $path" }
        dict set table [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $channel
    return $table
}
set flat [read_figures $::env(COMPARE_FLAT)]
set view [read_figures $::env(COMPARE_FIGURES)]

# the sign tells which way the view would hide a miss, such as a late output that the view gives early
set kinds {
    c2o_late "clock-to-output, late" -1
    c2o_early "clock-to-output, early" 1
    through_late "input to output, late" -1
    through_early "input to output, early" 1
    setup "setup, latest input arrival" 1
    hold "hold, earliest input arrival" -1
    latency_late "clock latency, late" 0
    latency_early "clock latency, early" 0
}
set failures 0
foreach {kind label optimistic} $kinds {
    set flat_kind [expr {[dict exists $flat $kind] ? [dict get $flat $kind] : {}}]
    set view_kind [expr {[dict exists $view $kind] ? [dict get $view $kind] : {}}]
    set missing {}
    foreach name [dict keys $flat_kind] {
        if {![dict exists $view_kind $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $view_kind] {
        if {![dict exists $flat_kind $name]} { lappend extra $name }
    }
    if {[llength $missing]} {
        puts "FAIL compare_views: $mode $corner $label: [llength $missing] timed flat but not in the view, such as [lrange [lsort $missing] 0 4]"
        incr failures
    }
    if {[llength $extra]} {
        puts "FAIL compare_views: $mode $corner $label: [llength $extra] timed in the view but not flat, such as [lrange [lsort $extra] 0 4]"
        incr failures
    }

    set rows {}
    dict for {name value} $flat_kind {
        if {![dict exists $view_kind $name]} continue
        if {$kind eq "setup" && $name in $asynchronous_inputs} continue
        set seen [dict get $view_kind $name]
        set difference [expr {$seen - $value}]
        if {$optimistic == 0 || [dict get $binding $kind] eq $corner} {
            set tolerance $binding_tolerance
        } else {
            set tolerance $other_tolerance
        }
        set limit [expr {$optimistic != 0 && $difference * $optimistic < 0 ? $pessimistic_tolerance : $tolerance}]
        lappend rows [list [expr {abs($difference) - $limit}] $difference $name $seen $value $limit]
    }
    if {![llength $rows] && [string match through_* $kind] && ![llength $missing] && ![llength $extra]} {
        puts "$mode $corner $label: no path through the block on either side"
        continue
    }
    if {![llength $rows]} {
        puts "FAIL compare_views: $mode $corner $label: nothing to compare"
        incr failures
        continue
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over 0
    foreach row $rows {
        lassign $row excess difference name seen value limit
        if {$excess <= 0} break
        set bias [expr {$optimistic == 0 ? "" : $difference * $optimistic > 0 ? " optimistic" : " pessimistic"}]
        puts [format "FAIL compare_views: %s %s %s at %s: view %.3f ns, flat %.3f ns, %+.3f ns%s, over %.3f" \
            $mode $corner $label $name $seen $value $difference $bias $limit]
        incr over
    }
    set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 1])}] {*}$row}]] 0]
    lassign $worst size excess difference name seen value
    puts [format "%s %s %s: %d compared, largest %+.3f ns at %s (view %.3f, flat %.3f), %d over the tolerance" \
        $mode $corner $label [llength $rows] $difference $name $seen $value $over]
    incr failures $over
}

if {$failures} {
    puts "compare_views: $mode $corner, $failures differences over the tolerance or unmatched"
    exit 1
}
puts [format "PASS compare_views: %s %s, %s within the tolerance of the flat layout (optimistic %.3f ns where the check binds, %.3f ns elsewhere, pessimistic %.3f ns)" \
    $mode $corner [file tail $::env(COMPARE_LIBERTY)] $binding_tolerance $other_tolerance $pessimistic_tolerance]
