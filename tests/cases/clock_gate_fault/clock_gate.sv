// the clock gate wrapper with a stuck-at fault on the GATE pin of one instance, which the plusarg
// +fault_gate names by the end of its path; +fault_stuck=1 holds the gate open, 0 holds it shut
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic chosen;
  logic stuck;

  initial begin
    string path;
    string suffix;
    int value;
    path = $sformatf("%m");
    if (!$value$plusargs("fault_gate=%s", suffix)) $fatal(1, "no +fault_gate");
    if (!$value$plusargs("fault_stuck=%d", value)) $fatal(1, "no +fault_stuck");
    suffix = {".", suffix};
    chosen = path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix;
    stuck = value != 0;
  end

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(chosen ? stuck : enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
