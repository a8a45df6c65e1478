module bse (clk_core);
  input clk_core;
  sg13g2_sdfrbpq_1 \u_core_reset.stage_first$_DFF_P_  (.Q(\u_core_reset.stage_first ), .CLK(clk_core));
  sg13g2_sdfrbpq_1 \u_core_reset.stage_second$_DFF_P_  (.Q(\u_core_reset.stage_second ), .CLK(clk_core));
  sg13g2_sdfrbpq_1 \u_host.u_registers.lane_map[0]$_DFFE_PP_  (.Q(\u_host.u_registers.lane_map[0] ), .CLK(clk_core));
  sg13g2_sdfrbpq_1 \u_host.u_registers.lane_mapping[0]$_DFFE_PP_  (.Q(\u_host.u_registers.lane_mapping[0] ), .CLK(clk_core));
  sg13g2_sdfrbpq_1 \u_host.u_registers.state_q[0]$_SDFF_PP0_  (.Q(\u_host.u_registers.state_q[0] ), .CLK(clk_core));
endmodule
