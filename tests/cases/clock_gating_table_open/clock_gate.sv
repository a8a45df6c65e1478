// the enable of engine 1's CRC table clock gate held at 1, a stuck-at-1 fault on the GATE pin of that cell.
// the instance is found by its path, because the wrapper has no parameter to select it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic chosen;

  initial begin
    string path;
    string suffix;
    path = $sformatf("%m");
    suffix = ".gen_engine[1].u_engine.u_table_gate";
    chosen = path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
  end

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable | chosen),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
