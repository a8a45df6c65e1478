proc microns {value} { ord::dbu_to_microns $value }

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
if {[dict size $microcode] > 4 || [dict size $payload] != 4 || [dict size $queue] != 2} {
    error "the floorplan holds one tier of up to 4 engines, 4 payload banks and 2 queue SRAMs, not [dict size $microcode], [dict size $payload] and [dict size $queue]"
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }
proc snap {value step} { expr {round($value / $step) * $step} }

# gaps of a row: flush with the core edges, where the die margin carries the wires past the row's ends,
# and the spare width shared between the channels by weight
proc row_gaps {widths weights room min_channel} {
    set spare [expr {$room - [tcl::mathop::+ {*}$widths]}]
    set total [tcl::mathop::+ {*}$weights]
    set channels [lmap weight $weights {expr {$spare * $weight / $total}}]
    if {[tcl::mathfunc::min {*}$channels] < $min_channel} {
        error "a row of [join $widths { + }] um with ${min_channel} um channels does not fit in $room um"
    }
    return [list 0.0 {*}$channels 0.0]
}

set placed {}
proc place_row {row insts x_start gaps y orient align} {
    upvar placed placed
    set x [expr {$x_start + [lindex $gaps 0]}]
    set index 1
    foreach inst $insts {
        set height [height_of $inst]
        set bottom [expr {$align eq "top" ? $y - $height : $y}]
        set x_placed [expr {min([snap $x 0.48], floor(($::core_x1 - [width_of $inst]) / 0.48) * 0.48)}]
        place_macro -macro_name [$inst getName] -location [list $x_placed [snap $bottom 0.01]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $row [$inst getName] $x_placed [snap $bottom 0.01] $orient]
        set x [expr {$x + [width_of $inst] + [lindex $gaps $index]}]
        incr index
    }
}

# rows from south to north
set south_band [snap [expr {$core_height * $south_band_share}] $row_height]
set north_band [snap [expr {$core_height * $north_band_share}] $row_height]
set code_row [lmap engine [lsort -integer [dict keys $microcode]] {dict get $microcode $engine}]
set row_a [list [dict get $payload 0] [dict get $payload 1] [dict get $queue low]]
set row_b [list [dict get $payload 2] [dict get $payload 3] [dict get $queue high]]
set row_b_height [tcl::mathfunc::max {*}[lmap inst $row_b {height_of $inst}]]

# the microcode row faces the engine tier from below, one SRAM under each engine
set gaps [row_gaps [lmap inst $code_row {width_of $inst}] $microcode_channel_weights $core_width $min_channel]
place_row microcode $code_row $core_x0 $gaps [expr {$core_y0 + $south_band}] MX bottom

# the payload rows stand back to back above the engine tier. Row A faces the tier and row B the
# north band, and both rows take the same gaps, so their channels line up.
set row_b_bottom [expr {$core_y1 - $north_band - $row_b_height}]
set gaps [row_gaps [lmap inst $row_a {width_of $inst}] $payload_channel_weights $core_width $min_channel]
place_row payload_a $row_a $core_x0 $gaps [expr {$row_b_bottom - $macro_halo_y}] R0 top
place_row payload_b $row_b $core_x0 $gaps $row_b_bottom MX bottom

# halos and channels
# rows left in a channel between macros, or between a macro and the core edge, are too short to be
# worth their rails, whose via stacks to TopMetal1 would block the channel's Metal2 and Metal4 tracks.
# They are dropped, so the channels carry wires alone.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_piece

set record [open $reports/macro_placement.txt w]
foreach entry $placed { puts $record [join $entry " "] }
close $record
