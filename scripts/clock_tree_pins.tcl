# the clock-tree pins of a layout read with its SDC: from each clock port through buffers, inverters,
# muxes and clock gates to the clock pins of the registers, latches and macros.
# each entry is {pin clock kind net}, kind being port, through or end.
proc clock_tree_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL"} { error "clock $clock_name has a source that is no port" }
            lappend pins [list [$port getName] $clock_name port [$port getNet]]
            set todo [list [$port getNet]]
            set seen {}
            while {[llength $todo]} {
                set todo [lassign $todo net]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set name "[$inst getName]/[[$iterm getMTerm] getName]"
                    if {[$iterm isOutputSignal]} {
                        lappend pins [list $name $clock_name through $net]
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    if {[[$inst getMaster] isBlock] || [get_property [get_pins $name] is_register_clock]} {
                        lappend pins [list $name $clock_name end $net]
                        continue
                    }
                    # a data pin of a register on a clock net leads no further
                    set sequential 0
                    foreach other [$inst getITerms] {
                        set other_name "[$inst getName]/[[$other getMTerm] getName]"
                        if {[$other isInputSignal] && [get_property [get_pins $other_name] is_register_clock]} {
                            set sequential 1
                        }
                    }
                    if {$sequential} continue
                    lappend pins [list $name $clock_name through $net]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend todo [$output getNet] }
                    }
                }
            }
        }
    }
    return $pins
}
