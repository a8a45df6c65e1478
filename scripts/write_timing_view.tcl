source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

set corner $::env(VIEW_CORNER)
read_corner_layout $corner $::env(VIEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS)
}

proc lumped_input_nets {spef_path lumped_path inputs} {
    set input [open $spef_path]
    set output [open $lumped_path w]
    set names {}
    set section header
    set net ""
    set lumped 0
    while {[gets $input line] >= 0} {
        if {$section eq "header"} {
            if {[string match "*NAME_MAP*" $line]} {
                set section names
            } else {
                puts $output $line
            }
            continue
        }
        if {$section eq "names"} {
            if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
                dict set names $index $name
                continue
            }
            if {![string match "*D_NET*" $line]} continue
            set section nets
        }
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index capacitance]} {
            set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
            set loads {}
            set in_conn 0
            continue
        }
        if {$net eq ""} continue
        if {$line eq "*CONN"} {
            set in_conn 1
            continue
        }
        if {$in_conn && [regexp {^\*I\s+(\S+):(\S+)\s+I} $line -> instance pin]} {
            if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
            lappend loads $instance:$pin
            continue
        }
        if {$line eq "*END"} {
            set port [string map {\\ ""} $net]
            if {[dict exists $inputs $port] && [llength $loads]} {
                puts $output "\n*D_NET $net $capacitance\n*CONN\n*P $net I"
                foreach load $loads { puts $output "*I $load I" }
                puts $output "*CAP\n1 $net $capacitance\n*RES"
                set count 0
                foreach load $loads { puts $output "[incr count] $net $load 0.001" }
                puts $output "*END"
                incr lumped
            }
            set net ""
            set in_conn 0
        }
    }
    close $input
    close $output
    return $lumped
}

# early wires of the data inputs, lumped at the pin
# A view gives an input's wire to the chip as pin capacitance, which the chip's driver charges as one
# lumped load, and its tables add the delay of the same wire from the pin once more. Where the first cell
# lies far up the wire (577 um at four descriptor inputs), that reads the input up to 26 ps late, which
# hides a hold miss. The early side is therefore written from the input nets with their whole capacitance
# at the pin and no resistance. No driver can reach the far end of a wire sooner than it charges that
# lumped load, so the hold checks err towards the safe side. The late side keeps the routed wires.
if {[info exists ::env(VIEW_LIBERTY)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && [llength [get_pins -of_objects [get_nets -of_objects $port]]]} {
            dict set data_inputs $name 1
        }
    }

    set lumped_spef [file join $::env(VIEW_WORK) [file rootname [file tail $::env(VIEW_LIBERTY)]]_early.spef]
    set lumped [lumped_input_nets $::env(VIEW_SPEF) $lumped_spef $data_inputs]
    if {$lumped != [dict size $data_inputs]} {
        puts stderr "[dict size $data_inputs] data inputs, but $lumped of their nets in $::env(VIEW_SPEF)"
        exit 1
    }
    read_spef -min $lumped_spef
    puts "early side: $lumped input nets lumped at their pins"

    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name bse $::env(VIEW_LIBERTY)
}
