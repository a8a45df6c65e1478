# trunk pieces off the trunk rule
# Each piece beyond the pins' via reach is listed in the stage's record, for the layout's own check to
# judge.
source [file join [file dirname [info script]] trunk_repair.tcl]

set trunk_record [open $reports/route_trunk.txt w]
set faults [trunk_faults]
puts $trunk_record "trunk pieces off the rule: [llength $faults]"
foreach fault $faults {
    lassign $fault net box layer
    puts $trunk_record [format "  %s on %s at (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] $layer {*}[lmap v $box {ord::dbu_to_microns $v}]]
}
close $trunk_record
