module clock_gating_sram_probe (
  input logic clk,
  input logic memory_enable,
  input logic read_enable,
  input logic write_enable
);

  int engine = -1;

  initial
    engine = clock_gating_tb.register_sram($sformatf("%m"));

  always @(posedge clk)
    clock_gating_tb.sram_edge(engine, clk, memory_enable, read_enable, write_enable);

endmodule
