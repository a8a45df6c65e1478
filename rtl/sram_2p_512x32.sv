module sram_2p_512x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic write_request,
  input  logic [8:0] write_address,
  input  logic [31:0] write_data,
  input  logic read_request,
  input  logic [8:0] read_address,
  output logic read_ready,
  output logic read_valid,
  output logic [31:0] read_data
);

  logic write_q;
  logic [8:0] write_address_q;
  logic [31:0] write_data_q;
  logic read_q;
  logic read_capture_q;
  logic [31:0] macro_data;
  logic [31:0] unused_data;

  // port A writes from its command registers. Port B reads from the request directly, since the
  // requester registers its choice already.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= write_request;
      read_q <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // the read port stays idle in the cycle after a read
  assign read_ready = !read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_capture_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_capture_q <= read_q;
      read_valid <= read_capture_q;
    end
  end

  // The macro output is timed over two cycles from its clock pin to this register, which is
  // safe only because the read port idles in the cycle after every read.
  always_ff @(posedge clk) begin
    if (read_capture_q) begin
      read_data <= macro_data;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_q),
    .A_WEN(write_q),
    .A_REN(1'b0),
    .A_ADDR(write_address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(unused_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_request),
    .B_WEN(1'b0),
    .B_REN(read_request),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  idle_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_q |=> !read_q);

  no_address_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_q && read_request && write_address_q == read_address));

endmodule
