# spare cell groups
# The groups go in after global placement, when each unit's registers show where its logic lies, and
# before the repairs and the legal placement, which move the logic out of their way. Each group is one
# row of cells with its inputs on its own tie cells and its outputs open, fixed where it is put, so that
# the legalizer can't spread it over several rows.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# registers by unit
proc unit_of {name} {
    if {[regexp {^(gen_engine\\?\[\d+\\?\]\.u_engine|u_[a-z_]+)} $name -> unit]} { return [string map {\\ {}} $unit] }
    return top
}
proc register_base {name} {
    regsub {\$_.*$} [string map {\\ {}} $name] {} name
    regsub {(\[\d+\])+$} $name {} name
    return $name
}
set registers {}
set widths [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lappend registers $inst
    dict incr widths [register_base [$inst getName]]
}

# unit regions
# the core is cut into bins, and each bin belongs to the unit that has the most registers in it
set bin [expr {round(80.0 * $dbu)}]
set core [$block getCoreArea]
set bin_count [dict create]
set control [dict create]
set unit_registers [dict create]
foreach inst $registers {
    set unit [unit_of [$inst getName]]
    set box [$inst getBBox]
    set column [expr {([$box xCenter] - [$core xMin]) / $bin}]
    set row [expr {([$box yCenter] - [$core yMin]) / $bin}]
    dict incr bin_count $column,$row,$unit
    dict incr unit_registers $unit
    if {[dict get $widths [register_base [$inst getName]]] <= $spare_control_width} {
        dict lappend control $unit [list [$box xCenter] [$box yCenter]]
    }
}
set owner [dict create]
foreach key [lsort [dict keys $bin_count]] {
    lassign [split $key ,] column row unit
    set count [dict get $bin_count $key]
    if {![dict exists $owner $column,$row] || $count > [lindex [dict get $owner $column,$row] 1]} {
        dict set owner $column,$row [list $unit $count]
    }
}

# groups per unit
# About one percent of the logic cells' area goes to spares. Every unit of 100 registers or more takes a
# group, and the rest are shared out by control registers, since fixes land in control logic.
set group_area 0.0
foreach {role master} $spare_cells {
    set master [$db findMaster $master]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ${spare_prefix}* [$inst getName]]} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set target [expr {round($spare_area_share * $logic_area / $group_area)}]
puts [format "spare cells: logic %.0f um2, group %.2f um2, %d groups by area" $logic_area $group_area $target]

set units {}
dict for {unit count} $unit_registers {
    if {$count >= 100} { lappend units $unit }
}
set units [lsort $units]
set total_control 0
foreach unit $units {
    if {[dict exists $control $unit]} { incr total_control [llength [dict get $control $unit]] }
}
set shares {}
set given 0
foreach unit $units {
    set count [expr {[dict exists $control $unit] ? [llength [dict get $control $unit]] : 0}]
    set share [expr {1.0 + double($target - [llength $units]) * $count / $total_control}]
    dict set allocation $unit [expr {int($share)}]
    lappend shares [list $unit [expr {$share - int($share)}]]
    incr given [expr {int($share)}]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $target} break
    dict incr allocation [lindex $entry 0]
    incr given
}

# row pieces that can take a whole group
set group_width 0
foreach {role master} $spare_cells {
    incr group_width [[$db findMaster $master] getWidth]
}
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $group_width} { lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]] }
}
proc piece_at {x y} {
    foreach piece $::pieces {
        lassign $piece x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x - $::group_width / 2 >= $x0 && $x + $::group_width / 2 <= $x1} { return $piece }
    }
    return ""
}

# grid in each unit's region
# the pitch is found by halving until the region holds the unit's groups, and the points that see the
# most control registers within one pitch are kept
proc grid_points {unit pitch} {
    global owner bin core
    set xs {}
    set ys {}
    dict for {key value} $owner {
        if {[lindex $value 0] ne $unit} continue
        lassign [split $key ,] column row
        lappend xs $column
        lappend ys $row
    }
    set x0 [expr {[$core xMin] + [tcl::mathfunc::min {*}$xs] * $bin}]
    set x1 [expr {[$core xMin] + ([tcl::mathfunc::max {*}$xs] + 1) * $bin}]
    set y0 [expr {[$core yMin] + [tcl::mathfunc::min {*}$ys] * $bin}]
    set y1 [expr {[$core yMin] + ([tcl::mathfunc::max {*}$ys] + 1) * $bin}]
    set points {}
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
            set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
            if {![dict exists $owner $key] || [lindex [dict get $owner $key] 0] ne $unit} continue
            if {[piece_at $x $y] eq ""} continue
            lappend points [list $x $y]
        }
    }
    return $points
}

# A unit whose share would leave a register out of reach takes the pitch that the reach allows, since a
# square grid of pitch p leaves no point farther than p from a grid point.
set cover_pitch [expr {round(($spare_reach - $spare_group_extent) * $dbu)}]
set sites {}
dict for {unit wanted} $allocation {
    set low [expr {round(10.0 * $dbu)}]
    set high [expr {round(1000.0 * $dbu)}]
    while {$high - $low > $dbu} {
        set pitch [expr {($low + $high) / 2}]
        if {[llength [grid_points $unit $pitch]] >= $wanted} { set low $pitch } else { set high $pitch }
    }
    set points [grid_points $unit [expr {min($low, $cover_pitch)}]]
    if {$low > $cover_pitch} {
        set low $cover_pitch
        set wanted [llength $points]
    }
    set unit_control [expr {[dict exists $control $unit] ? [dict get $control $unit] : {}}]
    set ranked {}
    foreach point $points {
        lassign $point x y
        set seen 0
        foreach register $unit_control {
            lassign $register rx ry
            if {abs($rx - $x) + abs($ry - $y) <= $low} { incr seen }
        }
        lappend ranked [list $x $y $seen]
    }
    set ranked [lrange [lsort -integer -decreasing -index 2 [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]] 0 [expr {$wanted - 1}]]
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        lappend sites [list $unit {*}[lrange $point 0 1]]
    }
    puts [format "spare cells: %s %d groups at a pitch of %.0f um" $unit $wanted [expr {double($low) / $dbu}]]
}
# coverage
# registers of one unit that sit among another's can still be out of reach of every group. Points of a
# grid over the whole core at a quarter of the reach pitch then take groups, each time the point that brings the
# most such registers within reach, until none is left.
set cover [expr {$cover_pitch - round($spare_group_extent * $dbu / 2)}]
set far {}
foreach inst $registers {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set covered 0
    foreach site $sites {
        if {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y) <= $cover} { set covered 1; break }
    }
    if {!$covered} { lappend far [list $x $y] }
}
set step [expr {$cover_pitch / 4}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[piece_at $x $y] eq ""} continue
        set reached {}
        for {set index 0} {$index < [llength $far]} {incr index} {
            lassign [lindex $far $index] rx ry
            if {abs($rx - $x) + abs($ry - $y) <= $cover} { lappend reached $index }
        }
        if {[llength $reached]} { lappend candidates [list $x $y $reached] }
    }
}
# a register that no grid point with room reaches, such as one between macro rows, also offers the
# nearest place on a row piece that holds a group
for {set index 0} {$index < [llength $far]} {incr index} {
    lassign [lindex $far $index] rx ry
    set seen 0
    foreach candidate $candidates {
        if {$index in [lindex $candidate 2]} { set seen 1; break }
    }
    if {$seen} continue
    set best ""
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < $group_width} continue
        set x [expr {max($x0 + $group_width / 2, min($x1 - $group_width / 2, $rx))}]
        set y [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
    }
    if {$best eq "" || [lindex $best 2] > $cover} continue
    lassign $best x y
    set reached {}
    for {set other 0} {$other < [llength $far]} {incr other} {
        lassign [lindex $far $other] ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $cover} { lappend reached $other }
    }
    lappend candidates [list $x $y $reached]
}
set left [dict create]
for {set index 0} {$index < [llength $far]} {incr index} { dict set left $index 1 }
set added 0
while {[dict size $left] > 0} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
        set count 0
        foreach index [lindex $candidate 2] {
            if {[dict exists $left $index]} { incr count }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    if {$best eq ""} { error "spares: [dict size $left] registers can't be brought within reach" }
    foreach index [lindex $best 2] { dict unset left $index }
    lappend sites [list cover {*}[lrange $best 0 1]]
    incr added
}
puts "spare cells: [llength $far] registers out of reach of the unit grids, $added groups added"

if {[llength $sites] != $spare_groups} {
    error "spares: the grid holds [llength $sites] groups, the plan $spare_groups"
}

# groups
set high_pins [dict create]
foreach pin $spare_high_pins { dict set high_pins $pin 1 }
set group 0
foreach site $sites {
    lassign $site unit x y
    lassign [piece_at $x $y] piece_x0 piece_y0 piece_x1 piece_y1 orient
    set site_width [expr {round(0.48 * $dbu)}]
    set left [expr {$piece_x0 + (($x - $group_width / 2 - $piece_x0) / $site_width) * $site_width}]
    set nets [dict create]
    foreach level {high low} {
        dict set nets $level [odb::dbNet_create $block "${spare_prefix}${group}_$level"]
    }
    foreach {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_$role"]
        $inst setOrient $orient
        $inst setLocation $left $piece_y0
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && $role eq "tie_high"} { $iterm connect [dict get $nets high] }
            if {[$iterm isOutputSignal] && $role eq "tie_low"} { $iterm connect [dict get $nets low] }
            if {![$iterm isInputSignal]} continue
            set level [expr {[dict exists $high_pins $role/[[$iterm getMTerm] getName]] ? "high" : "low"}]
            $iterm connect [dict get $nets $level]
        }
    }
    incr group
}
puts "spare cells: $group groups inserted"
