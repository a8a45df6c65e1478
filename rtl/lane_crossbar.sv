module lane_crossbar #(
  parameter int ENGINES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0][7:0] lane_map,
  input  logic [8*ENGINES-1:0] engine_data,
  input  logic [8*ENGINES-1:0] engine_enable,
  input  logic [8*ENGINES-1:0][1:0] engine_vernier,
  output logic [63:0] lane_data,
  output logic [63:0] lane_enable,
  output logic [127:0] lane_vernier
);

  localparam int SOURCES = 8 * ENGINES;

  logic [127:0][3:0] source;
  logic [63:0][3:0] select;

  // engine lanes as {vernier, enable, data}, zeros above the last engine
  always_comb begin
    source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      source[s] = {engine_vernier[s], engine_enable[s], engine_data[s]};
    end
  end

  // per lane source select, zeros when disabled or out of range
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      select[l] = lane_map[l][7] ? source[lane_map[l][6:0]] : 4'd0;
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_enable <= '0;
      lane_vernier <= '0;
    end else begin
      for (int l = 0; l < 64; l++) begin
        lane_data[l] <= select[l][0];
        lane_enable[l] <= select[l][1];
        lane_vernier[2*l +: 2] <= select[l][3:2];
      end
    end
  end

endmodule
