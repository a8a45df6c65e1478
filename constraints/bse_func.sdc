# clocks
create_clock -name clk_core -period 7.8125 -waveform {0 3.90625} [get_ports clk_core]

# clk_axi is divided from the core clock outside the block and rises on every second clk_core edge.
# both are timed together, so an AXI-to-core transfer gets one core period, as the bridge expects.
create_clock -name clk_axi -period 15.625 -waveform {0 7.8125} [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] long_life.tcl]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan shift off and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk_core: lane outputs and reply inputs
set core_edge [at_mean_arrival clk_core]
set_output_delay {*}$core_edge -max 3.1 [get_ports {lane_data* lane_enable* lane_vernier*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {lane_data* lane_enable* lane_vernier*}]
set_input_delay {*}$core_edge -max 3.5 [get_ports {reply_high* reply_low*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {reply_high* reply_low*}]

# clk_core: descriptor port
set_input_delay {*}$core_edge -max 3.1 [get_ports {desc_valid desc_first desc_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {desc_valid desc_first desc_data*}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {desc_ready desc_room*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {desc_ready desc_room*}]

# clk_core: scan ports, which carry functional data of the chain ends in this mode
set_input_delay {*}$core_edge -max 3.9 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# clk_axi: AXI4-Lite slave
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_edge -max 7.8 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.8 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets
# the reset pins are asynchronous to both clocks and reach only the first stage of their synchronizer
# in this mode. Each gets an input delay of zero on its own clock, so that the timer has a startpoint,
# and its delay is bounded to one core period. Hold is kept, since in shift mode the same pins are
# timed as synchronous inputs of that stage, and the flow repairs this mode only.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]
set_max_delay -ignore_clock_latency 7.8125 -from [get_ports {rst_core_n rst_axi_n}]

# payload and header queue SRAMs
# the wrappers sram_1p_512x64 and sram_2p_512x32 capture a read in the second cycle after it and keep the
# read port idle in the cycle between, which their assertion idle_after_read checks. Setup from the read
# clock pin (A_CLK of the payload banks, B_CLK of the queue) is checked over two core cycles, and hold is
# moved back to the launching edge.
set payload_banks [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_1P_512x64*"]
set queue_stores [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_2P_512x32*"]
set two_cycle_reads [concat [get_pins -of_objects $payload_banks -filter "name == A_CLK"] [get_pins -of_objects $queue_stores -filter "name == B_CLK"]]
set_multicycle_path -setup 2 -from $two_cycle_reads
set_multicycle_path -hold 1 -from $two_cycle_reads
