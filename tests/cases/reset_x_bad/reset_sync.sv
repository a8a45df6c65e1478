module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic synchronized_n
);

  logic stage_first;
  logic stage_second;

  // planted fault: the second stage takes itself, not the first stage, so it never leaves X
  always_ff @(posedge clk) begin
    stage_first <= reset_pin_n;
    stage_second <= stage_second;
  end

  assign synchronized_n = stage_second;
  assign reset_n = test_mode ? reset_pin_n : stage_second;

endmodule
