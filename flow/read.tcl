source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# the platform's SRAM Liberty gives the data outputs a max_capacitance of 6.4e-14, 64 fF written in
# farads in a file counted in picofarads, which no load meets and which leaves the repairs nothing to
# aim at. The flow reads a run-time copy with 0.064, the limit that sign-off holds these pins to.
set views [file join [file dirname $results] views]
file mkdir $views
proc sram_view {path} {
    set copy [file join $::views [file tail $path]]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $copy w]
    puts -nonewline $channel [string map {"max_capacitance  : \"6.4e-14\"" "max_capacitance  : 0.064"} $text]
    close $channel
    return $copy
}
set sram_libs [lmap lib $sram_libs {sram_view $lib}]
set sram_fast_libs [lmap lib $sram_fast_libs {sram_view $lib}]

# the stages after the clock tree time hold at the fast corner too
if {[info exists corners] && "fast" in $corners} {
    define_corners slow fast
    read_liberty -corner slow $cell_lib
    foreach lib $sram_libs {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $cell_fast_lib
    foreach lib $sram_fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    read_liberty $cell_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
}

# the buffers that placement puts on the ports are kept from the later repairs, which take out a buffer
# that stands in a path's way, because sign-off wants one at each port. A DEF holds no dont_touch, so
# each stage after placement marks them anew.
proc keep_port_buffers {} {
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set_dont_touch [[$iterm getInst] getName] }
        }
    }
}

if {[info exists ::env(FLOW_DEF)]} {
    read_def $::env(FLOW_DEF)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design bse
}

read_sdc $::env(FLOW_SDC)

# wire and via RC
# The platform's RC settings give each cut a tenth of the technology LEF's resistance (2 ohm against
# 20 for Via1 to Via4), which both the estimates and the extraction then take, so a net of many vias
# read a quarter of the resistance that the layout check's extraction finds (707 against 2,784 ohm, run
# lanes_r4). The LEF's values are put back after them.
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        lappend cut_resistance [$layer getName] [$layer getResistance]
    }
}
source $platform/setRC.tcl
foreach {name ohms} $cut_resistance {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}

# scan_en and test_mode are held at 0 in the functional constraints, which would leave their nets out of
# the repairs. They are freed in the flow, so that both get buffer trees within the slew and fanout
# limits and the chains get hold repair. Neither has an input delay, so no path is timed from them.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells

# parasitics at each corner
# the extraction rules are nominal. Sign-off extracts with the same rules and takes the capacitance 12%
# over nominal at the slow corner and 12% under at the fast one, so each corner here reads a copy of the
# nominal file with that capacitance unit.
proc read_corner_parasitics {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach {corner factor} $::extraction_spread {
        set copy [file rootname $spef]_$corner.spef
        set channel [open $copy w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF"]
        close $channel
        read_spef -corner $corner $copy
    }
}

# the pins of every net, to find the nets that an edit touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set state {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend state "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $state]
    }
    return $pins
}

# the stages after the clock tree
proc routing_setup {} {
    global clock_max_slew signal_layers clock_layers layer_adjustments
    keep_port_buffers
    set_max_transition -clock_path $clock_max_slew [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The detailed router reroutes existing nets around the wires of the nets that it routes again, and a
# trunk net rerouted so in a full layout left Metal4 and Metal5 for 15 um (run lanes_r11). A DEF's wires
# marked FIXED are kept as they are, so each stage after the detailed route writes the trunk's wires so.
proc write_def_fixed_trunk {path} {
    write_def $path.tmp
    set source [open $path.tmp]
    set target [open $path w]
    set trunk 0
    while {[gets $source line] >= 0} {
        if {[string match "    - *" $line]} { set trunk [string match "*NONDEFAULTRULE clock_trunk*" $line] }
        if {$trunk} { regsub {^(\s+)\+ ROUTED } $line {\1+ FIXED } line }
        puts $target $line
    }
    close $source
    close $target
    file delete $path.tmp
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# the clock pins of registers and SRAMs that a clock net reaches through buffers, inverters and delay
# cells. A clock gate ends the walk, so a gate's registers are found from its output net.
proc clock_sinks {net} {
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$inst getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} {
                lappend sinks $pin
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend todo [$output getNet] }
                }
            }
        }
    }
    return $sinks
}
