create_clock -name clk_core -period 7.8125 [get_ports {clk_core}]
create_clock -name clk_axi -period 15.6250 [get_ports {clk_axi}]
set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1300
set_timing_derate -net_delay -late 1.0500
