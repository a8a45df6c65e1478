  // streaming microcode for NRZ on eight lanes with an acknowledge per attempt
  function automatic void stream_program(ref bit [47:0] microcode[$], input int sample_delay);
    microcode.delete();
    microcode.push_back(i_drive(8'hFF, 8'h00));
    microcode.push_back(i_frame());
    microcode.push_back(i_crc_init());
    microcode.push_back(i_field(32, 32'h5555_5555, SRC_OPERAND, 0, 1));
    microcode.push_back(i_field(32, 32'hD5C3_A50F, SRC_OPERAND, 0, 1));
    microcode.push_back(i_field(16, 0, SRC_TAG, 1));
    microcode.push_back(i_field(32, 0, SRC_VALUE, 1));
    microcode.push_back(i_payload(1));
    microcode.push_back(i_arm(1, sample_delay, 0));
    microcode.push_back(i_crc());
    microcode.push_back(i_field(32, 32'h0FF0_3CC3));
    microcode.push_back(i_wait(C_RESPONSE));
    microcode.push_back(i_jump(C_ACK, 8'd1));
    microcode.push_back(i_nop());
    microcode.push_back(i_jump(C_NAK, 8'd2));
    microcode.push_back(i_nop());
    microcode.push_back(i_field(8, 32'hEE));
    microcode.push_back(i_halt());
  endfunction

  task automatic start_workload_engines(int count, int sample_delay);
    bit [47:0] microcode[$];
    stream_program(microcode, sample_delay);
    for (int e = 0; e < count; e++) begin
      set_line(e, CODE_NRZ, 8);
      set_crc(e, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      ack_lane_of[e] = (e + 3) % 8;
      ack_level_of[e] = e % 2;
      reg_write(engine_reg(e, R_RX_CFG), {28'h0, ack_level_of[e], 3'(ack_lane_of[e])});
      reg_level_mid(e);
      load_program(e, microcode, 0, e == 0);
      engines[e].outcome_by_rule = 1'b1;
      engines[e].nak_period = 5;
      device_follow[e] = 1'b1;
      generate_mask[e] = 1'b1;
    end
  endtask

  // an acknowledge lane answers with an invalid level until its first attempt shows
  function automatic void reg_level_mid(int e);
    reply_level[8 * e + ack_lane_of[e]] = LEVEL_MID;
  endfunction

  task automatic test_workload();
    int count;
    longint bits_start;
    longint bits_end;
    longint start_cycle;
    longint end_cycle;
    int window;
    real per_cycle;
    int peak;

    power_on();
    count = (engine_count > 8) ? 8 : engine_count;
    map_identity(0, count - 1);
    frame_words_min = 40;
    frame_words_max = 64;
    start_workload_engines(count, 100);
    desc_generate = 1'b1;
    set_run(8'((1 << count) - 1));

    tick(1500);
    if (!$value$plusargs("window=%d", window))
      window = 6000;
    bits_start = bits_sent();
    start_cycle = cycle;
    tick(window);
    bits_end = bits_sent();
    end_cycle = cycle;

    desc_generate = 1'b0;
    wait_desc_idle();
    wait_lanes_done(8'((1 << count) - 1), 20000, "workload drain");
    tick(20);
    for (int e = 0; e < count; e++) begin
      check_queue(e, "after the workload");
      check_status(e, "after the workload");
      if (engines[e].taken < 3)
        fail($sformatf("engine %0d sent only %0d frames", e, engines[e].taken));
    end
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after the workload");
    reg_check(A_ENGINE_ACTIVE, (1 << count) - 1, 32'hFFFF_FFFF, "ENGINE_ACTIVE");
    if (desc_room !== {ENGINES{1'b1}})
      fail($sformatf("desc_room %b after the workload drained", desc_room));

    peak = 8 * count;
    if (peak > 64)
      peak = 64;
    per_cycle = real'(bits_end - bits_start) / real'(end_cycle - start_cycle);
    note($sformatf("%0d frames accepted, %0d lane bits in %0d cycles", port.accepted_frames,
                   bits_end - bits_start, end_cycle - start_cycle));
    $display("FIGURE lane_bits_per_cycle %0.3f", per_cycle);
    $display("FIGURE lane_bits_peak %0d", peak);
  endtask

  // reply helpers; engine lane i of engine e reads lane 8e+i
  function automatic void present_pattern(int e, int width, bit [31:0] pattern, longint last);
    int count;
    count = 32 / width;
    for (int j = 0; j < 32; j++)
      present(last - count + 1 + j / width, 8 * e + j % width, pattern[31 - j] ? LEVEL_1 : LEVEL_0);
    for (int i = 0; i < width; i++)
      present(last + 1, 8 * e + i, LEVEL_0);
  endfunction

  function automatic void present_stream(int e, int width, bit bits[$], longint first);
    foreach (bits[j])
      present(first + j / width, 8 * e + j % width, bits[j] ? LEVEL_1 : LEVEL_0);
    for (int i = 0; i < width; i++)
      present(first + (bits.size() + width - 1) / width, 8 * e + i, LEVEL_0);
  endfunction

  // receive CRC over the stream, one value per cycle of samples
  function automatic bit crc_prefixes_clear(bit bits[$], int width, bit [31:0] poly, int crc_width,
                                            bit [31:0] init, bit [31:0] residue);
    bit [31:0] crc;
    crc = init & crc_mask(crc_width);
    if (crc == residue)
      return 0;
    foreach (bits[j]) begin
      crc = crc_step(crc, bits[j], poly, crc_width);
      if ((j + 1) % width == 0 && j + 1 < bits.size() && crc == residue)
        return 0;
    end
    return crc == residue;
  endfunction

  function automatic void reply_body(ref bit bits[$], input int data_bits, input int width, input bit [31:0] poly,
                                     input int crc_width, input bit [31:0] init);
    bit [31:0] crc;
    do begin
      bits.delete();
      crc = init & crc_mask(crc_width);
      for (int j = 0; j < data_bits; j++) begin
        bits.push_back(1'($urandom));
        crc = crc_step(crc, bits[j], poly, crc_width);
      end
      for (int j = crc_width - 1; j >= 0; j--)
        bits.push_back(crc[j]);
    end while (!crc_prefixes_clear(bits, width, poly, crc_width, init, 32'h0));
  endfunction

  // a field value whose first presented level differs from an idle level of 0; NRZI fields toggle on
  // every bit, so that no held level can be read as idle
  function automatic bit [7:0] visible_byte(bit [1:0] code);
    bit [7:0] value;
    bit [4:0] neutral[8] = '{5'd3, 5'd5, 5'd9, 5'd11, 5'd13, 5'd19, 5'd21, 5'd25};
    value = 8'($urandom);
    case (code)
      CODE_NRZ: value[7] = 1'b1;
      CODE_NRZI, CODE_MANCHESTER: value[7] = 1'b0;
      default: value[4:0] = neutral[$urandom_range(7)];
    endcase
    return value;
  endfunction

  localparam bit [31:0] MATCH_PATTERN = 32'hB38F_4E1D;

  // the first cycle after a given one in which a lane of the engine leaves an idle level of 0
  task automatic wait_activity(int e, longint after, int limit, string what, output longint at);
    int waited;
    waited = 0;
    at = -1;
    while (at < 0 && waited < limit) begin
      for (int i = 0; i < activity[e].size(); i++)
        if (activity[e][i] > after) begin
          at = activity[e][i];
          break;
        end
      if (at < 0) begin
        tick();
        waited++;
      end
    end
    if (at < 0)
      fail($sformatf("%s: no lane activity after cycle %0d", what, after));
  endtask

  // each timed field must find the lanes idle from the reply on, so the waits cover one 8-bit field
  function automatic void turnaround_timing(bit [1:0] code, int width, int e, output int nops_nak,
                                            output int delay_ack, output int delay_error, output int timeout);
    int lane_cycles;
    case (code)
      CODE_MANCHESTER: lane_cycles = 2 * ((8 + width - 1) / width);
      CODE_8B10B: lane_cycles = (10 + width - 1) / width;
      default: lane_cycles = (8 + width - 1) / width;
    endcase
    nops_nak = lane_cycles + 3 + e % 2;
    delay_ack = lane_cycles + 2 + e % 3;
    delay_error = lane_cycles + 2 + e % 2;
    timeout = lane_cycles + 3 + e % 4;
  endfunction

  // exact reply-to-lane figures for every flag in one line code and width
  task automatic turnaround_engine(int e, bit [1:0] code, int width, int batch);
    bit [47:0] m[$];
    int nops_nak;
    int delay_ack;
    int delay_error;
    int timeout;
    int body_cycles;
    int jump_nak;
    int nak_target;
    int early_jump;
    int crc_jump;
    int crc_target;
    int miss;
    int count;
    bit body[$];
    longint p0;
    longint p1;
    longint p2;
    longint p3;
    longint p4;
    longint p5;
    string what;

    count = 32 / width;
    turnaround_timing(code, width, e, nops_nak, delay_ack, delay_error, timeout);
    reply_body(body, 16, width, 32'h07, 8, 32'hA5);
    body_cycles = body.size() / width;

    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_arm(1, delay_ack, 0));
    m.push_back(i_wait(C_ACK));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_arm(1, nops_nak - 1, 0));
    repeat (nops_nak)
      m.push_back(i_nop());
    jump_nak = m.size();
    m.push_back(i_jump(C_NAK, 0));
    m.push_back(i_nop());
    miss = m.size();
    m.push_back(i_field(8, 8'h81));
    m.push_back(i_halt());
    nak_target = m.size();
    m[jump_nak] = i_jump(C_NAK, 8'(nak_target));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_arm(1, delay_error, 0));
    m.push_back(i_wait(C_ERROR));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_arm(0, 0, timeout));
    m.push_back(i_wait(C_TIMEOUT));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_wait(C_MATCH));
    repeat (body_cycles - 2)
      m.push_back(i_nop());
    early_jump = m.size();
    m.push_back(i_jump(C_CRC_OK, 8'(miss)));
    crc_jump = m.size();
    m.push_back(i_jump(C_CRC_OK, 0));
    m.push_back(i_nop());
    m.push_back(i_field(8, 8'h81));
    m.push_back(i_halt());
    crc_target = m.size();
    m[crc_jump] = i_jump(C_CRC_OK, 8'(crc_target));
    m.push_back(i_field(8, visible_byte(code)));
    m.push_back(i_halt());

    // marks on the fields whose first bit is timed
    engines[e].marks_at[2] = 100 * (e + 4 * batch) + 1;
    engines[e].marks_at[4] = 100 * (e + 4 * batch) + 2;
    engines[e].marks_at[7] = 100 * (e + 4 * batch) + 3;
    engines[e].marks_at[nak_target] = 100 * (e + 4 * batch) + 4;
    engines[e].marks_at[nak_target + 3] = 100 * (e + 4 * batch) + 5;
    engines[e].marks_at[nak_target + 6] = 100 * (e + 4 * batch) + 6;
    engines[e].marks_at[crc_target] = 100 * (e + 4 * batch) + 7;

    engines[e].arm_outcomes = '{OUT_MATCH, OUT_ACK, OUT_NAK, OUT_ERROR, OUT_TIMEOUT, OUT_MATCH_CRC};
    engines[e].jump_outcomes = '{OUT_NAK, OUT_MATCH, OUT_MATCH_CRC};

    set_line(e, code, width);
    set_crc(e, 32'h07, 8, 32'hA5, 32'h0);
    reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
    reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
    reg_write(engine_reg(e, R_RX_CFG), 32'h8);
    reg_write(engine_reg(e, R_RX_RESIDUE), 32'h0);
    load_program(e, m, 0, e == 0);
  endtask

  task automatic turnaround_replies(int e, bit [1:0] code, int width, int batch);
    int count;
    int delay_ack;
    int delay_error;
    int timeout;
    int nops_nak;
    longint p0;
    longint p1;
    longint p2;
    longint p3;
    longint p4;
    longint p5;
    bit body[$];
    string what;
    longint shown;

    what = $sformatf("code %0d width %0d", code, width);
    count = 32 / width;
    turnaround_timing(code, width, e, nops_nak, delay_ack, delay_error, timeout);

    wait_activity(e, cycle, 4000, {what, " marker"}, p0);
    p0 = p0 + 24 + count;
    p1 = p0 + 4 + delay_ack;
    p2 = p1 + 3 + nops_nak;
    p3 = p2 + 5 + delay_error;
    p4 = p3 + 3 + timeout;
    p5 = p4 + 30 + count;
    reply_body(body, 16, width, 32'h07, 8, 32'hA5);

    // the whole reply sequence, known from the first match on
    present_pattern(e, width, MATCH_PATTERN, p0);
    present(p1 - 2, 8 * e, LEVEL_0);
    present(p1, 8 * e, LEVEL_1);
    present(p1 + 1, 8 * e, LEVEL_0);
    present(p1 + 4, 8 * e, LEVEL_1);
    present(p2, 8 * e, LEVEL_0);
    present(p2 + 1, 8 * e, LEVEL_1);
    present(p3 - 1, 8 * e, LEVEL_1);
    present(p3, 8 * e, LEVEL_MID);
    present(p3 + 1, 8 * e, LEVEL_1);
    present(p3 + 3, 8 * e, LEVEL_0);
    present_pattern(e, width, MATCH_PATTERN, p5);
    present_stream(e, width, body, p5 + 1);

    wait_activity(e, p0, 200 + 2 * count, {what, " after MATCH"}, shown);
    turnaround({"WAIT MATCH ", what}, p0, shown, 7);
    wait_activity(e, p1, 200, {what, " after ACK"}, shown);
    turnaround({"WAIT ACK ", what}, p1, shown, 7);
    wait_activity(e, p2, 200, {what, " after NAK"}, shown);
    turnaround({"JUMP NAK ", what}, p2, shown, 8);
    wait_activity(e, p3, 200, {what, " after ERROR"}, shown);
    turnaround({"WAIT ERROR ", what}, p3, shown, 7);
    wait_activity(e, p4, 200, {what, " after TIMEOUT"}, shown);
    turnaround({"WAIT TIMEOUT ", what}, p4, shown, 7);
    wait_activity(e, p5 + body.size() / width, 400, {what, " after CRC_OK"}, shown);
    turnaround({"JUMP CRC_OK ", what}, p5 + body.size() / width, shown, 8);
  endtask

  task automatic test_turnaround();
    bit [1:0] codes[8] = '{CODE_NRZ, CODE_NRZI, CODE_MANCHESTER, CODE_8B10B, CODE_NRZ, CODE_NRZI, CODE_MANCHESTER, CODE_8B10B};
    int widths[8] = '{1, 1, 1, 1, 8, 2, 4, 8};
    power_on();
    map_identity();
    for (int batch = 0; batch < 8 / ENGINES; batch++) begin
      for (int e = 0; e < ENGINES; e++)
        turnaround_engine(e, codes[ENGINES * batch + e], widths[ENGINES * batch + e], batch);
      set_run(8'hFF);
      fork
        turnaround_replies(0, codes[ENGINES * batch], widths[ENGINES * batch], batch);
        turnaround_replies(1, codes[ENGINES * batch + 1], widths[ENGINES * batch + 1], batch);
        turnaround_replies(2, codes[ENGINES * batch + 2], widths[ENGINES * batch + 2], batch);
        turnaround_replies(3, codes[ENGINES * batch + 3], widths[ENGINES * batch + 3], batch);
      join
      wait_lanes_done(8'hFF, 2000, "turnaround");
      tick(10);
      for (int e = 0; e < ENGINES; e++) begin
        check_status(e, "after HALT");
        reg_check(engine_reg(e, R_STATUS), 32'h0001_0000, 32'h0001_F000, "flags after the last ARM");
      end
      reg_check(A_ENGINE_ACTIVE, 0, 32'hFFFF_FFFF, "ENGINE_ACTIVE after HALT");
      set_run(8'h00);
      tick(10);
    end
  endtask

  typedef struct {
    bit [1:0] code;
    int width;
    bit stuff;
    int crc;
    bit [7:0] idle;
  } line_case_t;

  // CRC settings: polynomial, width, start value, output XOR
  function automatic void crc_setting(int index, output bit [31:0] poly, output int width, output bit [31:0] init,
                                      output bit [31:0] xor_value);
    case (index % 6)
      0: begin poly = 32'h07; width = 8; init = 32'h00; xor_value = 32'h00; end
      1: begin poly = 32'h1021; width = 16; init = 32'hFFFF; xor_value = 32'h0000; end
      2: begin poly = 32'h04C1_1DB7; width = 32; init = 32'hFFFF_FFFF; xor_value = 32'hFFFF_FFFF; end
      3: begin poly = 32'h05; width = 5; init = 32'h1F; xor_value = 32'h1F; end
      4: begin poly = 32'h80F; width = 12; init = 32'h0; xor_value = 32'h5A5; end
      default: begin poly = 32'h1_685B; width = 17; init = 32'h1_0001; xor_value = 32'h0; end
    endcase
  endfunction

  // frame program for one line code; fields are whole bytes for 8b/10b and a frame is a whole number of lane cycles
  task automatic line_program(int e, line_case_t c, int crc_width, int start, ref bit [47:0] m[$]);
    int fixed_bits;
    int operand_bits;
    int pad;
    bit is_8b10b;
    is_8b10b = (c.code == CODE_8B10B);
    operand_bits = is_8b10b ? 8 * $urandom_range(1, 4) : $urandom_range(1, 32);
    m.delete();
    m.push_back(i_drive(8'hFF, c.idle));
    m.push_back(i_frame());
    m.push_back(i_crc_init());
    if (is_8b10b)
      m.push_back(i_field(8, 32'hBC, SRC_OPERAND, 0, 1, 1));
    else
      m.push_back(i_field(8, 32'h7E, SRC_OPERAND, 0, 1));
    m.push_back(i_field(16, 0, SRC_TAG, 1));
    m.push_back(i_field(32, 0, SRC_VALUE, 1, 0, 0, e % 2));
    m.push_back(i_field(operand_bits, $urandom, SRC_OPERAND, 1));
    m.push_back(i_payload(1));
    m.push_back(i_crc());
    if (is_8b10b) begin
      m.push_back(i_field(8, 32'h00));
      fixed_bits = 8 + 16 + 32 + operand_bits + crc_width + 8;
      pad = (4 - (fixed_bits / 8) % 4) % 4;
      m.push_back(i_field(8, 32'hFB, SRC_OPERAND, 0, 1, 1));
      for (int i = 0; i < pad; i++)
        m.push_back(i_field(8, 32'hF7, SRC_OPERAND, 0, 1, 1));
    end else begin
      m.push_back(i_field(c.width, 32'h0));
      fixed_bits = 8 + 16 + 32 + operand_bits + crc_width + c.width + 8;
      pad = (c.width - fixed_bits % c.width) % c.width;
      m.push_back(i_field(8 + pad, 32'h7E << pad | $urandom_range((1 << pad) - 1), SRC_OPERAND, 0, 1));
    end
    m.push_back(i_jump(C_ALWAYS, 8'(start + 1)));
    m.push_back(i_nop());
  endtask

  task automatic test_lines();
    line_case_t cases[$];
    line_case_t c;
    bit [47:0] m[$];
    bit [31:0] poly;
    bit [31:0] init;
    bit [31:0] xor_value;
    int crc_width;
    int index;
    int frames;
    int words;
    int rounds;

    power_on();
    map_identity();
    for (int code = 0; code < 3; code++)
      for (int w = 1; w <= 8; w *= 2)
        for (int stuff = 0; stuff < 2; stuff++)
          cases.push_back('{2'(code), w, 1'(stuff), 0, 8'h00});
    for (int w = 1; w <= 8; w *= 2)
      cases.push_back('{CODE_8B10B, w, 1'b0, 0, 8'h00});
    cases.push_back('{CODE_NRZI, 1, 1'b1, 0, 8'hFF});
    cases.push_back('{CODE_MANCHESTER, 8, 1'b0, 0, 8'h5A});
    cases.push_back('{CODE_8B10B, 4, 1'b0, 0, 8'hFF});
    cases.push_back('{CODE_NRZ, 2, 1'b1, 0, 8'hC3});
    cases.shuffle();
    rounds = cases.size() / ENGINES;

    index = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        c = cases[index];
        c.crc = index;
        if (c.code == CODE_8B10B)
          c.crc = (index % 3 == 0) ? 0 : (index % 3 == 1) ? 1 : 2;
        crc_setting(c.crc, poly, crc_width, init, xor_value);
        if (c.idle == 0)
          c.idle = 8'($urandom);
        set_line(e, c.code, c.width, c.stuff);
        set_crc(e, poly, crc_width, init, xor_value);
        line_program(e, c, crc_width, 16 * (round % 4), m);
        load_program(e, m, 16 * (round % 4), 0);
        note($sformatf("engine %0d: code %0d width %0d stuff %0d crc width %0d idle %02h", e, c.code, c.width,
                       c.stuff, crc_width, c.idle));
        index++;
      end
      set_run(8'hFF);
      for (int e = 0; e < ENGINES; e++) begin
        frames = 2 + (round + e) % 2;
        for (int f = 0; f < frames; f++) begin
          words = (f == 1 && e == round) ? 0 : $urandom_range(1, 4);
          send_frame(make_frame(e, words, (e + f) % 3));
        end
      end
      wait_desc_idle();
      wait_lanes_done(8'hFF, 20000, $sformatf("line round %0d", round));
      for (int e = 0; e < ENGINES; e++)
        check_payload_words(e, 2, $sformatf("engine %0d ring", e));
      set_run(8'h00);
      tick(10);
    end
    lines_tables();
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after the line rounds");
  endtask

  // a byte sequence in which every data code group, or every control one, appears in both running
  // disparities; a byte that only moves the disparity is a data byte
  function automatic void disparity_walk(ref bit [8:0] sequence_out[$], input bit control);
    bit done[2][256];
    bit wanted[256];
    int left[2];
    bit positive;
    bit next_positive;
    int pick;

    left = '{0, 0};
    for (int b = 0; b < 256; b++) begin
      wanted[b] = control ? valid_control(8'(b)) : 1'b1;
      for (int d = 0; d < 2; d++) begin
        done[d][b] = !wanted[b];
        left[d] += wanted[b];
      end
    end
    positive = 1'b0;
    sequence_out.delete();
    while (left[0] + left[1] != 0) begin
      pick = -1;
      for (int b = 0; b < 256 && pick < 0; b++)
        if (!done[positive][b]) begin
          next_positive = positive;
          void'(encode_8b10b(8'(b), control, next_positive));
          if (left[next_positive] > (next_positive == positive ? 1 : 0) || left[0] + left[1] == 1)
            pick = b;
        end
      for (int b = 0; b < 256 && pick < 0; b++)
        if (!done[positive][b])
          pick = b;
      if (pick >= 0) begin
        done[positive][pick] = 1'b1;
        left[positive]--;
        sequence_out.push_back({control, 8'(pick)});
        void'(encode_8b10b(8'(pick), control, positive));
        continue;
      end
      for (int b = 0; b < 256 && pick < 0; b++) begin
        next_positive = positive;
        void'(encode_8b10b(8'(b), 1'b0, next_positive));
        if (next_positive != positive)
          pick = b;
      end
      sequence_out.push_back({1'b0, 8'(pick)});
      void'(encode_8b10b(8'(pick), 1'b0, positive));
    end
  endfunction

  // every data code group in both disparities as payload, then every control code group as fields
  task automatic code_table_engine(int e, int width);
    bit [8:0] data_walk[$];
    bit [8:0] control_walk[$];
    bit [63:0] words[$];
    bit [47:0] m[$];
    frame_t f;
    int frames;

    disparity_walk(data_walk, 1'b0);
    disparity_walk(control_walk, 1'b1);
    while (data_walk.size() % 8 != 0)
      data_walk.push_back({1'b0, 8'($urandom)});
    for (int i = 0; i < data_walk.size(); i += 8)
      words.push_back({data_walk[i][7:0], data_walk[i + 1][7:0], data_walk[i + 2][7:0], data_walk[i + 3][7:0],
                       data_walk[i + 4][7:0], data_walk[i + 5][7:0], data_walk[i + 6][7:0], data_walk[i + 7][7:0]});
    frames = (words.size() + MAX_WORDS - 1) / MAX_WORDS;

    m.push_back(i_drive(8'hFF, 8'h00));
    for (int i = 0; i < frames; i++) begin
      m.push_back(i_frame());
      m.push_back(i_payload());
    end
    foreach (control_walk[i])
      m.push_back(i_field(8, control_walk[i][7:0], SRC_OPERAND, 0, 0, control_walk[i][8]));
    m.push_back(i_halt());
    set_line(e, CODE_8B10B, width);
    load_program(e, m, 0, 0);

    for (int i = 0; i < frames; i++) begin
      f = new();
      f.engine = e;
      f.tag = 16'($urandom);
      f.value = $urandom;
      for (int w = i * MAX_WORDS; w < words.size() && w < (i + 1) * MAX_WORDS; w++)
        f.payload.push_back(words[w]);
      f.words = f.payload.size();
      send_frame(f);
    end
  endtask

  // runs of ones, raw and stuffed, deep enough to fill every lane's bit queue
  task automatic stuffing_engine(int e, bit [1:0] code, int width);
    bit [47:0] m[$];
    bit [31:0] value;
    int length;
    m.push_back(i_drive(8'hFF, 8'($urandom)));
    for (int i = 0; i < 48; i++) begin
      length = $urandom_range(1, 24);
      value = 32'hFFFF_FFFF;
      for (int b = 0; b < length; b++)
        if ($urandom_range(7) == 0)
          value[b] = 1'b0;
      m.push_back(i_field(length, value, SRC_OPERAND, 0, $urandom_range(2) == 0));
    end
    m.push_back(i_halt());
    set_line(e, code, width, 1'b1);
    load_program(e, m, 0, 0);
  endtask

  task automatic lines_tables();
    bit [1:0] codes[3] = '{CODE_MANCHESTER, CODE_NRZ, CODE_NRZI};

    // every code group, the widths spread over the engines
    for (int e = 0; e < ENGINES; e++)
      code_table_engine(e, 1 << (e % 4));
    set_run(8'hFF);
    wait_desc_idle();
    wait_lanes_done(8'hFF, 20000, "8b/10b code groups");
    tick(10);
    for (int e = 0; e < ENGINES; e++)
      check_status(e, "after the code groups");
    set_run(8'h00);
    tick(10);

    // bit stuffing; Manchester keeps the queues full
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++)
        stuffing_engine(e, codes[round], 1 << ((e + 4 - round) % 4));
      set_run(8'hFF);
      wait_lanes_done(8'hFF, 20000, $sformatf("stuffing round %0d", round));
      set_run(8'h00);
      tick(10);
    end
  endtask

  task automatic wait_event(int e, bit [7:0] bits, int limit, string what, output bit [31:0] value);
    int waited;
    waited = 0;
    do begin
      reg_read(engine_reg(e, R_EVENT), value);
      waited++;
    end while ((value[7:0] & bits) != bits && waited < limit);
    if ((value[7:0] & bits) != bits)
      fail($sformatf("%s: EVENT of engine %0d reads %02h, waiting for %02h", what, e, value[7:0], bits));
  endtask

  function automatic longint engine_pending_bits(int e);
    longint total;
    total = 0;
    for (int i = 0; i < 8; i++)
      total += matchers[8 * e + i].pending_bits();
    return total;
  endfunction

  task automatic sequencer_second();
    bit [47:0] m[$];
    // ARM clears the flags; a zero mask matches at once
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(1, 0, 0));
    m.push_back(i_wait(C_RESPONSE));
    m.push_back(i_jump(C_ACK, 8'd6));
    m.push_back(i_nop());
    m.push_back(i_field(8, 32'hEE));
    m.push_back(i_field(8, 32'hA1));
    m.push_back(i_arm(1, 100, 0));
    m.push_back(i_jump(C_ACK, 8'd11));
    m.push_back(i_nop());
    m.push_back(i_field(8, 32'hB2));
    m.push_back(i_field(8, 32'hC3));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_jump(C_NOT_MATCH, 8'd3));
    m.push_back(i_jump(C_RESPONSE, 8'd18));
    m.push_back(i_nop());
    m.push_back(i_field(8, 32'hEE));
    m.push_back(i_field(8, 32'hD4));
    m.push_back(i_halt());
    engines[0].arm_outcomes = '{OUT_ACK, OUT_NONE, OUT_MATCH};
    set_line(0, CODE_NRZ, 8);
    reg_write(engine_reg(0, R_RX_CFG), 32'h0000_000D);
    reg_write(engine_reg(0, R_RX_MASK), 32'h0);
    reg_write(engine_reg(0, R_RX_PATTERN), 32'hFFFF_FFFF);
    reply_level[5] = LEVEL_1;
    load_program(0, m, 0, 0);

    // drive changes in the middle of the stream, with stuffing
    m.delete();
    m.push_back(i_drive(8'h03, 8'h00));
    m.push_back(i_field(6, 32'h3F));
    m.push_back(i_drive(8'h01, 8'h02));
    m.push_back(i_field(4, 32'hF));
    m.push_back(i_drive(8'hFF, 8'hFD));
    m.push_back(i_field(12, 32'hFFF));
    m.push_back(i_field(8, 32'hFF, SRC_OPERAND, 0, 1));
    m.push_back(i_field(2, 32'h0));
    m.push_back(i_drive(8'h00, 8'h00));
    m.push_back(i_halt());
    set_line(1, CODE_NRZ, 2, 1);
    load_program(1, m, 0, 0);

    // a run of small words and CRC restarts; the CRC holds what was queued before CRC_INIT
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h81));
    m.push_back(i_crc_init());
    m.push_back(i_field(5, 32'h15, SRC_OPERAND, 1));
    m.push_back(i_field(7, 32'h2A, SRC_OPERAND, 1));
    m.push_back(i_crc());
    m.push_back(i_crc_init());
    m.push_back(i_field(4, 32'h9, SRC_OPERAND, 1));
    for (int i = 0; i < 12; i++)
      m.push_back(i_field(1 + i % 3, $urandom, SRC_OPERAND, i % 2));
    m.push_back(i_crc());
    m.push_back(i_halt());
    set_line(2, CODE_NRZ, 8);
    set_crc(2, 32'h1021, 16, 32'h1D0F, 32'h0);
    load_program(2, m, 0, 0);

  endtask

  task automatic test_sequencer();
    bit [47:0] m[$];
    bit [31:0] value;
    int halt_at;
    int wait_at;
    frame_t f;

    power_on();
    map_identity();

    // branches, delay slots, loops and counters
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_jump(C_ALWAYS, 8'd4));
    m.push_back(i_field(8, 32'hA1));
    m.push_back(i_field(8, 32'hEE));
    m.push_back(i_field(8, 32'hB2));
    m.push_back(i_count(3));
    m.push_back(i_field(4, 32'h9));
    m.push_back(i_loop(8'd6));
    m.push_back(i_field(4, 32'h6));
    m.push_back(i_jump(C_COUNT_ZERO, 8'd12));
    m.push_back(i_nop());
    m.push_back(i_field(8, 32'hEE));
    m.push_back(i_count(2));
    m.push_back(i_jump(C_COUNT_NONZERO, 8'd16));
    m.push_back(i_field(8, 32'hC3));
    m.push_back(i_field(8, 32'hEE));
    m.push_back(i_jump(C_NEVER, 8'd3));
    m.push_back(i_wait(C_COUNT_NONZERO));
    m.push_back(i_jump(C_COUNT_ZERO, 8'd3));
    m.push_back(i_field(32, 32'hDEAD_BEEF, SRC_OPERAND, 0, 0, 0, 1));
    m.push_back(i_field(32, 32'h0123_4567));
    m.push_back(i_field(1, 32'h1));
    m.push_back(i_field(3, 32'h5));
    m.push_back(i_field(17, 32'h1_5A5A));
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_signal(8'h01));
    m.push_back(i_drive(8'h0F, 8'hA0));
    m.push_back(i_field(8, 32'h96));
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_signal(8'h82));
    m.push_back(i_halt());
    set_line(0, CODE_NRZ, 4);
    load_program(0, m, 0, 0);

    // frames, header sources, empty payload, release
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_frame());
    m.push_back(i_signal(8'h10));
    m.push_back(i_field(16, 0, SRC_TAG));
    m.push_back(i_field(32, 0, SRC_VALUE));
    m.push_back(i_field(12, 0, SRC_VALUE));
    m.push_back(i_field(20, 0, SRC_TAG));
    m.push_back(i_payload());
    m.push_back(i_release());
    m.push_back(i_signal(8'h20));
    m.push_back(i_frame());
    m.push_back(i_payload());
    m.push_back(i_field(8, 0, SRC_TAG));
    wait_at = m.size();
    m.push_back(i_wait(C_NEVER));
    set_line(1, CODE_NRZ, 2);
    load_program(1, m, 0, 0);

    // reserved operation halts after the queued words
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h3C));
    m.push_back(i_field(32, $urandom));
    m.push_back(i_field(32, $urandom));
    m.push_back(i_signal(8'h04));
    m.push_back(mw(OP_RESERVED, C_ALWAYS, 8'h00, 32'h0));
    m.push_back(i_field(8, 32'hEE));
    set_line(2, CODE_NRZI, 1);
    load_program(2, m, 0, 0);

    // program at a non-zero start, stopped in the middle of a field and started again
    m.delete();
    m.push_back(i_drive(8'hFF, 8'hAA));
    for (int i = 0; i < 8; i++)
      m.push_back(i_field(32, $urandom));
    m.push_back(i_signal(8'h08));
    m.push_back(i_wait(C_NEVER));
    engines[3].marks_at[8'h41] = 301;
    set_line(3, CODE_MANCHESTER, 1);
    load_program(3, m, 8'h40, 0);

    set_run(8'h0F);

    // nothing may leave engine 1 before its frame is queued
    tick(300);
    f = make_frame(1, 4);
    send_frame(f);
    wait_event(1, 8'h20, 200, "frame released", value);
    reg_check(engine_reg(1, R_QUEUE), QUEUE_EMPTY, 32'h00FF_00FF, "QUEUE after RELEASE");
    f = make_frame(1, 0);
    send_frame(f);

    // the first event of engine 0 comes only once its earlier bits have gone out
    wait_event(0, 8'h01, 200, "TX_IDLE signal", value);
    if (engine_pending_bits(0) > 8)
      fail($sformatf("SIGNAL after WAIT TX_IDLE seen with %0d bits still to send", engine_pending_bits(0)));

    // stop engine 3 in the middle of its fields, then start it again
    wait_mark(301 << 8, 2000, "engine 3 first field");
    tick(20);
    set_run(8'h07);
    tick(30);
    reg_check(A_ENGINE_ACTIVE, 32'h0, 32'h0000_0008, "ENGINE_ACTIVE of a stopped engine");
    set_run(8'h0F);

    wait_lanes_done(8'h0F, 20000, "sequencer");
    tick(20);
    for (int e = 0; e < ENGINES; e++)
      check_status(e, "at the end");
    reg_check(A_ENGINE_ACTIVE, 32'h0000_000A, 32'hFFFF_FFFF, "ENGINE_ACTIVE at the end");
    reg_check(engine_reg(1, R_STATUS), wait_at, 32'h0000_00FF, "STATUS pc at WAIT NEVER");
    reg_check(engine_reg(1, R_QUEUE), QUEUE_EMPTY, 32'h00FF_00FF, "QUEUE with an empty frame held");
    for (int e = 0; e < ENGINES; e++)
      reg_check(engine_reg(e, R_EVENT), engines[e].events, 32'hFFFF_FFFF, "EVENT at the end");

    // second set of programs on the same engines
    set_run(8'h00);
    tick(10);
    sequencer_second();
    set_run(8'h07);
    wait_lanes_done(8'h07, 20000, "sequencer, second programs");
    tick(20);
    for (int e = 0; e < 3; e++) begin
      check_status(e, "after the second programs");
      reg_check(engine_reg(e, R_EVENT), engines[e].events, 32'hFFFF_FFFF, "EVENT after the second programs");
    end
    reg_check(A_ENGINE_ACTIVE, 32'h0, 32'hFFFF_FFFF, "ENGINE_ACTIVE after the second programs");

    // write one to clear
    reg_write(engine_reg(0, R_EVENT), 32'h0000_0002);
    reg_check(engine_reg(0, R_EVENT), engines[0].events, 32'hFFFF_FFFF, "EVENT after clearing bit 1");
    reg_write(engine_reg(0, R_EVENT), 32'h0000_00FF, 4'h0);
    reg_check(engine_reg(0, R_EVENT), engines[0].events, 32'hFFFF_FFFF, "EVENT after a write with no strobe");
    reg_write(engine_reg(0, R_EVENT), 32'hFFFF_FFFF);
    reg_check(engine_reg(0, R_EVENT), 32'h0, 32'hFFFF_FFFF, "EVENT after clearing every bit");
  endtask

  // every register at its reset value; words of the memories are not judged before they are written
  task automatic check_reset_values(string what);
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", what});
    reg_check(A_ENGINE_RUN, expected_value(A_ENGINE_RUN), 32'hFFFF_FFFF, {"ENGINE_RUN ", what});
    reg_check(A_FRAME_ERRORS, expected_value(A_FRAME_ERRORS), 32'hFFFF_FFFF, {"FRAME_ERRORS ", what});
    reg_check(A_ENGINE_ACTIVE, 0, 32'hFFFF_FFFF, {"ENGINE_ACTIVE ", what});
    for (int e = 0; e < ENGINES; e++)
      for (int offset = 0; offset <= R_CAPTURE_PTR; offset += 4)
        if (offset == R_QUEUE)
          reg_check(engine_reg(e, offset), QUEUE_EMPTY, 32'hFFFF_FFFF, {"QUEUE ", what});
        else if (offset == R_STATUS || offset == R_EVENT || offset == R_CAPTURE_PTR)
          reg_check(engine_reg(e, offset), 0, 32'hFFFF_FFFF, $sformatf("engine %0d offset %02h %s", e, offset, what));
        else
          reg_check(engine_reg(e, offset), expected_value(engine_reg(e, offset)), 32'hFFFF_FFFF,
                    $sformatf("engine %0d offset %02h %s", e, offset, what));
    for (int l = 0; l < LANES; l++)
      reg_check(lane_map_reg(l), 0, 32'hFFFF_FFFF, {"LANE_MAP ", what});
    for (int k = 0; k < ENGINE_LANES; k++)
      reg_check(reply_map_reg(k), 0, 32'hFFFF_FFFF, {"REPLY_MAP ", what});
  endtask

  task automatic expect_response(input bit [15:0] address, input bit write, input bit [1:0] expected,
                                 input int phase = -1, input int order = 0);
    bit [1:0] resp;
    bit [31:0] data;
    bit ok;
    if (write)
      axi_write(address, $urandom, 4'hF, resp, ok, order, 1, phase, 0);
    else
      axi_read(address, data, resp, ok, phase, 0);
    if (!ok)
      fail($sformatf("access to %04h dropped", address));
    else if (resp !== expected)
      fail($sformatf("%s %04h: response %0d, expected %0d", write ? "write" : "read", address, resp, expected));
    else if (!write && resp != RESP_OKAY && data !== 32'h0)
      fail($sformatf("refused read of %04h returned %08h", address, data));
  endtask

  task automatic test_axi();
    bit [15:0] unmapped[$];
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] resp;
    bit [1:0] read_resp;
    bit [3:0] strobe;
    bit ok;
    bit read_ok;
    bit [47:0] m[$];
    longint b_before;
    int waited;

    power_on();
    check_reset_values("after reset");

    // every order and phase on one register, and a read-only register
    for (int phase = 0; phase < 2; phase++)
      for (int order = 0; order < 3; order++) begin
        value = $urandom;
        open_windows(engine_reg(3, R_RX_PATTERN), value, 4'hF);
        axi_write(engine_reg(3, R_RX_PATTERN), value, 4'hF, resp, ok, order, 1 + order, phase, order - 1);
        if (!ok || resp !== RESP_OKAY)
          fail($sformatf("write in phase %0d order %0d: response %0d", phase, order, resp));
        apply_write(engine_reg(3, R_RX_PATTERN), value, 4'hF);
        axi_read(engine_reg(3, R_RX_PATTERN), data, resp, ok, phase, order);
        if (!ok || resp !== RESP_OKAY || data !== value)
          fail($sformatf("read in phase %0d: %08h response %0d, expected %08h", phase, data, resp, value));
        expect_response(A_ID, 1, RESP_OKAY, phase, order);
        reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
      end

    // read-write registers with byte strobes
    for (int e = 0; e < ENGINES; e++)
      for (int offset = 0; offset <= R_VERNIER; offset += 4) begin
        strobe = (offset % 8 == 0) ? 4'hF : 4'($urandom_range(15));
        reg_write(engine_reg(e, offset), $urandom, strobe);
        reg_check(engine_reg(e, offset), expected_value(engine_reg(e, offset)), 32'hFFFF_FFFF,
                  $sformatf("engine %0d offset %02h strobe %h", e, offset, strobe));
      end
    for (int l = 0; l < LANES; l++) begin
      reg_write(lane_map_reg(l), $urandom & 32'hFFFF_FF7F, 4'($urandom_range(15)));
      reg_check(lane_map_reg(l), expected_value(lane_map_reg(l)), 32'hFFFF_FFFF, "LANE_MAP");
    end
    for (int k = 0; k < ENGINE_LANES; k++) begin
      reg_write(reply_map_reg(k), $urandom, 4'($urandom_range(15)));
      reg_check(reply_map_reg(k), expected_value(reply_map_reg(k)), 32'hFFFF_FFFF, "REPLY_MAP");
    end

    // every word of the REPLY_MAP window, written and read back
    // Words from 8 * ENGINES up are unmapped, and no write there may reach an entry or an engine
    // register.
    for (int k = 0; k < 128; k++) begin
      reg_write(reply_map_reg(k), $urandom, 4'($urandom_range(1, 15)));
      reg_check(reply_map_reg(k), expected_value(reply_map_reg(k)), 32'hFFFF_FFFF,
                $sformatf("REPLY_MAP window word %0d", k));
    end
    for (int k = 0; k < ENGINE_LANES; k++)
      reg_check(reply_map_reg(k), expected_value(reply_map_reg(k)), 32'hFFFF_FFFF, "REPLY_MAP after the window");
    for (int e = 0; e < ENGINES; e++)
      for (int offset = 0; offset <= R_VERNIER; offset += 4)
        reg_check(engine_reg(e, offset), expected_value(engine_reg(e, offset)), 32'hFFFF_FFFF,
                  $sformatf("engine %0d offset %02h after the REPLY_MAP window", e, offset));
    reg_write(A_ENGINE_RUN, 32'hFFFF_FF00);
    reg_check(A_ENGINE_RUN, 0, 32'hFFFF_FFFF, "ENGINE_RUN after writing the bits above the engines");

    // read-only registers ignore writes
    for (int e = 0; e < ENGINES; e += 3) begin
      expect_response(engine_reg(e, R_STATUS), 1, RESP_OKAY);
      expect_response(engine_reg(e, R_QUEUE), 1, RESP_OKAY);
      expect_response(engine_reg(e, R_CAPTURE_PTR), 1, RESP_OKAY);
      reg_check(engine_reg(e, R_STATUS), 0, 32'hFFFF_FFFF, "STATUS after a write");
      reg_check(engine_reg(e, R_QUEUE), QUEUE_EMPTY, 32'hFFFF_FFFF, "QUEUE after a write");
      reg_check(engine_reg(e, R_CAPTURE_PTR), 0, 32'hFFFF_FFFF, "CAPTURE_PTR after a write");
    end
    expect_response(A_ENGINE_ACTIVE, 1, RESP_OKAY);
    reg_check(A_ENGINE_ACTIVE, 0, 32'hFFFF_FFFF, "ENGINE_ACTIVE after a write");

    // unmapped addresses
    unmapped = '{16'h0010, 16'h00FC, 16'h0300, 16'h03C0, 16'h013C, 16'h02FC, 16'h0500, 16'h05FC, 16'h0700,
                 16'h1000, 16'h1FFC, 16'h6000, 16'h7FFC, 16'hC000, 16'hFFFC, 16'h0102};
    unmapped[unmapped.size() - 1] = 16'h0013;
    unmapped.push_back(engine_reg(ENGINES, R_START));
    unmapped.push_back(reply_map_reg(ENGINE_LANES));
    unmapped.push_back(microcode_reg(ENGINES, 0));
    unmapped.push_back(microcode_reg(ENGINES, 0) + 16'h7FC);
    foreach (unmapped[i]) begin
      if (decode_address(unmapped[i]).kind != REG_NONE)
        fail($sformatf("bench: %04h is mapped", unmapped[i]));
      expect_response(unmapped[i], 1, RESP_DECERR, i % 2, i % 3);
      expect_response(unmapped[i], 0, RESP_DECERR, (i + 1) % 2);
    end
    // address bits 1:0 are ignored
    reg_check(A_ID | 16'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");

    // payload window: writes refused, reads answered
    expect_response(payload_reg(5), 1, RESP_SLVERR);
    expect_response(payload_reg(2047) + 4, 1, RESP_SLVERR);
    expect_response(payload_reg(100), 0, RESP_OKAY);

    // microcode load and readback in every engine; the staging register is shared
    for (int e = 0; e < ENGINES; e++) begin
      m.delete();
      for (int a = 0; a < 4; a++)
        m.push_back({16'($urandom), 32'($urandom)});
      load_program(e, m, 8'($urandom_range(250)), 1);
    end
    value = $urandom;
    reg_write(microcode_reg(1, 7), value);
    reg_write(microcode_reg(2, 9) + 4, 32'hFFFF_1234);
    reg_check(microcode_reg(2, 9), value, 32'hFFFF_FFFF, "microcode low half from another engine's staging write");
    reg_check(microcode_reg(2, 9) + 4, 32'h0000_1234, 32'hFFFF_FFFF, "microcode high half");
    reg_write(microcode_reg(2, 9), 32'h1111_1111, 4'h1);
    reg_write(microcode_reg(2, 9), 32'h2222_2222, 4'h0);
    reg_write(microcode_reg(2, 9) + 4, 32'h0000_5678, 4'h2);
    reg_check(microcode_reg(2, 9), 32'h2222_2222, 32'hFFFF_FFFF, "microcode write ignores strobes");
    reg_check(microcode_reg(2, 9) + 4, 32'h0000_5678, 32'hFFFF_FFFF, "microcode high half ignores strobes");

    // microcode of a running engine is refused, and a refused write leaves the staging register alone
    m.delete();
    m.push_back(i_signal(8'hA5));
    m.push_back(i_wait(C_NEVER));
    load_program(0, m, 0, 1);
    for (int e = 0; e < ENGINES; e++)
      reg_write(engine_reg(e, R_LINE), 32'h0);
    set_run(8'h01);
    value = $urandom;
    reg_write(microcode_reg(1, 20), value);
    expect_response(microcode_reg(0, 1), 1, RESP_SLVERR);
    expect_response(microcode_reg(0, 1) + 4, 1, RESP_SLVERR);
    expect_response(microcode_reg(0, 0), 0, RESP_SLVERR);
    expect_response(microcode_reg(0, 0) + 4, 0, RESP_SLVERR);
    reg_write(microcode_reg(1, 20) + 4, 32'h0000_9ABC);
    reg_check(microcode_reg(1, 20), value, 32'hFFFF_FFFF, "staging after a refused microcode write");

    // W1C
    tick(10);
    reg_check(engine_reg(0, R_EVENT), 32'hA5, 32'hFFFF_FFFF, "EVENT after SIGNAL");
    reg_write(engine_reg(0, R_EVENT), 32'h0000_0005);
    reg_check(engine_reg(0, R_EVENT), 32'hA0, 32'hFFFF_FFFF, "EVENT after clearing two bits");
    reg_write(engine_reg(0, R_EVENT), 32'h0000_FFFF, 4'h2);
    reg_check(engine_reg(0, R_EVENT), 32'hA0, 32'hFFFF_FFFF, "EVENT after a write outside its byte");
    reg_write(engine_reg(0, R_EVENT), 32'hFFFF_FFFF);
    reg_check(engine_reg(0, R_EVENT), 32'h00, 32'hFFFF_FFFF, "EVENT after clearing every bit");
    reg_check(A_ENGINE_ACTIVE, 32'h1, 32'hFFFF_FFFF, "ENGINE_ACTIVE with engine 0 waiting");
    set_run(8'h00);
    reg_check(microcode_reg(0, 1), m[1][31:0], 32'hFFFF_FFFF, "microcode unchanged by refused writes");
    reg_check(microcode_reg(0, 1) + 4, m[1][47:32], 32'hFFFF_FFFF, "microcode unchanged by refused writes");

    // FRAME_ERRORS is cleared by any write
    desc_queue.push_back('{1'b0, 64'h1, 0});
    desc_queue.push_back('{1'b0, 64'h2, 0});
    wait_desc_idle();
    tick(10);
    reg_check(A_FRAME_ERRORS, 2, 32'hFFFF_FFFF, "FRAME_ERRORS after two stray payload words");
    reg_write(A_FRAME_ERRORS, 32'h0, 4'h1);
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after a write");

    // a write and a read at once: different registers, then the same register
    value = $urandom;
    open_windows(engine_reg(3, R_CRC_INIT), value, 4'hF);
    fork
      axi_write(engine_reg(3, R_CRC_INIT), value, 4'hF, resp, ok, 0, 0, 0, -1);
      axi_read(engine_reg(2, R_CRC_INIT), read_data, read_resp, read_ok, 0, -1);
    join
    apply_write(engine_reg(3, R_CRC_INIT), value, 4'hF);
    if (!ok || resp !== RESP_OKAY || !read_ok || read_resp !== RESP_OKAY ||
        read_data !== expected_value(engine_reg(2, R_CRC_INIT)))
      fail("simultaneous write and read of two registers");
    for (int phase = 0; phase < 2; phase++) begin
      data = expected_value(engine_reg(3, R_CRC_XOR));
      value = $urandom;
      open_windows(engine_reg(3, R_CRC_XOR), value, 4'hF);
      fork
        axi_write(engine_reg(3, R_CRC_XOR), value, 4'hF, resp, ok, 0, 0, phase, -1);
        axi_read(engine_reg(3, R_CRC_XOR), read_data, read_resp, read_ok, phase, -1);
      join
      apply_write(engine_reg(3, R_CRC_XOR), value, 4'hF);
      if (!ok || resp !== RESP_OKAY || !read_ok || read_resp !== RESP_OKAY || (read_data !== value && read_data !== data))
        fail($sformatf("simultaneous write and read of one register: read %08h, old %08h, new %08h", read_data, data, value));
      reg_check(engine_reg(3, R_CRC_XOR), value, 32'hFFFF_FFFF, "after the simultaneous write");
    end

    // a second write offered while the first one's response is held
    b_before = b_count;
    align_axi(1);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = engine_reg(1, R_CRC_POLY);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1357_9BDF;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 200) begin
      @(negedge clk_core);
      waited++;
      if (aw_count != 0 && s_axi_awvalid && last_aw_cycle == cycle - 1)
        s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && last_w_cycle == cycle - 1)
        s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    tick(6);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = engine_reg(1, R_CRC_POLY);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h2468_ACE0;
    tick(12);
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || b_count < b_before + 2) && waited < 400) begin
      @(negedge clk_core);
      waited++;
      if (s_axi_awvalid && last_aw_cycle == cycle - 1)
        s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && last_w_cycle == cycle - 1)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    if (b_count != b_before + 2)
      fail($sformatf("%0d B responses for two writes", b_count - b_before));
    apply_write(engine_reg(1, R_CRC_POLY), 32'h2468_ACE0, 4'hF);
    reg_check(engine_reg(1, R_CRC_POLY), 32'h2468_ACE0, 32'hFFFF_FFFF, "after two writes with a held response");

    // test mode passes both reset pins straight through: with the pins high the port works as
    // in functional operation, and the core reset pin holds the descriptor port in the same cycle
    test_mode = 1'b1;
    tick(4);
    value = $urandom;
    reg_write(engine_reg(2, R_RX_MASK), value);
    reg_check(engine_reg(2, R_RX_MASK), value, 32'hFFFF_FFFF, "RX_MASK written in test mode");
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    core_reset_pulse(4);
    wait_core_released(2);
    reg_check(engine_reg(2, R_RX_MASK), 0, 32'hFFFF_FFFF, "RX_MASK after a core reset in test mode");
    reg_check(A_ENGINE_RUN, 0, 32'hFFFF_FFFF, "ENGINE_RUN after a core reset in test mode");
    test_mode = 1'b0;
    tick(4);
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after test mode");
  endtask

  // one access and one reset, the pin falling a given number of cycles after the access starts
  task automatic bridge_reset_case(int kind, bit write, int offset);
    bit [15:0] address;
    bit [31:0] old_value;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    bit core_hit;
    int core_epoch_start;

    address = engine_reg(2, R_RX_RESIDUE);
    old_value = expected_value(address);
    value = $urandom;
    core_epoch_start = core_epoch;
    axi_started = -1;
    fork
      begin
        if (write)
          axi_write(address, value, 4'hF, resp, ok, 0, 0, offset % 2, -1);
        else
          axi_read(address, data, resp, ok, offset % 2, -1);
      end
      begin
        while (axi_started < 0)
          @(negedge clk_core);
        repeat (offset) @(negedge clk_core);
        if (kind != 1)
          rst_core_n = 1'b0;
        if (kind != 0)
          rst_axi_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(negedge clk_core);
        rst_axi_n = 1'b1;
      end
    join
    wait_core_released(2);
    wait_axi_released(2);
    core_hit = (core_epoch != core_epoch_start);

    if (!ok && kind == 0)
      fail($sformatf("core reset %0d cycles into an access dropped its response", offset));
    if (ok && resp != RESP_OKAY && !(core_hit && resp == RESP_SLVERR))
      fail($sformatf("reset kind %0d at %0d: response %0d", kind, offset, resp));
    if (ok && !write && resp == RESP_OKAY && data !== old_value)
      fail($sformatf("reset kind %0d at %0d: read %08h, expected %08h", kind, offset, data, old_value));
    if (ok && !write && resp != RESP_OKAY && data !== 32'h0)
      fail($sformatf("reset kind %0d at %0d: refused read returned %08h", kind, offset, data));

    // a core reset clears the register whatever became of the write
    reg_read(address, data);
    if (core_hit) begin
      if (data !== 32'h0)
        fail($sformatf("reset kind %0d at %0d: register %08h after the core reset", kind, offset, data));
    end else if (write && ok) begin
      if (data !== value)
        fail($sformatf("reset kind %0d at %0d: register %08h after an answered write of %08h", kind, offset, data, value));
    end else if (data !== old_value && !(write && data === value))
      fail($sformatf("reset kind %0d at %0d: register %08h, neither old nor new", kind, offset, data));
    engine_regs[2][R_RX_RESIDUE / 4] = data;
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset");
  endtask

  // a write whose address or data is taken before a core reset, and the other half after it
  task automatic split_write_case(int order);
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    longint handshakes;

    address = engine_reg(2, R_RX_RESIDUE);
    value = $urandom | 32'h1;
    handshakes = (order == 1) ? aw_count : w_count;
    fork
      axi_write(address, value, 4'hF, resp, ok, order, 40, 0, -1);
      begin
        while (((order == 1) ? aw_count : w_count) == handshakes)
          tick();
        core_reset_pulse(4);
      end
    join
    wait_core_released(2);
    if (!ok || resp !== RESP_SLVERR)
      fail($sformatf("write split by a core reset (order %0d): ok %0d response %0d, expected SLVERR", order, ok, resp));
    reg_read(address, data);
    if (data !== 32'h0)
      fail($sformatf("write split by a core reset (order %0d) reached the register: %08h", order, data));
    engine_regs[2][R_RX_RESIDUE / 4] = data;
  endtask

  task automatic test_reset_bridge();
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    frame_t f;

    power_on();
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 14; offset++)
          bridge_reset_case(kind, write[0], offset);
    split_write_case(1);
    split_write_case(2);

    // accesses offered in the first cycle after each pin rises
    for (int kind = 0; kind < 3; kind++) begin
      value = $urandom;
      @(negedge clk_core);
      if (kind != 1)
        rst_core_n = 1'b0;
      if (kind != 0)
        rst_axi_n = 1'b0;
      repeat (8) @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
      f = make_frame(0, 1);
      if (kind != 1)
        send_frame(f);
      open_windows(engine_reg(1, R_CRC_POLY), value, 4'hF);
      axi_write(engine_reg(1, R_CRC_POLY), value, 4'hF, resp, ok, 0, 0, 2, -1);
      if (!ok || resp !== RESP_OKAY)
        fail($sformatf("write offered right after reset kind %0d: ok %0d response %0d", kind, ok, resp));
      apply_write(engine_reg(1, R_CRC_POLY), value, 4'hF);
      axi_read(engine_reg(1, R_CRC_POLY), data, resp, ok, 2, -1);
      if (!ok || resp !== RESP_OKAY || data !== value)
        fail($sformatf("read after reset kind %0d: %08h response %0d", kind, data, resp));
      wait_desc_idle();
      tick(10);
      check_queue(0, "after a frame offered right after reset");
      reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after a frame offered right after reset");
    end
    tick(10);
    if (desc_room !== {ENGINES{1'b1}} && desc_room !== {{ENGINES-1{1'b1}}, 1'b0} )
      fail($sformatf("desc_room %b", desc_room));
  endtask

  // frame sender used by several runs; the tag field carries a mark per frame
  function automatic void simple_program(ref bit [47:0] m[$], input bit [7:0] idle = 8'h00);
    m.delete();
    m.push_back(i_drive(8'hFF, idle));
    m.push_back(i_frame());
    m.push_back(i_crc_init());
    m.push_back(i_field(16, 0, SRC_TAG, 1));
    m.push_back(i_field(32, 0, SRC_VALUE, 1));
    m.push_back(i_payload(1));
    m.push_back(i_crc());
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_nop());
  endfunction

  task automatic start_simple(int e, int width, int mark_base);
    bit [47:0] m[$];
    simple_program(m);
    set_line(e, CODE_NRZ, width);
    set_crc(e, 32'h1021, 16, 32'hFFFF, 32'h0);
    load_program(e, m, 0, 0);
    engines[e].marks_at[3] = mark_base;
  endtask

  function automatic int frames_marked(int e);
    return engines[e].mark_runs.exists(3) ? engines[e].mark_runs[3] : 0;
  endfunction

  task automatic check_payload_words(int e, int count, string what);
    int p;
    int checked;
    checked = 0;
    for (int w = 0; w < RING_WORDS && checked < count; w++) begin
      p = e * ENGINE_WORDS + w;
      if (!port.written.exists(p))
        continue;
      reg_check(payload_reg(p), port.memory[p][31:0], 32'hFFFF_FFFF, {what, " payload low"});
      reg_check(payload_reg(p) + 4, port.memory[p][63:32], 32'hFFFF_FFFF, {what, " payload high"});
      checked++;
    end
    if (checked == 0)
      fail({what, ": no payload word to read back"});
  endtask

  // capture program: CAPTURE stops a few cycles after a body of a given number of lane cycles
  task automatic capture_engine(int e, int width, int body_cycles, int mark);
    bit [47:0] m[$];
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_capture(1));
    m.push_back(i_field(8, 32'hA5));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_count(body_cycles / 2));
    m.push_back(i_loop(8'd6));
    m.push_back(i_nop());
    m.push_back(i_capture(0));
    m.push_back(i_signal(8'h01));
    m.push_back(i_halt());
    engines[e].arm_outcomes = '{OUT_MATCH};
    engines[e].marks_at[3] = mark;
    set_line(e, CODE_NRZ, width);
    reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
    reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
    load_program(e, m, 0, 0);
  endtask

  // presents the pattern and body, then checks CAPTURE_PTR and the capture ring
  task automatic capture_replies(int e, int width, bit [63:0] words[$], int body_bits, int mark);
    bit bits[$];
    bit [63:0] packed_word;
    longint last;
    int count;
    bit [31:0] value;
    for (int j = 0; j < body_bits; j++)
      bits.push_back(words[j / 64][63 - j % 64]);
    wait_mark(mark << 8, 2000, "capture marker");
    last = mark_seen(mark << 8) + 20 + 32 / width;
    if (last < cycle + 4 + 32 / width)
      last = cycle + 4 + 32 / width;
    present_pattern(e, width, MATCH_PATTERN, last);
    present_stream(e, width, bits, last + 1);
    wait_event(e, 8'h01, 400, "capture done", value);
    count = (body_bits + 63) / 64;
    if (body_bits % 64 == 0)
      count++;
    capture_count[e] = count;
    reg_check(engine_reg(e, R_CAPTURE_PTR), count, 32'hFFFF_FFFF, "CAPTURE_PTR");
    for (int j = 0; j < count; j++) begin
      packed_word = 64'h0;
      for (int b = 0; b < 64; b++)
        if (64 * j + b < body_bits)
          packed_word[63 - b] = bits[64 * j + b];
      capture_shadow[e * ENGINE_WORDS + RING_WORDS + j] = packed_word;
      reg_check(payload_reg(e * ENGINE_WORDS + RING_WORDS + j), packed_word[31:0], 32'hFFFF_FFFF,
                $sformatf("capture word %0d low", j));
      reg_check(payload_reg(e * ENGINE_WORDS + RING_WORDS + j) + 4, packed_word[63:32], 32'hFFFF_FFFF,
                $sformatf("capture word %0d high", j));
    end
  endtask

  task automatic test_retry();
    bit [47:0] m[$];
    bit [63:0] body_a[$];
    bit [63:0] body_b[$];
    bit [31:0] value;
    longint transfers;
    frame_t f;

    power_on();
    map_identity();

    // retry on NAK: every frame is refused once and sent again from the ring
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    m.push_back(i_crc_init());
    m.push_back(i_field(8, 32'h7E, SRC_OPERAND, 0, 1));
    m.push_back(i_field(16, 0, SRC_TAG, 1));
    m.push_back(i_payload(1));
    m.push_back(i_crc());
    m.push_back(i_arm(1, 24, 0));
    m.push_back(i_wait(C_RESPONSE));
    m.push_back(i_jump(C_NAK, 8'd2));
    m.push_back(i_nop());
    m.push_back(i_jump(C_ACK, 8'd1));
    m.push_back(i_nop());
    m.push_back(i_halt());
    set_line(0, CODE_NRZ, 2);
    set_crc(0, 32'h07, 8, 32'h0, 32'h0);
    ack_lane_of[0] = 1;
    ack_level_of[0] = 1'b1;
    reg_write(engine_reg(0, R_RX_CFG), 32'h0000_0009);
    reg_level_mid(0);
    load_program(0, m, 0, 0);
    engines[0].outcome_by_rule = 1'b1;
    engines[0].nak_period = 1;
    device_follow[0] = 1'b1;

    // time-out, then release of the frame
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    m.push_back(i_field(16, 0, SRC_TAG));
    m.push_back(i_payload());
    m.push_back(i_arm(0, 0, 40));
    m.push_back(i_wait(C_RESPONSE));
    m.push_back(i_jump(C_TIMEOUT, 8'd9));
    m.push_back(i_nop());
    m.push_back(i_halt());
    m.push_back(i_signal(8'h02));
    m.push_back(i_release());
    m.push_back(i_signal(8'h04));
    m.push_back(i_wait(C_NEVER));
    set_line(1, CODE_NRZI, 2);
    reg_write(engine_reg(1, R_RX_PATTERN), MATCH_PATTERN);
    reg_write(engine_reg(1, R_RX_MASK), 32'hFFFF_FFFF);
    load_program(1, m, 0, 0);
    engines[1].arm_outcomes = '{OUT_TIMEOUT};

    // capture on eight lanes and on one lane
    for (int i = 0; i < 3; i++)
      body_a.push_back({$urandom, $urandom});
    for (int i = 0; i < 2; i++)
      body_b.push_back({$urandom, $urandom});
    capture_engine(2, 8, 3 * 64 / 8, 2);
    capture_engine(3, 1, 96, 3);

    set_run(8'h0F);
    for (int i = 0; i < 3; i++)
      send_frame(make_frame(0, 1 + i));
    send_frame(make_frame(1, 3));
    transfers = desc_transfers;
    frame_words_min = 48;
    frame_words_max = 64;

    wait_event(1, 8'h04, 400, "time-out path", value);
    reg_check(engine_reg(1, R_QUEUE), QUEUE_EMPTY, 32'h00FF_00FF, "QUEUE after RELEASE on time-out");

    // captures while payload words for engine 1 keep the banks busy
    generate_mask[1] = 1'b1;
    desc_generate = 1'b1;
    fork
      capture_replies(2, 8, body_a, 3 * 64, 2);
      capture_replies(3, 1, body_b, 96, 3);
    join
    desc_generate = 1'b0;
    generate_mask[1] = 1'b0;
    reg_check(engine_reg(1, R_EVENT), 32'h06, 32'hFFFF_FFFF, "EVENT of the time-out path");
    reg_check(engine_reg(1, R_STATUS), 32'h0000_8000, 32'h0001_F000, "flags after the time-out");
    send_frame(make_frame(1, 2));

    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "retry");
    tick(20);
    check_status(2, "after capture");
    check_status(3, "after capture");
    check_queue(1, "with a frame waiting behind WAIT NEVER");
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after the retry run");
    check_payload_words(0, 6, "retry ring");
    if (engines[0].taken != 3)
      fail($sformatf("engine 0 took %0d frames, expected 3", engines[0].taken));
    monitor_phase();
  endtask

  // one engine's eight reply lanes as the reply map routes them, a group per cycle, lane 0 first
  function automatic void present_mapped(int e, bit [31:0] pattern, longint last);
    for (int j = 0; j < 32; j++)
      present(last - 3 + j / 8, reply_map[8 * e + j % 8], pattern[31 - j] ? LEVEL_1 : LEVEL_0);
    for (int i = 0; i < 8; i++)
      present(last + 1, reply_map[8 * e + i], LEVEL_0);
  endfunction

  localparam bit [31:0] FLAG_ERROR = 32'h0000_4000;
  localparam bit [31:0] FLAG_TIMEOUT = 32'h0000_8000;
  localparam bit [31:0] FLAG_MATCH = 32'h0001_0000;
  localparam int WINDOW_SAMPLES = 40;

  // holds the flags for a few hundred cycles, so that a read sees them before the next ARM
  function automatic void pause_program(ref bit [47:0] m[$], input bit [7:0] start);
    m.push_back(i_count(100));
    m.push_back(i_loop(8'(start + m.size())));
    m.push_back(i_nop());
  endfunction

  task automatic check_flags(int e, bit [31:0] expected, string what);
    reg_check(engine_reg(e, R_STATUS), expected, STATUS_FLAGS, $sformatf("flags of engine %0d %s", e, what));
  endtask

  // a single invalid sample on one engine lane
  task automatic present_invalid(int e, int lane);
    present(cycle + 4, reply_map[8 * e + lane], LEVEL_MID);
    present(cycle + 5, reply_map[8 * e + lane], LEVEL_0);
  endtask

  // match windows through a reversed reply map; the ARM executes four cycles before its marker
  task automatic monitor_windows(int e, bit [31:0] pattern, longint from);
    bit [31:0] value;
    longint marker;
    int lane;
    lane = (3 * e + 1) % 8;

    wait_activity(e, from, 400, "first window marker", marker);
    present_mapped(e, pattern, marker + 20);
    wait_event(e, 8'h04, 60, "MATCH through the reply map", value);
    check_flags(e, FLAG_MATCH, "after a match with valid levels");
    present_invalid(e, lane);
    wait_event(e, 8'h08, 60, "ERROR in the reply body", value);
    check_flags(e, FLAG_MATCH | FLAG_ERROR, "after an invalid level in the body");

    // the match in the last sample of the window wins over the time-out
    wait_activity(e, marker, 400, "second window marker", marker);
    present_mapped(e, pattern, marker - 4 - 1 + WINDOW_SAMPLES - 1);
    wait_event(e, 8'h10, 60, "match in the last sample", value);
    check_flags(e, FLAG_MATCH, "after a match in sample T - 1");

    // one sample later the window has closed
    wait_activity(e, marker, 400, "third window marker", marker);
    present_mapped(e, pattern, marker - 4 - 1 + WINDOW_SAMPLES);
    wait_event(e, 8'h20, 60, "time-out before a late match", value);
    tick(8);
    check_flags(e, FLAG_TIMEOUT, "after a match in sample T");
    present_invalid(e, lane);
    wait_event(e, 8'h40, 60, "ERROR after the time-out", value);
    check_flags(e, FLAG_TIMEOUT | FLAG_ERROR, "after an invalid level behind the time-out");
  endtask

  task automatic monitor_phase();
    bit [47:0] m[$];
    bit [31:0] value;
    bit [31:0] patterns[ENGINES];
    bit [63:0] body[ENGINES][$];
    longint start;

    set_run(8'h00);
    tick(10);
    for (int e = 0; e < ENGINES; e++) begin
      device_follow[e] = 1'b0;
      engines[e].outcome_by_rule = 1'b0;
      reg_write(engine_reg(e, R_EVENT), 32'hFF);
      set_line(e, CODE_NRZ, 8);
    end
    for (int l = 0; l < LANES; l++)
      reply_level[l] = LEVEL_0;

    // a window left open by a stop
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_signal(8'h01));
    m.push_back(i_wait(C_NEVER));
    for (int e = 0; e < ENGINES; e++) begin
      reg_write(engine_reg(e, R_RX_PATTERN), 32'h8421_1248 << e);
      reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
      engines[e].arm_outcomes = '{OUT_NONE};
      load_program(e, m, 0, 0);
    end
    set_run(8'hFF);
    for (int e = 0; e < ENGINES; e++)
      wait_event(e, 8'h01, 40, "armed", value);
    tick(10);
    for (int e = 0; e < ENGINES; e++)
      check_flags(e, 0, "with a window open and no reply");
    set_run(8'h00);
    tick(10);

    // started again without ARM: invalid levels and the pattern set no flag
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_signal(8'h02));
    m.push_back(i_wait(C_NEVER));
    for (int e = 0; e < ENGINES; e++)
      load_program(e, m, 8'h20, 0);
    for (int l = 0; l < LANES; l++)
      reply_level[l] = LEVEL_MID;
    set_run(8'hFF);
    for (int e = 0; e < ENGINES; e++)
      wait_event(e, 8'h02, 40, "started without ARM", value);
    for (int e = 0; e < ENGINES; e++)
      present_mapped(e, 32'h8421_1248 << e, cycle + 10);
    tick(20);
    for (int e = 0; e < ENGINES; e++)
      check_status(e, "started without ARM");
    set_run(8'h00);
    tick(10);
    for (int l = 0; l < LANES; l++)
      reply_level[l] = LEVEL_0;

    // every engine lane reads another lane, and sees both levels on it
    for (int k = 0; k < ENGINE_LANES; k++)
      reg_write(reply_map_reg(k), LANES - 1 - k);
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_field(8, visible_byte(CODE_NRZ)));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_signal(8'h04));
    m.push_back(i_wait(C_ERROR));
    m.push_back(i_signal(8'h08));
    pause_program(m, 8'h40);
    m.push_back(i_arm(0, 0, WINDOW_SAMPLES));
    m.push_back(i_field(8, visible_byte(CODE_NRZ)));
    m.push_back(i_wait(C_RESPONSE));
    m.push_back(i_signal(8'h10));
    pause_program(m, 8'h40);
    m.push_back(i_arm(0, 0, WINDOW_SAMPLES));
    m.push_back(i_field(8, visible_byte(CODE_NRZ)));
    m.push_back(i_wait(C_TIMEOUT));
    m.push_back(i_signal(8'h20));
    m.push_back(i_wait(C_ERROR));
    m.push_back(i_signal(8'h40));
    m.push_back(i_halt());
    for (int e = 0; e < ENGINES; e++) begin
      patterns[e] = (32'hA55A_3CC3 << (8 * e)) | (32'hA55A_3CC3 >> (32 - 8 * e));
      reg_write(engine_reg(e, R_RX_PATTERN), patterns[e]);
      reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
      reg_write(engine_reg(e, R_EVENT), 32'hFF);
      engines[e].arm_outcomes = '{OUT_MATCH | OUT_ERROR, OUT_MATCH, OUT_TIMEOUT | OUT_ERROR};
      load_program(e, m, 8'h40, 0);
    end
    start = cycle;
    set_run(8'hFF);
    fork
      monitor_windows(0, patterns[0], start);
      monitor_windows(1, patterns[1], start);
      monitor_windows(2, patterns[2], start);
      monitor_windows(3, patterns[3], start);
    join
    wait_lanes_done(8'hFF, 2000, "match windows");
    set_run(8'h00);
    tick(10);

    // capture on engines 0 and 1
    map_identity();
    for (int e = 0; e < 2; e++) begin
      reg_write(engine_reg(e, R_EVENT), 32'hFF);
      for (int i = 0; i < 2; i++)
        body[e].push_back({$urandom, $urandom});
    end
    capture_engine(0, 4, 128 / 4, 40);
    capture_engine(1, 2, 96 / 2, 41);
    set_run(8'h03);
    fork
      capture_replies(0, 4, body[0], 128, 40);
      capture_replies(1, 2, body[1], 96, 41);
    join
    wait_lanes_done(8'h03, 2000, "capture on engines 0 and 1");
    tick(10);
    for (int e = 0; e < 2; e++)
      check_status(e, "after capture");
  endtask

  task automatic test_descriptor();
    frame_t f;
    longint transfers;
    longint start;
    longint offered;
    int mark;
    int waited;

    power_on();
    map_identity();
    for (int e = 0; e < 4; e++)
      start_simple(e, 8, 10 + e);
    set_run(8'h0F);

    // framing errors, and frames around them that must still go out
    desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    send_frame(make_frame(0, 2));
    for (int i = 0; i < 3; i++)
      desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    f = make_frame(0, 5);
    desc_queue.push_back('{1'b1, f.header(), 0});
    desc_queue.push_back('{1'b0, f.payload[0], 0});
    desc_queue.push_back('{1'b0, f.payload[1], 0});
    send_frame(make_frame(0, 3));
    f = make_frame(1, 2);
    desc_queue.push_back('{1'b1, {4'd1, 8'd65, 52'($urandom)}, 0});
    for (int i = 0; i < 3; i++)
      desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    send_frame(f);
    desc_queue.push_back('{1'b1, {4'd8, 8'd2, 52'($urandom)}, 0});
    desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    desc_queue.push_back('{1'b1, {4'd15, 8'd0, 52'($urandom)}, 0});
    f = make_frame(2, 4);
    desc_queue.push_back('{1'b1, f.header(), 0});
    desc_queue.push_back('{1'b0, f.payload[0], 0});
    desc_queue.push_back('{1'b1, {4'd2, 8'd255, 52'($urandom)}, 0});
    desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    send_frame(make_frame(2, 1));
    send_frame(make_frame(3, 64));
    send_frame(make_frame(3, 0));
    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "framing errors");
    tick(10);
    reg_check(A_FRAME_ERRORS, port.frame_errors, 32'hFFFF_FFFF, "FRAME_ERRORS after the framing errors");
    for (int e = 0; e < 4; e++)
      check_payload_words(e, 6, $sformatf("engine %0d ring", e));
    reg_write(A_FRAME_ERRORS, 32'hFFFF_FFFF);
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after clearing");

    // payload words that arrive late: the frame waits for its last word; its first lane cycle is all ones
    f = make_frame(1, 4);
    f.tag[15:8] = 8'hFF;
    mark = (11 << 8) | frames_marked(1);
    desc_queue.push_back('{1'b1, f.header(), 0});
    foreach (f.payload[i])
      desc_queue.push_back('{1'b0, f.payload[i], 100});
    wait_desc_idle();
    wait_mark(mark, 400, "late frame");
    if (mark_seen(mark) <= last_desc_cycle)
      fail($sformatf("frame with late payload sent in cycle %0d, its last word came in cycle %0d",
                     mark_seen(mark), last_desc_cycle));

    // a saturated port: valid held high, room or not
    desc_saturate = 1'b1;
    frame_words_min = 1;
    frame_words_max = 24;
    for (int e = 0; e < 4; e++)
      generate_mask[e] = 1'b1;
    desc_generate = 1'b1;
    start = cycle;
    transfers = desc_transfers;
    offered = 0;
    repeat (1500) begin
      tick();
      offered += desc_valid;
    end
    desc_generate = 1'b0;
    desc_saturate = 1'b0;
    for (int e = 0; e < 4; e++)
      generate_mask[e] = 1'b0;
    note($sformatf("saturated port: %0d words in %0d cycles, valid in %0d", desc_transfers - transfers,
                   cycle - start, offered));
    if (offered < 1400)
      fail("the source did not hold the port saturated");
    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "saturated port");

    // an engine stopped in the middle of a frame, started again, then new frames
    f = make_frame(2, 64);
    mark = (12 << 8) | frames_marked(2);
    send_frame(f);
    wait_mark(mark, 2000, "long frame");
    tick(16);
    set_run(8'h0B);
    tick(10);
    check_queue(2, "after a stop in the middle of a frame");
    set_run(8'h0F);
    send_frame(make_frame(2, 3));
    send_frame(make_frame(2, 5));
    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "frames after a stop");

    // an engine stopped while it waits for its next frame, then new frames
    set_run(8'h07);
    tick(10);
    set_run(8'h0F);
    send_frame(make_frame(3, 7));
    send_frame(make_frame(3, 2));
    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "frames after a stop between frames");

    // core reset in the middle of a frame: the rest is discarded until the next header
    f = make_frame(0, 10);
    transfers = desc_transfers;
    send_frame(f);
    while (desc_transfers < transfers + 5)
      tick();
    core_reset_pulse(4);
    wait_core_released(4);
    wait_desc_idle();
    tick(4);
    reg_check(A_FRAME_ERRORS, port.frame_errors, 32'hFFFF_FFFF, "FRAME_ERRORS after a frame cut by a core reset");
    map_identity(0, 0);
    set_line(0, CODE_NRZ, 8);
    set_crc(0, 32'h1021, 16, 32'hFFFF, 32'h0);
    reg_write(engine_reg(0, R_START), 0);
    set_run(8'h01);
    send_frame(make_frame(0, 6));
    wait_desc_idle();
    wait_lanes_done(8'h01, 4000, "frame after the core reset");
    check_payload_words(0, 6, "ring after the core reset");
  endtask

  function automatic string cycle_list(longint cycles[$]);
    string text;
    text = "";
    foreach (cycles[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    return (cycles.size() == 0) ? "none" : text;
  endfunction

  // dispatch as the interface specification orders it, for zero-word headers and the program of
  // dispatch_order below
  longint dispatch_fills[ENGINES][$];

  function automatic void predict_dispatch(arrival_t arrivals[$], ref int last);
    int stored[ENGINES];
    longint ready_from[ENGINES];
    longint at;
    int left;
    int pick;
    bit issuing;

    for (int e = 0; e < ENGINES; e++) begin
      dispatch_fills[e].delete();
      stored[e] = 0;
      ready_from[e] = 0;
    end
    left = arrivals.size();
    if (left == 0)
      return;
    at = arrivals[0].at + 3;
    issuing = 1'b0;
    while (left > 0) begin
      foreach (arrivals[i])
        if (arrivals[i].at + 3 == at)
          stored[arrivals[i].engine]++;
      if (issuing)
        issuing = 1'b0;
      else begin
        pick = -1;
        for (int n = 1; n <= ENGINES && pick < 0; n++)
          if (stored[(last + n) % ENGINES] > 0 && at >= ready_from[(last + n) % ENGINES])
            pick = (last + n) % ENGINES;
        if (pick >= 0) begin
          stored[pick]--;
          left--;
          dispatch_fills[pick].push_back(at + 6);
          // FRAME executes two cycles after the fill, and the engine is eligible in the cycle after it
          ready_from[pick] = at + 9;
          last = pick;
          issuing = 1'b1;
        end
      end
      at++;
    end
  endfunction

  // Every engine waits for FRAME_READY and marks it with a one-cycle pulse on its lanes, four
  // cycles after the header reaches the head register. Headers of random rounds arrive in
  // consecutive cycles, so engines become eligible while a fetch is being issued. The engines are
  // left running, because a stop cannot tell the model whether the last FRAME was reached.
  task automatic dispatch_order(int rounds);
    bit [47:0] m[$];
    arrival_t arrivals[$];
    longint from;
    longint shown[$];
    longint expected[$];
    longint last_fill;
    int last;
    int headers;

    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_field(8, 32'hFF));
    m.push_back(i_frame());
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_nop());
    for (int e = 0; e < ENGINES; e++) begin
      set_line(e, CODE_NRZ, 8);
      load_program(e, m, 0, 0);
    end
    set_run(8'hFF);
    tick(20);

    // a core reset leaves engine 0 as the last pick
    last = 0;
    for (int round = 0; round < rounds; round++) begin
      from = cycle;
      header_arrivals.delete();
      record_arrivals = 1'b1;
      if (round == 0) begin
        send_frame(make_frame(ENGINES - 1, 0));
        send_frame(make_frame(1, 0));
        send_frame(make_frame(2, 0));
      end else begin
        headers = 2 + $urandom_range(2 * ENGINES);
        for (int i = 0; i < headers; i++)
          send_frame(make_frame($urandom_range(ENGINES - 1), 0), ($urandom_range(3) == 0) ? $urandom_range(1, 2) : 0);
      end
      wait_desc_idle();
      record_arrivals = 1'b0;
      arrivals = header_arrivals;
      predict_dispatch(arrivals, last);
      last_fill = 0;
      for (int e = 0; e < ENGINES; e++)
        foreach (dispatch_fills[e][i])
          if (dispatch_fills[e][i] > last_fill)
            last_fill = dispatch_fills[e][i];
      wait_cycle(last_fill + 12);
      for (int e = 0; e < ENGINES; e++) begin
        shown.delete();
        expected.delete();
        foreach (activity[e][i])
          if (activity[e][i] > from)
            shown.push_back(activity[e][i]);
        foreach (dispatch_fills[e][i])
          expected.push_back(dispatch_fills[e][i] + 4);
        if (shown != expected)
          fail($sformatf("dispatch round %0d: engine %0d marked its headers in cycles %s, the dispatch order gives %s",
                         round, e, cycle_list(shown), cycle_list(expected)));
      end
      if (round == 0)
        note($sformatf("dispatch after reset: headers for engines %0d, 1, 2 arrive in cycles %0d to %0d and fill the head registers in cycles %0d, %0d, %0d",
                       ENGINES - 1, arrivals[0].at, arrivals[arrivals.size() - 1].at, dispatch_fills[ENGINES - 1][0],
                       dispatch_fills[1][0], dispatch_fills[2][0]));
    end
    wait_lanes_done(8'hFF, 2000, "dispatch order");
  endtask

  // headers queued in every region, taken as fast as each engine can
  // The loop tries a FRAME every four cycles, and each FRAME's tag shows on the lanes in one cycle.
  // FRAME_READY may read false for 6 + 2 * (ENGINES - 1) cycles after a take, so two tags are at
  // most one cycle more than that apart.
  task automatic test_dispatch();
    bit [47:0] m[$];
    frame_t f;
    longint start;
    longint shown[$];
    int headers;
    int bound;
    int gap;
    int widest;
    longint after;

    headers = 12;
    bound = 1 + 6 + 2 * (ENGINES - 1);
    power_on();
    map_identity();
    dispatch_order(40);
    core_reset_pulse(4);
    wait_core_released(2);
    map_identity();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    m.push_back(i_field(8, 0, SRC_TAG));
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_nop());
    for (int e = 0; e < ENGINES; e++) begin
      set_line(e, CODE_NRZ, 8);
      load_program(e, m, 0, 0);
      for (int i = 0; i < headers; i++) begin
        f = make_frame(e, 0);
        f.tag[7] = 1'b1;
        send_frame(f);
      end
    end
    wait_desc_idle();
    tick(20);
    start = cycle;
    set_run(8'hFF);
    wait_lanes_done(8'hFF, 4000, "dispatch");
    for (int e = 0; e < ENGINES; e++) begin
      shown.delete();
      foreach (activity[e][i])
        if (activity[e][i] > start)
          shown.push_back(activity[e][i]);
      if (shown.size() != headers) begin
        fail($sformatf("engine %0d showed %0d of its %0d frames", e, shown.size(), headers));
        continue;
      end
      widest = 0;
      for (int i = 1; i < headers; i++) begin
        gap = int'(shown[i] - shown[i - 1]);
        if (gap > widest) begin
          widest = gap;
          after = shown[i - 1];
        end
      end
      note($sformatf("engine %0d: frames at most %0d cycles apart", e, widest));
      if (widest > bound)
        fail($sformatf("engine %0d: tags in cycles %0d and %0d, so FRAME_READY read false for %0d cycles after a take with headers queued; the bound is %0d",
                       e, after, after + widest, widest - 1, bound - 1));
    end
  endtask

  task automatic poll_queue_empty(int e, int limit);
    bit [31:0] value;
    int waited;
    waited = 0;
    do begin
      reg_read(engine_reg(e, R_QUEUE), value);
      tick(20);
      waited += 20;
    end while (value[7:0] != 0 && waited < limit);
    if (value[7:0] != 0)
      fail($sformatf("engine %0d still holds %0d headers", e, value[7:0]));
  endtask

  function automatic void present_pattern_at(int first_lane, int width, bit [31:0] pattern, longint last);
    int count;
    count = 32 / width;
    for (int j = 0; j < 32; j++)
      present(last - count + 1 + j / width, first_lane + j % width, pattern[31 - j] ? LEVEL_1 : LEVEL_0);
    for (int i = 0; i < width; i++)
      present(last + 1, first_lane + i, LEVEL_0);
  endfunction

  task automatic test_collisions();
    bit [47:0] m[$];
    bit [47:0] kept[$];
    bit [31:0] value;
    bit [31:0] pattern_old;
    bit [31:0] pattern_new;
    longint old_end;
    longint new_end;
    longint shown;
    int queued;
    int fell_at;
    int p;

    power_on();

    // engine 0 on its own lanes, engine 1 also reversed on lanes 26 to 31, engine 2 on two sets of lanes,
    // engine lane 3 on eight lanes, one lane beyond the engine lanes and one disabled
    for (int k = 0; k < 24; k++)
      map_lane(k, k);
    for (int l = 26; l < 32; l++)
      map_lane(l, 8 + (31 - l));
    for (int l = 32; l < 40; l++)
      map_lane(l, 3);
    map_lane(24, 100);
    map_lane(25, 5, 0);
    for (int k = 16; k < 24; k++)
      map_lane(24 + k, k);
    for (int k = 24; k < 32; k++)
      map_lane(32 + k, k);
    for (int k = 0; k < ENGINE_LANES; k++)
      reg_write(reply_map_reg(k), (k >= 16 && k < 24) ? 24 + k : k);
    for (int e = 0; e < ENGINES; e++)
      reg_write(engine_reg(e, R_VERNIER), $urandom);

    // engines 0 and 1 stream with acknowledges; engine 3 stays stopped while its region fills
    frame_words_min = 40;
    frame_words_max = 64;
    start_workload_engines(2, 60);
    start_simple(3, 8, 30);
    generate_mask[3] = 1'b1;
    desc_generate = 1'b1;

    // engine 2 waits for a pattern that is changed while it runs
    pattern_old = 32'hC0DE_1234;
    pattern_new = 32'h9A5F_0E71;
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_field(8, 32'hA5));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_field(8, 32'hC3));
    m.push_back(i_halt());
    engines[2].arm_outcomes = '{OUT_MATCH};
    set_line(2, CODE_NRZ, 1);
    reg_write(engine_reg(2, R_RX_PATTERN), pattern_old);
    reg_write(engine_reg(2, R_RX_MASK), 32'hFFFF_FFFF);
    load_program(2, m, 0, 0);
    kept = m;

    set_run(8'h07);
    wait_activity(2, cycle, 2000, "engine 2 marker", shown);
    tick(20);
    reg_write(engine_reg(2, R_RX_PATTERN), pattern_new);
    old_end = cycle + 40;
    new_end = old_end + 60;
    present_pattern_at(40, 1, pattern_old, old_end);
    present_pattern_at(40, 1, pattern_new, new_end);
    wait_activity(2, old_end, 200, "engine 2 after the new pattern", shown);
    if (shown != new_end + 7)
      fail($sformatf("engine 2 answered in cycle %0d, the new pattern ended in cycle %0d", shown, new_end));

    // microcode and configuration of running engines
    expect_response(microcode_reg(0, 2), 1, RESP_SLVERR);
    expect_response(microcode_reg(0, 2) + 4, 1, RESP_SLVERR);
    expect_response(microcode_reg(1, 0), 0, RESP_SLVERR);
    reg_write(engine_reg(0, R_VERNIER), $urandom);
    reg_write(engine_reg(1, R_VERNIER), $urandom, 4'h2);

    // the payload window shares the banks with the engines' reads and the port's writes
    tick(1500);
    for (int n = 0; n < 8; n++) begin
      p = 3 * ENGINE_WORDS + n * 7;
      if (port.written.exists(p)) begin
        reg_check(payload_reg(p), port.memory[p][31:0], 32'hFFFF_FFFF, "payload window under traffic");
        reg_check(payload_reg(p) + 4, port.memory[p][63:32], 32'hFFFF_FFFF, "payload window under traffic");
      end
    end

    // the stopped engine's region is full; the others went on
    desc_generate = 1'b0;
    generate_mask[3] = 1'b0;
    wait_desc_idle();
    tick(20);
    if (desc_room[3] !== 1'b0)
      fail($sformatf("desc_room[3] is 1 with %0d free words", engines[3].queue_free_words()));
    check_queue(3, "of the stopped engine");
    if (engines[0].taken < 3 || engines[1].taken < 3)
      fail("the running engines did not go on while engine 3's region was full");

    // region entries: headers without payload until the region is full, one more is held
    reg_check(A_ENGINE_ACTIVE, 32'h3, 32'h0000_000F, "ENGINE_ACTIVE with engine 2 halted");
    queued = 0;
    fell_at = -1;
    while (fell_at < 0 && queued < REGION_ENTRIES + 8) begin
      send_frame(make_frame(2, 0));
      wait_desc_idle();
      queued++;
      tick(12);
      if (desc_room[2] === 1'b0)
        fell_at = queued;
    end
    note($sformatf("desc_room[2] fell after %0d headers", fell_at));
    if (fell_at != REGION_ENTRIES && fell_at != REGION_ENTRIES + 1)
      fail($sformatf("desc_room[2] fell after %0d headers, the region holds %0d", fell_at, REGION_ENTRIES));
    // the first extra header may wait in the port's input register, the second must be held
    send_frame(make_frame(2, 0));
    send_frame(make_frame(2, 0));
    tick(60);
    if (desc_queue.size() == 0)
      fail("two headers for a full region were both taken");

    // stopping engine 2 and giving it a draining program lets the held headers in
    set_run(8'h03);
    tick(10);
    m.delete();
    m.push_back(i_frame());
    m.push_back(i_jump(C_ALWAYS, 8'd0));
    m.push_back(i_nop());
    load_program(2, m, 0, 0);
    set_run(8'h07);
    wait_desc_idle();
    poll_queue_empty(2, 4000);
    check_queue(2, "after draining");

    // the stopped engine takes its frames once started; the refused writes left engine 0's program alone
    set_run(8'h0F);
    tick(200);
    set_run(8'h0E);
    tick(10);
    stream_program(kept, 60);
    reg_check(microcode_reg(0, 2), kept[2][31:0], 32'hFFFF_FFFF, "microcode after refused writes");
    reg_check(microcode_reg(0, 2) + 4, kept[2][47:32], 32'hFFFF_FFFF, "microcode after refused writes");
    wait_lanes_done(8'h0E, 20000, "collisions");
  endtask

  // AXI traffic that a reset may cut: every answer it gets must still be right
  bit background_on;

  task automatic background_axi();
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    while (background_on) begin
      axi_read(A_ID, data, resp, ok, -1, 0);
      if (ok && !(resp == RESP_OKAY && data == ID_VALUE) && !(resp == RESP_SLVERR && data == 0))
        fail($sformatf("ID read under resets: %08h response %0d", data, resp));
      axi_write(engine_reg(3, R_RX_RESIDUE), $urandom, 4'hF, resp, ok, $urandom_range(2), 1, -1, 0);
      if (ok && resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("write under resets: response %0d", resp));
    end
    reg_read(engine_reg(3, R_RX_RESIDUE), data);
    engine_regs[3][R_RX_RESIDUE / 4] = data;
  endtask

  task automatic axi_random_activity(int count);
    repeat (count) begin
      @(negedge clk_core);
      s_axi_awvalid = 1'($urandom);
      s_axi_awaddr = 16'hC000 | 16'($urandom);
      s_axi_wvalid = 1'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_araddr = 16'hC000 | 16'($urandom);
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
  endtask

  task automatic restart_traffic(int count);
    map_identity(0, count - 1);
    start_workload_engines(count, 20);
    desc_generate = 1'b1;
    set_run(8'((1 << count) - 1));
  endtask

  task automatic test_reset_traffic();
    int count;
    bit [47:0] m[$];
    int p;
    bit [63:0] kept_words[int];

    power_on();
    count = ENGINES;
    frame_words_min = 4;
    frame_words_max = 16;
    restart_traffic(count);
    tick(600);
    note("AXI reset in mid-traffic");

    // AXI reset alone in mid-traffic: the engines and the port go on
    background_on = 1'b1;
    fork
      background_axi();
      begin
        tick(37);
        axi_reset_pulse(4);
        wait_axi_released(2);
        tick(150);
        background_on = 1'b0;
      end
    join
    for (int e = 0; e < count; e++) begin
      reg_check(engine_reg(e, R_LINE), engine_regs[e][R_LINE / 4], 32'hFFFF_FFFF, "LINE after the AXI reset");
      reg_check(engine_reg(e, R_CRC_POLY), engine_regs[e][R_CRC_POLY / 4], 32'hFFFF_FFFF, "CRC_POLY after the AXI reset");
    end
    reg_check(A_ENGINE_RUN, (1 << count) - 1, 32'hFFFF_FFFF, "ENGINE_RUN after the AXI reset");

    note("core reset in mid-traffic");

    // core reset alone in the middle of a frame on the port, with AXI traffic
    frame_words_min = 12;
    while (!(desc_offering && !desc_first && desc_queue.size() > 3))
      tick();
    desc_generate = 1'b0;
    for (int w = 0; w < 8; w++)
      if (port.written.exists(w))
        kept_words[w] = port.memory[w];
    background_on = 1'b1;
    fork
      background_axi();
      begin
        core_reset_pulse(4);
        wait_core_released(2);
        tick(60);
        background_on = 1'b0;
      end
    join
    wait_desc_idle();
    tick(4);
    reg_check(A_FRAME_ERRORS, port.frame_errors, 32'hFFFF_FFFF, "FRAME_ERRORS after the cut frame");
    stream_program(m, 20);
    foreach (m[i])
      reg_check(microcode_reg(0, i), m[i][31:0], 32'hFFFF_FFFF, "microcode kept through the core reset");
    foreach (kept_words[w]) begin
      reg_check(payload_reg(w), kept_words[w][31:0], 32'hFFFF_FFFF, "payload kept through the core reset");
      reg_check(payload_reg(w) + 4, kept_words[w][63:32], 32'hFFFF_FFFF, "payload kept through the core reset");
    end
    check_reset_values("after a core reset in mid-traffic");

    note("both resets in mid-traffic");

    // both resets together at their minimum lengths
    restart_traffic(count);
    tick(500);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    rst_axi_n = 1'b1;
    desc_generate = 1'b0;
    wait_core_released(2);
    wait_axi_released(2);
    wait_desc_idle();
    tick(4);
    reg_check(A_ENGINE_RUN, 0, 32'hFFFF_FFFF, "ENGINE_RUN after both resets");

    note("both resets after random activity");

    // random activity on every input, then both resets
    restart_traffic(count);
    tick(300);
    desc_generate = 1'b0;
    desc_hold_limit = 100000;
    desc_random = 1'b1;
    reply_random = 1'b1;
    axi_random_activity(60);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    axi_random_activity(3);
    desc_random = 1'b0;
    desc_valid = 1'b0;
    reply_random = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    desc_queue.delete();
    desc_offering = 1'b0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_core_released(2);
    wait_axi_released(4);
    desc_hold_limit = 8;
    check_controls_known("after resets from random activity");
    if (desc_room !== {ENGINES{1'b1}} || desc_ready !== 1'b1)
      fail($sformatf("port after resets from random activity: desc_room %b desc_ready %b", desc_room, desc_ready));
    check_reset_values("after resets from random activity");
    restart_traffic(count);
    tick(600);
    desc_generate = 1'b0;
    wait_desc_idle();
    wait_lanes_done(8'((1 << count) - 1), 20000, "traffic after the resets");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "turnaround": test_turnaround();
      "lines": test_lines();
      "sequencer": test_sequencer();
      "axi": test_axi();
      "retry": test_retry();
      "descriptor": test_descriptor();
      "collisions": test_collisions();
      "reset_traffic": test_reset_traffic();
      "reset_bridge": test_reset_bridge();
      "dispatch": test_dispatch();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask
