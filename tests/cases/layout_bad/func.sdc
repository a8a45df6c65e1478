create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_axi -period 15.625 [get_ports clk_axi]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# planted fault: the late cell derate leaves out the end-of-life share, and the early net derate is missing
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition -clock_path 0.4 [all_clocks]
