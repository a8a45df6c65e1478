# openroad -no_init -exit scripts/check_spare_cells.tcl
# inputs from the environment: CHECK_SETTINGS, CHECK_DEF, and for an ECO layout CHECK_SPARE_MAPPING
set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail"; incr failures }
}
proc finish {} {
    global failures
    puts [expr {$failures ? "spare cell check: $failures failed" : "spare cell check: all passed"}]
    exit [expr {$failures ? 1 : 0}]
}
proc listed {items} {
    if {[llength $items] > 20} { set items [linsert [lrange $items 0 19] end "and [expr {[llength $items] - 20}] more"] }
    join $items "; "
}

foreach name {CHECK_SETTINGS CHECK_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict inputs 0 "$name is not given or not readable"
        finish
    }
}
set mapping ""
if {[info exists ::env(CHECK_SPARE_MAPPING)] && $::env(CHECK_SPARE_MAPPING) ne ""} {
    set mapping $::env(CHECK_SPARE_MAPPING)
    if {![file readable $mapping]} {
        verdict inputs 0 "CHECK_SPARE_MAPPING $mapping is not readable"
        finish
    }
}
source $::env(CHECK_SETTINGS)

set db [odb::dbDatabase_create]
odb::read_lef $db $tech_lef
odb::read_lef $db $cell_lef
foreach lef $sram_lefs {
    odb::read_lef $db $lef
}
if {[catch {odb::read_def [$db getTech] $::env(CHECK_DEF)} chip] || $chip eq "NULL"} {
    verdict inputs 0 "$::env(CHECK_DEF) can't be read"
    finish
}
set block [$chip getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set started [clock milliseconds]

# spare cells by group and role, registers by centre
set roles [dict keys $spare_cells]
set members {}
set spare_count 0
set stray {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spare_prefix* $name]} {
        if {[regexp "^${spare_prefix}(0|\[1-9\]\[0-9\]*)_(.+)\$" $name -> group role] && $group < $spare_groups && $role in $roles} {
            dict set members $group $role $inst
            incr spare_count
        } else {
            lappend stray $name
        }
        continue
    }
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}

# count and mix
set missing {}
set bad {}
set mixed {}
for {set group 0} {$group < $spare_groups} {incr group} {
    if {![dict exists $members $group]} { lappend missing $group; continue }
    set problems {}
    foreach {role master} $spare_cells {
        if {![dict exists $members $group $role]} {
            lappend problems "no $role"
        } elseif {[set actual [[[dict get $members $group $role] getMaster] getName]] ne $master} {
            lappend problems "$role is $actual, not $master"
        }
    }
    if {[llength $problems]} { lappend bad "group $group: [join $problems {, }]" } else { lappend mixed $group }
}
set spans {}
foreach group $missing {
    if {[llength $spans] && [lindex $spans end 1] == $group - 1} {
        lset spans end 1 $group
    } else {
        lappend spans [list $group $group]
    }
}
foreach span $spans {
    lassign $span first last
    lappend bad [expr {$first == $last ? "group $first missing" : "groups $first-$last missing"}]
}
foreach name $stray { lappend bad "$name is in no group" }
verdict count_and_mix [expr {![llength $bad]}] [expr {[llength $bad] \
    ? "[llength $mixed] of $spare_groups groups complete; [listed $bad]" \
    : "$spare_groups groups 0 to [expr {$spare_groups - 1}], each of one [join $roles {, }]"}]

# spares in use, from the mapping
# Every line is instance, role, group and PIN=NET items, tab-separated. A tie cell is never in use,
# because the unused cells of its group stay on its net.
set tie_roles {tie_high high tie_low low}
set logic_roles {}
foreach role $roles {
    if {![dict exists $tie_roles $role]} { lappend logic_roles $role }
}
set used {}
set used_groups {}
if {$mapping ne ""} {
    set bad {}
    set channel [open $mapping]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trimright $line \r]
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        # instance, role, group, pins, and the role that the spare serves in the change
        if {[llength $fields] != 5} { lappend bad "line $number has [llength $fields] fields, not 5"; continue }
        lassign $fields name role group items
        if {[dict exists $used $name]} { lappend bad "line $number names $name again"; continue }
        if {![regexp "^${spare_prefix}(0|\[1-9\]\[0-9\]*)_(.+)\$" $name -> name_group name_role] || $name_group ne $group || $name_role ne $role} {
            lappend bad "line $number: $name is not the $role spare of group $group"
            continue
        }
        if {$role ni $logic_roles} { lappend bad "line $number: $name is not a logic spare"; continue }
        if {![dict exists $members $group $role]} { lappend bad "$name is not a spare of the layout"; continue }
        set inst [dict get $members $group $role]
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $spare_cells $role]} { lappend bad "$name is $master, not [dict get $spare_cells $role]" }
        set connections {}
        foreach item [split $items " "] {
            if {$item eq ""} continue
            if {![regexp {^([^=]+)=(.+)$} $item -> pin net]} { lappend bad "line $number: $item is not PIN=NET"; continue }
            if {[dict exists $connections $pin]} { lappend bad "line $number names $name/$pin twice"; continue }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { lappend bad "line $number: $master has no signal pin $pin"; continue }
            dict set connections $pin $net
        }
        if {![dict size $connections]} { lappend bad "line $number names no pin of $name" }
        dict set used $name $connections
        dict lappend used_groups $group $role
    }
    close $channel
    if {![dict size $used] && ![llength $bad]} { lappend bad "$mapping names no spare cell" }
    verdict mapping [expr {![llength $bad]}] \
        "[dict size $used] spares in use in [dict size $used_groups] groups, read from $mapping[expr {[llength $bad] ? "; [listed $bad]" : ""}]"
}

# ties of the unused spares
set max_fanout ""
set channel [open $cell_lib]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> max_fanout]} break
}
close $channel
set high_pins {}
foreach entry $spare_high_pins {
    dict lappend high_pins {*}[split $entry /]
}
set tied 0
set open 0
set loads_most 0
set bad {}
dict for {group cells} $members {
    dict for {role inst} $cells {
        if {[dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set where "[$inst getName]/$pin"
            if {[dict exists $tie_roles $role]} {
                set expected $spare_prefix${group}_[dict get $tie_roles $role]
                if {$net eq "NULL"} {
                    lappend bad "$where drives nothing, not $expected"
                } elseif {[$net getName] ne $expected} {
                    lappend bad "$where drives [$net getName], not $expected"
                }
            } elseif {[$iterm isInputSignal]} {
                set level [expr {[dict exists $high_pins $role] && $pin in [dict get $high_pins $role] ? "high" : "low"}]
                set expected $spare_prefix${group}_$level
                if {$net eq "NULL"} {
                    lappend bad "$where floats"
                } elseif {[$net getName] ne $expected} {
                    lappend bad "$where is on [$net getName], not $expected"
                } else {
                    incr tied
                }
            } elseif {$net ne "NULL"} {
                lappend bad "$where drives [$net getName]"
            } else {
                incr open
            }
        }
    }
    foreach {role level} $tie_roles {
        set net [$block findNet $spare_prefix${group}_$level]
        if {$net eq "NULL"} { lappend bad "$spare_prefix${group}_$level is missing"; continue }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} { lappend drivers $name; continue }
            incr loads
            if {![string match $spare_prefix${group}_* $name] || ![dict exists $cells [string range $name [string length $spare_prefix${group}_] end]]} {
                lappend bad "[$net getName] reaches $name/[[$iterm getMTerm] getName]"
            }
        }
        foreach term [$net getBTerms] { lappend bad "[$net getName] reaches the port [$term getName]" }
        set own [expr {[dict exists $cells $role] ? [[dict get $cells $role] getName] : "its $role cell"}]
        if {$drivers ne [list $own]} { lappend bad "[$net getName] is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $own" }
        if {$max_fanout ne "" && $loads > $max_fanout} { lappend bad "[$net getName] has $loads loads" }
        set loads_most [expr {max($loads_most, $loads)}]
    }
}
set groups [dict size $members]
if {!$groups} { lappend bad "the layout has no spare group" }
if {$max_fanout eq ""} { lappend bad "the cell library gives no default_max_fanout" }
verdict ties [expr {![llength $bad]}] \
    "$tied inputs tied, $open outputs open, [expr {2 * $groups}] tie nets of $loads_most loads at most (limit $max_fanout)[expr {[llength $bad] ? "; [listed $bad]" : ""}]"

# connections of the spares in use
# An input that the mapping leaves out must still be on its tie net, and an output it leaves out open.
if {$mapping ne ""} {
    set bad {}
    set inputs_joined 0
    set outputs_joined 0
    set inputs_kept 0
    set inputs_constant 0
    dict for {name connections} $used {
        regexp "^${spare_prefix}(\[0-9\]+)_(.+)\$" $name -> group role
        set inst [dict get $members $group $role]
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
            set where "$name/$pin"
            set input [$iterm isInputSignal]
            if {![dict exists $connections $pin]} {
                set level [expr {[dict exists $high_pins $role] && $pin in [dict get $high_pins $role] ? "high" : "low"}]
                if {!$input && $actual ne ""} {
                    lappend bad "$where drives $actual, which the mapping does not name"
                } elseif {$input && $actual ne "$spare_prefix${group}_$level"} {
                    lappend bad "$where is [expr {$actual eq "" ? "open" : "on $actual"}], which the mapping does not name, not on $spare_prefix${group}_$level"
                } elseif {$input} {
                    incr inputs_kept
                }
                continue
            }
            set wanted [dict get $connections $pin]
            if {!$input} { incr outputs }
            if {$actual eq ""} {
                lappend bad "$where is open, not on $wanted"
                continue
            }
            # a constant input of a spare that stands in for another role is its own group's tie net
            if {[regexp "^${spare_prefix}\[0-9\]+_(high|low)\$" $actual] && $actual ne "$spare_prefix${group}_high" \
                    && $actual ne "$spare_prefix${group}_low"} {
                lappend bad "$where is on the tie net $actual of another group, not $wanted"
                continue
            }
            if {[regexp "^${spare_prefix}\[0-9\]+_(high|low)\$" $actual] && $actual ne $wanted} {
                lappend bad "$where is on the tie net $actual, not $wanted"
                continue
            }
            if {[regexp "^${spare_prefix}\[0-9\]+_(high|low)\$" $actual]} {
                incr inputs_constant
                continue
            }
            if {[string map {\\ {}} $actual] ne [string map {\\ {}} $wanted]} {
                lappend bad "$where is on $actual, not $wanted"
                continue
            }

            # drivers and loads other than the spare itself
            set drivers {}
            set loads 0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName]/[[$other getMTerm] getName] }
                if {[$other isInputSignal]} { incr loads }
            }
            foreach term [$net getBTerms] {
                switch [$term getIoType] {
                    INPUT { lappend drivers "port [$term getName]" }
                    OUTPUT { incr loads }
                    INOUT { lappend drivers "port [$term getName]"; incr loads }
                }
            }
            if {$input} {
                if {![llength $drivers]} {
                    lappend bad "$where is on $actual, which has no driver"
                } elseif {[llength $drivers] > 1} {
                    lappend bad "$where is on $actual, which has [llength $drivers] drivers: [join $drivers {, }]"
                } else {
                    incr inputs_joined
                }
            } elseif {[llength $drivers]} {
                lappend bad "$where drives $actual, which is driven by [join $drivers {, }] as well"
            } elseif {!$loads} {
                lappend bad "$where drives $actual, which has no load"
            } else {
                incr outputs_joined
            }
        }
        if {!$outputs} { lappend bad "the mapping names no output of $name" }
    }
    verdict used_spares [expr {![llength $bad]}] \
        "[dict size $used] spares in use, $inputs_joined inputs and $outputs_joined outputs on the nets of the mapping, $inputs_kept inputs left on their tie nets, $inputs_constant tied by the mapping[expr {[llength $bad] ? "; [listed $bad]" : ""}]"
}

# placement
set row_width 0.0
foreach {role master} $spare_cells {
    set row_width [expr {$row_width + [[$db findMaster $master] getWidth] / $dbu}]
}
set extents {}
set extremes {}
set centres {}
set free_cells {}
set spread_most 0.0
set spread_group ""
set placed 0
set area 0.0
set bad {}
foreach group [lsort -integer [dict keys $members]] {
    set cells [dict get $members $group]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set sum_min Inf
    set sum_max -Inf
    set diff_min Inf
    set diff_max -Inf
    set centre_x 0.0
    set centre_y 0.0
    set floating 0
    dict for {role inst} $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend bad "[$inst getName] is [string tolower [$inst getPlacementStatus]]"
            incr floating
            continue
        }
        incr placed
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / $dbu)}]
        set y0 [expr {min($y0, [$box yMin] / $dbu)}]
        set x1 [expr {max($x1, [$box xMax] / $dbu)}]
        set y1 [expr {max($y1, [$box yMax] / $dbu)}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set sum_min [expr {min($sum_min, $x + $y)}]
        set sum_max [expr {max($sum_max, $x + $y)}]
        set diff_min [expr {min($diff_min, $x - $y)}]
        set diff_max [expr {max($diff_max, $x - $y)}]
        set centre_x [expr {$centre_x + $x / [dict size $cells]}]
        set centre_y [expr {$centre_y + $y / [dict size $cells]}]
        if {$role in $logic_roles && [$master getName] eq [dict get $spare_cells $role] && ![dict exists $used [$inst getName]]} {
            dict lappend free_cells $role $x $y $group
        }
    }
    if {$floating == [dict size $cells]} continue
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    lappend extents [format "    group %3d  (%7.2f, %7.2f) to (%7.2f, %7.2f)  %6.2f x %6.2f um" $group $x0 $y0 $x1 $y1 $width $height]
    if {max($width, $height) > $spare_group_extent} { lappend bad [format "group %d spreads over %.2f x %.2f um" $group $width $height] }
    if {max($width, $height) > $spread_most} { set spread_most [expr {max($width, $height)}]; set spread_group $group }
    # a group counts for reach only when complete, placed and with no spare in use
    if {$group in $mixed && !$floating && ![dict exists $used_groups $group]} {
        lappend extremes $group $sum_min $sum_max $diff_min $diff_max
        dict set centres $group [list $centre_x $centre_y]
    }
}
if {!$placed} { lappend bad "no spare cell is placed" }
# one line a puts, because the logger that takes over stdout garbles a long write
if {[llength $extents]} { puts "spare group extents, lower left to upper right" }
foreach line $extents {
    puts $line
}
verdict placement [expr {![llength $bad]}] [format "%d cells placed, groups within %.2f um (a row of %.2f um), widest %.2f um%s%s" \
    $placed $spare_group_extent $row_width $spread_most [expr {$spread_group eq "" ? "" : " (group $spread_group)"}] [expr {[llength $bad] ? "; [listed $bad]" : ""}]]

# spares left
if {$mapping ne ""} {
    puts "spare cells left in the groups with a spare in use"
    puts [format "    %5s  %-36s %s" group "in use" left]
    foreach group [lsort -integer [dict keys $used_groups]] {
        set roles_used {}
        set left {}
        foreach role $logic_roles {
            if {$role in [dict get $used_groups $group]} {
                lappend roles_used $role
            } elseif {[dict exists $members $group $role]} {
                lappend left $role
            }
        }
        puts [format "    %5d  %-36s %s" $group [join $roles_used] [expr {[llength $left] ? [join $left] : "none"}]]
    }
    set counts {}
    set left_total 0
    foreach role $logic_roles {
        set count 0
        dict for {group cells} $members {
            if {[dict exists $cells $role] && ![dict exists $used [[dict get $cells $role] getName]]} { incr count }
        }
        lappend counts "$role $count"
        incr left_total $count
    }
    puts "spare cells left: [join $counts {, }] of $groups groups, [dict size $used] logic spares in use and $left_total left,\
        [expr {$groups - [dict size $used_groups]}] groups with none in use"
}

# reach
# The distance from a register to a group is the Manhattan distance to its farthest cell, which is the
# largest of four differences against the extremes of x + y and x - y over the group's cell centres.
set reach_most -1.0
set reach_register ""
set reach_group ""
set units {}
set role_reach {}
if {$mapping eq ""} { set free_cells {} }
foreach {name x y} $registers {
    set sum [expr {$x + $y}]
    set diff [expr {$x - $y}]
    set nearest Inf
    set nearest_group ""
    foreach {group sum_min sum_max diff_min diff_max} $extremes {
        set distance [expr {max($sum - $sum_min, $sum_max - $sum, $diff - $diff_min, $diff_max - $diff)}]
        if {$distance < $nearest} { set nearest $distance; set nearest_group $group }
    }
    if {$nearest_group ne "" && $nearest > $reach_most} { set reach_most $nearest; set reach_register $name; set reach_group $nearest_group }
    dict for {role cells} $free_cells {
        set nearest_cell Inf
        foreach {cell_x cell_y group} $cells {
            set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
            if {$distance < $nearest_cell} { set nearest_cell $distance; set nearest_group $group }
        }
        if {![dict exists $role_reach $role] || $nearest_cell > [lindex [dict get $role_reach $role] 0]} {
            dict set role_reach $role [list $nearest_cell $name $nearest_group]
        }
    }
    if {![regexp {^(gen_engine\\?\[[0-9]+\\?\]\.u_engine)} $name -> unit] && ![regexp {(?:^|[./])(u_[A-Za-z0-9_]+)} $name -> unit]} { set unit top }
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] count x0 y0 x1 y1 farthest
        dict set units $unit [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] [expr {max($farthest, $nearest)}]]
    } else {
        dict set units $unit [list 1 $x $y $x $y $nearest]
    }
}
puts "spare reach by unit"
puts [format "    %-24s %9s %6s %10s" unit registers groups "reach (um)"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count x0 y0 x1 y1 farthest
    set inside 0
    dict for {group centre} $centres {
        lassign $centre x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr inside }
    }
    if {$farthest == Inf} { set farthest - } else { set farthest [format %.2f $farthest] }
    puts [format "    %-24s %9d %6d %10s" [string map {\\ {}} $unit] $count $inside $farthest]
}

# With a mapping the verdict stays on the complete groups. Every complete group holds a free cell of
# each role, so the reach to free cells by role is never the larger and is reported only.
if {$mapping ne ""} {
    puts "spare reach to the nearest free cell of each logic role, reported only"
    puts [format "    %-10s %6s %10s  %s" role groups "reach (um)" "from"]
    foreach role $logic_roles {
        set count [expr {[dict exists $free_cells $role] ? [llength [dict get $free_cells $role]] / 3 : 0}]
        if {[dict exists $role_reach $role]} {
            lassign [dict get $role_reach $role] distance register group
            puts [format "    %-10s %6d %10.2f  %s to group %s" $role $count $distance [string map {\\ {}} $register] $group]
        } else {
            puts [format "    %-10s %6d %10s" $role $count -]
        }
    }
}
set rule [expr {$mapping eq "" ? "" : "by the rule for complete groups, those with no spare in use, "}]
if {$mapping ne ""} {
    # After a change the release's reach is a figure of what is left, not a rule of the change.
    puts [format "REPORT reach: after the change, not judged: largest distance %.2f um to a group with no spare in use over %d registers, from %s to group %s, the release's limit %.2f um" \
        $reach_most [expr {[llength $registers] / 3}] [string map {\\ {}} $reach_register] $reach_group $spare_reach]
} elseif {![llength $registers]} {
    verdict reach 0 "the layout has no register"
} elseif {![llength $extremes]} {
    verdict reach 0 "${rule}no complete and placed group to measure [expr {[llength $registers] / 3}] registers against"
} else {
    verdict reach [expr {$reach_most <= $spare_reach}] [format "%slargest distance %.2f um over %d registers, from %s to group %s, limit %.2f um" \
        $rule $reach_most [expr {[llength $registers] / 3}] [string map {\\ {}} $reach_register] $reach_group $spare_reach]
}

# summary
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$reach_most < 0} { set reach unmeasured } else { set reach [format "%.2f um" $reach_most] }
set in_use [expr {$mapping eq "" ? "" : "[dict size $used] in use, "}]
puts [format "spare cells: %d groups, %d complete and placed, %d cells, %s%.0f um2 (%.2f%% of the core), %d inputs tied, %d outputs open, reach %s of %.2f um" \
    $groups [dict size $centres] $spare_count $in_use $area [expr {100.0 * $area / $core_area}] $tied $open $reach $spare_reach]
puts [format "checked in %.1f s after the layout was read" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
