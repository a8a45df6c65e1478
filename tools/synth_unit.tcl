# gatesyn tools/synth_unit.tcl TOP RESULTS_DIR THREADS FILE...
lassign $argv top results threads
set sources [lrange $argv 3 end]

source flow/settings.tcl
set_thread_count $threads

# libraries, macros last
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# the same cells and register rules as the whole design's synthesis
set_dont_use {
    sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_rtl -top $top {*}$sources
read_sdc constraints/unit.sdc

synthesize

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 5 > $results/synth_paths.txt
report_estimate > $results/synth_estimate.txt
