module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_first;
  logic stage_second;

  // The two stages take no reset of their own: the pin is their data, so assertion and
  // release both reach the domain on clock edges only.
  always_ff @(posedge clk) begin
    stage_first <= reset_pin_n;
    stage_second <= stage_first;
  end

  // scan shift drives the domain straight from the pin
  assign reset_n = test_mode ? reset_pin_n : stage_second;

endmodule
