module bse (lane_data, lane_enable, clk_core, scan_in, scan_out, scan_en, rst_core_n);
  output [0:0] lane_data;
  output [0:0] lane_enable;
  input clk_core;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  input rst_core_n;
  sg13g2_dfrbpq_1 flop_plain (.CLK(clk_core), .D(rst_core_n), .RESET_B(rst_core_n), .Q(lane_enable[0]));
  sg13g2_dfrbpq_1 flop_scan (.CLK(clk_core), .D(rst_core_n), .RESET_B(rst_core_n), .Q(scan_out[0]));
  sg13g2_dfrbpq_1 flop_dropped (.CLK(clk_core), .D(rst_core_n), .RESET_B(rst_core_n), .Q());
  sg13g2_buf_1 buffer_in_halo (.A(rst_core_n), .X(lane_data[0]));
endmodule
