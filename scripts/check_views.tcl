# tclsh scripts/check_views.tcl
# inputs from the environment: CHECK_VIEWS (the hand-off folder), CHECK_DEF (the layout that the views were
# written from), CHECK_DERATE (the derate file that the mode constraints source)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL views: $message"
    incr failures
}
proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc listed {names} {
    set shown [lrange [lsort $names] 0 4]
    if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
    join $shown ", "
}

foreach name {CHECK_VIEWS CHECK_DEF CHECK_DERATE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL views: $name is not given or not readable"
        exit 1
    }
}
set folder $::env(CHECK_VIEWS)
set corners {slow_1p08V_125C 1.08 typ_1p20V_25C 1.20 fast_1p32V_m40C 1.32}

# every view present and not empty
set views {bse.gds bse.lef bse.v bse_func.sdc bse_shift.sdc bse_pin_order.csv bse_scan_chains.txt}
set timing_views {}
foreach {corner voltage} $corners {
    lappend views bse_$corner.lib bse_shift_$corner.lib bse_$corner.spef
    lappend timing_views bse_$corner.lib $voltage bse_shift_$corner.lib $voltage
}
set present {}
foreach name $views {
    set path [file join $folder $name]
    if {![file exists $path]} {
        fail "$name is missing"
    } elseif {[file size $path] == 0} {
        fail "$name is empty"
    } else {
        dict set present $name $path
        puts [format "%-30s %12d bytes" $name [file size $path]]
    }
}

# die and pins of the layout, which come before the nets
set units 0
set die {}
set pins {}
set signal_pins {}
set channel [open $::env(CHECK_DEF)]
set in_pins 0
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[string match "PINS *" $line]} { set in_pins 1; continue }
    if {[string match "END PINS*" $line]} break
    if {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set name [string map {\\ ""} $name]
        lappend pins $name
        if {![regexp {\+ USE (POWER|GROUND)} $line]} { lappend signal_pins $name }
    }
}
close $channel
if {!$units || ![llength $die] || ![llength $pins]} {
    fail "no units, die or pins read from $::env(CHECK_DEF)"
    puts "views check: $failures failed"
    exit 1
}

proc compare_pins {view names reference} {
    set missing {}
    foreach name $reference {
        if {![dict exists $names $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $names] {
        if {$name ni $reference} { lappend extra $name }
    }
    if {[llength $missing]} { fail "$view lacks [llength $missing] pins of the layout: [listed $missing]" }
    if {[llength $extra]} { fail "$view has [llength $extra] pins that the layout lacks: [listed $extra]" }
    if {[dict size $names] != [llength $reference]} {
        fail "$view has [dict size $names] pins, the layout [llength $reference]"
    }
}

# abstract: the layout's pins, and the die as its size
if {[dict exists $present bse.lef]} {
    set text [slurp [dict get $present bse.lef]]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {
        dict set names $name 1
    }
    compare_pins bse.lef $names $pins
    lassign $die x0 y0 x1 y1
    set width [expr {double($x1 - $x0) / $units}]
    set height [expr {double($y1 - $y0) / $units}]
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]} {
        fail "bse.lef gives no SIZE"
    } elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        fail "bse.lef is $lef_width x $lef_height um, the die $width x $height um"
    }
}

# timing views of both modes: the layout's signal pins, each at its own corner's voltage, in a library named
# as the file, so that a view of one mode is not handed over as the other's
foreach {name voltage} $timing_views {
    if {![dict exists $present $name]} continue
    set text [slurp [dict get $present $name]]
    if {![regexp {cell\s*\(\s*"?bse"?\s*\)} $text]} { fail "$name has no cell bse" }
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
        fail "$name names no library"
    } elseif {$library ne [file rootname $name]} {
        fail "$name is the library $library"
    }
    set names {}
    foreach {match pin} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
        dict set names $pin 1
    }
    compare_pins $name $names $signal_pins
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> nominal] || abs($nominal - $voltage) > 0.001} {
        fail "$name is not at $voltage V"
    }
}

# mode constraints with the late cell derate of the long-life grade
set grade ""
foreach line [split [slurp $::env(CHECK_DERATE)] \n] {
    if {[string match set_timing_derate* $line] && "-late" in $line && "-cell_delay" in $line} {
        set grade [lindex $line end]
    }
}
if {![string is double -strict $grade]} { fail "no late cell derate read from $::env(CHECK_DERATE)" }
foreach mode {func shift} {
    set name bse_$mode.sdc
    if {![dict exists $present $name]} continue
    set text [slurp [dict get $present $name]]
    set derated 0
    foreach line [split $text \n] {
        if {[string match set_timing_derate* $line] && "-late" in $line && "-cell_delay" in $line
            && [string is double -strict $grade] && abs([lindex $line end] - $grade) < 1e-6} {
            set derated 1
        }
    }
    if {!$derated} { fail "$name has no late cell derate of $grade" }
    foreach clock {clk_core clk_axi} {
        if {![regexp -line "^create_clock .*-name $clock " $text]} { fail "$name creates no $clock" }
    }
}

# parasitics of this design, and a netlist without fill and decap cells
foreach {corner voltage} $corners {
    set name bse_$corner.spef
    if {![dict exists $present $name]} continue
    set channel [open [dict get $present $name]]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*DESIGN\s+"bse"} $head]} { fail "$name is not of the design bse" }
}
if {[dict exists $present bse.v]} {
    set text [slurp [dict get $present bse.v]]
    if {![regexp -line {^module bse\s*\(} $text]} { fail "bse.v has no module bse" }
    if {[regexp {sg13g2_(fill|decap)_} $text]} { fail "bse.v holds fill or decap cells" }
}

if {$failures} {
    puts "views check: $failures failed"
    exit 1
}
puts "PASS views: [llength $views] views, [llength $pins] pins in the abstract as in the layout,\
[llength $signal_pins] signal pins in each of [expr {[llength $timing_views] / 2}] timing views,\
abstract [format %.2f $width] x [format %.2f $height] um as the die"
