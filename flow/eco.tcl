set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read.tcl]
keep_port_buffers
set_max_transition -clock_path $clock_max_slew [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] supply.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_EDITS)
set record [open $reports/eco.txt w]

proc base_name {name} {
    set name [string map {\\ ""} $name]
    set cut [string first {$_} $name]
    if {$cut >= 0} { set name [string range $name 0 [expr {$cut - 1}]] }
    return $name
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the release's cells, nets and wiring
global_route
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set before [net_pins]
global_route -start_incremental

# fill is removed, so that the new cells find free sites, and placed again at the end
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts $record "fill cells removed: $fill"

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [base_name [$inst getName]] $inst
}
proc find_inst {name} {
    if {![dict exists $::by_name $name]} { error "eco: no instance $name in the database" }
    return [dict get $::by_name $name]
}

# scan inputs fed from a net, directly or through buffers and delay cells
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} { lappend loads {*}[scan_loads $next] }
        }
    }
    return $loads
}

if {[info exists eco_added_registers] && [llength $eco_added_registers]} {
    error "eco: registers added by the patched RTL are not placed by this stage: $eco_added_registers"
}

# registers that the patched RTL no longer has, with their scan chains joined round them
set removed {}
set removed_outputs {}
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        foreach iterm [scan_loads $output] {
            $iterm disconnect
            $iterm connect $scan_in
            puts $record "scan chain joined: [[$iterm getInst] getName] follows the driver of [$scan_in getName]"
        }
    }
    lappend removed [$inst getName]
    if {$output ne "NULL"} { lappend removed_outputs [$output getName] }
}

# endpoints whose cone changed are cut from their old cone
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

# cone inputs in the database
set nets {}
set count 0
foreach leaf $eco_leaves {
    lassign $leaf net kind reference pin
    switch -- $kind {
        cell {
            set iterm [[find_inst $reference] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $reference has no pin $pin" }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block ${prefix}_net_[incr count]]
            }
            dict set nets $net [$iterm getNet]
        }
        port {
            # behind the port's buffer, which sign-off wants alone on the port
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} { error "eco: no port $reference" }
            set port_net [$bterm getNet]
            foreach iterm [$port_net getITerms] {
                if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set port_net [[output_iterm [$iterm getInst]] getNet]
                    break
                }
            }
            dict set nets $net $port_net
        }
        const {
            set master [expr {$reference ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_[incr count]]
            set tie_net [odb::dbNet_create $block ${prefix}_net_[incr count]]
            [$tie findITerm [expr {$reference ? "L_HI" : "L_LO"}]] connect $tie_net
            dict set nets $net $tie_net
        }
    }
}

# the new cones
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_cell_[incr count]]
    if {$inst eq "NULL"} { error "eco: $master could not be created" }
    lappend new_cells $inst
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block ${prefix}_net_[incr count]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net
    if {![dict exists $nets $net]} { error "eco: the cone of $name/$pin has no net $net" }
    [[find_inst $name] findITerm $pin] connect [dict get $nets $net]
}
puts $record "endpoints reconnected: [llength $eco_endpoints]"
puts $record "cells added in the new cones: [llength $new_cells]"

# the removed registers, then every gate that drives nothing, repeatedly
foreach name $removed {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
# readers and drivers of a net, where antenna diodes count as neither
proc net_readers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}
proc net_drivers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr count }
    }
    return $count
}
set swept {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^sg13g2_(s?df|dll|dlh|s?lgcp)} [$master getName]]} continue
        set output [output_iterm $inst]
        if {$output eq ""} {
            # a diode left on a net that nothing drives
            if {[string match sg13g2_antenna* [$master getName]]} {
                set net [[$inst findITerm A] getNet]
                if {$net eq "NULL" || [net_drivers $net] == 0} { lappend dead $inst }
            }
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || [net_readers $net] == 0} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        lappend swept "[$inst getName] [[$inst getMaster] getName]"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        set path "[$reader getName]/[[$iterm getMTerm] getName]"
        for {set depth 0} {$depth < 8} {incr depth} {
            set output [output_iterm $reader]
            if {$output eq "" || [$output getNet] eq "NULL"} break
            set loads [lmap load [[$output getNet] getITerms] {expr {$load eq $output ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName] [[[$load getInst] getMaster] getName]"}}]
            append path " -> $loads"
            set reader [[lindex [[$output getNet] getITerms] 0] getInst]
            if {$reader eq [$output getInst]} { set reader [[lindex [[$output getNet] getITerms] end] getInst] }
        }
        error "eco: a removed register on $name is still read: $path"
    }
}
puts $record "registers removed: [llength $removed]"
puts $record "gates removed that drove nothing: [llength $swept]"
foreach name $removed { puts $record "  removed register $name" }
foreach entry $swept { puts $record "  removed gate $entry" }

# new cells at the mean of the pins they connect to, then legal sites beside them
proc connected_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lassign [$other getAvgXY] valid x y
            if {!$valid} { lassign [$other_inst getLocation] x y }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set waiting {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend waiting $inst }
}
for {set round 0} {$round < 10 && [llength $waiting] > 0} {incr round} {
    set next {}
    foreach inst $waiting {
        set location [connected_mean $inst $placed]
        if {$location eq ""} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set waiting $next
}
if {[llength $waiting] > 0} { error "eco: [llength $waiting] new cells connect to nothing placed" }

proc hold_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {$status eq "FIRM"} {
            $inst setPlacementStatus FIRM
        } else {
            $inst setPlacementStatus [dict get $::start_cells $name]
        }
    }
}

# Every free site of the release's rows holds decap or fill. A new cell takes the nearest place in
# which it covers only those, and the decap cells there are removed, so that no cell of the release
# moves.
set removed_decaps {}
proc make_room {} {
    global block start_cells removed_decaps
    array unset ::occupied
    set bucket 20000
    array unset ::segments
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set levels [lsort -integer [array names ::segments]]
    set macros {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
            continue
        }
        if {![dict exists $start_cells [$inst getName]]} {
            lappend pending $inst
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bucket}]} {$x <= ([$box xMax] - 1) / $bucket} {incr x} {
            lappend ::occupied([$box yMin],$x) $inst
        }
    }
    set pending [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pending]
    foreach inst $pending {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] want_x want_y
        foreach box $macros {
            if {$want_x <= [$box xMin] || $want_x >= [$box xMax] || $want_y <= [$box yMin] || $want_y >= [$box yMax]} continue
            set edges [list [list [expr {$want_x - [$box xMin]}] [expr {[$box xMin] - $width}] $want_y] \
                [list [expr {[$box xMax] - $want_x}] [$box xMax] $want_y] \
                [list [expr {$want_y - [$box yMin]}] $want_x [expr {[$box yMin] - 4000}]] \
                [list [expr {[$box yMax] - $want_y}] $want_x [expr {[$box yMax] + 4000}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] gap want_x want_y
        }
        set nearest 0
        set distance -1
        for {set index 0} {$index < [llength $levels]} {incr index} {
            set gap [expr {abs([lindex $levels $index] - $want_y)}]
            if {$distance < 0 || $gap < $distance} {
                set distance $gap
                set nearest $index
            }
        }
        set found ""
        set best -1
        for {set step 0} {$step <= 240} {incr step} {
            foreach index [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
                if {$index < 0 || $index >= [llength $levels]} continue
                set y [lindex $levels $index]
                if {$best >= 0 && abs($y - $want_y) >= $best} continue
                foreach segment $::segments($y) {
                    lassign $segment row_x row_end orient site
                    set last [expr {($row_end - $width - $row_x) / $site}]
                    if {$last < 0} continue
                    set start [expr {max(0, min($last, ($want_x - $row_x) / $site))}]
                    for {set offset 0} {$offset <= 400} {incr offset} {
                        set tried 0
                        foreach column [lsort -unique [list [expr {$start - $offset}] [expr {$start + $offset}]]] {
                            if {$column < 0 || $column > $last} continue
                            set tried 1
                            set x [expr {$row_x + $column * $site}]
                            set cost [expr {abs($y - $want_y) + abs($x - $want_x)}]
                            if {$best >= 0 && $cost >= $best} continue
                            set covered [covered_cells $x $y [expr {$x + $width}] $bucket $inst]
                            if {$covered eq "busy"} continue
                            set clear 1
                            foreach box $macros {
                                if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + 1 > [$box yMin]} { set clear 0 }
                            }
                            if {!$clear} continue
                            set best $cost
                            set found [list $x $y $orient $covered]
                        }
                        if {!$tried} break
                        if {$best >= 0 && abs($y - $want_y) + $offset * $site >= $best} break
                    }
                }
            }
            if {$best >= 0 && $step * 3780 > $best} break
        }
        if {$found eq ""} { error "eco: no room near [$inst getName] at $want_x $want_y" }
        lassign $found x y orient covered
        foreach decap $covered {
            lappend removed_decaps [$decap getName]
            set box [$decap getBBox]
            for {set column [expr {[$box xMin] / $bucket}]} {$column <= ([$box xMax] - 1) / $bucket} {incr column} {
                set ::occupied([$box yMin],$column) [lsearch -all -inline -not -exact $::occupied([$box yMin],$column) $decap]
            }
            odb::dbInst_destroy $decap
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bucket}]} {$column <= ([$box xMax] - 1) / $bucket} {incr column} {
            lappend ::occupied([$box yMin],$column) $inst
        }
    }
}

# the decap cells that a place would cover, or busy where a cell of another kind is there
proc covered_cells {x_min y x_max bucket self} {
    set covered {}
    for {set column [expr {$x_min / $bucket}]} {$column <= ($x_max - 1) / $bucket} {incr column} {
        if {![info exists ::occupied($y,$column)]} continue
        foreach other $::occupied($y,$column) {
            if {$other eq $self} continue
            set box [$other getBBox]
            if {[$box xMin] >= $x_max || [$box xMax] <= $x_min} continue
            if {![string match sg13g2_decap_* [[$other getMaster] getName]]} { return busy }
            if {$other ni $covered} { lappend covered $other }
        }
    }
    return $covered
}

# no cell of the release may move
proc check_start_places {step} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        lassign [dict get $::start_places $name] master x y orient
        if {"$x $y $orient" ne "[$inst getLocation] [$inst getOrient]"} { lappend moved "$name from $x $y $orient to [$inst getLocation] [$inst getOrient]" }
    }
    if {[llength $moved] > 0} { error "eco: [llength $moved] release cells moved in $step, such as [lrange $moved 0 4]" }
}

proc place_new_cells {} {
    make_room
    hold_start_cells FIRM
    detailed_placement
    hold_start_cells RESTORE
    check_start_places placement
}

global_connect
place_new_cells
check_placement -verbose

# the nets whose pins changed lose their wires and are routed again
proc reroute_changed {before label} {
    set after [net_pins]
    set rerouted {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
    set channel [open $::reports/eco_rerouted.txt a]
    puts $channel [join $rerouted \n]
    close $channel
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$label.rpt
    detailed_route -output_drc $::reports/route_drc.rpt -verbose 1
    return $rerouted
}
write_def $results/5_1_global.def
close [open $reports/eco_rerouted.txt w]
set rerouted [reroute_changed $before edit]
puts $record "nets routed after the edit: [llength $rerouted]"

# repair on the routed wires with the release's cells held, so that only new cells are sized and
# the buffers go on the changed paths. A new net's first repair rests on an estimate of its wire, so
# the rounds go on, on fresh extraction each time, until one changes nothing or four have run. The
# later rounds only pad hold at endpoints that the repair finds narrow.
proc hold_start_sizes {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $held }
    }
}
for {set round 0} {$round < 4} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results/5_eco.spef
    read_corner_parasitics $results/5_eco.spef
    puts $record "round $round: setup [format %.3f [sta::worst_slack -max -corner slow]] hold slow [format %.3f [sta::worst_slack -min -corner slow]] hold fast [format %.3f [sta::worst_slack -min -corner fast]]"
    hold_start_sizes 1
    hold_start_cells FIRM
    set before [net_pins]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    hold_start_cells RESTORE
    check_start_places repair
    place_new_cells
    set repaired [reroute_changed $before repair_$round]
    hold_start_sizes 0
    puts $record "round $round: nets routed after the repair: [llength $repaired]"
    if {[llength $repaired] == 0} break
}
keep_port_buffers

# antennas on the new wires
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $reports/eco_antennas.txt]
    if {$violations == 0} break
    set before [net_pins]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_new_cells
    reroute_changed $before antenna_$round
}
puts $record "antenna violations after the routes: $violations"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
write_def $results/6_final.def

# size of the change against the release
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
        continue
    }
    lassign [dict get $start_places $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {"$x $y $orient" ne "[$inst getLocation] [$inst getOrient]"} {
        incr moved
        puts $record "  moved $name"
    }
}
puts $record "cells added (fill aside): $added"
puts $record "release cells resized: $resized"
puts $record "release cells moved: $moved"
set removed_file [open $reports/eco_removed.txt w]
foreach name [lsort [dict keys $start_places]] {
    if {[$block findInst $name] eq "NULL"} { puts $removed_file $name }
}
close $removed_file
puts $record "decap cells removed to make room: [llength $removed_decaps]"
foreach name $removed_decaps { puts $record "  removed decap $name" }
close $record

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_final.spef
read_corner_parasitics $results/6_final.spef
set record [open $reports/eco_wns.txt w]
puts $record "extracted: setup [format %.3f [sta::worst_slack -max -corner slow]] tns [format %.3f [sta::total_negative_slack -max -corner slow]] hold slow [format %.3f [sta::worst_slack -min -corner slow]] hold fast [format %.3f [sta::worst_slack -min -corner fast]]"
close $record
report_checks -path_delay max -sort_by_slack -group_path_count 20 -corner slow -fields {slew cap fanout} > $reports/eco_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner fast > $reports/eco_hold_paths.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_*]] -group_path_count 20 -corner slow -fields {slew cap fanout} > $reports/eco_cone_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}_*]] -group_path_count 20 -corner fast > $reports/eco_cone_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_clock_skew > $reports/eco_skew.txt
report_design_area > $reports/eco_area.txt
