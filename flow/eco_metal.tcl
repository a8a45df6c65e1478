source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
file mkdir $reports $results
set record [open $reports/eco_metal.txt w]

proc read_table {path} {
    set rows {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the pin of a release net, or the place of a patch port, nearest a point
proc nearest_pin {port point} {
    if {![dict exists $::fixed $port pins] || $point eq ""} { return [dict get $::fixed $port place] }
    set best ""
    foreach pin [dict get $::fixed $port pins] {
        if {$best eq "" || [distance $pin $point] < [distance $best $point]} { set best $pin }
    }
    return $best
}

# instances by name without the escapes of the DEF
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
proc find_inst {name} {
    if {![dict exists $::by_name $name]} { error "eco: no instance $name in the database" }
    dict get $::by_name $name
}

# spares by query, with their groups and roles
set free {}
set spare_group {}
set group_tie {}
foreach inst [get_cells ${spare_prefix}*] {
    set inst [sta::sta_to_db_inst $inst]
    if {![regexp "^${spare_prefix}(\\d+)_(.+)\$" [$inst getName] -> group role]} continue
    dict set spare_group [$inst getName] $group
    if {$role in {tie_high tie_low}} {
        dict set group_tie $group $role [[$inst findITerm [expr {$role eq "tie_high" ? "L_HI" : "L_LO"}]] getNet]
        continue
    }
    dict lappend free $role $inst
}
puts $record "spares found: [llength [dict keys $spare_group]] cells in [llength [dict keys $group_tie]] groups"

# spares whose output the release's wiring shuts in are not taken
set blocked 0
foreach row [read_table $::env(ECO_BLOCKED)] {
    set inst [find_inst [lindex $row 0]]
    foreach role [dict keys $free] {
        set left [lsearch -all -inline -not -exact [dict get $free $role] $inst]
        if {[llength $left] != [llength [dict get $free $role]]} { incr blocked }
        dict set free $role $left
    }
}
puts $record "spares whose output is shut in by other wiring, not taken: $blocked"

# patch ports: layout nets read by the patch, and endpoints that it drives
set fixed {}
set clock_sources {}
set endpoint_pins {}
foreach row [read_table $::env(ECO_CUTS)] {
    lassign $row port kind name data polarity
    set pin $data
    if {$kind eq "register"} { set pin $polarity }
    switch $kind {
        port {
            set term [$block findBTerm $name]
            if {$term eq "NULL"} { error "eco: no port $name" }
            set box [$term getBBox]
            dict set fixed $port net [$term getNet]
            dict set fixed $port place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict set fixed $port pins [concat [list [dict get $fixed $port place]] [lmap iterm [[$term getNet] getITerms] {centre [$iterm getInst]}]]
        }
        driver {
            set inst [find_inst $name]
            set net [[$inst findITerm $pin] getNet]
            dict set fixed $port net $net
            dict set fixed $port place [centre $inst]
            dict set fixed $port driver "[$inst getName]/$pin"
            dict set fixed $port pins [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
        }
        load {
            set inst [find_inst $name]
            dict set endpoint_pins $port [$inst findITerm $pin]
            dict set fixed $port place [centre $inst]
        }
        register {
            # a register that the release lacks; its clock is the leaf net of the nearest of these
            # registers of the release on the same clock
            dict set clock_sources clock_of_$port [lmap name [split $pin " "] {find_inst $name}]
        }
        default { error "eco: unknown patch port kind $kind" }
    }
}

# mapped gates; a wire line joins two patch nets
set gates {}
set aliases {}
foreach row [read_table $::env(ECO_GATES)] {
    lassign $row role pins
    set connections {}
    foreach item [split $pins " "] {
        lassign [split $item =] pin net
        dict set connections $pin $net
    }
    if {$role eq "wire"} {
        dict set aliases [dict get $connections Y] [dict get $connections A]
        continue
    }
    lappend gates [list $role $connections]
}
proc patch_net {net} {
    while {[dict exists $::aliases $net]} { set net [dict get $::aliases $net] }
    return $net
}

set pins_on {}
set index 0
foreach gate $gates {
    foreach {pin net} [lindex $gate 1] {
        dict lappend pins_on [patch_net $net] $index
    }
    incr index
}
foreach {port data} $fixed {
    dict lappend pins_on [patch_net $port] fixed:$port
}

# the mean of a gate's neighbours, a release net pulling four times as hard towards its pin nearest
# the gate; a register stays beside the logic of its input, so that its output carries the long run
proc gate_mean {index neighbour} {
    global gates pins_on place
    set gate [lindex $gates $index]
    set here [expr {[dict exists $place $index] ? [dict get $place $index] : ""}]
    set xs 0.0
    set ys 0.0
    set count 0
    foreach {pin net} [lindex $gate 1] {
        if {[lindex $gate 0] eq "register" && $pin ne "D"} continue
        foreach other [dict get $pins_on [patch_net $net]] {
            if {$other eq $index} continue
            set weight 1
            if {[string match fixed:* $other]} {
                set point [nearest_pin [string range $other 6 end] $here]
                set weight 4
            } else {
                set point [$neighbour $other]
                if {$point eq ""} continue
            }
            set xs [expr {$xs + $weight * [lindex $point 0]}]
            set ys [expr {$ys + $weight * [lindex $point 1]}]
            incr count $weight
        }
    }
    if {!$count} { return "" }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
proc placed_point {other} {
    if {[dict exists $::place $other]} { return [dict get $::place $other] }
    return ""
}
proc chosen_point {other} {
    centre [lindex [dict get $::chosen $other] 0]
}

# place each gate at the mean of what it connects, fixed pins first and gates as they settle
set place {}
for {set round 0} {$round < 30} {incr round} {
    for {set index 0} {$index < [llength $gates]} {incr index} {
        set point [gate_mean $index placed_point]
        if {$point ne ""} { dict set place $index $point }
    }
}

# Each gate takes a free spare of its role or, a little farther, one that can stand in for it: an
# AOI22 serves as an inverter, NAND2 or NOR2 with its other pins tied, NAND2 and NOR2 serve as an
# inverter with both inputs joined, and a multiplexer with its select low serves as a buffer.
set stand_ins {
    inverter {inverter {A A Y Y} nand {A A B A Y Y} nor {A A B A Y Y} and_or {A1 A B1 1'b0 Y Y}}
    nand {nand {A A B B Y Y} and_or {A1 A A2 B B1 1'b0 Y Y}}
    nor {nor {A A B B Y Y} and_or {A1 A B1 B Y Y}}
    and_or {and_or {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
    mux {mux {A0 A0 A1 A1 S S X X}}
    buffer {buffer {A A X X} mux {A0 A X X}}
    register {register {D D Q Q CLK CLK}}
}
set stand_in_cost [expr {30 * $dbu}]

# A spare register joins a leaf net of its clock that has room under the fanout limit, and that leaf's
# buffer drives the added run. At the typical corner such leaves reached 102 ps with the register 97 um
# from the buffer, 147 ps at 128 um and 186 ps at 228 um, against sign-off's 150 ps, so a register takes
# only a spare within clock_reach of such a buffer, the nearer the better.
set clock_reach [expr {100 * $dbu}]
set leaf_buffers {}
foreach {port sources} $clock_sources {
    set points {}
    set seen {}
    foreach source $sources {
        set leaf [[$source findITerm CLK] getNet]
        if {[dict exists $seen [$leaf getName]] || [llength [$leaf getITerms]] > 8} continue
        dict set seen [$leaf getName] 1
        set driver [$leaf getFirstOutput]
        if {$driver ne "NULL"} { lappend points [centre [$driver getInst]] }
    }
    dict set leaf_buffers $port $points
}
proc clock_distance {inst port} {
    set near Inf
    foreach point [dict get $::leaf_buffers $port] {
        set near [expr {min($near, [distance [centre $inst] $point])}]
    }
    return $near
}

proc assign_spares {} {
    global gates place free stand_ins stand_in_cost clock_reach
    set options {}
    set index 0
    foreach gate $gates {
        set point [dict get $place $index]
        set first 1
        foreach {role pins} [dict get $stand_ins [lindex $gate 0]] {
            foreach inst [dict get $free $role] {
                set cost [expr {[distance [centre $inst] $point] + ($first ? 0 : $stand_in_cost)}]
                if {$role eq "register"} {
                    set reach [clock_distance $inst [patch_net [dict get [lindex $gate 1] CLK]]]
                    if {$reach > $clock_reach} continue
                    set cost [expr {$cost + $reach}]
                }
                lappend options [list $cost $index $inst $role]
            }
            set first 0
        }
        incr index
    }
    set taken {}
    set chosen {}
    foreach option [lsort -real -index 0 $options] {
        lassign $option cost index inst role
        if {[dict exists $chosen $index] || [dict exists $taken $inst]} continue
        dict set chosen $index [list $inst $role]
        dict set taken $inst 1
    }
    if {[dict size $chosen] != [llength $gates]} { error "eco: [expr {[llength $gates] - [dict size $chosen]}] gates found no spare" }
    return $chosen
}

# a second pass places each gate at the mean of its neighbours' spares and chooses again
set chosen [assign_spares]
for {set round 0} {$round < 10} {incr round} {
    for {set index 0} {$index < [llength $gates]} {incr index} {
        dict set place $index [gate_mean $index chosen_point]
    }
}
set chosen [assign_spares]

# The spare roles differ in drive. At the slow corner, with an input transition of 0.17 ns, the
# output of nor2_1 and a22oi_1 reaches the specification's 0.8 ns at 0.061 to 0.062 pF, and that of
# nand2_1 at 0.087 pF (the cells' Liberty), so the runs of a NOR2 or AOI22 spare are held to 140 um,
# in proportion: the router can take a run round a crowded region at twice its length (ECO 2
# document, section Timing).
set weak_reach [expr {140 * $dbu}]
set weak_roles {nor and_or}

# A NOR2 or AOI22 spare whose farthest load lies beyond that reach, with no free buffer or inverter
# within it, moves to the nearest free spare of its role whose own group's buffer is free, which then
# drives the run
set taken {}
foreach {index item} $chosen { dict set taken [lindex $item 0] 1 }
proc free_near {role point reach} {
    foreach inst [dict get $::free $role] {
        if {![dict exists $::taken $inst] && [distance [centre $inst] $point] <= $reach} { return 1 }
    }
    return 0
}
set moved 0
for {set index 0} {$index < [llength $gates]} {incr index} {
    lassign [dict get $chosen $index] inst role
    if {$role ni $weak_roles} continue
    set from [centre $inst]
    set most 0
    foreach {pin net} [lindex $gates $index 1] {
        if {$pin ne "Y"} continue
        foreach other [dict get $pins_on [patch_net $net]] {
            if {$other eq $index} continue
            if {[string match fixed:* $other]} {
                set point [nearest_pin [string range $other 6 end] $from]
            } else {
                set point [centre [lindex [dict get $chosen $other] 0]]
            }
            set most [expr {max($most, [distance $from $point])}]
        }
    }
    if {$most <= $weak_reach || [free_near buffer $from $weak_reach] || [free_near inverter $from $weak_reach]} continue
    set best ""
    foreach candidate [dict get $free $role] {
        if {[dict exists $taken $candidate]} continue
        set group [dict get $spare_group [$candidate getName]]
        set buffer [lsearch -inline -exact [dict get $free buffer] [find_inst ${spare_prefix}${group}_buffer]]
        if {$buffer eq "" || [dict exists $taken $buffer]} continue
        set cost [distance [centre $candidate] $from]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate] }
    }
    if {$best eq ""} continue
    puts $record [format "%s of gate %d moved %.1f um to %s, beside a free buffer, since its run is %.1f um" \
        $role $index [expr {[lindex $best 0] / double($dbu)}] [[lindex $best 1] getName] [expr {$most / double($dbu)}]]
    dict unset taken $inst
    dict set taken [lindex $best 1] 1
    dict set chosen $index [list [lindex $best 1] $role]
    incr moved
}
puts $record "weak gates moved beside a free buffer: $moved"

# the gate's pins on the spare that stands in for it
set index 0
foreach gate $gates {
    lassign [dict get $chosen $index] inst role
    set pins [dict get $stand_ins [lindex $gate 0] $role]
    set connections {}
    foreach {spare_pin gate_pin} $pins {
        if {$gate_pin in {1'b0 1'b1}} {
            dict set connections $spare_pin $gate_pin
        } else {
            dict set connections $spare_pin [dict get [lindex $gate 1] $gate_pin]
        }
    }
    lset gates $index [list $role $connections [lindex $gate 0]]
    dict set free $role [lsearch -all -inline -not -exact [dict get $free $role] $inst]
    dict set chosen $index $inst
    incr index
}

# Long runs are driven by spare buffers. A buffer goes in beside the driver of a patch net whose
# farthest load is more than buffer_reach away, since a unit-strength spare gate is slow and near the
# transition limit there, and the next one where a buffer's run is longer than buffer_span. A release
# net that the patch reads is read through a buffer beside its driver where the patch's load lies more
# than tap_reach away and the release's setup slack at the driver is under tap_slack, or more than
# tap_span away: a branch of 250 um to a direct load took 1.1 ns from such a path, and two direct
# reads of 63 and about 250 um took 0.4 ns from a path with 0.38 ns at their drivers (ECO 2 document,
# section Mapping attempts).
set buffer_reach [expr {200 * $dbu}]
set buffer_near [expr {200 * $dbu}]
set buffer_span [expr {700 * $dbu}]
set tap_reach [expr {40 * $dbu}]
set tap_span [expr {250 * $dbu}]
set tap_slack 0.5
proc driver_reach {net} {
    foreach gate $::gates {
        foreach {pin name} [lindex $gate 1] {
            if {$pin in {Y X Q} && [patch_net $name] eq $net} {
                return [expr {[lindex $gate 0] in $::weak_roles ? $::weak_reach : $::buffer_reach}]
            }
        }
    }
    return $::buffer_reach
}

read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
proc driver_slack {port} {
    global fixed
    if {![dict exists $fixed $port driver]} { return Inf }
    set pin [get_pins -quiet [dict get $fixed $port driver]]
    if {![llength $pin]} { error "eco: no timing pin [dict get $fixed $port driver]" }
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? "Inf" : $slack}]
}
set endpoint_net {}
foreach port [dict keys $endpoint_pins] {
    dict set endpoint_net $port $port
}
proc net_ends {net} {
    global gates chosen fixed endpoint_net
    set driver ""
    set loads {}
    if {[dict exists $fixed $net] && [dict exists $fixed $net net]} { set driver [dict get $fixed $net place] }
    set index 0
    foreach gate $gates {
        foreach {pin name} [lindex $gate 1] {
            if {[patch_net $name] ne $net} continue
            if {$pin in {Y X Q}} {
                set driver [centre [dict get $chosen $index]]
            } else {
                lappend loads [list gate $index $pin [centre [dict get $chosen $index]]]
            }
        }
        incr index
    }
    foreach {port name} $endpoint_net {
        if {$name eq $net} { lappend loads [list point $port {} [dict get $fixed $port place]] }
    }
    list $driver $loads
}
proc farthest {from loads} {
    set most 0
    foreach load $loads {
        set most [expr {max($most, [distance $from [lindex $load 3]])}]
    }
    return $most
}
proc add_buffer {net from loads share} {
    global gates chosen free endpoint_net stand_in_cost buffers
    # the free buffer nearest a point the given share of the way towards the loads; none where that
    # buffer would leave the run no shorter
    set xs 0.0
    set ys 0.0
    foreach load $loads {
        set xs [expr {$xs + [lindex $load 3 0]}]
        set ys [expr {$ys + [lindex $load 3 1]}]
    }
    set toward [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    set target [list [expr {(1 - $share) * [lindex $from 0] + $share * [lindex $toward 0]}] \
        [expr {(1 - $share) * [lindex $from 1] + $share * [lindex $toward 1]}]]
    set best ""
    foreach inst [dict get $free buffer] {
        set cost [distance [centre $inst] $target]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst buffer] }
    }
    if {$best eq ""} { error "eco: no free spare buffer after $::buffers buffers, $::taps of them on release nets" }
    lassign $best cost inst role
    if {$share > 0.5 && [farthest [centre $inst] $loads] > [farthest $from $loads] - $::buffer_reach} { return "" }
    set pair {}
    # a buffer serves where the driver reaches it within its reach and half the run
    set near_enough [expr {min(0.5 * [farthest $from $loads], $::buffer_near, [driver_reach $net])}]
    if {$share == 0 && $::fanout_full} {
        # any buffer serves a net that is full
    } elseif {$share == 0 && [distance [centre $inst] $from] > $near_enough} {
        # with no buffer near, two inverters beside the driver stand in for one
        foreach point [list $from ""] {
            if {$point eq ""} { set point [centre [lindex $pair 0]] }
            set near ""
            foreach candidate [dict get $free inverter] {
                if {$candidate in $pair} continue
                if {$near eq "" || [distance [centre $candidate] $point] < [distance [centre $near] $point]} { set near $candidate }
            }
            if {$near eq ""} { return "" }
            lappend pair $near
        }
        if {[distance [centre [lindex $pair 0]] $from] > $near_enough} {
            # failing both, the buffer that leaves the shortest longer piece serves, where it shortens the run
            set pair {}
            set split ""
            foreach candidate [dict get $free buffer] {
                set longer [expr {max([distance [centre $candidate] $from], [farthest [centre $candidate] $loads])}]
                if {$split eq "" || $longer < $split} {
                    set split $longer
                    set inst $candidate
                }
            }
            if {$split >= 0.8 * [farthest $from $loads]} { return "" }
        }
    }
    set driven buffered_[incr buffers]
    if {[llength $pair]} {
        foreach inverter $pair {
            dict set free inverter [lsearch -all -inline -not -exact [dict get $free inverter] $inverter]
        }
    } else {
        dict set free $role [lsearch -all -inline -not -exact [dict get $free $role] $inst]
    }
    foreach load $loads {
        lassign $load kind index pin
        if {$kind eq "gate"} {
            set gate [lindex $gates $index]
            lset gates $index 1 [dict replace [lindex $gate 1] $pin $driven]
        } else {
            dict set endpoint_net $index $driven
        }
    }
    if {[llength $pair]} {
        dict set chosen [llength $gates] [lindex $pair 0]
        lappend gates [list inverter [list A $net Y inverted_$buffers] buffer]
        dict set chosen [llength $gates] [lindex $pair 1]
        lappend gates [list inverter [list A inverted_$buffers Y $driven] buffer]
        return $driven
    }
    set connections [list A $net X $driven]
    dict set chosen [llength $gates] $inst
    lappend gates [list $role $connections buffer]
    return $driven
}
set buffers 0
set taps 0
set fanout_full 0
# release nets first, the least slack first, so that the buffers beside them are still free
set reads {}
foreach port [dict keys $fixed] {
    if {[dict exists $fixed $port net]} { lappend reads [list $port [driver_slack $port]] }
}
set queue [concat [lmap read [lsort -real -index 1 $reads] {lindex $read 0}] [lsort -unique [lmap gate $gates {
    set outputs {}
    foreach {pin name} [lindex $gate 1] { if {$pin in {Y X Q}} { lappend outputs [patch_net $name] } }
    lindex $outputs 0
}]]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lassign [net_ends $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set is_buffer [string match buffered_* $net]
    set reach [expr {$is_buffer ? $buffer_span : [driver_reach $net]}]
    if {[dict exists $fixed $net net]} {
        # a release net is read at its pin nearest the patch's loads
        set xs 0.0
        set ys 0.0
        foreach load $loads {
            set xs [expr {$xs + [lindex $load 3 0]}]
            set ys [expr {$ys + [lindex $load 3 1]}]
        }
        set driver [nearest_pin $net [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]]
        set reach [expr {[driver_slack $net] < $tap_slack ? $tap_reach : $tap_span}]
        # the patch's loads beyond the fanout limit of 8 go behind one buffer, the one nearest the pin
        if {[llength [[dict get $fixed $net net] getITerms]] - 1 + [llength $loads] > 8} { set reach -1 }
    }
    if {[farthest $driver $loads] > $reach} {
        # a chain's next buffer goes most of a span on, the first beside the driver
        set share [expr {$is_buffer ? min(0.9, 0.9 * $buffer_span / [farthest $driver $loads]) : 0}]
        set fanout_full [expr {$reach < 0}]
        set driven [add_buffer $net $driver $loads $share]
        if {$driven eq ""} {
            puts $record [format "run of %.1f um from %s kept, since no free buffer shortens it" \
                [expr {[farthest $driver $loads] / double($dbu)}] $net]
            continue
        }
        puts $record [format "buffer on %s, whose farthest load is %.1f um away" $net [expr {[farthest $driver $loads] / double($dbu)}]]
        if {[dict exists $fixed $net net]} { incr taps }
        lappend queue $driven
    }
}
puts $record "spare buffers added on long runs: $buffers, of which $taps read release nets"

# nets of the patch: layout nets for ports, new nets for the rest
set nets {}
set changed {}
proc mark_changed {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::changed [$net getName] $net }
}
proc net_of {net group {inst ""}} {
    set net [patch_net $net]
    if {[dict exists $::clock_sources $net]} {
        # of the leaf nets of these registers with room under the fanout limit of 8, the one whose
        # clock buffer is nearest, since that buffer drives the added run: a leaf chosen by its nearest
        # register put a buffer 222 um away and broke the clock transition limit (ECO 2 document,
        # section Mapping attempts)
        set best ""
        foreach source [dict get $::clock_sources $net] {
            set leaf [[$source findITerm CLK] getNet]
            if {[llength [$leaf getITerms]] > 8} continue
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            set reach [distance [centre [$driver getInst]] [centre $inst]]
            if {$best eq "" || $reach < $best_reach} {
                set best $source
                set best_reach $reach
            }
        }
        if {$best eq ""} { error "eco: no leaf net of the clock with room for [$inst getName]" }
        set clock [[$best findITerm CLK] getNet]
        mark_changed $clock
        puts $::record [format "clock of %s from the leaf net %s of %s, %.1f um from its buffer" [$inst getName] \
            [$clock getName] [$best getName] [expr {$best_reach / double($::dbu)}]]
        return $clock
    }
    if {$net in {1'b0 1'b1}} {
        set tie [dict get $::group_tie $group [expr {$net eq "1'b1" ? "tie_high" : "tie_low"}]]
        mark_changed $tie
        return $tie
    }
    if {[dict exists $::nets $net]} { return [dict get $::nets $net] }
    if {[dict exists $::fixed $net] && [dict exists $::fixed $net net]} {
        set layout [dict get $::fixed $net net]
    } else {
        set layout [odb::dbNet_create $::block ${::prefix}_$net]
        $layout setSigType SIGNAL
    }
    mark_changed $layout
    dict set ::nets $net $layout
    return $layout
}

# spare pins off their ties and onto the patch nets
set mapping [open $results/eco_spares.tsv w]
puts $mapping "# generated by flow/eco_metal.tcl: each spare cell that the change uses, its role, group and nets"
set index 0
foreach gate $gates {
    lassign $gate role connections function
    set inst [dict get $chosen $index]
    set group [dict get $spare_group [$inst getName]]
    set row {}
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        mark_changed [$iterm getNet]
        $iterm disconnect
        set layout [net_of $net $group $inst]
        $iterm connect $layout
        lappend row "$pin=[$layout getName]"
    }
    puts $mapping "[$inst getName]\t$role\t$group\t[join $row { }]\t$function"
    incr index
}
close $mapping

# endpoints onto the patch outputs
foreach {port iterm} $endpoint_pins {
    set inst [$iterm getInst]
    set group ""
    mark_changed [$iterm getNet]
    $iterm disconnect
    set net [patch_net [dict get $endpoint_net $port]]
    if {$net in {1'b0 1'b1}} { error "eco: endpoint $port is a constant, which the change does not need" }
    $iterm connect [net_of $net $group]
    puts $record "endpoint [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}

# Both tie nets of a group that the change uses are routed again, since a tie net left in place runs
# over the group's row and can shut in a pin that the change needs.
foreach inst [dict values $chosen] {
    set group [dict get $spare_group [$inst getName]]
    foreach role {tie_high tie_low} {
        mark_changed [dict get $group_tie $group $role]
    }
}

# every changed net loses its wires; the list goes to the routing of those nets alone
set listing [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $listing $name
}
close $listing

foreach line [split [exec cat $results/eco_spares.tsv] \n] {
    if {![string match #* $line]} { puts $record "spare $line" }
}
puts $record "spares used: [llength $gates]"
puts $record "nets rerouted: [dict size $changed]"
close $record
write_def $results/6_1_patched.def
