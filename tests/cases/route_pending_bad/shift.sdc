create_clock -name clk_core -period 40 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_input_delay -clock clk_core -max 16.0 [get_ports din]
set_input_delay -clock clk_core -min 1.0 [get_ports din]
set_output_delay -clock clk_core -max 16.0 [get_ports {dout spare}]
set_output_delay -clock clk_core -min 0.0 [get_ports {dout spare}]

# planted fault: hold uncertainty beyond the register path, for negative hold slack at both corners
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 2.0 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
