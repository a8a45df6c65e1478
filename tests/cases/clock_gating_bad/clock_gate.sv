// the enable of engine 3's clock gate held at 1, a stuck-at-1 fault on the GATE pin of that one cell.
// the instance is found by its path, because the wrapper has no parameter to select it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic held_open;

  initial begin
    string path;
    path = $sformatf("%m");
    held_open = 1'b0;
    for (int i = 0; i + 14 <= path.len(); i++)
      if (path.substr(i, i + 13) == "gen_engine[3].")
        held_open = 1'b1;
  end

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable | held_open),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
