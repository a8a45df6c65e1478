set block [ord::get_db_block]
set db [ord::get_db]

# the port behind buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} { return "" }
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# flops in order along a serpentine of 60 um bands, by clock
set band [expr {60.0 * [ord::microns_to_dbu 1]}]
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set first_stage [string match rst_* [clock_root [[$inst findITerm D] getNet]]]
    set entry [list $row $key $inst $first_stage]
    switch -- $root {
        clk_core { lappend core_flops $entry }
        clk_axi { lappend axi_flops $entry }
        default { error "flop [$inst getName] is clocked from '$root', not from a clock port" }
    }
}
set core_flops [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]
set axi_flops [lsort -integer -index 0 [lsort -integer -index 1 $axi_flops]]

# the serpentine is cut into chains that differ by one flop at most. The clk_axi flops lead the last
# chain, whose clk_core part is the north end of the serpentine next to them.
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains [concat $axi_flops [lrange $core_flops $start end]]

# lockup latches
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set high [odb::dbNet_create $block scan_lockup_high]
[$tie_high findITerm L_HI] connect $high

set report [open $reports/scan_chains.txt w]
puts $report "chain length clock_domains first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    # no chain ends on the first stage of a reset synchronizer
    if {[lindex $members end 3]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set domains 1
    foreach entry $members {
        set inst [lindex $entry 2]
        # where the chain passes from clk_axi to clk_core, a latch that is open while clk_axi is low holds
        # the last clk_axi bit for half a cycle, so the clk_core flop takes it whatever the skew between the trees.
        if {$previous ne "" && [lsearch -exact $axi_flops $previous] >= 0 && [lsearch -exact $axi_flops $entry] < 0} {
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[[lindex $previous 2] findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $high
            set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $net
            set box [$inst getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            $tie_high setLocation [$box xMin] [$box yMin]
            $tie_high setPlacementStatus PLACED
            incr domains
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set previous $entry
    }
    # the scan output leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
    puts $report "$chain [llength $members] $domains [[lindex $members 0 2] getName] [[lindex $members end 2] getName]"
}
close $report
puts "scan stitch: $total flops in $scan_chains chains"
