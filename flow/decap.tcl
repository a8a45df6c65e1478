# decoupling capacitance
# every gap in the rows first takes decap cells, with fill cells where less than four sites are left,
# which are taken out at once. The decap cells are then kept in order, beside the clock tree's
# buffers and gates first, then in the bins that hold the most registers, whose clock pins switch in
# every cycle, until the target capacitance is reached. The others are taken out again, and their gaps
# get fill cells after the detailed route.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && ![dict exists $decap_cells [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [ord::microns_to_dbu 1.0]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [ord::microns_to_dbu 1.0]}]
}
proc bin {x y size} { list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}] }

# clock tree cells: every driver of a clock net
set clock_bins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [center [$iterm getInst]] x y
        dict lappend clock_bins [bin $x $y $decap_clock_reach] [list $x $y]
    }
}

# registers per bin
set register_count [dict create]
foreach cell [all_registers -cells] {
    lassign [center [$block findInst [get_full_name $cell]]] x y
    dict incr register_count [bin $x $y $decap_register_bin]
}

# rank the decap cells
set ranked {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    lassign [center $inst] x y
    lassign [bin $x $y $decap_clock_reach] column row
    set near_clock 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {![dict exists $clock_bins [list [expr {$column + $dx}] [expr {$row + $dy}]]]} continue
            foreach point [dict get $clock_bins [list [expr {$column + $dx}] [expr {$row + $dy}]]] {
                lassign $point cx cy
                if {hypot($cx - $x, $cy - $y) <= $decap_clock_reach} { set near_clock 1 }
            }
        }
    }
    set registers 0
    if {[dict exists $register_count [bin $x $y $decap_register_bin]]} {
        set registers [dict get $register_count [bin $x $y $decap_register_bin]]
    }
    lappend ranked [list $inst $near_clock $registers]
}
set ranked [lsort -integer -decreasing -index 2 $ranked]
set ranked [lsort -integer -decreasing -index 1 $ranked]

# keep up to the target
set kept_capacitance 0.0
set kept 0
set beside_clock 0
set removed 0
foreach entry $ranked {
    lassign $entry inst near_clock
    if {$kept_capacitance < $decap_target} {
        set kept_capacitance [expr {$kept_capacitance + [dict get $decap_cells [[$inst getMaster] getName]]}]
        incr kept
        incr beside_clock $near_clock
    } else {
        odb::dbInst_destroy $inst
        incr removed
    }
}
global_connect
puts [format "decap: %d cells of %.0f pF kept, %d of them beside the clock tree, %d taken out" \
    $kept $kept_capacitance $beside_clock $removed]
