module crc_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0][31:0] steps,
  input  logic load,
  input  logic [31:0] load_value,
  input  logic update,
  input  logic [7:0] data,
  input  logic [3:0] count,
  output logic [31:0] crc_updated
);

  logic [31:0] crc;
  logic [7:0] feedback;
  logic [31:0] shifted;
  logic [31:0] stepped;

  // The value is kept left-aligned, so its top bit is the feedback bit at every width.
  // Bit j of a group of n (j = 0 first) feeds back through steps[n-1-j], the polynomial
  // advanced by n-1-j zero bits, so a right shift of the feedback byte lines them up.
  assign feedback = (crc[31:24] ^ data) >> (4'd8 - count);
  assign shifted = crc << count;

  always_comb begin
    stepped = shifted;
    for (int m = 0; m < 8; m++) begin
      stepped = stepped ^ ({32{feedback[m]}} & steps[m]);
    end
  end

  // crc_updated leaves out a load in the same cycle, so that users can forward it without
  // waiting for the load decision
  assign crc_updated = update ? stepped : crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (load) begin
      crc <= load_value;
    end else begin
      crc <= crc_updated;
    end
  end

endmodule
