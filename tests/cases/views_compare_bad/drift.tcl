# tclsh drift.tcl VIEW DRIFTS OUT
# copies the timing view VIEW to OUT with the arc tables named in DRIFTS scaled. A line of DRIFTS gives the
# pin, the timing type, which arc of a pair (early for the one with an sdf_cond, late for the other, any for
# both) and the factor.
lassign $argv view_path drifts_path out_path
if {$out_path eq ""} {
    puts stderr "usage: tclsh drift.tcl VIEW DRIFTS OUT"
    exit 2
}

set drifts {}
set channel [open $drifts_path]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        puts stderr "can't read '$line' in $drifts_path"
        exit 2
    }
    lappend drifts $line
}
close $channel

proc scaled {line factor} {
    set parts [split $line \"]
    for {set i 1} {$i < [llength $parts]} {incr i 2} {
        set numbers [lmap value [split [lindex $parts $i] ,] { format %.5f [expr {$value * $factor}] }]
        lset parts $i [join $numbers ,]
    }
    return [join $parts \"]
}

# each timing group is held until it closes, since its type and sdf_cond come after the group opens
proc drifted {group pin} {
    global drifts hits
    set type ""
    regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
    set arc [expr {[regexp {sdf_cond} [join $group \n]] ? "early" : "late"}]
    set factor ""
    foreach drift $drifts {
        lassign $drift name kind which value
        if {$name eq $pin && $kind eq $type && $which in [list any $arc]} {
            set factor $value
            dict incr hits $drift
        }
    }
    if {$factor eq ""} { return $group }
    set table 0
    set lines {}
    foreach line $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
            set table 1
        } elseif {[regexp {^\s*\w+\s*\(.*\{\s*$} $line]} {
            set table 0
        } elseif {$table && [string match *\"* $line]} {
            set line [scaled $line $factor]
        }
        lappend lines $line
    }
    return $lines
}

set hits {}
set input [open $view_path]
set output [open $out_path w]
set pin ""
set group {}
set depth 0
while {[gets $input line] >= 0} {
    if {![llength $group]} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
        if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            puts $output $line
            continue
        }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        puts $output [join [drifted $group $pin] \n]
        set group {}
    }
}
close $input
close $output

set missed 0
foreach drift $drifts {
    if {![dict exists $hits $drift]} {
        puts stderr "no arc in $view_path matches '$drift'"
        set missed 1
    }
}
exit $missed
