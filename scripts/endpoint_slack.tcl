# inputs from the environment: CHECK_DEF, CHECK_CORNER, CHECK_SDC, CHECK_SPEF, CHECK_OUT
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

foreach name {CHECK_DEF CHECK_CORNER CHECK_SDC CHECK_SPEF CHECK_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL endpoint slack: $name is not given"
        exit 1
    }
}
foreach name {CHECK_DEF CHECK_SDC CHECK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL endpoint slack: $::env($name) is missing"
        exit 1
    }
}

read_corner_layout $::env(CHECK_CORNER) $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# the worst endpoints of each path group, one path each
file mkdir $::env(CHECK_OUT)
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3 > $::env(CHECK_OUT)/setup.txt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3 > $::env(CHECK_OUT)/hold.txt
puts "endpoint slack: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]] in $::env(CHECK_OUT)"
