# gatesyn tools/synth.tcl FILE_LIST RESULTS_DIR ENGINES THREADS
lassign $argv file_list results engines threads

source tools/synth_libraries.tcl

set channel [open $file_list]
set sources {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $channel
read_rtl -top bse -parameter ENGINES=$engines {*}$sources

read_sdc -read_dir /opt/signoff constraints/bse_func.sdc

synthesize

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/1_synth.v
