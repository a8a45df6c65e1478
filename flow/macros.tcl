proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set microcode {}
set payload {}
set queue {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13_1P_256x48* $master] && [regexp {gen_engine\\?\[(\d+)\\?\]} $name -> engine]} {
        dict set microcode $engine $inst
    } elseif {[string match RM_IHPSG13_1P_512x64* $master] && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set payload $bank $inst
    } elseif {[string match RM_IHPSG13_2P_512x32* $master] && [regexp {u_store_(low|high)} $name -> half]} {
        dict set queue $half $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $microcode] > 8 || [dict size $payload] != 4 || [dict size $queue] != 2} {
    error "the floorplan holds up to 8 microcode SRAMs, 4 payload banks and 2 queue SRAMs, not [dict size $microcode], [dict size $payload] and [dict size $queue]"
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }
proc snap {value step} { expr {round($value / $step) * $step} }

# gaps of a row: equal where each can be a full channel, else channels of the least width
# between the macros and what is left at the core edges.
proc row_gaps {widths room min_channel} {
    set count [llength $widths]
    set spare [expr {$room - [tcl::mathop::+ {*}$widths]}]
    if {$spare / ($count + 1) >= $min_channel} {
        return [lrepeat [expr {$count + 1}] [expr {$spare / ($count + 1)}]]
    }
    set edge [expr {($spare - ($count - 1) * $min_channel) / 2.0}]
    if {$edge < 0} {
        error "a row of [join $widths { + }] um with ${min_channel} um channels does not fit in $room um"
    }
    return [list $edge {*}[lrepeat [expr {$count - 1}] $min_channel] $edge]
}

set placed {}
proc place_row {row insts x_start gaps y orient align} {
    upvar placed placed
    set x [expr {$x_start + [lindex $gaps 0]}]
    set index 1
    foreach inst $insts {
        set height [height_of $inst]
        set bottom [expr {$align eq "top" ? $y - $height : $y}]
        place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $bottom 0.01]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $row [$inst getName] [snap $x 0.48] [snap $bottom 0.01] $orient]
        set x [expr {$x + [width_of $inst] + [lindex $gaps $index]}]
        incr index
    }
}

# rows from south to north
set south_band [snap [expr {$core_height * $south_band_share}] $row_height]
set south_code {}
set north_code {}
foreach engine [lsort -integer [dict keys $microcode]] {
    if {$engine < 4} { lappend south_code [dict get $microcode $engine] } else { lappend north_code [dict get $microcode $engine] }
}
set code_height [height_of [lindex $south_code 0]]
set row_a [list [dict get $payload 0] [dict get $payload 1] [dict get $queue low]]
set row_b [list [dict get $payload 2] [dict get $payload 3] [dict get $queue high]]
set payload_height [tcl::mathfunc::max {*}[lmap inst $row_a {height_of $inst}]]

# the payload rows sit back to back midway between the microcode rows, so both engine tiers get the same height.
set tier_bottom [expr {$core_y0 + $south_band + $code_height + $macro_halo_y}]
set tier_top [expr {$core_y1 - $code_height - $macro_halo_y}]
set middle [snap [expr {($tier_bottom + $tier_top) / 2.0}] 0.01]

set gaps [row_gaps [lmap inst $south_code {width_of $inst}] $core_width $min_channel]
place_row south_code $south_code $core_x0 $gaps [expr {$core_y0 + $south_band}] MX bottom

set gaps [row_gaps [lmap inst $row_a {width_of $inst}] $core_width $min_channel]
place_row payload_a $row_a $core_x0 $gaps [expr {$middle - $macro_halo_y / 2.0}] R0 top
place_row payload_b $row_b $core_x0 $gaps [expr {$middle + $macro_halo_y / 2.0}] MX bottom

# the north row is packed to the west with the least channels, which leaves the north-east corner
# to the AXI4-Lite slave and the configuration registers below the clock and bus pins.
set north_gaps [lrepeat [expr {[llength $north_code] + 1}] $min_channel]
place_row north_code $north_code $core_x0 $north_gaps $core_y1 R0 top

# halos and channels
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# soft blockages keep the middle of each channel between two macros of a row free for the wires between the tiers.
set by_row {}
foreach entry $placed {
    lassign $entry row name x y
    set inst [$block findInst $name]
    dict lappend by_row $row [list $x $y [width_of $inst] [height_of $inst]]
}
dict for {row members} $by_row {
    set members [lsort -real -index 0 $members]
    set bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set top [tcl::mathfunc::max {*}[lmap member $members {expr {[lindex $member 1] + [lindex $member 3]}}]]
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members [expr {$index - 1}]] left_x left_y left_width
        set right_x [lindex $members $index 0]
        set middle_x [expr {($left_x + $left_width + $right_x) / 2.0}]
        set blockage [odb::dbBlockage_create $block \
            [dbu [expr {$middle_x - $routing_channel / 2.0}]] [dbu [expr {max($bottom - $macro_halo_y, $core_y0)}]] \
            [dbu [expr {$middle_x + $routing_channel / 2.0}]] [dbu [expr {min($top + $macro_halo_y, $core_y1)}]]]
        $blockage setSoft
    }
}

set record [open $reports/macro_placement.txt w]
foreach entry $placed { puts $record [join $entry " "] }
close $record
