# inputs from the environment: CHECK_DEF, CHECK_TRANSITION (the clock transition summary), CHECK_RECORD
# (the page to write), CHECK_OUT
source flow/settings.tcl

proc fail {text} {
    puts "FAIL clock_trunk: $text"
    exit 1
}

foreach name {CHECK_DEF CHECK_TRANSITION CHECK_RECORD CHECK_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not given" }
}
if {![file readable $::env(CHECK_DEF)]} { fail "the layout $::env(CHECK_DEF) is missing" }
file mkdir $::env(CHECK_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_micron [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu_per_micron} }

# trunk nets: from the clk_core pin through buffers and inverters to the clock pin of each clock gate
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "the layout has no clk_core pin" }
set trunk [dict create [[$port getNet] getName] [$port getNet]]
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
        if {$depth > 64} { fail "the clock of [$inst getName] can't be traced to clk_core" }
        dict set trunk [$net getName] $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            fail "the clock of [$inst getName] comes through [expr {$driver eq {} ? {no driver} : [[$driver getMaster] getName]}]"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        fail "the clock of [$inst getName] does not come from clk_core"
    }
}
if {$gates == 0} { fail "the layout has no clock gate" }

# the limits are twice the least width and spacing of each trunk layer
set trunk_layer_names {Metal4 Metal5}
foreach name $trunk_layer_names {
    set layer [$tech findLayer $name]
    dict set least_width $name [expr {2 * [$layer getWidth]}]
    dict set least_spacing $name [expr {2 * [$layer getSpacing]}]
}

# the metal shapes of a routed wire, each {layer x0 y0 x1 y1 via}, with the metal of each via on its own layers
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
    }
    return $boxes
}
proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend shapes {*}[via_boxes $via $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $shapes
}
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                lappend shapes {*}[via_boxes $via $x $y]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
            }
        }
    }
    return $shapes
}

# trunk segments, vias aside
# a via stack that reaches a pin may need short pieces of metal between its vias, off the trunk layers or
# at the least width, where the vias do not stack exactly. A piece of at most one routing pitch that
# touches a via of its own net counts as part of the via; anything longer is held to the trunk rules.
set via_piece [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
proc touches_via {shape vias} {
    lassign $shape layer_name x0 y0 x1 y1
    foreach via $vias {
        lassign $via via_layer vx0 vy0 vx1 vy1
        if {$via_layer eq $layer_name && $x0 <= $vx1 && $vx0 <= $x1 && $y0 <= $vy1 && $vy0 <= $y1} { return 1 }
    }
    return 0
}
set segments {}
set length {}
set widths {}
set off_layer {}
set narrow {}
set unrouted {}
set via_pieces 0
set longest_piece 0
dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set shapes [wire_shapes $wire]
    set vias [lsearch -all -inline -index 5 $shapes 1]
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1 via
        lappend segments [list $layer_name $name $x0 $y0 $x1 $y1]
        if {$via} continue
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set run [expr {max($x1 - $x0, $y1 - $y0) - $width}]
        set off [expr {$layer_name ni $trunk_layer_names}]
        if {($off || $width < [dict get $least_width $layer_name]) && $run <= $via_piece && [touches_via $shape $vias]} {
            incr via_pieces
            set longest_piece [expr {max($longest_piece, $run)}]
            continue
        }
        if {$off} {
            lappend off_layer [format "%s on %s, %.2f um at (%.1f, %.1f)" $name $layer_name [um $run] [um $x0] [um $y0]]
            continue
        }
        dict incr length $layer_name $run
        dict incr widths $layer_name,[format %.2f [um $width]] $run
        if {$width < [dict get $least_width $layer_name]} {
            lappend narrow [format "%s %.2f um wide on %s at (%.1f, %.1f)" $name [um $width] $layer_name [um $x0] [um $y0]]
        }
    }
}

# spacing: the nearest metal of another net on the same trunk layer, wires, vias and straps alike,
# found through bins of 10 um around the trunk metal
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach segment $segments {
    lassign $segment layer_name name x0 y0 x1 y1
    if {$layer_name ni $trunk_layer_names} continue
    set reach [dict get $least_spacing $layer_name]
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            dict lappend bins "$layer_name $bx $by" $segment
        }
    }
}
proc gap {a0 a1 b0 b1} { expr {max($b0 - $a1, $a0 - $b1, 0)} }
set nearest {}
set close {}
proc near_trunk {net_name shapes} {
    global bins bin least_spacing nearest close trunk_layer_names
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {$layer_name ni $trunk_layer_names} continue
        set reach [dict get $least_spacing $layer_name]
        set candidates {}
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {[dict exists $bins "$layer_name $bx $by"]} { lappend candidates {*}[dict get $bins "$layer_name $bx $by"] }
            }
        }
        foreach segment $candidates {
            lassign $segment layer trunk_name sx0 sy0 sx1 sy1
            if {$trunk_name eq $net_name} continue
            set dx [gap $x0 $x1 $sx0 $sx1]
            set dy [gap $y0 $y1 $sy0 $sy1]
            set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            if {![dict exists $nearest $layer_name] || $distance < [dict get $nearest $layer_name]} {
                dict set nearest $layer_name $distance
            }
            set pair "$trunk_name $net_name"
            if {$distance < $reach && (![dict exists $close $pair] || $distance < [lindex [dict get $close $pair] 0])} {
                dict set close $pair [list $distance [format "%s and %s %.3f um apart on %s at (%.1f, %.1f)" \
                    $trunk_name $net_name [um $distance] $layer_name [um $sx0] [um $sy0]]]
            }
        }
    }
}
set coarse [expr {100 * [$block getDbUnitsPerMicron]}]
set coarse_bins {}
dict for {key members} $bins {
    lassign $key layer_name bx by
    dict set coarse_bins "[expr {$bx * $bin / $coarse}] [expr {$by * $bin / $coarse}]" 1
}
# a net is searched where the box of its pins, widened by one coarse bin for detours, meets the trunk
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$net getTermBBox]
        set touches 0
        for {set cx [expr {[$box xMin] / $coarse - 1}]} {!$touches && $cx <= [$box xMax] / $coarse + 1} {incr cx} {
            for {set cy [expr {[$box yMin] / $coarse - 1}]} {$cy <= [$box yMax] / $coarse + 1} {incr cy} {
                if {[dict exists $coarse_bins "$cx $cy"]} { set touches 1; break }
            }
        }
        if {$touches} { near_trunk [$net getName] [wire_shapes $wire] }
    }
    if {[$net isSpecial]} { near_trunk [$net getName] [special_shapes $net] }
}

# worst clock transition, from the clock transition check
if {![file readable $::env(CHECK_TRANSITION)]} { fail "the clock transition summary $::env(CHECK_TRANSITION) is missing" }
set summary [open $::env(CHECK_TRANSITION)]
set transition {}
foreach line [split [read $summary] \n] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} { dict set transition $key $value }
}
close $summary
foreach key {worst_ns worst_at runs over} {
    if {![dict exists $transition $key]} { fail "the clock transition summary has no $key" }
}

# figures
set problems [expr {[llength $unrouted] + [llength $off_layer] + [llength $narrow] + [dict size $close]}]
set report [open $::env(CHECK_OUT)/clock_trunk.txt w]
puts $report "trunk nets [dict size $trunk], clock gates $gates, via pieces $via_pieces"
dict for {name net} $trunk { puts $report "trunk: $name" }
foreach list_name {unrouted off_layer narrow} {
    foreach item [set $list_name] { puts $report "$list_name: $item" }
}
dict for {pair item} $close { puts $report "close: [lindex $item 1]" }
close $report

set layer_rows {}
foreach layer_name $trunk_layer_names {
    if {![dict exists $length $layer_name]} continue
    set least ""
    set most ""
    dict for {key run} $widths {
        lassign [split $key ,] layer width
        if {$layer ne $layer_name} continue
        if {$least eq "" || $width < $least} { set least $width }
        if {$most eq "" || $width > $most} { set most $width }
    }
    set spacing [expr {[dict exists $nearest $layer_name] ? [format %.2f [um [dict get $nearest $layer_name]]] : "none within 10"}]
    lappend layer_rows [list $layer_name [format %.0f [um [dict get $length $layer_name]]] $least $most \
        [format %.2f [um [dict get $least_width $layer_name]]] $spacing [format %.2f [um [dict get $least_spacing $layer_name]]]]
}
foreach row $layer_rows {
    lassign $row layer_name run least most width_limit spacing spacing_limit
    puts "$layer_name: $run um of trunk, $least to $most um wide (at least $width_limit), other metal $spacing um away (at least $spacing_limit)"
}
foreach list_name {unrouted off_layer narrow} {
    foreach item [lrange [set $list_name] 0 4] { puts "    $list_name: $item" }
}
foreach item [lrange [lsort -real -index 0 [dict values $close]] 0 4] { puts "    close: [lindex $item 1]" }

# the one-page record
set page [open $::env(CHECK_RECORD) w]
puts $page "Clock trunk record"
puts $page "=================="
puts $page ""
puts $page "This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand."
puts $page "The trunk is every ``clk_core`` net from the clock pin to the clock pin of an engine clock gate, through"
puts $page "buffers and inverters. The ungated regions branch off these nets. The layout holds [dict size $trunk] trunk nets"
puts $page "to $gates clock gates."
puts $page ""
puts $page ".. list-table:: Trunk layers"
puts $page "   :header-rows: 1"
puts $page ""
puts $page "   * - Layer"
puts $page "     - Length (um)"
puts $page "     - Width (um)"
puts $page "     - Least width (um)"
puts $page "     - Nearest other metal (um)"
puts $page "     - Least spacing (um)"
foreach row $layer_rows {
    lassign $row layer_name run least most width_limit spacing spacing_limit
    puts $page "   * - $layer_name"
    puts $page "     - $run"
    if {$least eq $most} {
        puts $page "     - $least"
    } else {
        puts $page "     - $least to $most"
    }
    puts $page "     - $width_limit"
    puts $page "     - $spacing"
    puts $page "     - $spacing_limit"
}
puts $page ""
puts $page "The least width and spacing are twice those of the technology LEF. Vias are not counted as trunk"
puts $page "segments, nor are pieces of metal of at most one routing pitch (0.48 um) that join the vias of a stack"
puts $page [format "(%d such pieces, the longest %.2f um). The spacing is measured from every wire, via and strap of" $via_pieces [um $longest_piece]]
puts $page "another net on the same layer, within 10 um of the trunk."
puts $page ""
if {$problems == 0} {
    puts $page "Every trunk segment lies on Metal4 or Metal5 at no less than the least width, and no metal of another"
    puts $page "net comes closer than the least spacing."
} else {
    puts $page [format "The trunk has %d segments off Metal4 and Metal5, %d segments under the least width, %d pairs of" \
        [llength $off_layer] [llength $narrow] [dict size $close]]
    puts $page "nets closer than the least spacing and [llength $unrouted] unrouted nets. They are listed in the check's report."
}
puts $page ""
puts $page "The worst clock transition at any clock-tree pin, over [dict get $transition runs] corners and modes, is"
puts $page "[dict get $transition worst_ns] ns at [dict get $transition worst_at], against the specification's 0.4 ns, with"
puts $page "[dict get $transition over] readings over the limit."
close $page

if {$problems == 0} {
    puts "PASS clock_trunk: [dict size $trunk] trunk nets to $gates clock gates on [join [lmap row $layer_rows {lindex $row 0}] { and }], at least the least width and spacing"
} else {
    puts "FAIL clock_trunk: [llength $off_layer] segments off Metal4 and Metal5, [llength $narrow] too narrow, [dict size $close] net pairs too close, [llength $unrouted] nets unrouted"
    exit 1
}
