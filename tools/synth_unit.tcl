# gatesyn tools/synth_unit.tcl TOP RESULTS_DIR THREADS FILE...
lassign $argv top results threads
set sources [lrange $argv 3 end]

source tools/synth_libraries.tcl

read_rtl -top $top {*}$sources
read_sdc constraints/unit.sdc

synthesize

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 5 > $results/synth_paths.txt
report_estimate > $results/synth_estimate.txt
