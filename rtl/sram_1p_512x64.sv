module sram_1p_512x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic write,
  input  logic [8:0] address,
  input  logic [63:0] write_data,
  output logic ready,
  output logic read_valid,
  output logic [63:0] read_data
);

  logic enable_q;
  logic write_q;
  logic read_q;
  logic [8:0] address_q;
  logic [63:0] write_data_q;
  logic read_sampled_q;
  logic read_capture_q;
  logic [63:0] macro_data;

  // command register at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request && write;
      read_q <= request && !write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // the port stays idle in the cycle after a read
  assign ready = !read_q;

  // read pipeline: sampled by the macro, then captured two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sampled_q <= 1'b0;
      read_capture_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_sampled_q <= read_q;
      read_capture_q <= read_sampled_q;
      read_valid <= read_capture_q;
    end
  end

  // The macro output is timed over two cycles from its clock pin to this register, which is
  // safe only because the port idles in the cycle after every read.
  always_ff @(posedge clk) begin
    if (read_capture_q) begin
      read_data <= macro_data;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  idle_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_q |=> !enable_q);

endmodule
