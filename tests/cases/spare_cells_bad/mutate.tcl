# inputs from the environment: CHECK_DEF (a good layout with spare groups), CHECK_FAULT, CHECK_BAD_DEF
source flow/settings.tcl
source scripts/corner_views.tcl

proc fail {text} {
    puts "mutate: $text"
    exit 1
}
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "the good layout has no $name" }
    return $inst
}

foreach name {CHECK_DEF CHECK_FAULT CHECK_BAD_DEF} {
    if {![info exists ::env($name)]} { fail "$name is not given" }
}
read_block_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

switch $::env(CHECK_FAULT) {
    floating_input {
        set iterm [[spare ${spare_prefix}5_mux] findITerm S]
        if {[$iterm getNet] eq "NULL"} { fail "${spare_prefix}5_mux/S is open already" }
        $iterm disconnect
    }
    connected_output {
        set iterm [[spare ${spare_prefix}9_nand] findITerm Y]
        $iterm connect [odb::dbNet_create $block eco_probe]
    }
    missing_group {
        foreach {role master} $spare_cells {
            odb::dbInst_destroy [spare ${spare_prefix}42_$role]
        }
        foreach level {high low} {
            set net [$block findNet ${spare_prefix}42_$level]
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    default { fail "no fault named $::env(CHECK_FAULT)" }
}

file mkdir [file dirname $::env(CHECK_BAD_DEF)]
write_def $::env(CHECK_BAD_DEF)
