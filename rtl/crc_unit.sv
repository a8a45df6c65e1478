module crc_unit
  import bse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0][31:0] steps,
  input  logic load,
  input  logic [31:0] load_value,
  input  logic update,
  input  logic [7:0] data,
  input  logic [3:0] count,
  input  logic realign,
  input  logic [5:0] length,
  input  logic [5:0] length_next,
  output logic [31:0] crc_updated
);

  logic [31:0] crc;
  logic [7:0] feedback;
  logic [31:0] shifted;
  logic [31:0] stepped;
  logic [31:0] crc_value;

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

  assign crc_value = load ? load_value : crc_updated;

  // at the edge that brings a new CRC_WIDTH into use the value is kept to the new width
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (realign) begin
      crc <= crc_refit(crc_value, length, length_next);
    end else begin
      crc <= crc_value;
    end
  end

endmodule
