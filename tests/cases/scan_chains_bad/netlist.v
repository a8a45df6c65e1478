module bse (clk_core,
    clk_axi,
    rst_core_n,
    rst_axi_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    lane_data,
    lane_enable,
    lane_vernier,
    reply_high,
    reply_low,
    desc_valid,
    desc_first,
    desc_data,
    desc_ready,
    desc_room,
    s_axi_awvalid,
    s_axi_awready,
    s_axi_awaddr,
    s_axi_wvalid,
    s_axi_wready,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_bvalid,
    s_axi_bready,
    s_axi_bresp,
    s_axi_arvalid,
    s_axi_arready,
    s_axi_araddr,
    s_axi_rvalid,
    s_axi_rready,
    s_axi_rdata,
    s_axi_rresp);
 input clk_core;
 input clk_axi;
 input rst_core_n;
 input rst_axi_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 output [63:0] lane_data;
 output [63:0] lane_enable;
 output [127:0] lane_vernier;
 input [63:0] reply_high;
 input [63:0] reply_low;
 input desc_valid;
 input desc_first;
 input [63:0] desc_data;
 output desc_ready;
 output [3:0] desc_room;
 input s_axi_awvalid;
 output s_axi_awready;
 input [15:0] s_axi_awaddr;
 input s_axi_wvalid;
 output s_axi_wready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 output s_axi_bvalid;
 input s_axi_bready;
 output [1:0] s_axi_bresp;
 input s_axi_arvalid;
 output s_axi_arready;
 input [15:0] s_axi_araddr;
 output s_axi_rvalid;
 input s_axi_rready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;

 wire high;
 wire gated_clock;
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 engine_gate (.CLK(clk_core), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clock));

 wire chain0_q0;
 wire chain0_buffered;
 sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(high), .Q(chain0_q0));
 sg13g2_buf_1 chain0_buffer (.A(chain0_q0), .X(chain0_buffered));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain0_buffered), .SCE(scan_en), .RESET_B(high), .Q(scan_out[0]));

 wire chain1_q0;
 sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(gated_clock), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(high), .Q(chain1_q0));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(gated_clock), .D(1'b0), .SCD(chain1_q0), .SCE(scan_en), .RESET_B(high), .Q(scan_out[1]));

 wire chain2_q0;
 wire chain2_q1;
 sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(high), .Q(chain2_q0));
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain2_q0), .SCE(scan_en), .RESET_B(high), .Q(chain2_q1));
 sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(clk_core), .D(1'b0), .SCD(chain2_q1), .SCE(scan_en), .RESET_B(high), .Q(scan_out[2]));

 wire chain3_q0;
 wire chain3_inverted;
 sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(high), .Q(chain3_q0));
 sg13g2_inv_1 chain3_inverter (.A(chain3_q0), .Y(chain3_inverted));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain3_inverted), .SCE(scan_en), .RESET_B(high), .Q(scan_out[3]));

 wire chain4_q0;
 sg13g2_sdfrbpq_1 chain4_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(high), .Q(chain4_q0));
 sg13g2_sdfrbpq_1 chain4_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain4_q0), .SCE(scan_en), .RESET_B(high), .Q(scan_out[4]));

 wire chain5_q0;
 sg13g2_sdfrbpq_1 chain5_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(high), .Q(chain5_q0));
 sg13g2_sdfrbpq_1 chain5_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain5_q0), .SCE(scan_en), .RESET_B(high), .Q(scan_out[5]));

 wire chain6_q0;
 sg13g2_sdfrbpq_1 chain6_flop0 (.CLK(clk_core), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(high), .Q(chain6_q0));
 sg13g2_sdfrbpq_1 chain6_flop1 (.CLK(clk_core), .D(1'b0), .SCD(chain6_q0), .SCE(scan_en), .RESET_B(high), .Q(scan_out[6]));

 wire chain7_q0;
 wire chain7_q1;
 wire lockup_q;
 sg13g2_sdfrbpq_1 chain7_flop0 (.CLK(clk_axi), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(high), .Q(chain7_q0));
 sg13g2_sdfrbpq_1 chain7_flop1 (.CLK(clk_axi), .D(1'b0), .SCD(chain7_q0), .SCE(scan_en), .RESET_B(high), .Q(chain7_q1));
 sg13g2_dllrq_1 scan_lockup_7 (.D(chain7_q1), .GATE_N(clk_axi), .RESET_B(high), .Q(lockup_q));
 sg13g2_sdfrbpq_1 chain7_flop2 (.CLK(clk_core), .D(1'b0), .SCD(lockup_q), .SCE(scan_en), .RESET_B(high), .Q(scan_out[7]));
endmodule
