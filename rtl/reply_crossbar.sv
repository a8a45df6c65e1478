module reply_crossbar #(
  parameter int ENGINES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] reply_high,
  input  logic [63:0] reply_low,
  input  logic [8*ENGINES-1:0][5:0] reply_map,
  output logic [8*ENGINES-1:0] engine_high,
  output logic [8*ENGINES-1:0] engine_low
);

  localparam int SINKS = 8 * ENGINES;

  logic [63:0] high_q;
  logic [63:0] low_q;

  // reply input register at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_q <= '0;
      low_q <= '0;
    end else begin
      high_q <= reply_high;
      low_q <= reply_low;
    end
  end

  // reply select register, one per engine lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_high <= '0;
      engine_low <= '0;
    end else begin
      for (int k = 0; k < SINKS; k++) begin
        engine_high[k] <= high_q[reply_map[k]];
        engine_low[k] <= low_q[reply_map[k]];
      end
    end
  end

endmodule
