# inputs from the environment: CHECK_DEF or CHECK_NETLIST, CHECK_SHIFT_SDC, CHECK_CHAINS_OUT
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

read_block_lefs
read_liberty $cell_lib
if {[info exists ::env(CHECK_NETLIST)]} {
    set source $::env(CHECK_NETLIST)
    read_verilog $source
    link_design bse
} else {
    set source $::env(CHECK_DEF)
    read_def $source
}
set block [ord::get_db_block]

set faults 0
proc fault {text} {
    puts "FAIL scan_chains: $text"
    incr ::faults
}

proc count_of {count noun {plural ""}} {
    if {$count == 1} { return "1 $noun" }
    return "$count [expr {$plural eq {} ? "${noun}s" : $plural}]"
}

proc some_of {names} {
    set shown [join [lrange $names 0 9] {, }]
    if {[llength $names] > 10} { append shown " and [expr {[llength $names] - 10}] more" }
    return $shown
}

# instance names as the netlist gives them, without the DEF's escapes
proc plain {name} {
    string map {\\ {}} $name
}

# cell kinds by function and pin names, one look-up per master
set kinds {}
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
    set pins [lmap term [$master getMTerms] {$term getName}]
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "" && $cell ne "NULL" && [$cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && $cell ne "NULL" && [$cell is_inverter]} {
        set kind inverter
    } elseif {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins} {
        set kind scan_flop
    } elseif {"GCLK" in $pins} {
        set kind clock_gate
    } elseif {"D" in $pins && ("GATE_N" in $pins || "GATE" in $pins)} {
        set kind latch
    } elseif {"D" in $pins && "CLK" in $pins} {
        set kind flop
    } elseif {"L_HI" in $pins} {
        set kind tie_high
    } elseif {"L_LO" in $pins} {
        set kind tie_low
    } else {
        set kind other
    }
    dict set ::kinds $name $kind
    return $kind
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc signal_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# the source of a net behind buffers and inverters, and behind clock gates where they are collected:
# a list of kind (port, tie, cell or none), name, inversion and the clock gates passed
proc source_of {net {gates_name ""}} {
    if {$gates_name ne ""} { upvar 1 $gates_name gates }
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return [list none "" $inverted] }
        switch [kind $driver] {
            buffer { set net [signal_net $driver 0] }
            inverter {
                set net [signal_net $driver 0]
                set inverted [expr {!$inverted}]
            }
            clock_gate {
                if {$gates_name eq ""} { return [list cell [plain [$driver getName]] $inverted] }
                lappend gates $driver
                set net [pin_net $driver CLK]
            }
            tie_high { return [list tie 1 $inverted] }
            tie_low { return [list tie 0 $inverted] }
            default { return [list cell [plain [$driver getName]] $inverted] }
        }
    }
    return [list none "" $inverted]
}

proc describe {source} {
    lassign $source kind name
    switch $kind {
        port { return "port $name" }
        tie { return "a tie to $name" }
        cell { return "cell $name" }
        default { return "no driver" }
    }
}

# scan loads of a net behind buffers and inverters: scan data pins, latch data pins and scan outputs
proc scan_loads {net inverted} {
    set loads {}
    set todo [list $net $inverted]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net inverted]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [kind $inst] {
                scan_flop { if {$pin eq "SCD"} { lappend loads [list cell $inst $inverted] } }
                latch { if {$pin eq "D"} { lappend loads [list latch $inst $inverted] } }
                buffer - inverter {
                    set output [signal_net $inst 1]
                    if {$output ne "NULL"} {
                        lappend todo $output [expr {[kind $inst] eq "inverter" ? !$inverted : $inverted}]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm $inverted]
            }
        }
    }
    return $loads
}

# ports
set clocks {clk_core clk_axi}
set ports [concat $clocks scan_en test_mode]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fault "port $port is missing" }
}

# values in shift from the case analysis of the shift constraints
set shift_sdc $::env(CHECK_SHIFT_SDC)
set shift_values {}
set channel [open $shift_sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\s*\]} $line -> value names]} {
        set value [string map {zero 0 one 1} $value]
        foreach name $names { dict set shift_values $name $value }
    }
}
close $channel
foreach port {scan_en test_mode} {
    if {![dict exists $shift_values $port] || [dict get $shift_values $port] ni {0 1}} {
        fault "$shift_sdc gives $port no value of 0 or 1"
        dict set shift_values $port 1
    }
}

# the chains, traced forward from scan_in to scan_out
set owner {}
set chain_elements {}
set chain_output {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    dict set chain_output $chain ""
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        dict set chain_elements $chain {}
        continue
    }
    set nets [list [$input getNet] 0]
    set where "scan_in\[$chain\]"
    while {1} {
        set loads {}
        foreach {net inverted} $nets {
            lappend loads {*}[scan_loads $net $inverted]
        }
        if {[llength $loads] == 0} {
            fault "chain $chain can't be traced past $where"
            break
        }
        if {[llength $loads] > 1} {
            set names [lmap load $loads {plain [[lindex $load 1] getName]}]
            fault "chain $chain forks after $where into [join $names {, }]"
            break
        }
        lassign [lindex $loads 0] type object inverted
        set name [plain [$object getName]]
        if {$type eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                fault "chain $chain ends at $name"
            } else {
                dict set chain_output $chain $inverted
            }
            break
        }
        if {[dict exists $owner $name]} {
            fault "$name is on chain [dict get $owner $name] and on chain $chain"
            break
        }
        dict set owner $name $chain
        lappend elements [list $type $object $inverted]
        set where $name
        set nets {}
        set output [pin_net $object Q]
        if {$output ne "NULL"} { lappend nets $output $inverted }
        set output [pin_net $object Q_N]
        if {$output ne "NULL"} { lappend nets $output [expr {!$inverted}] }
    }
    dict set chain_elements $chain $elements
}

# scan enables, clocks and asynchronous resets of every scan cell, each clock net traced once
set scan_enable_shift [dict get $shift_values scan_en]
set clock_of {}
proc check_scan_enable {inst pin} {
    set source [source_of [pin_net $inst $pin]]
    lassign $source type port inverted
    set name [plain [$inst getName]]
    if {$type ne "port" || $port ne "scan_en"} {
        fault "scan enable of $name comes from [describe $source], not from scan_en"
    } elseif {($::scan_enable_shift ^ $inverted) != 1} {
        fault "scan enable of $name is off with scan_en at $::scan_enable_shift in shift"
    }
}
proc clock_port {inst pin} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL" && [dict exists $::clock_of [$net getId]]} { return [dict get $::clock_of [$net getId]] }
    set gates {}
    set source [source_of $net gates]
    lassign $source type port inverted
    set name [plain [$inst getName]]
    foreach gate $gates {
        if {![dict exists $::checked_gates [$gate getName]]} {
            dict set ::checked_gates [$gate getName] 1
            check_scan_enable $gate SCE
        }
    }
    if {$type ne "port" || $port ni $::clocks} {
        fault "clock of $name comes from [describe $source], not from a clock port"
        set port unknown
    }
    set clock [list $port $inverted]
    if {$net ne "NULL"} { dict set ::clock_of [$net getId] $clock }
    return $clock
}
set checked_gates {}
proc check_resets {inst} {
    foreach pin {RESET_B SET_B} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set source [source_of [pin_net $inst $pin]]
        lassign $source type value inverted
        if {$type eq "port" && [dict exists $::shift_values $value]} {
            set value [dict get $::shift_values $value]
        } elseif {$type ne "tie"} {
            set value ""
        }
        if {$value eq "" || ($value ^ $inverted) != 1} {
            fault "$pin of [plain [$inst getName]] is not held high in shift, it comes from [describe $source]"
        }
    }
}

# a spare register, whose clock is on its group's tie net, belongs to no chain, nor does one that a
# metal-only change uses as a register (CHECK_SPARE_MAPPING), which is listed as unscanned
set used_registers {}
if {[info exists ::env(CHECK_SPARE_MAPPING)] && $::env(CHECK_SPARE_MAPPING) ne ""} {
    set channel [open $::env(CHECK_SPARE_MAPPING)]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] name role
        if {$role eq "register"} { lappend used_registers $name }
    }
    close $channel
}
set scan_flops 0
set plain_flops {}
set spare_flops 0
set unscanned {}
set unchained {}
foreach inst [$block getInsts] {
    switch [kind $inst] {
        scan_flop {
            incr scan_flops
            if {![dict exists $owner [plain [$inst getName]]]} { lappend unchained [plain [$inst getName]] }
        }
        flop {
            set clock [[$inst findITerm CLK] getNet]
            if {[string match ${spare_prefix}* [$inst getName]] && $clock ne "NULL" && [string match ${spare_prefix}*_low [$clock getName]]} {
                incr spare_flops
                continue
            }
            if {[$inst getName] in $used_registers} {
                lappend unscanned [$inst getName]
                continue
            }
            lappend plain_flops [plain [$inst getName]]
        }
    }
}
if {[llength $plain_flops]} {
    fault "[count_of [llength $plain_flops] {plain flop is} {plain flops are}] left: [some_of $plain_flops]"
}
if {[llength $unchained]} {
    fault "[count_of [llength $unchained] {scan flop is} {scan flops are}] on no chain: [some_of $unchained]"
}

# cells and lockup latches in shift order
set definition {}
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [dict get $chain_elements $chain]
    set position 0
    set previous ""
    set pending_latch ""
    set lines {}
    set latches {}
    set counts {}
    foreach element $elements {
        lassign $element type inst inverted
        set name [plain [$inst getName]]
        check_resets $inst
        if {$type eq "latch"} {
            # the latch must hold the bit of the flop before it while that flop's clock is high
            set gate GATE_N
            if {[$inst findITerm GATE_N] eq "NULL"} { set gate GATE }
            lassign [clock_port $inst $gate] clock clock_inverted
            if {$previous eq "" || $pending_latch ne ""} {
                fault "lockup latch $name of chain $chain does not follow a scan flop"
            } elseif {$clock ne [lindex $previous 1] || $clock_inverted != ($gate eq "GATE")} {
                fault "lockup latch $name of chain $chain is not open while [lindex $previous 1] is low"
            }
            set pending_latch [list $name $clock $inverted]
            continue
        }
        incr position
        check_scan_enable $inst SCE
        lassign [clock_port $inst CLK] clock clock_inverted
        if {$clock_inverted} { fault "$name takes the falling edge of $clock" }
        if {$previous ne "" && $clock ne [lindex $previous 1] && $pending_latch eq ""
            && "unknown" ni [list $clock [lindex $previous 1]]} {
            fault "chain $chain passes from [lindex $previous 1] to $clock at $name without a lockup latch"
        }
        if {$pending_latch ne ""} {
            lassign $pending_latch latch_name latch_clock latch_inverted
            lappend lines "lockup $chain [expr {$position - 1}] $latch_clock $latch_inverted $latch_name"
            lappend latches "$latch_name after cell [expr {$position - 1}]"
            set pending_latch ""
        }
        lappend lines "cell $chain $position $clock $inverted $name"
        dict incr counts $clock
        set previous [list $name $clock]
    }
    if {$pending_latch ne ""} { fault "lockup latch [lindex $pending_latch 0] of chain $chain is followed by no scan flop" }
    set output [dict get $chain_output $chain]
    if {$position == 0 && $output ne ""} { fault "chain $chain holds no scan flop" }
    lappend definition "chain $chain scan_in\[$chain\] scan_out\[$chain\] $position [expr {$output eq {} ? 0 : $output}]"
    lappend definition {*}$lines
    set clock_text [join [lmap {clock count} $counts {string cat "$count on $clock"}] ", "]
    set latch_text [expr {[llength $latches] ? "lockup latch [join $latches {, }]" : "no lockup latch"}]
    if {$output eq ""} {
        lappend summary "chain $chain: broken after [count_of $position cell] from scan_in\[$chain\]"
    } else {
        lappend summary "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [count_of $position cell] ($clock_text), $latch_text"
    }
}
foreach line $summary {
    puts $line
}

if {$faults} {
    puts "FAIL scan_chains: [count_of $faults fault] in $source, no definition written"
    exit 1
}

set output $::env(CHECK_CHAINS_OUT)
file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "# scan chains of bse in shift order, generated by scripts/scan_chains.tcl from $source"
puts $channel "design bse"
foreach port {scan_en test_mode} {
    puts $channel "shift $port [dict get $shift_values $port]"
}
foreach line $definition {
    puts $channel $line
}
close $channel
file rename -force $output.new $output
set latch_count [llength [lsearch -all -glob $definition lockup*]]
set latch_text [expr {$latch_count == 1 ? "1 lockup latch" : "$latch_count lockup latches"}]
set unscanned_text [expr {[llength $unscanned] ? ", and [llength $unscanned] spare registers in use, unscanned: [join $unscanned {, }]" : ""}]
puts "PASS scan_chains: $scan_chains chains hold all $scan_flops scan flops and $latch_text, written $output ($spare_flops spare registers on tie nets, in no chain$unscanned_text)"
