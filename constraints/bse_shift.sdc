# clocks
# both clock pins carry the 25 MHz shift clock from the tester, edge-aligned.
create_clock -name clk_core -period 40 -waveform {0 20} [get_ports clk_core]
create_clock -name clk_axi -period 40 -waveform {0 20} [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] long_life.tcl]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: scan enable on, every clock gate open, reset pins straight to the registers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# the platform's SRAM Liberty writes the read data's max_capacitance as 6.4e-14 in a file counted in
# picofarads. The kit's own figure for these pins is 0.064 pF.
set sram_macros [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_macros -filter "name =~ A_DOUT*"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_macros -filter "name =~ B_DOUT*"]

source /opt/signoff/sdc.tcl

# clk_core: scan chains
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 16.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# clk_core: reset pins, held by the tester while it shifts
set_input_delay {*}$core_edge -max 16.0 [get_ports {rst_core_n rst_axi_n}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rst_core_n rst_axi_n}]

# clk_core: functional ports at their functional budgets
set_output_delay {*}$core_edge -max 3.1 [get_ports {lane_data* lane_enable* lane_vernier*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {lane_data* lane_enable* lane_vernier*}]
set_input_delay {*}$core_edge -max 3.5 [get_ports {reply_high* reply_low*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {reply_high* reply_low*}]
set_input_delay {*}$core_edge -max 3.1 [get_ports {desc_valid desc_first desc_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {desc_valid desc_first desc_data*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {desc_ready desc_room*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {desc_ready desc_room*}]

# clk_axi: AXI4-Lite slave
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_edge -max 7.8 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.8 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs
