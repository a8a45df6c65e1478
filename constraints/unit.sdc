# one engine-level module synthesized alone, for area figures, timed like the engine clock

# clocks
create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the module's neighbours are registers in the engine, so its ports get half a nanosecond each way
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0.5 -clock clk [all_outputs]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.8 [current_design]
