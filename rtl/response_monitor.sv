module response_monitor #(
  parameter int REGION_WORDS = 256,
  parameter int TRANSMIT_WORDS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic start,
  input  logic [1:0] line_width,

  // configuration
  input  logic [31:0] rx_pattern,
  input  logic [31:0] rx_mask,
  input  logic [2:0] rx_ack_lane,
  input  logic rx_ack_level,
  input  logic [7:0][31:0] crc_steps,
  input  logic [31:0] crc_init_aligned,
  input  logic [31:0] crc_residue_aligned,
  input  logic crc_realign,
  input  logic [5:0] crc_length,
  input  logic [5:0] crc_length_next,

  // reply samples of engine lanes 7..0
  input  logic [7:0] reply_high,
  input  logic [7:0] reply_low,

  // sequencer commands
  input  logic arm,
  input  logic capture_command,
  input  logic [31:0] operand,

  // flags {MATCH, TIMEOUT, ERROR, NAK, ACK}
  output logic [4:0] flags,
  output logic crc_ok,

  // capture ring writes
  output logic capture_valid,
  output logic [$clog2(REGION_WORDS)-1:0] capture_addr,
  output logic [63:0] capture_data,
  input  logic capture_grant,
  output logic [15:0] capture_count,
  output logic capture_lost,
  input  logic capture_lost_clear
);

  localparam int ADDRESS_BITS = $clog2(REGION_WORDS);
  localparam int CAPTURE_BITS = $clog2(REGION_WORDS - TRANSMIT_WORDS);

  logic [3:0] lanes;
  logic [7:0] active;
  logic [7:0] level_valid;
  logic [7:0] group;
  logic [7:0] group_top;
  logic [31:0] history;
  logic [31:0] history_next;

  logic window;
  logic armed;
  logic sample_mode;
  logic body;
  logic [6:0] delay;
  logic [23:0] timeout_left;
  logic ack_point;
  logic ack_valid;
  logic ack_bit;
  logic set_ack;
  logic set_nak;
  logic set_error;
  logic set_match;
  logic set_timeout;
  logic body_sample;
  logic [31:0] crc_updated;
  logic crc_matches;
  logic init_matches;

  logic capture_on;
  logic capture_sample;
  logic capture_off;
  logic [5:0] fill;
  logic [6:0] fill_after;
  logic [63:0] word;
  logic [63:0] word_after;
  logic [63:0] placed;
  logic word_done;
  logic [1:0] stored_valid;
  logic [63:0] stored [2];
  logic store_room;
  logic grant_taken;

  logic window_enable;
  logic window_clk;
  logic capture_enable;
  logic capture_clk;

  // sample group, lane 0 first
  assign lanes = 4'd1 << line_width;
  assign active = 8'hFF >> (4'd8 - lanes);
  assign level_valid = reply_high ^ reply_low;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group[7 - i] = reply_high[i];
    end
  end

  assign group_top = group & ~(8'hFF >> lanes);
  assign history_next = (history << lanes) | 32'(group >> (4'd8 - lanes));

  // flag decisions for this sample
  assign ack_point = window && sample_mode && delay == 7'd0;
  assign ack_valid = level_valid[rx_ack_lane];
  assign ack_bit = reply_high[rx_ack_lane];
  assign set_ack = ack_point && ack_valid && ack_bit == rx_ack_level;
  assign set_nak = ack_point && ack_valid && ack_bit != rx_ack_level;
  assign set_error = sample_mode ? ack_point && !ack_valid : armed && (active & ~level_valid) != 8'd0;
  assign set_match = window && !sample_mode && !body && ((history_next ^ rx_pattern) & rx_mask) == 32'd0;
  assign set_timeout = window && timeout_left == 24'd1 && flags == 5'd0
                       && !(set_ack || set_nak || set_error || set_match);
  assign body_sample = window && body;

  // window clock gate
  // Outside the window these registers change only at start (the CRC load), at ARM, at the
  // stop that clears an armed monitor and at a CRC_WIDTH change (the CRC refit). While the
  // monitor is not armed they hold their reset values.
  assign window_enable = !rst_n || start || arm || window || (armed && !run) || crc_realign;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // window state
  // In match mode an invalid level sets ERROR until the next ARM, also after TIMEOUT has
  // closed the window, so armed outlives the window.
  always_ff @(posedge window_clk) begin
    if (!rst_n || !run) begin
      window <= 1'b0;
      armed <= 1'b0;
      sample_mode <= 1'b0;
      body <= 1'b0;
      delay <= 7'd0;
      timeout_left <= 24'd0;
      history <= 32'd0;
    end else if (arm) begin
      window <= 1'b1;
      armed <= 1'b1;
      sample_mode <= operand[31];
      body <= 1'b0;
      delay <= operand[30:24];
      timeout_left <= operand[23:0];
      history <= 32'd0;
    end else if (window) begin
      if (timeout_left != 24'd0) begin
        timeout_left <= timeout_left - 24'd1;
      end
      if (sample_mode && delay != 7'd0) begin
        delay <= delay - 7'd1;
      end
      if (ack_point || set_timeout) begin
        window <= 1'b0;
      end
      if (set_match) begin
        body <= 1'b1;
      end
      if (!sample_mode && !body) begin
        history <= history_next;
      end
    end
  end

  // The flags and the CRC comparison are registered here, one cycle after the sample
  // reaches the engine, so every flag type has the same turnaround.
  always_ff @(posedge clk) begin
    if (!rst_n || start || arm) begin
      flags <= 5'd0;
    end else if (run) begin
      flags <= flags | {set_match, set_timeout, set_error, set_nak, set_ack};
    end
  end

  window_held_when_shut: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !window_enable |-> !set_match && !body_sample && (armed || (!sample_mode && !body && delay == 7'd0
                       && timeout_left == 24'd0 && history == 32'd0)));

  crc_unit u_crc (
    .clk(window_clk),
    .rst_n(rst_n),
    .steps(crc_steps),
    .load(start || (run && set_match)),
    .load_value(crc_init_aligned),
    .update(run && body_sample),
    .data(group),
    .count(lanes),
    .realign(crc_realign),
    .length(crc_length),
    .length_next(crc_length_next),
    .crc_updated(crc_updated)
  );

  // the match only selects between two finished comparisons
  assign crc_matches = crc_updated == crc_residue_aligned;
  assign init_matches = crc_init_aligned == crc_residue_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_ok <= 1'b0;
    end else if (run) begin
      crc_ok <= set_match ? init_matches : crc_matches;
    end
  end

  // capture packing, most significant bit first
  assign capture_sample = body_sample && capture_on;
  assign capture_off = capture_command && !operand[0];
  assign placed = {group_top, 56'd0} >> fill;
  assign word_after = capture_sample ? ((fill == 6'd0 ? 64'd0 : word) | placed) : word;
  assign fill_after = 7'(fill) + (capture_sample ? 7'(lanes) : 7'd0);
  assign word_done = fill_after == 7'd64 || (capture_off && fill_after != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      capture_on <= 1'b0;
      fill <= 6'd0;
    end else begin
      if (capture_command) begin
        capture_on <= operand[0];
      end
      fill <= word_done ? 6'd0 : fill_after[5:0];
    end
  end

  // capture clock gate
  // The fill count is non-zero only while capture is on, so a word completes only then, and
  // a grant comes only while a finished word waits.
  assign capture_enable = capture_on || stored_valid[0];

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  capture_covers_loads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !capture_enable |-> !capture_sample && !word_done && !grant_taken);

  always_ff @(posedge capture_clk) begin
    if (capture_sample) begin
      word <= word_after;
    end
  end

  // two finished words wait for the payload store; a third is lost
  assign grant_taken = capture_valid && capture_grant;
  assign store_room = !stored_valid[1] || grant_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      stored_valid <= 2'b00;
    end else begin
      case ({word_done && store_room, grant_taken})
        2'b10: stored_valid <= {stored_valid[0], 1'b1};
        2'b01: stored_valid <= {1'b0, stored_valid[1]};
        default: stored_valid <= stored_valid;
      endcase
    end
  end

  always_ff @(posedge capture_clk) begin
    if (grant_taken) begin
      stored[0] <= (word_done && stored_valid == 2'b01) ? word_after : stored[1];
    end else if (word_done && !stored_valid[0]) begin
      stored[0] <= word_after;
    end
    if (word_done && store_room && (grant_taken ? stored_valid[1] : stored_valid[0])) begin
      stored[1] <= word_after;
    end
  end

  assign capture_valid = stored_valid[0];
  assign capture_data = stored[0];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      capture_count <= 16'd0;
      capture_lost <= 1'b0;
    end else begin
      if (grant_taken) begin
        capture_count <= capture_count + 16'd1;
      end
      if (run && word_done && !store_room) begin
        capture_lost <= 1'b1;
      end else if (capture_lost_clear) begin
        capture_lost <= 1'b0;
      end
    end
  end

  // words are written in order, so the count of words written is the ring offset
  assign capture_addr = ADDRESS_BITS'(TRANSMIT_WORDS) + ADDRESS_BITS'(capture_count[CAPTURE_BITS-1:0]);

endmodule
