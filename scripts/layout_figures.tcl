# one mode of scripts/check_layout_figures.sh
# inputs from the environment: CHECK_DEF, CHECK_SDC, CHECK_MODE, CHECK_OUT, and for the main mode
# CHECK_FLOORPLAN_DEF, CHECK_SPEF and CHECK_SKEW_LIMIT
source flow/settings.tcl
source [file join [file dirname [info script]] clock_tree_pins.tcl]
source [file join [file dirname [info script]] corner_views.tcl]

proc item {name ok detail} {
    puts "ITEM [expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
}

set mode $::env(CHECK_MODE)
set main [info exists ::env(CHECK_SPEF)]
read_corner_layout slow_1p08V_125C $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# long-life derate, as the timer holds it after reading the SDC
set expected {late,cell_delay 1.13 late,net_delay 1.05 early,cell_delay 0.95 early,net_delay 0.95}
set written $::env(CHECK_OUT)/${mode}_as_read.sdc
write_sdc -no_timestamp $written
set held {}
set scoped {}
set channel [open $written]
foreach line [split [read $channel] \n] {
    if {![string match set_timing_derate* $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set sides {}
    set kinds {}
    set value ""
    set object 0
    foreach word [lrange $words 1 end] {
        switch -- $word {
            -early { lappend sides early }
            -late { lappend sides late }
            -cell_delay { lappend kinds cell_delay }
            -net_delay { lappend kinds net_delay }
            -cell_check { lappend kinds cell_check }
            -rise - -fall - -clock - -data {}
            default {
                if {[string is double -strict $word]} { set value $word } else { set object 1 }
            }
        }
    }
    if {$value eq ""} { error "can't read '$line' in $written" }
    if {$object} {
        lappend scoped $line
        continue
    }
    if {![llength $sides]} { set sides {early late} }
    if {![llength $kinds]} { set kinds {cell_delay net_delay} }
    foreach side $sides {
        foreach kind $kinds {
            dict lappend held $side,$kind $value
        }
    }
}
close $channel
set wrong {}
set found {}
dict for {key value} $expected {
    set values [expr {[dict exists $held $key] ? [lsort -unique -real [dict get $held $key]] : {}}]
    if {$values eq ""} {
        lappend wrong "no [string map {, { }} $key] derate"
        lappend found "[string map {, { }} $key] none"
    } elseif {[llength $values] > 1 || abs([lindex $values 0] - $value) > 1e-6} {
        lappend wrong "[string map {, { }} $key] [join $values /] for $value"
        lappend found "[string map {, { }} $key] [join $values /]"
    } else {
        lappend found "[string map {, { }} $key] [format %.2f [lindex $values 0]]"
    }
}
foreach line $scoped { lappend wrong "a derate on named objects: $line" }
item derate_$mode [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[join $found {, }] on every cell and net"}]

if {!$main} { exit 0 }

# clock insertion delay and skew at the slow corner, without derates, at every register and macro clock pin
read_spef $::env(CHECK_SPEF)
unset_timing_derate

# a pin's arrival asked for before any report finds no timing graph and crashes the timer, so a report
# comes first
report_tns
set limit $::env(CHECK_SKEW_LIMIT)
set latencies {}
foreach entry [clock_tree_pins] {
    lassign $entry name clock kind
    if {$kind ne "end"} continue
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at $name" }
    dict lappend latencies $clock $arrival
    dict lappend latencies both $arrival
}
foreach clock {clk_core clk_axi both} {
    set label [expr {$clock eq "both" ? "both_clocks" : $clock}]
    if {![dict exists $latencies $clock]} { error "no clock pin of $clock" }
    set values [dict get $latencies $clock]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$most - $least}]
    item skew_$label [expr {$skew <= $limit}] \
        [format "%d clock pins, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns, at most %.2f" \
            [llength $values] $least $most $mean $skew $limit]
}

# standard-cell utilization of the area that macros and their halos leave, at the floorplan and on the layout
proc um {value} { ord::dbu_to_microns $value }
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}
proc cell_utilization {block} {
    global macro_halo_x macro_halo_y
    set core [$block getCoreArea]
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set cells 0.0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend kept [list [expr {max([um [$box xMin]] - $macro_halo_x, $cx0)}] [expr {max([um [$box yMin]] - $macro_halo_y, $cy0)}] \
                [expr {min([um [$box xMax]] + $macro_halo_x, $cx1)}] [expr {min([um [$box yMax]] + $macro_halo_y, $cy1)}]]
        } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $kept]}]
    return [list [expr {100.0 * $cells / $free}] $cells $free]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
odb::read_lef $floorplan_db $cell_lef
foreach lef $sram_lefs {
    odb::read_lef $floorplan_db $lef
}
set floorplan_chip [odb::read_def [$floorplan_db getTech] $::env(CHECK_FLOORPLAN_DEF)]
if {$floorplan_chip eq "NULL"} { error "$::env(CHECK_FLOORPLAN_DEF) can't be read" }
# the synthesized cells are held to the planned utilization, and the cells after the tree and the
# repairs to the placement density
set planned [expr {100.0 * $target_utilization}]
set placed [expr {100.0 * $place_density}]
foreach {stage block bound} [list floorplan [$floorplan_chip getBlock] $planned layout [ord::get_db_block] $placed] {
    lassign [cell_utilization $block] percent cells free
    item utilization_$stage [expr {$percent <= $bound}] \
        [format "standard cells %.0f um2 over %.0f um2 left by macros and halos, %.1f%%, at most %.0f%%" $cells $free $percent $bound]
}
