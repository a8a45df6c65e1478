create_clock -name clk_core -period 7.8125 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_input_delay -clock clk_core -max 3.5 [get_ports din]
set_input_delay -clock clk_core -min 1.0 [get_ports din]
set_output_delay -clock clk_core -max 3.1 [get_ports dout]
set_output_delay -clock clk_core -min 0.0 [get_ports dout]

# planted fault: a lane port that the block does not have
set_output_delay -clock clk_core -max 3.1 [get_ports lane_data_extra]

# planted fault: spare gets no output delay, so it is an unconstrained endpoint

# planted fault: uncertainty beyond the register path, for negative setup and hold slack
set_clock_uncertainty -setup 8.0 [all_clocks]
set_clock_uncertainty -hold 2.0 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
