# inputs from the environment: CHECK_DEF, CHECK_TRANSITION (the clock transition summary, with the logs of
# its runs beside it), CHECK_RECORD (the page to write), CHECK_OUT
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

# trunk nets: from the clk_core pin through buffers and inverters to the clock pin of each root-driven
# clock gate. A gate whose clock comes through buffers from the output of a root-driven gate sits in
# that gate's branch and has no trunk of its own.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "the layout has no clk_core pin" }
set trunk [dict create [[$port getNet] getName] [$port getNet]]
set gate_insts {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gate_insts $inst }
}
set root_gates {}
set branch_gates {}
foreach inst $gate_insts {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set source ""
    for {set depth 0} {$net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
        if {$depth > 64} { fail "the clock of [$inst getName] can't be traced to clk_core" }
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
            set source $driver
            break
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            fail "the clock of [$inst getName] comes through [expr {$driver eq {} ? {no driver} : [[$driver getMaster] getName]}]"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne ""} {
        dict set branch_gates [$inst getName] [$source getName]
        continue
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        fail "the clock of [$inst getName] does not come from clk_core"
    }
    lappend root_gates [$inst getName]
    foreach trunk_net $path { dict set trunk [$trunk_net getName] $trunk_net }
}
if {[llength $root_gates] == 0} { fail "the layout has no root-driven clock gate" }
dict for {name source} $branch_gates {
    if {$source ni $root_gates} { fail "the clock gate $name takes its clock from $source, which is not root-driven" }
}
set gates [llength $root_gates]
set branch_count [dict size $branch_gates]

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

# pin access
# a clock gate's CLK pin is on Metal1, so every trunk net must leave Metal4 and Metal5 at its pins. Metal
# off those layers or under the width that lies wholly within 5 um of the net's pins is counted as pin
# access and held to neither the layer, width nor spacing rule.
set pin_access 5.0
set zone_reach [expr {round($pin_access * $dbu_per_micron)}]
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# reach of a shape from its net's pins
# the distance to the nearest pin box is piecewise linear along the run, so its peak lies at an end or
# where two of its lines cross.
proc pin_reach {shape pins} {
    lassign $shape layer_name x0 y0 x1 y1
    if {[llength $pins] == 0} { return "" }
    if {$x1 - $x0 < $y1 - $y0} {
        set pins [lmap pin $pins {lassign $pin a b c d; list $b $a $d $c}]
        lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    }
    set lines {}
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        lappend lines [list $px0 $px1 [expr {max($py0 - $y0, $y1 - $py1, 0)}]]
    }
    set points [list $x0 $x1]
    foreach first $lines {
        lassign $first a b c
        foreach second $lines {
            lassign $second a2 - c2
            lappend points [expr {($a2 + $b) / 2.0}] [expr {$a - $c2}] [expr {$b + $c2}]
        }
    }
    set reach 0
    foreach t $points {
        if {$t < $x0 || $t > $x1} continue
        set least ""
        foreach line $lines {
            lassign $line a b c
            set distance [expr {max($a - $t, $t - $b, $c)}]
            if {$least eq "" || $distance < $least} { set least $distance }
        }
        set reach [expr {max($reach, $least)}]
    }
    return $reach
}

# trunk segments, vias aside
set segments {}
set length {}
set widths {}
set off_layer {}
set narrow {}
set unrouted {}
set access_count {}
set access_longest {}
set access_items {}
set access_nets {}
dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set pins [pin_boxes $net]
    set trunk_run 0
    set access_run 0
    set faults [expr {[llength $off_layer] + [llength $narrow]}]
    foreach shape [wire_shapes $wire] {
        lassign $shape layer_name x0 y0 x1 y1 via
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set run [expr {max($x1 - $x0, $y1 - $y0) - $width}]
        set off [expr {$layer_name ni $trunk_layer_names}]
        set thin [expr {!$off && $width < [dict get $least_width $layer_name]}]
        set reach [expr {$off || $thin ? [pin_reach $shape $pins] : ""}]
        set access [expr {$reach ne "" && $reach <= $zone_reach}]
        if {$via} {
            if {!$off} { lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 $access] }
            continue
        }
        if {$access} {
            incr access_run $run
            dict incr access_count $layer_name
            if {![dict exists $access_longest $layer_name] || $run > [dict get $access_longest $layer_name]} {
                dict set access_longest $layer_name $run
            }
            lappend access_items [format "%s on %s, %.2f um wide, %.2f um at (%.1f, %.1f), reaching %.2f um from the pins" \
                $name $layer_name [um $width] [um $run] [um $x0] [um $y0] [um $reach]]
            if {!$off} { lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 1] }
            continue
        }
        set where [expr {$reach eq "" ? "" : [format ", reaching %.2f um from the pins" [um $reach]]}]
        if {$off} {
            lappend off_layer [list $run $name [format " on %s, %.2f um at (%.1f, %.1f)%s" $layer_name [um $run] [um $x0] [um $y0] $where]]
            continue
        }
        lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 0]
        incr trunk_run $run
        dict incr length $layer_name $run
        dict incr widths $layer_name,[format %.2f [um $width]] $run
        if {$thin} {
            lappend narrow [list $run $name [format " %.2f um wide on %s, %.2f um at (%.1f, %.1f)%s" [um $width] $layer_name [um $run] [um $x0] [um $y0] $where]]
        }
    }
    if {$trunk_run == 0 && [llength $off_layer] + [llength $narrow] == $faults} {
        lappend access_nets [list $name [format "%.1f" [um $access_run]]]
    }
}
set off_layer [lsort -decreasing -real -index 0 $off_layer]
set narrow [lsort -decreasing -real -index 0 $narrow]

# spacing: the nearest metal of another net on the same trunk layer, wires, vias and straps alike,
# found through bins of 10 um around the trunk metal. Pin-access pieces are measured but not held to it.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach segment $segments {
    lassign $segment layer_name name x0 y0 x1 y1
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
            lassign $segment layer trunk_name sx0 sy0 sx1 sy1 access
            if {$trunk_name eq $net_name} continue
            set dx [gap $x0 $x1 $sx0 $sx1]
            set dy [gap $y0 $y1 $sy0 $sy1]
            set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            set key "$layer_name $access"
            if {![dict exists $nearest $key] || $distance < [dict get $nearest $key]} {
                dict set nearest $key $distance
            }
            set pair "$trunk_name $net_name"
            if {!$access && $distance < $reach && (![dict exists $close $pair] || $distance < [lindex [dict get $close $pair] 0])} {
                dict set close $pair [list $distance $trunk_name $net_name [format " %.3f um apart on %s at (%.1f, %.1f)" \
                    [um $distance] $layer_name [um $sx0] [um $sy0]]]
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

# figures
proc close_text {item {quote ""}} {
    lassign $item distance trunk_name net_name rest
    return "$quote$trunk_name$quote and $quote$net_name$quote$rest"
}
proc count_of {count noun} {
    if {$count == 1} { return "1 $noun" }
    return "$count ${noun}s"
}
proc width_range {least most} {
    if {$least eq $most} { return $least }
    return "$least to $most"
}
proc nearest_text {key} {
    if {![dict exists $::nearest $key]} { return "none within 10" }
    return [format %.2f [um [dict get $::nearest $key]]]
}

set problems [expr {[llength $unrouted] + [llength $off_layer] + [llength $narrow] + [dict size $close]}]
set access_total [tcl::mathop::+ 0 {*}[dict values $access_count]]
set report [open $::env(CHECK_OUT)/clock_trunk.txt w]
puts $report "trunk nets [dict size $trunk], root-driven clock gates $gates, branch clock gates $branch_count, pin-access pieces $access_total within $pin_access um of a pin"
dict for {name net} $trunk { puts $report "trunk: $name" }
foreach name $root_gates { puts $report "root-driven gate: $name" }
dict for {name source} $branch_gates { puts $report "branch gate: $name below $source" }
foreach item $unrouted { puts $report "unrouted: $item" }
foreach list_name {off_layer narrow} {
    foreach item [set $list_name] { puts $report "$list_name: [join [lrange $item 1 end] {}]" }
}
dict for {pair item} $close { puts $report "close: [close_text $item]" }
foreach item $access_items { puts $report "pin access: $item" }
foreach item $access_nets { puts $report "pin access alone: [lindex $item 0], [lindex $item 1] um" }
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
    lappend layer_rows [list $layer_name [format %.0f [um [dict get $length $layer_name]]] [width_range $least $most] \
        [format %.2f [um [dict get $least_width $layer_name]]] [nearest_text "$layer_name 0"] \
        [format %.2f [um [dict get $least_spacing $layer_name]]]]
}
set access_rows {}
foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {![dict exists $access_count $layer_name]} continue
    set spacing [expr {$layer_name in $trunk_layer_names ? [nearest_text "$layer_name 1"] : ""}]
    lappend access_rows [list $layer_name [dict get $access_count $layer_name] \
        [format %.2f [um [dict get $access_longest $layer_name]]] $spacing]
}

foreach row $layer_rows {
    lassign $row layer_name run width width_limit spacing spacing_limit
    puts "$layer_name: $run um of trunk, $width um wide (at least $width_limit), other metal $spacing um away (at least $spacing_limit)"
}
foreach row $access_rows {
    lassign $row layer_name count longest spacing
    set kind [expr {$spacing eq "" ? "" : " under the least width"}]
    set near [expr {$spacing eq "" ? "" : ", other metal $spacing um away"}]
    puts "$layer_name pin access: [count_of $count piece]$kind within $pin_access um of a pin, the longest $longest um$near"
}
foreach item [lrange $unrouted 0 4] { puts "    unrouted: $item" }
foreach list_name {off_layer narrow} {
    foreach item [lrange [set $list_name] 0 4] { puts "    $list_name: [join [lrange $item 1 end] {}]" }
}
foreach item [lrange [lsort -real -index 0 [dict values $close]] 0 4] { puts "    close: [close_text $item]" }

# worst clock transition at each corner and mode, from the clock transition check's summary and the
# result line of each of its runs, which lie beside the summary. Figures older than the layout are refused,
# since they would stand on the page under this layout's trunk.
set corner_order {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
proc read_transitions {summary_path layout_path} {
    global corner_order
    if {![file readable $summary_path]} { error "the clock transition summary $summary_path is missing" }
    if {[file mtime $summary_path] < [file mtime $layout_path]} { error "the clock transition summary $summary_path is older than $layout_path" }
    set channel [open $summary_path]
    set summary {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+) (.*)$} $line -> key value]} { dict set summary $key $value }
    }
    close $channel
    foreach key {worst_ns worst_at runs over} {
        if {![dict exists $summary $key]} { error "the clock transition summary has no $key" }
    }
    set runs {}
    foreach log [glob -nocomplain -directory [file dirname $summary_path] *.log] {
        if {![regexp {^(.+?)_((?:slow|typ|fast)_[^_]+_[^_]+)\.log$} [file tail $log] -> mode corner]} continue
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![regexp -line {^RESULT pins=(\d+) .* worst=([0-9.]+) over=(\d+) at=(\S+)} $text -> pins worst over pin]} {
            error "the clock transition run $log has no result line"
        }
        lappend runs [list $mode [lsearch $corner_order $corner] $corner $pins $worst $pin $over]
    }
    if {[llength $runs] != [dict get $summary runs]} {
        error "[llength $runs] clock transition runs lie beside $summary_path, where the summary counts [dict get $summary runs]"
    }
    set runs [lsort -integer -index 1 $runs]
    return [list $summary [lsort -index 0 $runs]]
}
if {[catch {read_transitions $::env(CHECK_TRANSITION) $::env(CHECK_DEF)} transition]} {
    puts "FAIL clock_trunk: $transition"
    set transition ""
}

set layers_used [join [lmap row $layer_rows {lindex $row 0}] { and }]
if {$problems} {
    puts "FAIL clock_trunk: outside the pin access, [count_of [llength $off_layer] segment] off Metal4 and Metal5, [llength $narrow] too narrow, [count_of [dict size $close] {net pair}] too close, [llength $unrouted] unrouted"
}
if {$transition eq ""} {
    puts "FAIL clock_trunk: $::env(CHECK_RECORD) is not written without the clock transition figures"
    exit 1
}

# the one-page record
lassign $transition summary transition_runs
set page [open $::env(CHECK_RECORD) w]
puts $page "Clock trunk record"
puts $page "=================="
puts $page ""
puts $page "This page is written by ``scripts/check_clock_trunk.tcl`` from the final layout and is not edited by hand."
puts $page "The trunk is every ``clk_core`` net from the clock pin to the clock pin of a root-driven clock gate, through"
puts $page "buffers and inverters. The ungated regions branch off these nets. The layout holds [dict size $trunk] trunk nets"
puts $page "to $gates root-driven clock gates. The other $branch_count gates take their clock from the output of a root-driven"
puts $page "gate, in its leaf tree, and have no trunk of their own."
puts $page ""
puts $page ".. list-table:: Clock gates"
puts $page "   :header-rows: 1"
puts $page ""
puts $page "   * - Gate"
puts $page "     - Clock from"
foreach name [lsort -dictionary $root_gates] {
    puts $page "   * - ``[string map {\\ {}} $name]``"
    puts $page "     - trunk"
}
foreach name [lsort -dictionary [dict keys $branch_gates]] {
    puts $page "   * - ``[string map {\\ {}} $name]``"
    puts $page "     - ``[string map {\\ {}} [dict get $branch_gates $name]]``"
}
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
    puts $page "   * - [lindex $row 0]"
    foreach value [lrange $row 1 end] { puts $page "     - $value" }
}
puts $page ""
puts $page "The least width and spacing are twice those of the technology LEF. Vias are not counted as trunk"
puts $page "segments. The spacing is measured from every wire, via and strap of another net on the same layer,"
puts $page "within 10 um of the trunk."
puts $page ""
puts $page "A clock gate's clock pin is on Metal1, so every trunk net leaves Metal4 and Metal5 at its pins. Metal off"
puts $page "those layers or under the least width is taken as pin access, and not as trunk, where every part of it"
puts $page "lies within $pin_access um of a pin of its own net, as the Clock trunk section of the Project checks describes."
if {[llength $access_rows] == 0} {
    puts $page "The layout has no such piece."
} else {
    puts $page ""
    puts $page ".. list-table:: Pin access"
    puts $page "   :header-rows: 1"
    puts $page ""
    puts $page "   * - Layer"
    puts $page "     - Pieces"
    puts $page "     - Longest (um)"
    puts $page "     - Nearest other metal (um)"
    foreach row $access_rows {
        lassign $row layer_name count longest spacing
        puts $page "   * - $layer_name"
        puts $page "     - $count"
        puts $page "     - $longest"
        puts $page "     - [expr {$spacing eq "" ? "not measured" : $spacing}]"
    }
}
set access_names [lmap item $access_nets {format "``%s`` (%s um)" {*}$item}]
if {[llength $access_names] == 1} {
    puts $page ""
    puts $page "The net [lindex $access_names 0] joins its pins by pin access alone, with no run on Metal4 or Metal5."
} elseif {[llength $access_names] > 1} {
    puts $page ""
    puts $page "These nets join their pins by pin access alone, with no run on Metal4 or Metal5:"
    puts $page "[join [lrange $access_names 0 end-1] {, }] and [lindex $access_names end]."
}
puts $page ""
if {$problems == 0} {
    puts $page "Outside the pin access, every trunk segment lies on Metal4 or Metal5 at no less than the least width, and"
    puts $page "no metal of another net comes closer than the least spacing."
} else {
    puts $page "Outside the pin access, the trunk has [count_of [llength $off_layer] segment] off Metal4 and Metal5,"
    puts $page "[count_of [llength $narrow] segment] under the least width, [count_of [dict size $close] pair] of nets closer than the"
    puts $page "least spacing and [count_of [llength $unrouted] {unrouted net}]. The first of each kind are:"
    puts $page ""
    foreach item [lrange $unrouted 0 4] { puts $page "- ``$item`` is not routed." }
    foreach list_name {off_layer narrow} {
        foreach item [lrange [set $list_name] 0 4] { puts $page "- ``[lindex $item 1]``[lindex $item 2]." }
    }
    foreach item [lrange [lsort -real -index 0 [dict values $close]] 0 4] { puts $page "- [close_text $item ``]." }
}
puts $page ""
puts $page "The clock transition check reads the slew at every clock-tree pin, from the clock ports through buffers,"
puts $page "inverters, muxes and clock gates to the clock pins of the registers, latches and SRAMs, in a session of its"
puts $page "own for each corner and mode. Its worst reading in each is given below, against the specification's 0.4 ns."
puts $page ""
puts $page ".. list-table:: Worst clock transition"
puts $page "   :header-rows: 1"
puts $page ""
puts $page "   * - Mode"
puts $page "     - Corner"
puts $page "     - Clock-tree pins"
puts $page "     - Worst transition (ns)"
puts $page "     - At"
puts $page "     - Over the limit"
foreach run $transition_runs {
    lassign $run mode rank corner pins worst pin over
    puts $page "   * - $mode"
    puts $page "     - $corner"
    puts $page "     - $pins"
    puts $page "     - $worst"
    puts $page "     - ``$pin``"
    puts $page "     - $over"
}
puts $page ""
puts $page "The worst of the [dict get $summary runs] readings is [dict get $summary worst_ns] ns at [dict get $summary worst_at], with"
puts $page "[dict get $summary over] readings over the limit."
close $page

if {$problems} { exit 1 }
puts "PASS clock_trunk: [count_of [dict size $trunk] {trunk net}] to [count_of $gates {root-driven clock gate}] ([count_of $branch_count {branch gate}]) on $layers_used, at least the least width and spacing, [count_of $access_total {pin-access piece}] within $pin_access um of a pin"
