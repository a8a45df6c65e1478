# inputs from the environment: CHECK_DEF (an ECO layout), CHECK_SPARE_MAPPING (its spares in use), CHECK_FAULT,
# CHECK_BAD_DEF, and CHECK_BAD_EXPECTED for the line that names the changed pin
source flow/settings.tcl
source scripts/corner_views.tcl

proc fail {text} {
    puts "mutate: $text"
    exit 1
}

foreach name {CHECK_DEF CHECK_SPARE_MAPPING CHECK_FAULT CHECK_BAD_DEF CHECK_BAD_EXPECTED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not given" }
}
read_block_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# the first spare of the mapping, with its pins by direction
set channel [open $::env(CHECK_SPARE_MAPPING)]
set fields {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split [string trimright $line \r] \t]
    break
}
close $channel
if {[llength $fields] != 5} { fail "$::env(CHECK_SPARE_MAPPING) has no spare line" }
lassign $fields name role group items
set inst [$block findInst $name]
if {$inst eq "NULL"} { fail "the layout has no $name" }
set inputs {}
set outputs {}
foreach item [split $items " "] {
    if {![regexp {^([^=]+)=(.+)$} $item -> pin net]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$name/$pin is not connected in the layout" }
    if {[$iterm isInputSignal]} { lappend inputs $iterm $net } else { lappend outputs $iterm $net }
}

switch $::env(CHECK_FAULT) {
    used_input_tied {
        if {![llength $inputs]} { fail "the mapping names no input of $name" }
        lassign $inputs iterm net
        set pin [[$iterm getMTerm] getName]
        set high {}
        foreach entry $spare_high_pins {
            dict lappend high {*}[split $entry /]
        }
        set level [expr {[dict exists $high $role] && $pin in [dict get $high $role] ? "high" : "low"}]
        set tie [$block findNet ${spare_prefix}${group}_$level]
        if {$tie eq "NULL"} { fail "the layout has no ${spare_prefix}${group}_$level" }
        $iterm disconnect
        $iterm connect $tie
        set expected "$name/$pin is on the tie net [$tie getName]"
    }
    used_output_open {
        if {![llength $outputs]} { fail "the mapping names no output of $name" }
        lassign $outputs iterm net
        $iterm disconnect
        set expected "$name/[[$iterm getMTerm] getName] is open, not on $net"
    }
    default { fail "no fault named $::env(CHECK_FAULT)" }
}
puts "mutate: $expected"

file mkdir [file dirname $::env(CHECK_BAD_DEF)]
write_def $::env(CHECK_BAD_DEF)
set channel [open $::env(CHECK_BAD_EXPECTED) w]
puts $channel $expected
close $channel
