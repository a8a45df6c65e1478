module engine #(
  parameter int ENGINES = 8,
  parameter int REGION_WORDS = 256,
  parameter int TRANSMIT_WORDS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic [7:0] start_addr,
  input  logic [1:0] line_code,
  input  logic line_stuff,
  input  logic [1:0] line_width,
  input  logic [31:0] crc_poly,
  input  logic [31:0] crc_init,
  input  logic [31:0] crc_xor,
  input  logic [4:0] crc_width,
  input  logic [31:0] rx_pattern,
  input  logic [31:0] rx_mask,
  input  logic [2:0] rx_ack_lane,
  input  logic rx_ack_level,
  input  logic [31:0] rx_residue,
  input  logic [15:0] vernier,
  output logic [7:0] status_pc,
  output logic status_halted,
  output logic status_bad_op,
  output logic status_capture_lost,
  input  logic status_clear,
  output logic status_frame_held,
  output logic [4:0] status_flags,
  output logic [7:0] event_set,
  output logic active,
  output logic [15:0] capture_count,
  input  logic ucode_req,
  input  logic ucode_write,
  input  logic [7:0] ucode_addr,
  input  logic [47:0] ucode_wdata,
  output logic ucode_ack,
  output logic [47:0] ucode_rdata,
  input  logic header_valid,
  input  logic [63:0] header_data,
  output logic header_take,
  output logic release_valid,
  output logic [6:0] release_words,
  output logic read_req,
  output logic [$clog2(REGION_WORDS)-1:0] read_addr,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,
  output logic capture_valid,
  output logic [$clog2(REGION_WORDS)-1:0] capture_addr,
  output logic [63:0] capture_data,
  input  logic capture_grant,
  output logic [7:0] lane_data,
  output logic [7:0] lane_enable,
  output logic [15:0] lane_vernier,
  input  logic [7:0] reply_high,
  input  logic [7:0] reply_low
);

  // The gate stays open for this many cycles after run falls and after the release of a
  // stopped frame, long enough to clear every buffer, request and pulse synchronously
  // before the clock stops.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic gated_clk;
  logic gate_enable;
  logic release_pending;
  logic run_q;
  logic start;
  logic [1:0] drain;

  logic [4:0] crc_width_used;
  logic crc_realign;
  logic [5:0] crc_length;
  logic [5:0] crc_length_next;
  logic [4:0] crc_shift;
  logic [4:0] poly_shift;
  logic [31:0] poly_aligned;
  logic [31:0] init_aligned;
  logic [31:0] xor_aligned;
  logic [31:0] residue_aligned;
  logic [7:0][31:0] step_next;
  logic [7:0][31:0] crc_steps;
  logic table_stale;
  logic table_enable;
  logic table_clk;

  logic command_valid;
  logic [1:0] command_kind;
  logic [31:0] command_value;
  logic [5:0] command_length;
  logic command_crc;
  logic command_raw;
  logic command_control;
  logic command_init;
  logic [6:0] command_words;
  logic [$clog2(TRANSMIT_WORDS)-1:0] command_base;
  logic command_full;
  logic reader_busy;
  logic frame_closing;
  logic expander_idle;
  logic encoder_idle;

  logic arm;
  logic capture_command;
  logic [31:0] operand;
  logic crc_ok;

  logic field_valid;
  logic field_drive;
  logic [7:0] field_bits;
  logic [3:0] field_count;
  logic [7:0] field_raw;
  logic field_control;
  logic [7:0] field_idle;
  logic field_ready;

  function automatic logic [31:0] advance_step(input logic [31:0] value, input logic [31:0] poly);
    return {value[30:0], 1'b0} ^ (value[31] ? poly : 32'd0);
  endfunction

  // clock gate
  assign gate_enable = !rst_n || run || drain != 2'd0 || ucode_req || ucode_ack;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  clear_meets_open_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) status_clear |-> gate_enable);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      drain <= 2'd0;
    end else begin
      run_q <= run;
      if (run || release_pending) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
    end
  end

  assign start = run && !run_q;

  // CRC configuration, left-aligned so that bit 31 is the top bit at every width
  // A CRC_WIDTH write reaches the CRC table at the first engine edge after it, and the
  // aligned values and both CRC registers follow at the same edge, where the registers are
  // refitted to the new width. The used width follows on the free-running clock, so that a
  // stopped engine starts on the width last written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_width_used <= 5'd0;
    end else begin
      crc_width_used <= crc_width;
    end
  end

  assign crc_realign = crc_width != crc_width_used;
  assign crc_length = crc_width_used == 5'd0 ? 6'd32 : {1'b0, crc_width_used};
  assign crc_length_next = crc_width == 5'd0 ? 6'd32 : {1'b0, crc_width};
  assign crc_shift = 5'd0 - crc_width_used;
  assign poly_shift = 5'd0 - crc_width;
  assign poly_aligned = crc_poly << poly_shift;
  assign init_aligned = crc_init << crc_shift;
  assign xor_aligned = crc_xor << crc_shift;
  assign residue_aligned = rx_residue << crc_shift;

  // Entry m is the polynomial advanced by m zero bits. Both CRC units share the registered
  // table, which keeps the table's chain of XORs out of the sample-to-flag path. Every entry is
  // built from the aligned polynomial in one edge, so a field never meets a table of two
  // polynomials.
  always_comb begin
    step_next[0] = poly_aligned;
    for (int m = 1; m < 8; m++) begin
      step_next[m] = advance_step(step_next[m-1], poly_aligned);
    end
  end

  // table clock gate, open only at the edge that takes a new polynomial
  assign table_stale = poly_aligned != crc_steps[0];
  assign table_enable = !rst_n || table_stale;

  clock_gate u_table_gate (
    .clk(gated_clk),
    .enable(table_enable),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      crc_steps <= '0;
    end else begin
      crc_steps <= step_next;
    end
  end

  table_settled_when_shut: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1) !table_enable |-> step_next == crc_steps);

  sequencer #(
    .TRANSMIT_WORDS(TRANSMIT_WORDS)
  ) u_sequencer (
    .clk(gated_clk),
    .rst_n(rst_n),
    .run(run),
    .start(start),
    .start_addr(start_addr),
    .flags(status_flags),
    .crc_ok(crc_ok),
    .tx_idle(expander_idle && encoder_idle),
    .header_valid(header_valid),
    .header_data(header_data),
    .command_full(command_full),
    .reader_busy(reader_busy),
    .frame_closing(frame_closing),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_value(command_value),
    .command_length(command_length),
    .command_crc(command_crc),
    .command_raw(command_raw),
    .command_control(command_control),
    .command_init(command_init),
    .command_words(command_words),
    .command_base(command_base),
    .arm(arm),
    .capture_command(capture_command),
    .operand(operand),
    .status_pc(status_pc),
    .status_halted(status_halted),
    .status_bad_op(status_bad_op),
    .status_frame_held(status_frame_held),
    .active(active),
    .event_set(event_set),
    .header_take(header_take),
    .release_valid(release_valid),
    .release_words(release_words),
    .release_pending(release_pending),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_addr(ucode_addr),
    .ucode_wdata(ucode_wdata),
    .ucode_ack(ucode_ack),
    .ucode_rdata(ucode_rdata)
  );

  field_expander #(
    .REGION_WORDS(REGION_WORDS),
    .TRANSMIT_WORDS(TRANSMIT_WORDS),
    .PAYLOAD_DEPTH(bse_pkg::payload_depth(ENGINES))
  ) u_field_expander (
    .clk(gated_clk),
    .rst_n(rst_n),
    .run(run),
    .start(start),
    .line_code(line_code),
    .line_width(line_width),
    .crc_steps(crc_steps),
    .crc_init_aligned(init_aligned),
    .crc_xor_aligned(xor_aligned),
    .crc_length(crc_length),
    .crc_realign(crc_realign),
    .crc_length_next(crc_length_next),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_value(command_value),
    .command_length(command_length),
    .command_crc(command_crc),
    .command_raw(command_raw),
    .command_control(command_control),
    .command_init(command_init),
    .command_words(command_words),
    .command_base(command_base),
    .frame_taken(header_take),
    .frame_held(status_frame_held),
    .frame_closing(frame_closing),
    .command_full(command_full),
    .reader_busy(reader_busy),
    .idle(expander_idle),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data),
    .field_valid(field_valid),
    .field_drive(field_drive),
    .field_bits(field_bits),
    .field_count(field_count),
    .field_raw(field_raw),
    .field_control(field_control),
    .field_idle(field_idle),
    .field_ready(field_ready)
  );

  line_encoder u_line_encoder (
    .clk(gated_clk),
    .rst_n(rst_n),
    .run(run),
    .start(start),
    .line_code(line_code),
    .line_stuff(line_stuff),
    .line_width(line_width),
    .field_valid(field_valid),
    .field_drive(field_drive),
    .field_bits(field_bits),
    .field_count(field_count),
    .field_raw(field_raw),
    .field_control(field_control),
    .field_idle(field_idle),
    .field_ready(field_ready),
    .idle(encoder_idle),
    .lane_data(lane_data),
    .lane_enable(lane_enable)
  );

  response_monitor #(
    .REGION_WORDS(REGION_WORDS),
    .TRANSMIT_WORDS(TRANSMIT_WORDS)
  ) u_response_monitor (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .start(start),
    .line_width(line_width),
    .rx_pattern(rx_pattern),
    .rx_mask(rx_mask),
    .rx_ack_lane(rx_ack_lane),
    .rx_ack_level(rx_ack_level),
    .crc_steps(crc_steps),
    .crc_init_aligned(init_aligned),
    .crc_residue_aligned(residue_aligned),
    .crc_realign(crc_realign),
    .crc_length(crc_length),
    .crc_length_next(crc_length_next),
    .reply_high(reply_high),
    .reply_low(reply_low),
    .arm(arm),
    .capture_command(capture_command),
    .operand(operand),
    .flags(status_flags),
    .crc_ok(crc_ok),
    .capture_valid(capture_valid),
    .capture_addr(capture_addr),
    .capture_data(capture_data),
    .capture_grant(capture_grant),
    .capture_count(capture_count),
    .capture_lost(status_capture_lost),
    .capture_lost_clear(status_clear)
  );

  // VERNIER passes straight from its configuration register, so it follows writes while
  // the engine clock is stopped
  assign lane_vernier = vernier;

  // Every region fits the payload store and starts a bank row. Its transmit ring is a power of two
  // of at least two frames of 64 words and at least half the region, so that a ring pointer is
  // one bit narrower than a region address.
  ring_fits_store: assert property (@(posedge clk) REGION_WORDS * ENGINES <= 2048 && REGION_WORDS % 4 == 0);
  transmit_ring_size: assert property (@(posedge clk) TRANSMIT_WORDS >= 128 && 2 ** $clog2(TRANSMIT_WORDS) == TRANSMIT_WORDS
                                       && TRANSMIT_WORDS < REGION_WORDS && REGION_WORDS <= 2 * TRANSMIT_WORDS);

endmodule
