# gatesyn tools/spare_map.tcl PATCH.v MAPPED.v
# the patch of a metal-only change, mapped onto the roles of the spare groups alone
lassign $argv patch mapped

source flow/settings.tcl
set_thread_count 1

read_liberty $cell_lib
read_lef $tech_lef
read_lef $cell_lef

set channel [open $cell_lib]
set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]]
close $channel
set allowed {}
foreach {role cell} $spare_cells {
    if {$role ni {tie_high tie_low register}} { lappend allowed $cell }
}
set barred {}
foreach {match cell} $cells {
    if {$cell ni $allowed} { lappend barred $cell }
}
set_dont_use $barred

read_rtl -top eco_patch $patch
synthesize
write_netlist $mapped
