set corners {slow fast}
source [file join [file dirname [info script]] read.tcl]
keep_port_buffers

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock trees
# the tree is built to a sharper clock slew than the specification's 0.4 ns, because the routed upper
# levels come out slower than their estimate at the slow corner.
set_max_transition -clock_path $clock_max_slew [all_clocks]
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
    source $::env(FLOW_HOOKS)/cts.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none {*}$tree_options
report_cts -out_file $reports/cts_tree.txt

# sinks far from their leaf
# The tree builder's clusters can put a register on a leaf whose buffer stands hundreds of microns
# away (a configuration register 450 um from its leaf in run lanes_r7), and its clock pin then sees the
# whole wire's slew. Such a sink moves to the nearest leaf of the same tree that has room, which ends
# at about the same latency.
set block [ord::get_db_block]
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [$net getName] }
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return [$net getName] }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# a leaf is a net from a buffer to register clock pins alone
proc register_clock {iterm} {
    set inst [$iterm getInst]
    expr {![[$inst getMaster] isBlock] && [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]}
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
    set loads [net_loads $net]
    if {![llength $loads] || [llength [lmap iterm $loads {expr {[register_clock $iterm] ? [continue] : $iterm}}]]} continue
    dict lappend leaves [tree_root $net] [list $net [pin_centre [$driver findITerm X]]]
}
set reach [ord::microns_to_dbu $leaf_reach]
set moved 0
set record [open $reports/cts_far_sinks.txt w]
dict for {root nets} $leaves {
    foreach entry $nets {
        lassign $entry net place
        lassign $place x y
        foreach iterm [net_loads $net] {
            lassign [pin_centre $iterm] px py
            if {abs($px - $x) + abs($py - $y) <= $reach} continue
            set best ""
            foreach other $nets {
                lassign $other other_net other_place
                lassign $other_place ox oy
                if {$other_net eq $net || [llength [net_loads $other_net]] >= $clock_cluster_size} continue
                set distance [expr {abs($px - $ox) + abs($py - $oy)}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} { set best [list $other_net $distance] }
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$best eq ""} {
                puts $record [format "%s %.1f um from its leaf %s, no leaf with room within reach" $name \
                    [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]] [$net getName]]
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $best 0]
            puts $record [format "%s %.1f um from its leaf %s, moved to %s %.1f um away" $name \
                [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]] [$net getName] [[lindex $best 0] getName] \
                [ord::dbu_to_microns [lindex $best 1]]]
            incr moved
        }
    }
}
puts $record "sinks moved: $moved"
close $record

# clock gates fed from the trunk
# the global router keeps the clock layer range only for nets that drive buffers alone: a net that
# reaches a clock gate's clock pin counts as a leaf and may take any signal layer. Each gate therefore
# gets a buffer of its own beside it, of its driver's size and driven from its driver's input, so its
# clock keeps its latency, the one short net into the gate stays within its pins' reach, and every
# longer net of the trunk drives buffers only. A gate already alone on a net from a driver beside it
# is left as it is; a driver that loses its last load is removed.
set block [ord::get_db_block]
# A gate whose clock comes from the clock pin through buffers is fed from the trunk. The gates inside
# an engine take the engine gate's output and sit in its leaf tree, so they get neither feed nor trunk.
proc root_driven {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
# A gate below another takes its clock from the upper gate's output through buffers alone.
proc branch_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return 1 }
        if {[$driver findITerm A] eq "NULL"} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
# A gate below takes its feed from the output of the first buffer after the upper gate, the root of the
# upper gate's tree, so that its path runs on buffers alone and ends early enough to be balanced by delay.
proc upper_root {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} break
        set net [[$driver findITerm A] getNet]
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [[$inst findITerm X] getNet] }
    }
    error "cts: no buffer after the gate above [$gate getName]"
}
set db [ord::get_db]
set feed_reach [ord::microns_to_dbu 4.0]
set gates {}
set branch_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[root_driven $inst]} { lappend gates $inst } elseif {[branch_gate $inst]} { lappend branch_gates $inst }
}
puts "root-driven clock gates: [llength $gates], gates below them: [llength $branch_gates]"
set feeds 0
foreach gate [concat $gates $branch_gates] {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set gate_box [$gate getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {abs([$gate_box xMin] - [$driver_box xMin]) + abs([$gate_box yMin] - [$driver_box yMin])}]
    if {[llength [net_loads $net]] == 1 && $distance <= $feed_reach} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set driver_input $iterm }
        if {[$iterm isOutputSignal]} { set driver_output $iterm }
    }
    if {$gate in $branch_gates} {
        set feed [odb::dbInst_create $block [$db findMaster $branch_feed_buffer] "clock_gate_feed_$feeds"]
        [$feed findITerm A] connect [upper_root $gate]
        [$feed findITerm X] connect [set feed_net [odb::dbNet_create $block "clock_gate_clock_$feeds"]]
    } else {
        set feed [odb::dbInst_create $block [$driver getMaster] "clock_gate_feed_$feeds"]
        [$feed findITerm [[$driver_input getMTerm] getName]] connect [$driver_input getNet]
        [$feed findITerm [[$driver_output getMTerm] getName]] connect [set feed_net [odb::dbNet_create $block "clock_gate_clock_$feeds"]]
    }
    $feed_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $feed_net
    $feed setLocation [$gate_box xMin] [$gate_box yMin]
    $feed setPlacementStatus PLACED
    if {[llength [net_loads $net]] == 0} {
        $driver_input disconnect
        $driver_output disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    incr feeds
}
puts "clock gate feeds: $feeds"

# one driver for each distant gate
# Feeds far from the driver of their net would share one long net, whose far end is slow at the slow
# corner (0.364 ns at engine 0's feed in release 1.2). Each feed of a root-driven gate farther than the
# source reach from that driver gets a copy of the driver of its own, beside it and driven from its
# input, so the long net carries one load and keeps the driver's latency. A copy is never smaller than
# the source buffer, since a small driver's copy left a 588 um net at 0.325 ns (run lanes_r7).
set sources 0
set source_drivers {}
foreach gate $gates {
    set feed [net_driver [[$gate findITerm CLK] getNet]]
    set feed_input [$feed findITerm A]
    set driver [net_driver [$feed_input getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set feed_box [$feed getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {abs([$feed_box xMin] - [$driver_box xMin]) + abs([$feed_box yMin] - [$driver_box yMin])}]
    if {$distance <= [ord::microns_to_dbu $source_reach] || [llength [net_loads [$feed_input getNet]]] == 1} continue
    set master [$driver getMaster]
    if {[lsearch $clock_buffers [$master getName]] < [lsearch $clock_buffers $source_buffer]} {
        set master [$db findMaster $source_buffer]
    }
    set source [odb::dbInst_create $block $master "clock_gate_source_$sources"]
    set source_net [odb::dbNet_create $block "clock_gate_trunk_$sources"]
    $source_net setSigType CLOCK
    [$source findITerm A] connect [[$driver findITerm A] getNet]
    [$source findITerm X] connect $source_net
    $feed_input disconnect
    $feed_input connect $source_net
    $source setLocation [$driver_box xMin] [$driver_box yMin]
    $source setPlacementStatus PLACED
    dict set source_drivers [$source getName] $driver
    incr sources
}
puts "clock gate sources: $sources"

# a repeater for each distant gate below another
# The feed of a gate below an engine gate shares the engine tree's root net, and one 1,100 um from the
# root saw 0.371 ns at the slow corner (run lanes_r7). A feed farther than the repeater reach from the
# root buffer takes its clock through a buffer of its own, half way along, driven from the root's
# output.
set repeaters 0
foreach gate $branch_gates {
    set feed [net_driver [[$gate findITerm CLK] getNet]]
    set feed_input [$feed findITerm A]
    set root [net_driver [$feed_input getNet]]
    if {$root eq ""} continue
    set feed_box [$feed getBBox]
    set root_box [$root getBBox]
    set distance [expr {abs([$feed_box xMin] - [$root_box xMin]) + abs([$feed_box yMin] - [$root_box yMin])}]
    if {$distance <= [ord::microns_to_dbu $repeater_reach]} continue
    set repeater [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "clock_gate_repeater_$repeaters"]
    set repeater_net [odb::dbNet_create $block "clock_gate_branch_$repeaters"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect [$feed_input getNet]
    [$repeater findITerm X] connect $repeater_net
    $feed_input disconnect
    $feed_input connect $repeater_net
    $repeater setLocation [expr {([$feed_box xMin] + [$root_box xMin]) / 2}] [expr {([$feed_box yMin] + [$root_box yMin]) / 2}]
    $repeater setPlacementStatus PLACED
    incr repeaters
}
puts "clock gate repeaters: $repeaters"

detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

# gated branches against the ungated registers
# The tree builder takes each gate's clock pin as one sink and builds the tree below the gate apart, so a
# gated group can end well before or after the ungated registers. Buffers in front of a root-driven
# gate's feed move its own registers to the ungated registers' mean at the slow corner, with the gates
# below it, and buffers in front of a lower gate's feed move that gate's registers the rest of the way.
proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc upper_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

set ungated_sinks [clock_sinks [[$block findBTerm clk_core] getNet]]
set ungated_latency [mean_latency $ungated_sinks]
set record [open $reports/cts_branches.txt w]
puts $record [format "ungated %d clock pins %.3f ns" [llength $ungated_sinks] $ungated_latency]
set delays 0
set step 0.15
proc delay_at {net_name location loads} {
    global delays axi_delay_buffer
    set pins {}
    foreach iterm $loads { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    if {[llength $pins]} {
        insert_buffer -load_pins $pins -buffer_cell $axi_delay_buffer \
            -buffer_name clock_gate_delay_$delays -net_name clock_gate_delayed_$delays -location $location
    } else {
        insert_buffer -net $net_name -buffer_cell $axi_delay_buffer \
            -buffer_name clock_gate_delay_$delays -net_name clock_gate_delayed_$delays -location $location
    }
    incr delays
    estimate_parasitics -placement
}
proc place_of {inst} {
    list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]
}
foreach gate $gates {
    set own [clock_sinks [[$gate findITerm GCLK] getNet]]
    set lower {}
    foreach branch $branch_gates {
        if {[upper_gate $branch] eq $gate} { lappend lower $branch [clock_sinks [[$branch findITerm GCLK] getNet]] }
    }
    for {set count 0} {$count <= 4} {incr count} {
        set early [expr {$ungated_latency - [mean_latency $own]}]
        puts $record [format "%s branch buffers %d early %.3f ns" [$gate getName] $count $early]
        if {$early <= $step / 2.0} break
        delay_at [[[$gate findITerm CLK] getNet] getName] [place_of $gate] {}
    }
    foreach {branch sinks} $lower {
        for {set count 0} {$count <= 4} {incr count} {
            set latency [mean_latency $sinks]
            puts $record [format "%s buffers %d %d clock pins %.3f ns" [$branch getName] $count [llength $sinks] $latency]
            if {$ungated_latency - $latency <= $step / 2.0} break
            delay_at [[[$branch findITerm CLK] getNet] getName] [place_of $branch] {}
        }
    }
}
close $record

# clock cells beside their gates
# Legalized alone, a feed, a delay buffer or a tree's root buffer can end 10 to 15 um from its gate, and
# the router then joins them on Metal2 or Metal3, off the trunk layers beyond a pin's reach. Each gate's
# feed and chain go beside it in their order, two fill cells in the row above or below keep room for the
# cells that the clock balance adds, an engine gate's root buffer goes over its output pin, and each
# feed's own driver beside the buffer whose copy it is, all fixed, so that the legalizer moves the logic
# instead.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc row_at {x0 x1 y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return ""
}
proc free_box {x0 y0 x1 y1} {
    foreach box $::fixed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}
# a free place in the row at y for a run of cells from x0, snapped to the row's sites
proc free_place {x0 width y height} {
    set row [row_at $x0 [expr {$x0 + $width}] $y]
    if {$row eq ""} { return "" }
    set site [[$row getSite] getWidth]
    set x0 [expr {[[$row getBBox] xMin] + (($x0 - [[$row getBBox] xMin]) / $site) * $site}]
    if {![free_box $x0 $y [expr {$x0 + $width}] [expr {$y + $height}]]} { return "" }
    list $x0 $row
}
proc fix_cells {cells x0 y orient} {
    global fixed_boxes
    foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $x0 $y
        $cell setPlacementStatus FIRM
        set box [$cell getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr x0 [[$cell getMaster] getWidth]
    }
}
proc place_beside {anchor cells side} {
    if {![llength $cells]} return
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set anchor_box [$anchor getBBox]
    set height [$anchor_box dy]
    foreach offset {0 1 -1 2 -2 3 -3} {
        foreach try [list $side [expr {$side eq "left" ? "right" : "left"}]] {
            set y [expr {[$anchor_box yMin] + $offset * $height}]
            set x0 [expr {$try eq "left" ? [$anchor_box xMin] - $width : [$anchor_box xMax]}]
            if {$offset != 0} { set x0 [expr {([$anchor_box xMin] + [$anchor_box xMax] - $width) / 2}] }
            set place [free_place $x0 $width $y $height]
            if {$place eq ""} continue
            lassign $place x0 row
            fix_cells $cells $x0 $y [$row getOrient]
            return
        }
    }
    puts "cts: no room beside [$anchor getName]"
}
# a cell with its pin straight above or below a target pin, in the nearest free row
proc place_at_pin {cell pin target} {
    set target_box [$target getBBox]
    set target_x [expr {([$target_box xMin] + [$target_box xMax]) / 2}]
    set target_y [expr {([$target_box yMin] + [$target_box yMax]) / 2}]
    set anchor_box [[$target getInst] getBBox]
    set width [[$cell getMaster] getWidth]
    set height [$anchor_box dy]
    set best ""
    foreach offset {1 -1 0 2 -2} {
        set y [expr {[$anchor_box yMin] + $offset * $height}]
        set row ""
        foreach candidate [[ord::get_db_block] getRows] {
            if {[[$candidate getBBox] yMin] == $y && [[$candidate getBBox] xMin] <= $target_x && $target_x < [[$candidate getBBox] xMax]} { set row $candidate }
        }
        if {$row eq ""} continue
        $cell setOrient [$row getOrient]
        $cell setLocation 0 $y
        set pin_box [[$cell findITerm $pin] getBBox]
        set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$cell getBBox] xMin]}]
        set site [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
            set x [expr {$row_x + (($target_x - $pin_offset - $row_x) / $site + $shift) * $site}]
            if {$x < $row_x || $x + $width > [[$row getBBox] xMax]} continue
            if {![free_box $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
            set best [list $x $y [$row getOrient]]
            break
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        place_beside [$target getInst] [list $cell] right
        return
    }
    lassign $best x y orient
    fix_cells [list $cell] $x $y $orient
}
proc hold_in_place {inst} {
    global fixed_boxes
    if {[$inst getPlacementStatus] eq "FIRM"} return
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc chain_above {gate} {
    set cells {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^clock_gate_(delay|feed)_} [$driver getName]]} break
        set cells [linsert $cells 0 $driver]
        if {[string match clock_gate_feed_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}
# cells in the row above or below an anchor, centred on it
proc place_over {anchor cells} {
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set anchor_box [$anchor getBBox]
    set height [$anchor_box dy]
    foreach offset {1 -1 2 -2} {
        set y [expr {[$anchor_box yMin] + $offset * $height}]
        foreach shift {0 1 -1 2 -2 4 -4 8 -8} {
            set place [free_place [expr {([$anchor_box xMin] + [$anchor_box xMax] - $width) / 2 + $shift * 480}] $width $y $height]
            if {$place eq ""} continue
            lassign $place x0 row
            fix_cells $cells $x0 $y [$row getOrient]
            return
        }
    }
    puts "cts: no room over [$anchor getName]"
}
set slots 0
foreach gate [concat $gates $branch_gates] {
    hold_in_place $gate
    place_beside $gate [chain_above $gate] left
    set room {}
    for {set index 0} {$index < $balance_slots} {incr index} {
        set slot [odb::dbInst_create $block [$db findMaster $balance_slot_cell] "clock_gate_slot_$slots"]
        $slot setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        lappend room $slot
        incr slots
    }
    place_over $gate $room
}
foreach gate $gates {
    set root ""
    foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst]; break }
    }
    if {$root eq ""} continue
    place_at_pin $root A [$gate findITerm GCLK]
    set net [[$root findITerm X] getNet]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[string match clock_gate_delay_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { place_beside $root [list $inst] right }
    }
}
# A driver's copy goes on its left, mirrored, so that the two input pins meet and the two outputs face
# away. Side by side the inputs of the larger copies stood 11 um apart on Metal3 (run lanes_r10), and
# stacked in rows the two output trunks met over the same track (run lanes_r12).
proc place_mirrored_left {anchor cell} {
    set anchor_box [$anchor getBBox]
    set width [[$cell getMaster] getWidth]
    foreach offset {0 1 -1 2 -2} {
        set y [expr {[$anchor_box yMin] + $offset * [$anchor_box dy]}]
        set x0 [expr {[$anchor_box xMin] - $width}]
        set place [free_place $x0 $width $y [$anchor_box dy]]
        if {$place eq ""} continue
        lassign $place x0 row
        set orient [expr {[$row getOrient] eq "R0" ? "MY" : "R180"}]
        fix_cells [list $cell] $x0 $y $orient
        return
    }
    place_beside $anchor [list $cell] left
}
# the cells fixed so far may have moved since they were first held, so the list is taken again
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {name driver} $source_drivers {
    hold_in_place $driver
    place_mirrored_left $driver [$block findInst $name]
}
detailed_placement
estimate_parasitics -placement

# clk_axi against clk_core at the bridge
# the tree builder balances each clock alone, and the small clk_axi tree ends far earlier than the
# clk_core tree, which would break hold on every transfer from the AXI side. Buffers after the clk_axi
# pin delay its whole tree until its mean latency at the bridge meets that of clk_core.
proc bridge_latency {from to} {
    set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1]
    set sum 0.0
    foreach path_end $ends { set sum [expr {$sum + [$path_end target_clk_delay]}] }
    return [expr {[llength $ends] ? $sum / [llength $ends] * 1e9 : 0.0}]
}

set axi_pin [lindex [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBoxes] 0]
set axi_x [ord::dbu_to_microns [$axi_pin xMin]]
set axi_y [expr {[ord::dbu_to_microns [$axi_pin yMin]] - 30.0}]
set record [open $reports/cts_bridge.txt w]
set step 0.0
set previous ""
for {set count 0} {$count <= 40} {incr count} {
    set core_latency [bridge_latency clk_axi clk_core]
    set axi_latency [bridge_latency clk_core clk_axi]
    if {$previous ne ""} { set step [expr {$axi_latency - $previous}] }
    puts $record [format "buffers %d clk_core %.3f ns clk_axi %.3f ns" $count $core_latency $axi_latency]
    if {$core_latency - $axi_latency <= $step / 2.0} break
    insert_buffer -net clk_axi -buffer_cell $axi_delay_buffer -buffer_name clk_axi_delay -net_name clk_axi_delayed \
        -location [list $axi_x [expr {$axi_y - 6.0 * $count}]]
    estimate_parasitics -placement
    set previous $axi_latency
}
close $record

# clk_core trunk: every net from the port down to a root-driven clock gate, with the branches that
# leave it for the ungated regions, at twice the least width and spacing
create_ndr -name clock_trunk -width [list $trunk_layers $trunk_width] -spacing [list $trunk_layers $trunk_spacing]
set trunk_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![root_driven $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $trunk_drivers [$driver getName]]} break
        dict set trunk_drivers [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
}
set trunk_nets [list [[$block findBTerm clk_core] getNet]]
dict for {name driver} $trunk_drivers {
    lappend trunk_nets [[$driver findITerm X] getNet]
}

# the paths from each engine gate down to the gates below it take the rule too
foreach gate $branch_gates {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {$net ni $trunk_nets} { lappend trunk_nets $net }
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
}
# The net into each gate's clock pin runs from the cell beside the gate and is pin access alone. At the
# default rule its via stack leaves room for the trunk's wide via at the neighbouring input pin, where
# the two at the trunk's spacing pushed the trunk along Metal3 past a pin's reach (run lanes_r7).
foreach gate [concat $gates $branch_gates] {
    set stub [[$gate findITerm CLK] getNet]
    set index [lsearch -exact $trunk_nets $stub]
    if {$index >= 0 && [llength [net_loads $stub]] == 1} { set trunk_nets [lreplace $trunk_nets $index $index] }
}
set record [open $reports/cts_trunk.txt w]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts $record "[$net getName] [llength [$net getITerms]]"
}
close $record

# repair on the built tree
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
set record [open $reports/cts_wns.txt w]
puts $record "tree: setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# A fixed clock cell that the repair made larger can run into the fixed cell beside it, which the
# legalizer may not move, so both cells of such a pair are left to it.
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE" && ![string match $spare_prefix* [$inst getName]]} {
        set box [$inst getBBox]
        lappend fixed_cells [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
}
set released 0
set previous {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $fixed_cells]] {
    lassign $entry y x0 x1 inst
    if {[llength $previous] && [lindex $previous 0] == $y && $x0 < [lindex $previous 2]} {
        foreach cell [list [lindex $previous 3] $inst] {
            if {[$cell getPlacementStatus] eq "FIRM"} { $cell setPlacementStatus PLACED; incr released }
        }
    }
    if {![llength $previous] || [lindex $previous 0] != $y || $x1 > [lindex $previous 2]} { set previous $entry }
}
puts "cts: fixed cells left to the legalizer after the repair: $released"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $record "repair: setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
close $record
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner fast > $reports/cts_hold_paths.txt
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area > $reports/cts_area.txt

write_def $results/4_cts.def
