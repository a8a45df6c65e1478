# inputs from the environment: CHECK_DEF, CHECK_SPEF_DIR
source flow/settings.tcl
source [file join [file dirname [info script]] corner_views.tcl]

foreach name {CHECK_DEF CHECK_SPEF_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL extraction: $name is not given"
        exit 1
    }
}
if {![file readable $::env(CHECK_DEF)]} {
    puts "FAIL extraction: the layout $::env(CHECK_DEF) is missing"
    exit 1
}
file mkdir $::env(CHECK_SPEF_DIR)

read_block_lefs
read_def $::env(CHECK_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# the rules are nominal. Capacitance is taken 12% over nominal at the slow corner and 12% under at the fast
# one, the spread that sign-off gives the same rules.
# adjust_rc scales the extracted values, not the last adjusted ones.
foreach {corner factor} {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(CHECK_SPEF_DIR)/$corner.spef
}
puts "extraction: [llength [[ord::get_db_block] getNets]] nets, parasitics in $::env(CHECK_SPEF_DIR)"
