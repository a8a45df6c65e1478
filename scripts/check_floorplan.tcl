# openroad -no_init -exit scripts/check_floorplan.tcl
# inputs from the environment: CHECK_SETTINGS, CHECK_PIN_ORDER, CHECK_NETLIST, CHECK_FLOORPLAN_DEF, CHECK_PLACED_DEF,
# and CHECK_PENDING, the list of open items, in which a row floorplan_NAME lists a miss of item NAME
set failures 0
set opened 0
set open_items {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    if {![file readable $::env(CHECK_PENDING)]} {
        puts "FAIL pending: the list of open items $::env(CHECK_PENDING) can't be read"
        exit 1
    }
    set channel [open $::env(CHECK_PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan_(\S+)\s+\S} $line -> name]} { lappend open_items $name }
    }
    close $channel
}
# a listed item that passes is a stale row and fails too
proc verdict {name ok detail} {
    global failures opened open_items
    set listed [expr {$name in $open_items}]
    if {$ok && !$listed} {
        puts "PASS $name: $detail"
    } elseif {!$ok && $listed} {
        puts "OPEN $name: $detail, listed as floorplan_$name in $::env(CHECK_PENDING)"
        incr opened
    } elseif {$ok} {
        puts "FAIL $name: $detail, but floorplan_$name is still listed in $::env(CHECK_PENDING)"
        incr failures
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc finish {} {
    global failures opened
    if {$failures} {
        puts "floorplan check: $failures failed"
    } elseif {$opened} {
        puts "floorplan check: $opened open and listed, the rest passed"
    } else {
        puts "floorplan check: all passed"
    }
    exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_SETTINGS CHECK_PIN_ORDER CHECK_NETLIST CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict inputs 0 "$name is not given or not readable"
        finish
    }
}
source $::env(CHECK_SETTINGS)

proc load_def {path} {
    global tech_lef cell_lef sram_lefs
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    odb::read_lef $db $cell_lef
    foreach lef $sram_lefs {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL"} { error "$path can't be read" }
    return [$chip getBlock]
}

proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# utilization and outline at the floorplan
set block [load_def $::env(CHECK_FLOORPLAN_DEF)]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
verdict utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
    [format "%.2f%% of the core at the floorplan (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%% within 1 point" \
        $utilization $cells $macros $core_area [expr {100.0 * $target_utilization}]]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.01}] \
    [format "die %.2f x %.2f um, %.3f:1, long edge south" [um $block [$die dx]] [um $block [$die dy]] $ratio]

# the placed design from here on
set block [load_def $::env(CHECK_PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram {}
set standard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram $inst } else { lappend standard $inst }
}

# macro orientation and place
set bad {}
foreach inst $sram {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX}} { lappend bad "[$inst getName] is $orient" }
    if {![$inst isPlaced]} { lappend bad "[$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
}
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "[llength $sram] SRAMs, each R0 or MX inside the core"}]

# channels between macros: side by side at least the least channel, back to back at least one halo
set bad {}
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
set channel [expr {round($min_channel * [$block getDbUnitsPerMicron])}]
for {set first 0} {$first < [llength $sram]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $sram]} {incr second} {
        set a [[lindex $sram $first] getBBox]
        set b [[lindex $sram $second] getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set names "[[lindex $sram $first] getName] and [[lindex $sram $second] getName]"
        if {$gap_x < 0 && $gap_y < 0} {
            lappend bad "$names overlap"
        } elseif {$gap_y < 0 && $gap_x < $channel} {
            lappend bad [format "%s side by side %.2f um apart" $names [um $block $gap_x]]
        } elseif {$gap_x < 0 && $gap_y < $halo_y} {
            lappend bad [format "%s one above the other %.2f um apart" $names [um $block $gap_y]]
        }
    }
}
verdict macro_channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "channels of at least $min_channel um between macros side by side"}]

# keep-outs: no standard cell in a macro's halo
set inside 0
set example ""
foreach inst $sram {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $standard {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
            incr inside
            if {$example eq ""} { set example "[$cell getName] by [$inst getName]" }
        }
    }
}
verdict keep_outs [expr {$inside == 0}] [expr {$inside ? "$inside cells in macro halos, such as $example" : "no cell within $macro_halo_x um (x) or $macro_halo_y um (y) of a macro"}]

# pins against the pin-order file
set expected {}
set channel_file [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $channel_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name
    dict set expected $name [list $edge $order]
}
close $channel_file
set bad {}
set found {}
set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box ""
    set layer ""
    foreach pin [$term getBPins] {
        foreach pin_box [$pin getBoxes] { set box $pin_box; set layer [$pin_box getTechLayer] }
    }
    if {$box eq ""} { lappend bad "$name has no pin shape"; continue }
    if {[$layer getRoutingLevel] > $top_level} { lappend bad "$name is on [$layer getName]" }
    if {[$box yMin] == [$die yMin]} { set edge south } elseif {[$box yMax] == [$die yMax]} { set edge north
    } elseif {[$box xMin] == [$die xMin]} { set edge west } elseif {[$box xMax] == [$die xMax]} { set edge east
    } else { set edge inside }
    if {![dict exists $expected $name]} { lappend bad "$name is not in the pin-order file"; continue }
    if {[dict get $expected $name] ne "" && [lindex [dict get $expected $name] 0] ne $edge} {
        lappend bad "$name is on the $edge edge, not [lindex [dict get $expected $name] 0]"
    }
    dict lappend found $edge [list [expr {[$box xMin] + [$box xMax]}] [lindex [dict get $expected $name] 1] $name]
}
foreach name [dict keys $expected] {
    if {[$block findBTerm $name] eq "NULL"} { lappend bad "$name of the pin-order file is no port" }
}
dict for {edge pins} $found {
    set previous -1
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x order name
        if {$order <= $previous} { lappend bad "$name is out of order on the $edge edge"; break }
        set previous $order
    }
}
verdict pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "[dict size $expected] pins on their edges in the order of the pin-order file"}]

# routing layers
set bad {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    foreach layer [split $range -] {
        set tech_layer [[$block getTech] findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level || [$tech_layer getRoutingLevel] < 1} {
            lappend bad "$name $range reaches $layer"
        }
    }
}
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend bad "[$net getName] is routed on [$layer getName]"; break }
    }
}
verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "signals on $signal_layers, clocks on $clock_layers, $wires routed nets within Metal5"}]

# nothing on TopMetal2
proc on_top_metal {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        return [expr {[[$via getTopLayer] getName] eq "TopMetal2"}]
    }
    expr {[[$box getTechLayer] getName] eq "TopMetal2"}
}
set bad {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[on_top_metal $box]} { lappend bad "[$net getName] has a special wire"; break }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend bad "[$term getName] has a pin" }
        }
    }
}
verdict no_top_metal2 [expr {![llength $bad]}] [expr {[llength $bad] ? "TopMetal2 shapes: [join [lsort -unique $bad] {; }]" : "no wire, via or pin on TopMetal2"}]

# scan flops
set plain_masters [dict keys $scan_twins]
set scan_masters [dict values $scan_twins]
set plain 0
set scan {}
# the port behind a net through buffers and inverters, with a ~ where they invert it.
proc buffered_from {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {$inverted ? "~" : ""}][$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
# a spare register, whose clock is on its group's tie net, belongs to no chain
set loose 0
set spares 0
foreach inst $standard {
    set master [[$inst getMaster] getName]
    if {$master in $plain_masters} {
        set clock [[$inst findITerm CLK] getNet]
        if {[string match ${spare_prefix}* [$inst getName]] && $clock ne "NULL" && [string match ${spare_prefix}*_low [$clock getName]]} {
            incr spares
        } else {
            incr plain
        }
    }
    if {$master in $scan_masters} {
        lappend scan $inst
        if {[buffered_from [[$inst findITerm SCE] getNet]] ne "scan_en"} { incr loose }
    }
}
set netlist_flops 0
set channel_file [open $::env(CHECK_NETLIST)]
while {[gets $channel_file line] >= 0} {
    if {[regexp {^\s*(\S+)\s} $line -> cell] && ($cell in $plain_masters || $cell in $scan_masters)} { incr netlist_flops }
}
close $channel_file
verdict scan_flops [expr {$plain == 0 && $loose == 0 && [llength $scan] == $netlist_flops}] \
    "[llength $scan] scan flops for $netlist_flops flops of the synthesized netlist, $plain plain flops left, $loose scan enables off scan_en, $spares spare registers on tie nets"

# chains, followed through buffers from each scan input to its scan output
proc chain_loads {net} {
    set loads {}
    set todo [list $net 0]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
                lappend loads [expr {$inverted ? "~" : ""}][$inst getName]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output NULL
                foreach output_term [$inst getITerms] { if {[$output_term isOutputSignal]} { set output [$output_term getNet] } }
                if {$output ne "NULL"} { lappend todo $output [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [expr {$inverted ? "~" : ""}][$bterm getName] }
        }
    }
    return $loads
}
proc first_stage {inst} {
    string match rst_* [buffered_from [[$inst findITerm D] getNet]]
}
set bad {}
set lengths {}
set covered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend bad "scan_in\[$chain\] is missing"; continue }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set loads [chain_loads $net]
        set next [lsearch -all -inline -not -glob $loads *scan_out*]
        set outputs [lsearch -all -inline -glob $loads *scan_out*]
        if {[llength $next] == 0} {
            if {$outputs ne [list "scan_out\[$chain\]"]} { lappend bad "chain $chain ends in '$outputs'" }
            break
        }
        if {[llength $next] > 1} { lappend bad "chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"; break }
        if {[string match ~* [lindex $next 0]]} { lappend bad "chain $chain inverts before [string range [lindex $next 0] 1 end]"; break }
        set inst [$block findInst [lindex $next 0]]
        if {[[$inst getMaster] getName] in $scan_masters} { incr length; set last $inst }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > [llength $scan]} { lappend bad "chain $chain breaks at [$inst getName]"; break }
    }
    if {$last ne "" && [first_stage $last]} { lappend bad "chain $chain ends on the synchronizer stage [$last getName]" }
    lappend lengths $length
    incr covered $length
}
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { lappend bad "chain lengths [join $lengths { }] differ by $spread" }
}
if {$covered != [llength $scan]} { lappend bad "the chains hold $covered of [llength $scan] scan flops" }
verdict scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "$scan_chains chains of [join $lengths { }] flops"}]

finish
