// the read enable of engine 0's microcode SRAM held at 1, a stuck-at-1 fault on the A_REN pin of that macro.
// the instance is found by its path, because the wrapper has no parameter to select it.
module sram_1p_256x48 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [7:0] address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic chosen;

  initial begin
    string path;
    path = $sformatf("%m");
    chosen = 1'b0;
    for (int i = 0; i + 14 <= path.len(); i++)
      if (path.substr(i, i + 13) == "gen_engine[0].")
        chosen = 1'b1;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read | chosen),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

endmodule
