source [file join [file dirname [info script]] read.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# reply crossbar seeds
# the select registers of the reply crossbar are held at the mouths of the microcode row's channels
# during global placement, so the crossbar's mux trees stay in the south band beside the reply input
# registers and only the 64 select outputs cross the row. Left free, the mux trees move up to the
# engines, and all 128 reply bits cross the row instead. Each engine's registers take the channel
# nearest its microcode SRAM.
set block [ord::get_db_block]
set code {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]] && [regexp {gen_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine]} {
        dict set code $engine [$inst getBBox]
    }
}
set mouths {}
set previous ""
foreach engine [lsort -integer [dict keys $code]] {
    set box [dict get $code $engine]
    if {$previous ne ""} { lappend mouths [expr {([$previous xMax] + [$box xMin]) / 2}] }
    set previous $box
}
set row [ord::microns_to_dbu $row_height]
set core_bottom [[$block getCoreArea] yMin]
set seed_top [expr {$core_bottom + (([[dict get $code 0] yMin] - [ord::microns_to_dbu $macro_halo_y] - $core_bottom) / $row - 1) * $row}]
set seeds {}
foreach inst [$block getInsts] {
    if {![regexp {^u_reply_crossbar\.engine_(high|low)\\?\[(\d+)\\?\]} [$inst getName] -> side bit]} continue
    set box [dict get $code [expr {$bit / 8}]]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set mouth [lindex [lsort -integer -index 1 [lmap x $mouths {list $x [expr {abs($x - $center)}]}]] 0 0]
    dict lappend seeds $mouth $inst
}
dict for {mouth insts} $seeds {
    set index 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$mouth + ($index % 8 - 4) * $width}] [expr {$seed_top - ($index / 8) * $row}]
        $inst setPlacementStatus FIRM
        incr index
    }
}

# AXI4-Lite slave seeds
# the slave's registers are held in the north band under the AXI4-Lite pins during global placement.
# Left free, most of them follow the register file into the engine tier, and the bus crosses the payload
# rows at the width of the ports rather than of the bridge.
set axi_x {}
foreach term [$block getBTerms] {
    if {[string match s_axi_* [$term getName]]} { lappend axi_x [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] xMin] }
}
set axi_center [expr {([tcl::mathfunc::min {*}$axi_x] + [tcl::mathfunc::max {*}$axi_x]) / 2}]
set core_top [[$block getCoreArea] yMax]
set index 0
foreach inst [$block getInsts] {
    if {![string match u_host.u_axi_slave.* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$axi_center + ($index % 40 - 20) * $width}] [expr {$core_top - (2 + $index / 40) * $row}]
    $inst setPlacementStatus FIRM
    dict lappend seeds axi $inst
    incr index
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
dict for {anchor insts} $seeds {
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# tie trees
# global placement buffers the nets of the tie cells like any other, into trees that reach across the
# die, and sign-off holds the slew of such a tree to the limit like any other net. Each pin on a tie tree
# gets a tie cell of its own beside it instead, and the trees are taken out.
proc tie_loads {net inverted} {
    set loads {}
    foreach bterm [$net getBTerms] { lappend loads [list $bterm $inverted] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend ::tie_tree $inst
            set inverter [string match sg13g2_inv_* $master]
            set output [$inst findITerm [expr {$inverter ? "Y" : "X"}]]
            lappend loads {*}[tie_loads [$output getNet] [expr {$inverted ^ $inverter}]]
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}
set db [ord::get_db]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend ties $inst }
}
set new_ties 0
foreach tie $ties {
    set high [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    set root [[$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] getNet]
    if {$root eq "NULL"} continue
    set ::tie_tree {}
    set loads [tie_loads $root 0]
    if {![llength $::tie_tree]} continue
    foreach load $loads {
        lassign $load term inverted
        set value [expr {$high ^ $inverted}]
        set cell [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "tie_cell_$new_ties"]
        set net [odb::dbNet_create $block "tie_net_$new_ties"]
        [$cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        $term disconnect
        $term connect $net
        if {[catch {[$term getInst] getBBox} box]} { set box [$term getBBox] }
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        incr new_ties
    }
    foreach inst [concat $::tie_tree [list $tie]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}
puts "tie trees: $new_ties pins take their own tie cells"
write_def $results/3_1_global.def

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# repair and legal placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
keep_port_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# legalizing moves cells far enough to break a few slew limits again, so repair once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
set record [open $reports/place_wns.txt w]
puts $record "legal placement: worst slack [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"

# setup repair on ideal clocks
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $record "setup repair: worst slack [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
close $record
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area > $reports/place_area.txt

write_def $results/3_place.def
