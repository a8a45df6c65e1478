module encoder_8b10b (
  input  logic [7:0] data,
  input  logic control,
  input  logic disparity,
  output logic [9:0] code,
  output logic disparity_next
);

  logic [4:0] low;
  logic [2:0] high;
  logic k28;
  logic [6:0] six_entry;
  logic [5:0] six_negative;
  logic six_alternates;
  logic six_flips;
  logic [5:0] six;
  logic middle;
  logic [4:0] four_entry;
  logic alternate_seven;
  logic [3:0] four_negative;
  logic four_alternates;
  logic four_inverted;
  logic [3:0] four;
  logic four_flips;

  assign low = data[4:0];
  assign high = data[7:5];
  assign k28 = control && low == 5'd28;

  // 5b/6b: abcdei for a negative running disparity, and whether the positive form is the complement
  always_comb begin
    case (low)
      5'd0: six_entry = 7'b1_100111;
      5'd1: six_entry = 7'b1_011101;
      5'd2: six_entry = 7'b1_101101;
      5'd3: six_entry = 7'b0_110001;
      5'd4: six_entry = 7'b1_110101;
      5'd5: six_entry = 7'b0_101001;
      5'd6: six_entry = 7'b0_011001;
      5'd7: six_entry = 7'b1_111000;
      5'd8: six_entry = 7'b1_111001;
      5'd9: six_entry = 7'b0_100101;
      5'd10: six_entry = 7'b0_010101;
      5'd11: six_entry = 7'b0_110100;
      5'd12: six_entry = 7'b0_001101;
      5'd13: six_entry = 7'b0_101100;
      5'd14: six_entry = 7'b0_011100;
      5'd15: six_entry = 7'b1_010111;
      5'd16: six_entry = 7'b1_011011;
      5'd17: six_entry = 7'b0_100011;
      5'd18: six_entry = 7'b0_010011;
      5'd19: six_entry = 7'b0_110010;
      5'd20: six_entry = 7'b0_001011;
      5'd21: six_entry = 7'b0_101010;
      5'd22: six_entry = 7'b0_011010;
      5'd23: six_entry = 7'b1_111010;
      5'd24: six_entry = 7'b1_110011;
      5'd25: six_entry = 7'b0_100110;
      5'd26: six_entry = 7'b0_010110;
      5'd27: six_entry = 7'b1_110110;
      5'd28: six_entry = 7'b0_001110;
      5'd29: six_entry = 7'b1_101110;
      5'd30: six_entry = 7'b1_011110;
      default: six_entry = 7'b1_101011;
    endcase
  end

  assign six_negative = k28 ? 6'b001111 : six_entry[5:0];
  assign six_alternates = k28 || six_entry[6];
  assign six = (disparity && six_alternates) ? ~six_negative : six_negative;

  // D.07 alternates but is balanced, so it keeps the disparity
  assign six_flips = six_alternates && (k28 || low != 5'd7);
  assign middle = disparity ^ six_flips;

  // 3b/4b: fghj for a negative running disparity
  always_comb begin
    case (high)
      3'd0: four_entry = 5'b1_1011;
      3'd1: four_entry = 5'b0_1001;
      3'd2: four_entry = 5'b0_0101;
      3'd3: four_entry = 5'b1_1100;
      3'd4: four_entry = 5'b1_1101;
      3'd5: four_entry = 5'b0_1010;
      3'd6: four_entry = 5'b0_0110;
      default: four_entry = 5'b1_1110;
    endcase
  end

  // x.A7 replaces x.P7 where x.P7 would make a run of five, and in every K.x.7
  assign alternate_seven = high == 3'd7 && (control
                                            || (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                                            || (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
  assign four_negative = alternate_seven ? 4'b0111 : four_entry[3:0];
  assign four_alternates = four_entry[4];

  // K28 complements its balanced fghj after a 6b block that left the disparity negative
  assign four_inverted = four_alternates ? middle : (k28 && !middle);
  assign four = four_inverted ? ~four_negative : four_negative;
  assign four_flips = four_alternates && high != 3'd3;

  assign code = {six, four};
  assign disparity_next = middle ^ four_flips;

endmodule
