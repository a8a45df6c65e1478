# inputs from the environment: CHECK_DEF, CHECK_TRANSITION (the clock transition summary, with the logs of
# its runs beside it), CHECK_RECORD (the page to write), CHECK_OUT
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]
source [file join [file dirname [info script]] net_shapes.tcl]

proc fail {text} {
    puts "FAIL clock_trunk: $text"
    exit 1
}

foreach name {CHECK_DEF CHECK_TRANSITION CHECK_RECORD CHECK_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not given" }
}
if {![file readable $::env(CHECK_DEF)]} { fail "the layout $::env(CHECK_DEF) is missing" }
file mkdir $::env(CHECK_OUT)

read_block_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_micron [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu_per_micron} }

# trunk nets: from the clk_core pin through buffers and inverters to the clock pin of each root-driven
# clock gate. A branch gate takes its clock through buffers from the output of a root-driven gate: the
# nets from that output down to the input of the buffer that drives the gate are its branch trunk, and
# the last net, from that buffer to the gate's clock pin, is its stub.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "the layout has no clk_core pin" }
set trunk [dict create [[$port getNet] getName] [$port getNet]]
set branch_trunk {}
set stubs {}
set gates_fed [dict create [[$port getNet] getName] {}]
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
        dict set stubs [$inst getName] [lindex $path 0]
        foreach trunk_net [lrange $path 1 end] {
            dict set branch_trunk [$trunk_net getName] $trunk_net
            dict lappend gates_fed [$trunk_net getName] [$inst getName]
        }
        continue
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        fail "the clock of [$inst getName] does not come from clk_core"
    }
    lappend root_gates [$inst getName]
    dict lappend gates_fed [$net getName] [$inst getName]
    foreach trunk_net $path {
        dict set trunk [$trunk_net getName] $trunk_net
        dict lappend gates_fed [$trunk_net getName] [$inst getName]
    }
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

# trunk segments, vias aside, for the trunk and for the branch trunk alike
# A piece under the width whose metal lies wholly inside the same net's via metal and full-width
# pieces on its layer adds no narrow metal. The router leaves such pieces where a wide wire starts a
# hair past the via that it leaves from, and they count as part of the via's landing.
proc inside_landing {shape shapes} {
    global least_width
    lassign $shape layer_name x0 y0 x1 y1
    set left [list [list $x0 $y0 $x1 $y1]]
    foreach other $shapes {
        lassign $other other_layer ox0 oy0 ox1 oy1 via
        if {$other_layer ne $layer_name || $other eq $shape} continue
        if {!$via && min($ox1 - $ox0, $oy1 - $oy0) < [dict get $least_width $layer_name]} continue
        set left [subtract_box $left [list $ox0 $oy0 $ox1 $oy1]]
        if {![llength $left]} { return 1 }
    }
    return 0
}

set segments {}
proc measure_trunk {nets class} {
    global segments trunk_layer_names least_width zone_reach
    set length {}
    set widths {}
    set off_layer {}
    set narrow {}
    set unrouted {}
    set access_count {}
    set access_longest {}
    set access_items {}
    set access_nets {}
    set landings {}
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $name
            continue
        }
        set pins [pin_boxes $net]
        set trunk_run 0
        set access_run 0
        set faults [expr {[llength $off_layer] + [llength $narrow]}]
        set shapes [wire_shapes $wire]
        foreach shape $shapes {
            lassign $shape layer_name x0 y0 x1 y1 via
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set run [expr {max($x1 - $x0, $y1 - $y0) - $width}]
            set off [expr {$layer_name ni $trunk_layer_names}]
            set thin [expr {!$off && $width < [dict get $least_width $layer_name]}]
            set reach [expr {$off || $thin ? [pin_reach $shape $pins] : ""}]
            set access [expr {$reach ne "" && $reach <= $zone_reach}]
            if {$via} {
                if {!$off} { lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 $access $class] }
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
                if {!$off} { lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 1 $class] }
                continue
            }
            set where [expr {$reach eq "" ? "" : [format ", reaching %.2f um from the pins" [um $reach]]}]
            if {$off} {
                lappend off_layer [list $run $name [format " on %s, %.2f um at (%.1f, %.1f)%s" $layer_name [um $run] [um $x0] [um $y0] $where]]
                continue
            }
            if {$thin && [inside_landing $shape $shapes]} {
                lappend landings [format "%s %.2f um wide on %s, %.2f um at (%.1f, %.1f), inside the net's via and full-width metal" \
                    $name [um $width] $layer_name [um $run] [um $x0] [um $y0]]
                continue
            }
            lappend segments [list $layer_name $name $x0 $y0 $x1 $y1 0 $class]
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
    return [dict create length $length widths $widths off_layer $off_layer narrow $narrow unrouted $unrouted \
        access_count $access_count access_longest $access_longest access_items $access_items access_nets $access_nets \
        landings $landings]
}
set figures [measure_trunk $trunk root]
dict with figures {}
set branch [measure_trunk $branch_trunk branch]

# the branch trunk carries the trunk rule, and each stub stays within the pin-access reach of its two ends
set trunk_rule clock_trunk
set no_rule {}
dict for {name net} $branch_trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} { lappend no_rule $name }
}
set stub_rows {}
set long_stubs {}
dict for {gate net} $stubs {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set feed ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set feed $iterm }
    }
    set ends {}
    foreach iterm [list $feed $clock_pin] {
        set box [$iterm getBBox]
        lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend long_stubs [list [$net getName] $gate " is not routed"]
        lappend stub_rows [list $gate [$net getName] [[$feed getInst] getName] "not routed"]
        continue
    }
    set reach 0
    foreach shape [wire_shapes $wire] {
        set reach [expr {max($reach, [pin_reach $shape $ends])}]
    }
    lappend stub_rows [list $gate [$net getName] [[$feed getInst] getName] [format %.2f [um $reach]]]
    if {$reach > $zone_reach} {
        lappend long_stubs [list [$net getName] $gate [format " reaches %.2f um from %s/%s and the clock pin" \
            [um $reach] [[$feed getInst] getName] [[$feed getMTerm] getName]]]
    }
}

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
            lassign $segment layer trunk_name sx0 sy0 sx1 sy1 access class
            if {$trunk_name eq $net_name} continue
            set dx [gap $x0 $x1 $sx0 $sx1]
            set dy [gap $y0 $y1 $sy0 $sy1]
            set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            set key "$class $layer_name $access"
            if {![dict exists $nearest $key] || $distance < [dict get $nearest $key]} {
                dict set nearest $key $distance
            }
            set pair "$trunk_name $net_name"
            if {!$access && $distance < $reach && (![dict exists $close $class $pair] || $distance < [lindex [dict get $close $class $pair] 0])} {
                dict set close $class $pair [list $distance $trunk_name $net_name [format " %.3f um apart on %s at (%.1f, %.1f)" \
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
set branch_close [expr {[dict exists $close branch] ? [dict get $close branch] : {}}]
set close [expr {[dict exists $close root] ? [dict get $close root] : {}}]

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

dict set branch close $branch_close
set problems [expr {[llength $unrouted] + [llength $off_layer] + [llength $narrow] + [dict size $close]}]
set branch_problems [expr {[llength [dict get $branch unrouted]] + [llength [dict get $branch off_layer]] + \
    [llength [dict get $branch narrow]] + [dict size $branch_close] + [llength $no_rule] + [llength $long_stubs]}]
set access_total [tcl::mathop::+ 0 {*}[dict values $access_count]]
set branch_access_total [tcl::mathop::+ 0 {*}[dict values [dict get $branch access_count]]]
set report [open $::env(CHECK_OUT)/clock_trunk.txt w]
puts $report "trunk nets [dict size $trunk], root-driven clock gates $gates, branch clock gates $branch_count, pin-access pieces $access_total within $pin_access um of a pin"
puts $report "branch trunk nets [dict size $branch_trunk], branch pin-access pieces $branch_access_total within $pin_access um of a pin"
dict for {name net} $trunk { puts $report "trunk: $name" }
dict for {name net} $branch_trunk { puts $report "branch trunk: $name to [join [dict get $gates_fed $name] {, }]" }
foreach name $root_gates { puts $report "root-driven gate: $name" }
dict for {name source} $branch_gates { puts $report "branch gate: $name below $source" }
foreach row $stub_rows { puts $report "stub: [lindex $row 1] from [lindex $row 2] to [lindex $row 0], reaching [lindex $row 3] um" }
foreach item $unrouted { puts $report "unrouted: $item" }
foreach list_name {off_layer narrow} {
    foreach item [set $list_name] { puts $report "$list_name: [join [lrange $item 1 end] {}]" }
}
dict for {pair item} $close { puts $report "close: [close_text $item]" }
foreach item $access_items { puts $report "pin access: $item" }
foreach item $landings { puts $report "via landing: $item" }
foreach item $access_nets { puts $report "pin access alone: [lindex $item 0], [lindex $item 1] um" }
foreach item [dict get $branch unrouted] { puts $report "branch unrouted: $item" }
foreach list_name {off_layer narrow} {
    foreach item [dict get $branch $list_name] { puts $report "branch $list_name: [join [lrange $item 1 end] {}]" }
}
dict for {pair item} $branch_close { puts $report "branch close: [close_text $item]" }
foreach name $no_rule { puts $report "branch rule: $name carries no $trunk_rule rule" }
foreach item $long_stubs { puts $report "stub: [lindex $item 0] to [lindex $item 1][lindex $item 2]" }
foreach item [dict get $branch access_items] { puts $report "branch pin access: $item" }
foreach item [dict get $branch landings] { puts $report "branch via landing: $item" }
foreach item [dict get $branch access_nets] { puts $report "branch pin access alone: [lindex $item 0], [lindex $item 1] um" }
close $report

proc layer_rows {figures class} {
    global trunk_layer_names least_width least_spacing
    set rows {}
    foreach layer_name $trunk_layer_names {
        if {![dict exists $figures length $layer_name]} continue
        set least ""
        set most ""
        dict for {key run} [dict get $figures widths] {
            lassign [split $key ,] layer width
            if {$layer ne $layer_name} continue
            if {$least eq "" || $width < $least} { set least $width }
            if {$most eq "" || $width > $most} { set most $width }
        }
        lappend rows [list $layer_name [format %.0f [um [dict get $figures length $layer_name]]] [width_range $least $most] \
            [format %.2f [um [dict get $least_width $layer_name]]] [nearest_text "$class $layer_name 0"] \
            [format %.2f [um [dict get $least_spacing $layer_name]]]]
    }
    return $rows
}
proc access_rows {figures class} {
    global tech trunk_layer_names
    set rows {}
    foreach layer [$tech getLayers] {
        set layer_name [$layer getName]
        if {![dict exists $figures access_count $layer_name]} continue
        set spacing [expr {$layer_name in $trunk_layer_names ? [nearest_text "$class $layer_name 1"] : ""}]
        lappend rows [list $layer_name [dict get $figures access_count $layer_name] \
            [format %.2f [um [dict get $figures access_longest $layer_name]]] $spacing]
    }
    return $rows
}
set layer_rows [layer_rows $figures root]
set access_rows [access_rows $figures root]
set branch_layer_rows [layer_rows $branch branch]
set branch_access_rows [access_rows $branch branch]

# the branch trunk's lines follow the trunk's, each with the word branch
dict set figures close $close
foreach {class lines pieces} [list root $layer_rows $access_rows branch $branch_layer_rows $branch_access_rows] {
    set label [expr {$class eq "root" ? "" : "branch "}]
    set results [expr {$class eq "root" ? $figures : $branch}]
    foreach row $lines {
        lassign $row layer_name run width width_limit spacing spacing_limit
        puts "$layer_name: $run um of ${label}trunk, $width um wide (at least $width_limit), other metal $spacing um away (at least $spacing_limit)"
    }
    foreach row $pieces {
        lassign $row layer_name count longest spacing
        set kind [expr {$spacing eq "" ? "" : " under the least width"}]
        set near [expr {$spacing eq "" ? "" : ", other metal $spacing um away"}]
        puts "$layer_name ${label}pin access: [count_of $count piece]$kind within $pin_access um of a pin, the longest $longest um$near"
    }
    set landing_count [llength [dict get $results landings]]
    if {$landing_count} {
        puts "${label}via landings: [count_of $landing_count piece] under the least width inside the net's via and full-width metal"
    }
    foreach item [lrange [dict get $results unrouted] 0 4] { puts "    ${label}unrouted: $item" }
    foreach list_name {off_layer narrow} {
        foreach item [lrange [dict get $results $list_name] 0 4] { puts "    ${label}$list_name: [join [lrange $item 1 end] {}]" }
    }
    foreach item [lrange [lsort -real -index 0 [dict values [dict get $results close]]] 0 4] { puts "    ${label}close: [close_text $item]" }
}
if {[llength $no_rule]} {
    puts "    branch rule: [count_of [llength $no_rule] net] without the $trunk_rule rule: [join $no_rule {, }]"
}
foreach item [lrange $long_stubs 0 4] { puts "    stub: [lindex $item 0] to [lindex $item 1][lindex $item 2]" }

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
if {$branch_problems} {
    puts "FAIL clock_trunk: on the branch trunk, outside the pin access, [count_of [llength [dict get $branch off_layer]] segment] off Metal4 and Metal5, [llength [dict get $branch narrow]] too narrow, [count_of [dict size $branch_close] {net pair}] too close, [llength [dict get $branch unrouted]] unrouted, [llength $no_rule] of [dict size $branch_trunk] nets without the $trunk_rule rule, [llength $long_stubs] of $branch_count stubs beyond $pin_access um of their ends"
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
puts $page "to $gates root-driven clock gates. The other $branch_count gates, the branch gates, take their clock through buffers"
puts $page "from the output of a root-driven gate. Every net from that output down to the input of the buffer that"
puts $page "drives a branch gate is branch trunk, held to the rules of the trunk, and must carry the ``$trunk_rule``"
puts $page "rule. The net from that buffer to the gate's clock pin is the gate's stub. The layout holds"
puts $page "[dict size $branch_trunk] branch trunk nets."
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
puts $page ".. list-table:: Trunk nets"
puts $page "   :header-rows: 1"
puts $page ""
puts $page "   * - Net"
puts $page "     - Class"
puts $page "     - Clock gates fed"
foreach {class nets} [list root $trunk branch $branch_trunk] {
    foreach name [lsort -dictionary [dict keys $nets]] {
        puts $page "   * - ``[string map {\\ {}} $name]``"
        puts $page "     - $class"
        puts $page "     - [llength [dict get $gates_fed $name]]"
    }
}
puts $page ""
proc layer_table {page title rows} {
    puts $page ".. list-table:: $title"
    puts $page "   :header-rows: 1"
    puts $page ""
    puts $page "   * - Layer"
    puts $page "     - Length (um)"
    puts $page "     - Width (um)"
    puts $page "     - Least width (um)"
    puts $page "     - Nearest other metal (um)"
    puts $page "     - Least spacing (um)"
    foreach row $rows {
        puts $page "   * - [lindex $row 0]"
        foreach value [lrange $row 1 end] { puts $page "     - $value" }
    }
}
layer_table $page "Trunk layers" $layer_rows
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
if {[llength $landings]} {
    puts $page ""
    set one [expr {[llength $landings] == 1}]
    puts $page "[count_of [llength $landings] piece] under the least width [expr {$one ? {lies} : {lie}}] wholly inside the metal of the net's vias"
    puts $page "and full-width pieces on [expr {$one ? {its} : {their}}] layer and [expr {$one ? {counts} : {count}}] as part of a via's landing:"
    puts $page ""
    foreach item $landings { puts $page "- ``[lindex $item 0]`` [join [lrange $item 1 end]]." }
}
puts $page ""
if {$branch_count == 0} {
    puts $page "The layout has no branch gate, so it has no branch trunk."
} else {
    puts $page "The branch trunk is measured as the trunk is, with the same pin access."
    puts $page ""
    layer_table $page "Branch trunk layers" $branch_layer_rows
    if {[llength $branch_access_rows]} {
        puts $page ""
        puts $page ".. list-table:: Branch trunk pin access"
        puts $page "   :header-rows: 1"
        puts $page ""
        puts $page "   * - Layer"
        puts $page "     - Pieces"
        puts $page "     - Longest (um)"
        puts $page "     - Nearest other metal (um)"
        foreach row $branch_access_rows {
            lassign $row layer_name count longest spacing
            puts $page "   * - $layer_name"
            puts $page "     - $count"
            puts $page "     - $longest"
            puts $page "     - [expr {$spacing eq "" ? "not measured" : $spacing}]"
        }
    }
    set access_names [lmap item [dict get $branch access_nets] {format "``%s`` (%s um)" [string map {\\ {}} [lindex $item 0]] [lindex $item 1]}]
    if {[llength $access_names] == 1} {
        puts $page ""
        puts $page "The branch trunk net [lindex $access_names 0] joins its pins by pin access alone, with no run on Metal4 or Metal5."
    } elseif {[llength $access_names] > 1} {
        puts $page ""
        puts $page "These branch trunk nets join their pins by pin access alone, with no run on Metal4 or Metal5:"
        puts $page "[join [lrange $access_names 0 end-1] {, }] and [lindex $access_names end]."
    }
    puts $page ""
    puts $page "A stub is a leaf net and may take any layer and width, but every part of it must lie within"
    puts $page "$pin_access um of the output pin of its buffer or of the gate's clock pin, the reach of the pin access."
    puts $page ""
    puts $page ".. list-table:: Branch gate stubs"
    puts $page "   :header-rows: 1"
    puts $page ""
    puts $page "   * - Gate"
    puts $page "     - Stub"
    puts $page "     - Driven by"
    puts $page "     - Reach (um)"
    foreach row [lsort -dictionary -index 0 $stub_rows] {
        puts $page "   * - ``[string map {\\ {}} [lindex $row 0]]``"
        foreach value [lrange $row 1 2] { puts $page "     - ``[string map {\\ {}} $value]``" }
        puts $page "     - [lindex $row 3]"
    }
    puts $page ""
    if {$branch_problems == 0} {
        puts $page "Outside the pin access, every branch trunk segment lies on Metal4 or Metal5 at no less than the least"
        puts $page "width, no metal of another net comes closer than the least spacing, and every branch trunk net carries"
        puts $page "the ``$trunk_rule`` rule. Every stub lies within $pin_access um of its ends."
    } else {
        puts $page "Outside the pin access, the branch trunk has [count_of [llength [dict get $branch off_layer]] segment] off Metal4 and"
        puts $page "Metal5, [count_of [llength [dict get $branch narrow]] segment] under the least width, [count_of [dict size $branch_close] pair] of nets closer"
        puts $page "than the least spacing and [count_of [llength [dict get $branch unrouted]] {unrouted net}]. [llength $no_rule] of the [dict size $branch_trunk] branch"
        puts $page "trunk nets carry no ``$trunk_rule`` rule, and [llength $long_stubs] of the $branch_count stubs reach farther than $pin_access um."
        puts $page "The first of each kind are:"
        puts $page ""
        foreach item [lrange [dict get $branch unrouted] 0 4] { puts $page "- ``[string map {\\ {}} $item]`` is not routed." }
        foreach list_name {off_layer narrow} {
            foreach item [lrange [dict get $branch $list_name] 0 4] { puts $page "- ``[string map {\\ {}} [lindex $item 1]]``[lindex $item 2]." }
        }
        foreach item [lrange [lsort -real -index 0 [dict values $branch_close]] 0 4] { puts $page "- [string map {\\ {}} [close_text $item ``]]." }
        if {[llength $no_rule]} {
            set names [lmap name $no_rule {format "``%s``" [string map {\\ {}} $name]}]
            set names [expr {[llength $names] == 1 ? [lindex $names 0] : "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"}]
            puts $page "- Without the ``$trunk_rule`` rule: $names."
        }
        foreach item [lrange $long_stubs 0 4] {
            puts $page "- ``[string map {\\ {}} [lindex $item 0]]``, the stub of ``[string map {\\ {}} [lindex $item 1]]``,[string map {\\ {}} [lindex $item 2]]."
        }
    }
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

if {$problems || $branch_problems} { exit 1 }
if {$branch_count} {
    set branch_layers [join [lmap row $branch_layer_rows {lindex $row 0}] { and }]
    set branch_layers [expr {$branch_layers eq "" ? "by pin access alone" : "on $branch_layers"}]
    puts "    branch trunk: [count_of [dict size $branch_trunk] net] to [count_of $branch_count {branch gate}] $branch_layers, at least the least width and spacing, each with the $trunk_rule rule, every stub within $pin_access um of its ends"
}
puts "PASS clock_trunk: [count_of [dict size $trunk] {trunk net}] to [count_of $gates {root-driven clock gate}] ([count_of $branch_count {branch gate}]) on $layers_used, at least the least width and spacing, [count_of $access_total {pin-access piece}] within $pin_access um of a pin"
