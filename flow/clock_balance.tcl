set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] read.tcl]
routing_setup
source [file join [file dirname [info script]] supply.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# clock latencies on the routed wires
# The clock tree stage balances the gated groups on placement estimates, which put some branches up to
# 0.1 ns off their routed latency. Here each group's latency at the slow corner is read, without
# derates, from the parasitics that the layout check extracts from the routed layout, and the delay
# chains are set again.
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(BALANCE_SPEF_DIR)/$file.spef
}
report_tns

proc latency_range {pins} {
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc upper_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
        if {[$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# chains
# A chain is a row of delay cells between a gate's feed and the gate, named clock_gate_delay_*.
proc chain_of {loads} {
    set chain {}
    set net [[lindex $loads 0] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_gate_delay_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
proc gate_loads {gate} { list [$gate findITerm CLK] }
proc chain_delay {chain} {
    if {![llength $chain]} { return 0.0 }
    set first [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]
    set last [get_property [get_pins "[[lindex $chain end] getName]/X"] arrival_max_rise]
    expr {$last - $first}
}

# delay cells
# Each takes the place of an old chain cell, of a fill cell that the clock tree stage left beside its
# gate, or of a decap cell wide enough for it within the balance reach, so that no other cell moves and
# the chain's nets stay within the reach of their pins. A removed cell leaves fill cells behind.
proc decap_for {master x y} {
    global decap_sites
    set width [$master getWidth]
    set best ""
    set distance -1
    dict for {name site} $decap_sites {
        lassign $site inst site_width dx dy
        if {$site_width < $width} continue
        set gap [expr {abs($dx - $x) + abs($dy - $y)}]
        if {![string match clock_gate_slot_* $name] && $gap > [ord::microns_to_dbu $::balance_reach]} continue
        if {[string match clock_gate_slot_* $name]} { set gap [expr {$gap / 100}] }
        if {$distance < 0 || $gap < $distance} {
            set best $name
            set distance $gap
        }
    }
    if {$best eq ""} { return "" }
    set inst [lindex [dict get $decap_sites $best] 0]
    dict unset decap_sites $best
    return $inst
}
proc remove_chain {chain} {
    if {![llength $chain]} { return {} }
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    set places {}
    foreach inst $chain {
        lappend places [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && $net ne $input && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    return $places
}

# a new chain takes the places of the old one first, then decap sites near it. Each net above a cell of
# the chain is trunk and takes the trunk rule, and the last, into the gate, stays pin access at the
# default rule as the tree left it.
proc build_chain {loads masters x y places {trunk 1}} {
    global block db
    set net [[lindex $loads 0] getNet]
    foreach name $masters {
        set master [$db findMaster $name]
        set place ""
        for {set index 0} {$index < [llength $places]} {incr index} {
            if {[lindex $places $index 3] >= [$master getWidth]} {
                set place [lindex $places $index]
                set places [lreplace $places $index $index]
                break
            }
        }
        if {$place eq ""} {
            set decap [decap_for $master $x $y]
            if {$decap eq ""} {
                puts "balance: no decap cell within reach for [$master getName] in [$::gate getName]'s chain"
                continue
            }
            set place [list {*}[$decap getLocation] [$decap getOrient] [$master getWidth]]
            odb::dbInst_destroy $decap
        }
        lassign $place cell_x cell_y orient
        while {[$block findInst "clock_gate_delay_b$::delays"] ne "NULL" || [$block findNet "clock_gate_delayed_b$::delays"] ne "NULL"} {
            incr ::delays
        }
        set cell [odb::dbInst_create $block $master "clock_gate_delay_b$::delays"]
        set output [odb::dbNet_create $block "clock_gate_delayed_b$::delays"]
        $output setSigType CLOCK
        $cell setOrient $orient
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus FIRM
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        if {$trunk} { assign_ndr -ndr clock_trunk -net [$net getName] }
        set net $output
        incr ::delays
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach place $places {
        lassign $place cell_x cell_y orient width
        foreach fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
            set fill_width [[$db findMaster $fill] getWidth]
            while {$width >= $fill_width} {
                while {[$block findInst "clock_gate_slot_b$::decaps"] ne "NULL"} { incr ::decaps }
                set slot [odb::dbInst_create $block [$db findMaster $fill] "clock_gate_slot_b$::decaps"]
                $slot setOrient $orient
                $slot setLocation $cell_x $cell_y
                $slot setPlacementStatus FIRM
                dict set ::decap_sites [$slot getName] [list $slot $fill_width $cell_x $cell_y]
                incr cell_x $fill_width
                incr width -$fill_width
            }
        }
    }
}

# the chain of cells nearest a delay, from the slow corner's delays of the chain's cells. Cells wider
# than the larger decap cell fit only into the places of the old chain.
proc nearest_chain {target places} {
    global balance_cells db
    set widest 0
    foreach {name delay} $balance_cells {
        set widest [expr {max($widest, [[$db findMaster sg13g2_decap_8] getWidth])}]
    }
    set wide_places 0
    foreach place $places {
        if {[lindex $place 3] > $widest} { incr wide_places }
    }
    set best {}
    set error [expr {abs($target)}]
    set names [dict keys $balance_cells]
    foreach a [concat {{}} $names] {
        foreach b [concat {{}} $names] {
            foreach c [concat {{}} $names] {
                set chain [concat $a $b $c]
                set delay 0.0
                set wide 0
                foreach name $chain {
                    set delay [expr {$delay + [dict get $balance_cells $name]}]
                    if {[[$db findMaster $name] getWidth] > $widest} { incr wide }
                }
                if {$wide > $wide_places} continue
                if {abs($target - $delay) < $error - 1e-6} {
                    set best $chain
                    set error [expr {abs($target - $delay)}]
                }
            }
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$::db findMaster $b] getWidth] - [[$::db findMaster $a] getWidth]}}}} $best]
}

# groups
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
proc group_report {label} {
    global block gates reports
    set channel [open $::balance_report a]
    set all {}
    set ungated [clock_sinks [[$block findBTerm clk_core] getNet]]
    lassign [latency_range $ungated] low high
    puts $channel [format "%s ungated %d clock pins %.3f to %.3f ns" $label [llength $ungated] $low $high]
    lappend all $low $high
    foreach gate $gates {
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        lassign [latency_range $sinks] low high
        lappend all $low $high
        puts $channel [format "%s %s %d clock pins %.3f to %.3f ns" $label [$gate getName] [llength $sinks] $low $high]
    }
    puts $channel [format "%s skew %.3f ns" $label [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    close $channel
}

# setup slack of the paths that each gate's registers launch, under the derate, which bounds how much
# later their clock may come
proc launch_slack {gate} {
    set ends [find_timing_paths -from [get_pins [clock_sinks [[$gate findITerm GCLK] getNet]]] -path_delay max \
        -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return 1.0 }
    expr {[[lindex $ends 0] slack] * 1e9}
}
set slacks [dict create]
foreach gate $gates { dict set slacks [$gate getName] [launch_slack $gate] }
unset_timing_derate
report_tns

global_route
set before [net_pins]
global_route -start_incremental
set balance_report $reports/[file rootname [file tail $::env(FLOW_BALANCE_DEF)]].txt
close [open $balance_report w]
group_report before
set channel [open $balance_report a]
dict for {name slack} $slacks { puts $channel [format "launch slack %s %.3f ns" $name $slack] }
close $channel

# targets
# every group is set to the middle of the ungated registers' range, which leaves the least skew, but
# comes later by no more than the setup slack of the paths that it launches leaves, less a margin. The
# chain of a root-driven gate sets its own registers, which moves the gates below it as well, and the
# chains below set their own groups the rest of the way.
lassign [latency_range [clock_sinks [[$block findBTerm clk_core] getNet]]] low high
set middle [expr {($low + $high) / 2.0}]
set tree_top $high
if {$high - $low > $balance_tree_window} { set middle [expr {$high - $balance_tree_window / 2.0}] }
set plans {}
foreach gate $gates {
    if {[upper_gate $gate] ne ""} continue
    set own [clock_sinks [[$gate findITerm GCLK] getNet]]
    lassign [latency_range $own] low high
    set branch_chain [chain_of [gate_loads $gate]]
    set branch_delay [chain_delay $branch_chain]
    set lower {}
    foreach other $gates {
        if {[upper_gate $other] eq $gate} { lappend lower $other }
    }
    if {![llength $lower]} {
        set room [expr {max(0.0, [dict get $slacks [$gate getName]] - $balance_setup_margin)}]
        dict set plans [$gate getName] [list $gate [expr {max(0.0, $branch_delay + min($middle - ($low + $high) / 2.0, $room))}]]
        continue
    }
    set room [expr {[dict get $slacks [$gate getName]] - $balance_setup_margin}]
    foreach other $lower { set room [expr {min($room, [dict get $slacks [$other getName]] - $balance_setup_margin)}] }
    set shared [expr {max(0.0, $branch_delay + min($middle - ($low + $high) / 2.0, max(0.0, $room)))}]
    dict set plans [$gate getName] [list $gate $shared]
    foreach other $lower {
        lassign [latency_range [clock_sinks [[$other findITerm GCLK] getNet]]] other_low other_high
        set other_delay [chain_delay [chain_of [gate_loads $other]]]
        set later [expr {$shared - $branch_delay}]
        set other_room [expr {max(0.0, [dict get $slacks [$other getName]] - $balance_setup_margin - $later)}]
        set wanted [expr {$other_delay + min($middle - ($other_low + $other_high) / 2.0 - $later, $other_room)}]
        dict set plans [$other getName] [list $other [expr {max(0.0, $wanted)}]]
    }
}

# chains rebuilt
# the tree builder's cells come back from the database as dont_touch, so the chains and their loads are
# released first
foreach inst [$block getInsts] {
    if {[regexp {^(clock_gate_|clkbuf_|clk_axi_delay)} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $inst setDoNotTouch 0
    }
}
set delays 0
set decaps 0
set decap_sites [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]] || [string match clock_gate_slot_* [$inst getName]]} {
        dict set decap_sites [$inst getName] [list $inst [$master getWidth] {*}[$inst getLocation]]
    }
}
set channel [open $::balance_report a]
dict for {name plan} $plans {
    lassign $plan gate delay
    set loads [gate_loads $gate]
    set chain [chain_of $loads]
    set anchor $gate
    if {[llength $chain]} { set anchor [lindex $chain 0] }
    set old_places [lmap inst $chain {list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]}]
    set masters [nearest_chain $delay $old_places]
    puts $channel [format "chain %s %.3f ns: %s for %s" $name $delay [expr {[llength $masters] ? $masters : "none"}] \
        [expr {[llength $chain] ? [lmap inst $chain {[$inst getMaster] getName}] : "none"}]]
    if {[lsort [lmap inst $chain {[$inst getMaster] getName}]] eq [lsort $masters]} continue
    lassign [$anchor getLocation] x y
    set places [remove_chain $chain]
    set loads [gate_loads $gate]
    build_chain $loads $masters $x $y $places
}
close $channel
# ungated branches
# The routed ungated tree spreads wider than the estimates that built it (2.43 to 2.85 ns in run
# lanes_m1). A branch whose registers all come earlier than the window below the latest ungated
# register gets a delay chain at its input, taken at the highest buffer whose registers then stay
# within the window, and no later than the setup slack of the paths that they launch leaves. Branches
# that hold a clock gate are not delayed, because the chains above set their groups.
proc tree_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [net_loads [$output getNet]] { lappend loads $iterm }
    }
    return $loads
}
proc branch_summary {inst} {
    set values {}
    set gated 0
    set todo [list $inst]
    set pins {}
    while {[llength $todo]} {
        set todo [lassign $todo cell]
        foreach iterm [tree_loads $cell] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin "[$load getName]/[[$iterm getMTerm] getName]"
            if {$master eq "sg13g2_slgcp_1"} {
                set gated 1
            } elseif {[[$load getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} {
                lappend values [get_property [get_pins $pin] arrival_max_rise]
                lappend pins $pin
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend todo $load
            }
        }
    }
    if {![llength $values]} { return [list 0 0 $gated {}] }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $gated $pins
}
set tree_bottom [expr {$tree_top - $balance_tree_window}]
set tree_plans {}
set todo {}
foreach iterm [net_loads [[$block findBTerm clk_core] getNet]] {
    if {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { lappend todo [$iterm getInst] }
}
while {[llength $todo]} {
    set todo [lassign $todo inst]
    lassign [branch_summary $inst] least most gated pins
    if {![llength $pins] || $least >= $tree_bottom} continue
    set need [expr {$tree_bottom + $balance_tree_aim - $least}]
    set children {}
    foreach iterm [tree_loads $inst] {
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} { lappend children $load }
    }
    if {!$gated && ($most + $need <= $tree_top || ![llength $children])} {
        set delay [expr {min($need, $tree_top - $most)}]
        set paths [find_timing_paths -from [get_pins $pins] -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} { set delay [expr {min($delay, [[lindex $paths 0] slack] * 1e9 - $balance_setup_margin)}] }
        if {$delay >= [tcl::mathfunc::min {*}[dict values $balance_cells]] / 2.0} {
            lappend tree_plans [list $inst $delay $least $most]
        }
        continue
    }
    lappend todo {*}$children
}
set channel [open $::balance_report a]
puts $channel [format "ungated window %.3f to %.3f ns, branches delayed: %d" $tree_bottom $tree_top [llength $tree_plans]]
foreach plan $tree_plans {
    lassign $plan inst delay least most
    set masters [nearest_chain $delay {}]
    if {![llength $masters]} continue
    puts $channel [format "branch %s %.3f to %.3f ns, %.3f ns: %s" [$inst getName] $least $most $delay $masters]
    lassign [$inst getLocation] x y
    set ::gate $inst
    build_chain [list [$inst findITerm A]] $masters $x $y {} 0
}
close $channel

# clk_axi tree
# The clk_axi pin is driven in phase with clk_core, and its tree of about 120 registers came out 0.2 ns
# ahead of the clk_core registers (run lanes_n1). A chain at its root centres it on the same middle as
# the gated groups, within the setup slack of the paths that its registers launch, less the margin.
set axi_loads [lmap iterm [net_loads [[$block findBTerm clk_axi] getNet]] {
    expr {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
}]
if {[llength $axi_loads] == 1} {
    set root [[lindex $axi_loads 0] getInst]
    while {[string match clock_gate_delay_* [$root getName]]} {
        set root [[lindex [net_loads [[$root findITerm X] getNet]] 0] getInst]
    }
    set loads [list [$root findITerm A]]
    set chain [chain_of $loads]
    set delay [chain_delay $chain]
    set axi_sinks [clock_sinks [[$root findITerm X] getNet]]
    lassign [latency_range $axi_sinks] low high
    set paths [find_timing_paths -from [get_pins $axi_sinks] -path_delay max -group_path_count 1 -sort_by_slack]
    set room [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 - $balance_setup_margin : 1.0}]
    set target [expr {max(0.0, $delay + min($middle - ($low + $high) / 2.0, $room))}]
    set anchor $root
    if {[llength $chain]} { set anchor [lindex $chain 0] }
    set old_places [lmap inst $chain {list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]}]
    set masters [nearest_chain $target $old_places]
    set channel [open $::balance_report a]
    puts $channel [format "chain clk_axi %.3f to %.3f ns, %.3f ns: %s for %s" $low $high $target \
        [expr {[llength $masters] ? $masters : "none"}] [expr {[llength $chain] ? [lmap inst $chain {[$inst getMaster] getName}] : "none"}]]
    close $channel
    if {[lsort [lmap inst $chain {[$inst getMaster] getName}]] ne [lsort $masters]} {
        lassign [$anchor getLocation] x y
        set places [remove_chain $chain]
        set ::gate $root
        build_chain [list [$root findITerm A]] $masters $x $y $places 0
    }
}

global_connect

# the nets whose pins changed are routed again
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict exists $after $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {![dict exists $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/[file rootname [file tail $::env(FLOW_BALANCE_DEF)]]_congestion.rpt
set stage [file rootname [file tail $::env(FLOW_BALANCE_DEF)]]
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
source [file join [file dirname [info script]] trunk_repair.tcl]
repair_trunk $reports/${stage}_trunk_repair.txt $reports/${stage}_drc.rpt
check_placement -verbose

set channel [open $::balance_report a]
puts $channel "nets routed again: $rerouted"
close $channel
write_def_fixed_trunk $::env(FLOW_BALANCE_DEF)
