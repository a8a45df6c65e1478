create_clock -name clk_core -period 40.0000 [get_ports {clk_core}]
create_clock -name clk_axi -period 40.0000 [get_ports {clk_axi}]
set_timing_derate -early 0.9500
set_timing_derate -net_delay -late 1.0500
