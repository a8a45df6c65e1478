set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# each flop gives way to its scan twin under the same name, with the scan enable on scan_en.
# the scan data pins stay open until the chains are stitched after global placement.
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set twin [dict get $scan_twins $plain]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr plain_left }
}
if {$plain_left} { error "$plain_left flops have no scan twin after the swap" }
puts "scan swap: $swapped flops"
