module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic synchronized_n
);

  logic stage_first;
  logic stage_second;

  // The two stages take no reset of their own: the pin is their data, so assertion and
  // release both reach the domain on clock edges only.
  always_ff @(posedge clk) begin
    stage_first <= reset_pin_n;
    stage_second <= stage_first;
  end

  assign synchronized_n = stage_second;

  // scan shift drives the domain straight from the pin
  // The bypass is a kit mux cell, so that synthesis cannot build it with a consensus term from
  // the pin, which the timer would keep as a path in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0(stage_second),
    .A1(reset_pin_n),
    .S(test_mode),
    .X(reset_n)
  );

endmodule
