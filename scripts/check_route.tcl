# one mode of scripts/check_route.sh
# inputs from the environment: CHECK_DEF, CHECK_SDC, CHECK_MODE, CHECK_SPEF_DIR, CHECK_LEVEL, CHECK_PENDING, CHECK_OUT, and
# for the main mode CHECK_DRC_REPORT and, where the report must be newer than it, CHECK_ROUTE_START
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

proc item {status name detail} {
    puts "ITEM $status $name: $detail"
}
proc detail {text} {
    puts "ITEM     $text"
}
proc count_of {count noun {plural ""}} {
    if {$count == 1} { return "1 $noun" }
    return "$count [expr {$plural eq {} ? "${noun}s" : $plural}]"
}

# the messages of a command, which also go to the log
proc captured {log_name body} {
    upvar 1 $log_name log
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result options]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    return -options $options $result
}

set mode $::env(CHECK_MODE)
set main [info exists ::env(CHECK_DRC_REPORT)]
set out $::env(CHECK_OUT)
file mkdir $out

read_block_lefs
define_corners slow fast
foreach corner {slow fast} corner_name {slow_1p08V_125C fast_1p32V_m40C} {
    foreach lib [corner_libs $corner_name] {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

# constraints that match nothing
# any other warning or error while the SDC is read fails the item too, because each one leaves a
# constraint unapplied or changed.
set ::clock_tree_built 1
set status [catch {captured sdc_log {read_sdc $::env(CHECK_SDC)}} result]
set channel [open $out/sdc_$mode.log w]
puts -nonewline $channel $sdc_log
close $channel
set unmatched {}
set other {}
foreach line [split $sdc_log \n] {
    if {![regexp -nocase {warning|error} $line]} continue
    if {[regexp {not found|no valid objects} $line]} {
        lappend unmatched $line
    } else {
        lappend other $line
    }
}
if {$status} { lappend other "read_sdc stopped: $result" }
if {[llength $unmatched] + [llength $other] == 0} {
    item PASS sdc_$mode "[file tail $::env(CHECK_SDC)] read without a warning"
} else {
    item FAIL sdc_$mode "[count_of [llength $unmatched] {constraint matches} {constraints match}] nothing and [count_of [llength $other] {other warning}] in [file tail $::env(CHECK_SDC)], see $out/sdc_$mode.log"
    foreach line [lrange [concat $unmatched $other] 0 9] { detail [string trim $line] }
}
if {$status} { exit 1 }

foreach corner {slow fast} corner_name {slow_1p08V_125C fast_1p32V_m40C} {
    read_spef -corner $corner $::env(CHECK_SPEF_DIR)/$corner_name.spef
}

# unconstrained endpoints
# the command returns 1 where it finds none. Its count, the pins that it lists and its result must agree.
set clean [captured setup_log {check_setup -verbose -unconstrained_endpoints}]
set header ""
set pins {}
set unread {}
foreach line [split $setup_log \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> header]} continue
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lappend pins $pin
    } elseif {[string trim $line] ne ""} {
        lappend unread $line
    }
}
set count [llength $pins]
if {[llength $unread] || ($header ne "" && $header != $count) || ($header eq "" && $count) || ($clean != ($count == 0))} {
    item FAIL unconstrained_$mode "can't read the check's output: [lindex [concat $unread [list $setup_log]] 0]"
} elseif {$count == 0} {
    item PASS unconstrained_$mode "0 unconstrained endpoints"
} else {
    item FAIL unconstrained_$mode "[count_of $count {unconstrained endpoint}]"
    foreach pin [lrange $pins 0 9] { detail $pin }
}

# open items
# rows are read as sign-off reads them: LEVEL:CHECK or LEVEL:CHECK:ITEM, with * allowed in LEVEL and
# ITEM, or a key of the project's own without a colon, and then the reason
set level $::env(CHECK_LEVEL)
set rows {}
if {![file readable $::env(CHECK_PENDING)]} {
    item FAIL pending_$mode "the list of open items $::env(CHECK_PENDING) is missing"
} else {
    set channel [open $::env(CHECK_PENDING)]
    set number 0
    set unread {}
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+\S} $line -> key]} {
            lappend unread "line $number: $line"
        } elseif {[regexp {^([A-Za-z0-9_*-]+):([a-z0-9_]+|\*)(?::(\S+))?$} $key -> name check item]} {
            lappend rows [list $name $check $item $key]
        } elseif {![regexp {^[A-Za-z0-9_.-]+$} $key]} {
            lappend unread "line $number: $line"
        }
    }
    close $channel
    if {[llength $unread]} {
        item FAIL pending_$mode "[count_of [llength $unread] line] of $::env(CHECK_PENDING) can't be read as a key and a reason"
        foreach line [lrange $unread 0 9] { detail $line }
    }
}

# slack
# A negative slack is listed, not failed, only where a row names this level, the check, the kind of
# path end, the mode and the corner as sign-off's slack items do (setup/func/slow_1p08V_125C). Each kind
# is judged on its own, so a listed path to a port can't hide a failing path to a register.
proc listing {kind corner} {
    global rows level mode
    set slack_item $kind/$mode/$corner
    foreach row $rows {
        lassign $row name check item key
        if {![string match $name $level]} continue
        if {$check ni {slack *}} continue
        if {$item eq "" || [string match $item $slack_item]} { return $key }
    }
    return ""
}
foreach {check corner} {setup slow hold slow hold fast} {
    set name ${check}_${mode}_$corner
    set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set slack [sta::worst_slack -$delay -corner $corner]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        item FAIL $name "no path is timed"
        continue
    }
    set total [sta::total_negative_slack -$delay -corner $corner]
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set figure [format "worst %.3f ns at %s, total %.3f ns" $slack $endpoint $total]
    if {$slack >= 0} {
        item PASS $name $figure
        continue
    }

    # the worst path end of each failing endpoint, by the timer's check role
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set end_slack [get_property $path slack]
        if {$end_slack >= 0} continue
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $pin] || $end_slack < [lindex [dict get $worst $pin] 1]} {
            dict set worst $pin [list [string map {" " _} [$path check_role]] $end_slack]
        }
    }
    set kinds {}
    set sum 0.0
    foreach {pin end} $worst {
        lassign $end kind end_slack
        set sum [expr {$sum + $end_slack}]
        if {![dict exists $kinds $kind]} { dict set kinds $kind [list $end_slack $pin 0] }
        lassign [dict get $kinds $kind] kind_worst kind_pin count
        if {$end_slack < $kind_worst} { lassign [list $end_slack $pin] kind_worst kind_pin }
        dict set kinds $kind [list $kind_worst $kind_pin [incr count]]
    }
    if {[dict size $worst] == 0 || abs($sum - $total) > 1e-4 + 1e-6 * [dict size $worst]} {
        item FAIL $name [format "%s, but the failing endpoints found add up to %.3f ns" $figure $sum]
        continue
    }

    set lines {}
    set unlisted 0
    foreach {kind end} $kinds {
        lassign $end kind_worst kind_pin count
        set key [listing $kind $corner_name]
        set text [format "%s/%s/%s: worst %.3f ns at %s, %s" $kind $mode $corner_name $kind_worst $kind_pin \
            [count_of $count {failing endpoint}]]
        if {$key eq ""} {
            lappend lines "$text, not listed"
            incr unlisted
        } else {
            lappend lines "$text, listed as $key"
        }
    }
    item [expr {$unlisted ? "FAIL" : "LISTED"}] $name $figure
    foreach line $lines { detail $line }
}

if {!$main} {
    puts "ITEM DONE $mode"
    exit 0
}

# macros
# each SRAM must lie in the core on the manufacturing grid, in an orientation that the floorplan uses,
# and clear of every other SRAM and of its halo. A halo edge may touch the next SRAM.
set legal_orientations {R0 MX}
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
set orientations {}
foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set orient [$inst getOrient]
    dict incr orientations $orient
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults [format "%s at (%.3f, %.3f) reaches outside the core" $name [um $x] [um $y]]
    }
    if {$x % $grid || $y % $grid} {
        lappend faults [format "%s at (%.3f, %.3f) is off the %.3f um manufacturing grid" $name [um $x] [um $y] [um $grid]]
    }
    if {$orient ni $legal_orientations} {
        lappend faults "$name is placed $orient"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [lindex $macros $i]
        set second [lindex $macros $j]
        if {![$first isPlaced] || ![$second isPlaced]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend faults "[$first getName] overlaps [$second getName]"
        } elseif {$gap_x < $halo_x && $gap_y < $halo_y} {
            lappend faults [format "%s and %s are %.2f um apart beside and %.2f um above or below, inside the halo" \
                [$first getName] [$second getName] [um [expr {max($gap_x, 0)}]] [um [expr {max($gap_y, 0)}]]]
        }
    }
}
set placed [join [lmap {orient number} $orientations {format "%d %s" $number $orient}] " and "]
if {[llength $macros] == 0} {
    item FAIL macros "the layout holds no SRAM"
} elseif {[llength $faults] == 0} {
    item PASS macros [format "%d SRAMs (%s) in the core on the %.3f um grid, none within another's halo of %.0f um beside and %.0f um above and below" \
        [llength $macros] $placed [um $grid] $macro_halo_x $macro_halo_y]
} else {
    item FAIL macros "[count_of [llength $faults] fault] among [llength $macros] SRAMs ($placed)"
    foreach fault [lrange $faults 0 9] { detail $fault }
}

# placement of the cells
set status [catch {captured placement_log {check_placement -verbose}} result]
if {$status == 0 && [string trim $placement_log] eq ""} {
    item PASS placement "check_placement passed on [llength [$block getInsts]] instances"
} else {
    item FAIL placement "check_placement failed: $result"
    foreach line [lrange [split [string trim $placement_log] \n] 0 9] { detail [string trim $line] }
}

# supply pins
# a power pin must be on VDD and a ground pin on VSS, the SRAMs' VDD!, VDDARRAY! and VSS! included
set supply_pins {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set pins {}
    foreach mterm [$master getMTerms] {
        switch -- [$mterm getSigType] {
            POWER { lappend pins [$mterm getName] VDD }
            GROUND { lappend pins [$mterm getName] VSS }
        }
    }
    dict set supply_pins [$master getName] $pins
}
set checked 0
set macro_pins 0
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [dict get $supply_pins [$master getName]]
    if {[llength $pins] == 0} {
        lappend faults "[$inst getName] ([$master getName]) has no supply pin"
        continue
    }
    foreach {pin supply} $pins {
        incr checked
        if {[$master isBlock]} { incr macro_pins }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]/$pin is not connected"
        } elseif {[$net getName] ne $supply} {
            lappend faults "[$inst getName]/$pin is on [$net getName], not $supply"
        }
    }
}
if {[llength $faults] == 0} {
    item PASS supply "$checked supply pins of [llength [$block getInsts]] instances on VDD and VSS, $macro_pins of them on SRAMs"
} else {
    item FAIL supply "[llength $faults] of $checked supply pins are not on their supply"
    foreach fault [lrange $faults 0 9] { detail $fault }
}

# supply grid
foreach {supply type} {VDD POWER VSS GROUND} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
        item FAIL grid_$supply "the layout has no $type net $supply"
        continue
    }
    set status [catch {captured grid_log {check_power_grid -net $supply -error_file $out/grid_$supply.rpt}} result]
    set shapes 0
    foreach swire [$net getSWires] { incr shapes [llength [$swire getWires]] }
    if {$status == 0 && $result == 1} {
        item PASS grid_$supply "$shapes shapes, every one connected"
    } else {
        item FAIL grid_$supply "check_power_grid failed on $shapes shapes: [string trim $result]"
        foreach line [lrange [split [string trim $grid_log] \n] 0 9] { detail [string trim $line] }
    }
}

# signal routing
# every signal net of two or more pins needs wires, and a wire or via of the net must touch each pin
# on one of the pin's layers. A wire that touches every pin but is broken between them is not found.
proc pin_layers {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { lappend layers [$layer getName] }
        }
    }
    return [lsort -unique $layers]
}
proc wire_boxes {wire} {
    set boxes {}
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                dict lappend boxes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                dict lappend boxes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}
proc reaches {boxes layers pin} {
    lassign $pin x0 y0 x1 y1
    foreach layer $layers {
        if {![dict exists $boxes $layer]} continue
        foreach box [dict get $boxes $layer] {
            lassign $box a0 b0 a1 b1
            if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} { return 1 }
        }
    }
    return 0
}
set layers_of {}
set signal_nets 0
set single 0
set unrouted {}
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
        incr single
        continue
    }
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set boxes [wire_boxes $wire]
    set missed {}
    foreach iterm $iterms {
        set mterm [$iterm getMTerm]
        set key "[[$mterm getMaster] getName] [$mterm getName]"
        if {![dict exists $layers_of $key]} { dict set layers_of $key [pin_layers $mterm] }
        set box [$iterm getBBox]
        if {![reaches $boxes [dict get $layers_of $key] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            lappend missed "[[$iterm getInst] getName]/[$mterm getName]"
        }
    }
    foreach bterm $bterms {
        set reached 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[reaches $boxes [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    set reached 1
                }
            }
        }
        if {!$reached} { lappend missed [$bterm getName] }
    }
    if {[llength $missed]} { lappend open "[$net getName] does not reach [join [lrange $missed 0 2] {, }]" }
}
if {[llength $unrouted] + [llength $open] == 0} {
    item PASS routing "$signal_nets signal nets of two or more pins, each routed to every pin ($single nets of one pin or none left aside)"
} else {
    item FAIL routing "[llength $unrouted] of $signal_nets signal nets without wires, and [count_of [llength $open] {net that leaves} {nets that leave}] a pin open"
    foreach name [lrange $unrouted 0 4] { detail "$name has no wires" }
    foreach text [lrange $open 0 4] { detail $text }
}

# router violations
# the router writes an empty report for a clean route, so the report must be of this route, and every
# line of it must be a violation's type, sources or box.
set report $::env(CHECK_DRC_REPORT)
if {![file readable $report]} {
    item FAIL router_drc "the router's report $report is missing"
} elseif {[info exists ::env(CHECK_ROUTE_START)] && ![file readable $::env(CHECK_ROUTE_START)]} {
    item FAIL router_drc "$::env(CHECK_ROUTE_START), written before the detailed route, is missing"
} elseif {[info exists ::env(CHECK_ROUTE_START)] && [file mtime $report] < [file mtime $::env(CHECK_ROUTE_START)]} {
    item FAIL router_drc "the router's report $report is older than $::env(CHECK_ROUTE_START), so not of this route"
} else {
    set violations {}
    set unread {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            dict incr violations [string trim $type]
        } elseif {![regexp {^\s+(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
            lappend unread $line
        }
    }
    close $channel
    set count [tcl::mathop::+ 0 {*}[dict values $violations]]
    set kinds [join [lmap {type number} $violations {format "%d %s" $number $type}] ", "]
    if {[llength $unread]} {
        item FAIL router_drc "[count_of [llength $unread] line] of $report can't be read, such as '[lindex $unread 0]'"
    } elseif {$count == 0} {
        item PASS router_drc "0 violations in $report"
    } else {
        item FAIL router_drc "[count_of $count violation] in $report ($kinds)"
    }
}

puts "ITEM DONE $mode"
