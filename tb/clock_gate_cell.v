// the kit's clock gate, which Liberty gives as a state table that the cell models leave out.
// the latch is open while CLK is low, so an enable that changes on the rising edge waits for the next cycle.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
