module clock_gating_probe (
  input logic gated_clk
);

  int slot = -1;

  initial
    slot = clock_gating_tb.register_gate($sformatf("%m"));

  always @(posedge gated_clk)
    clock_gating_tb.gate_edge(slot, gated_clk);

endmodule
