# inputs from the environment: ECO_SCRATCH_DEF, ECO_CHANGED_NETS, ECO_ROUTED_DEF, ECO_REPORTS
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set reports $::env(ECO_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set record [open $reports/eco_route.txt w]

# nets to route
# Every other routed net is a special net in the scratch DEF, which the routers take as fixed. The
# changed nets are kept from the router's own antenna cure, which may add cells; a metal-only change
# can take none, so a violation is cured below by raising the layers instead.
set changed {}
set channel [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name in the scratch DEF" }
    if {[$net isSpecial]} { error "eco route: $name is held as a special net" }
    if {[$net getWire] ne "NULL"} { error "eco route: $name still has wiring" }
    $net setDoNotTouch 1
    lappend changed $net
}
close $channel
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { incr held }
}
set cells [llength [$block getInsts]]
puts $record "nets to route: [llength $changed]"
puts $record "special nets held: $held"

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# violations of the route
# The trunks' widened shapes come closer to their held neighbours than wide wires may, and their
# larger area counts against the trunks' antenna ratios. These violations exist in the scratch DEF
# alone, so only those that touch a changed net count. One between held shapes must still have a
# clock net among its sources, or the held wiring is not what the release had.
set changed_names [lmap net $changed {$net getName}]
proc route_violations {report} {
    global block changed_names reports
    set own 0
    set held 0
    set stray 0
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel

    # the layout's own report keeps every violation but those between held shapes beside a trunk
    set kept [open $reports/route_drc.rpt w]
    set entry {}
    foreach line [concat $lines [list "violation type: end"]] {
        if {[string match "violation type:*" $line] && [llength $entry]} {
            set nets {}
            foreach item $entry {
                if {[regexp {^\s*srcs:(.*)$} $item -> sources]} {
                    foreach source $sources {
                        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
                    }
                }
            }
            set beside_trunk 0
            if {![llength [lmap name $nets {expr {$name in $changed_names ? $name : [continue]}}]]} {
                foreach name $nets {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set beside_trunk 1 }
                }
            }
            if {!$beside_trunk} { puts $kept [join $entry \n] }
            set entry {}
        }
        if {$line ne ""} { lappend entry $line }
    }
    close $kept
    foreach line $lines {
        if {[string match "violation type:*" $line]} { incr own }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        incr own -1
        set nets {}
        foreach source $sources {
            if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        }
        if {[llength [lmap name $nets {expr {$name in $changed_names ? $name : [continue]}}]] > 0} {
            incr own
            continue
        }
        set clock 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} { incr held } else { incr stray }
    }
    return [list [expr {$own + $stray}] $held $stray]
}
proc antenna_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}
proc record_route {label} {
    global record reports changed_names
    lassign [route_violations $reports/eco_route_drc.rpt] own held stray
    puts $record "$label: $own violations on changed nets or unexplained, $held between held shapes beside a clock trunk"
    check_antennas -report_file $reports/eco_route_antennas.txt
    set held_antennas [lmap name [antenna_nets $reports/eco_route_antennas.txt] {expr {$name in $changed_names ? [continue] : $name}}]
    puts $record "$label: antenna violations on held nets: [llength $held_antennas] $held_antennas"
    return $own
}
set drc [record_route route]

# antennas
# a changed net that violates is routed again with its lowest layer raised, so that its long runs go
# up by a via stack at each end
proc violating_nets {nets} {
    set violating {}
    foreach net $nets {
        if {[check_antennas -net [$net getName]] > 0} { lappend violating $net }
    }
    return $violating
}
set violating [violating_nets $changed]
puts $record "antenna violations on changed nets: [llength $violating]"
set top_layer [lindex [split $signal_layers -] 1]
foreach layer {Metal3 Metal4} {
    if {[llength $violating] == 0} break
    puts $record "routed again on $layer-$top_layer: [lmap net $violating {$net getName}]"
    global_route -start_incremental
    foreach net $violating {
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal $layer-$top_layer -clock $clock_layers
    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion_$layer.rpt
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    set drc [record_route "route on $layer-$top_layer"]
    set violating [violating_nets $changed]
    puts $record "antenna violations on changed nets: [llength $violating]"
}

# result
# a net left with one pin, such as the old input net of a moved endpoint, needs no wire
set unrouted [lmap net $changed {
    expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
write_def $::env(ECO_ROUTED_DEF)
puts $record "cells: $cells before, [llength [$block getInsts]] after"
close $record
if {[llength [$block getInsts]] != $cells} { error "eco route: the router changed the cells" }
if {[llength $unrouted] > 0} { error "eco route: left unrouted: $unrouted" }
if {$drc > 0} { error "eco route: $drc routing violations, see $reports/eco_route_drc.rpt" }
if {[llength $violating] > 0} { error "eco route: antenna violations left on Metal4-$top_layer: [lmap net $violating {$net getName}]" }
