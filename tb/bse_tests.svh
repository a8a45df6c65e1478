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

  // an ARM, a WAIT on RESPONSE and a JUMP on one flag, whose target is a FIELD; a missed jump sends 0x81
  function automatic void response_jump(ref bit [47:0] m[$], input bit [47:0] arm, input bit [3:0] flag,
                                        input bit [7:0] value, output int target);
    int jump;
    m.push_back(arm);
    m.push_back(i_wait(C_RESPONSE));
    jump = m.size();
    m.push_back(i_jump(flag, 0));
    m.push_back(i_nop());
    m.push_back(i_field(8, 8'h81));
    m.push_back(i_halt());
    target = m.size();
    m[jump] = i_jump(flag, 8'(target));
    m.push_back(i_field(8, value));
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
    int response_targets[5];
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
    response_jump(m, i_arm(1, delay_ack, 0), C_ACK, visible_byte(code), response_targets[0]);
    response_jump(m, i_arm(1, delay_error, 0), C_NAK, visible_byte(code), response_targets[1]);
    response_jump(m, i_arm(1, delay_ack, 0), C_ERROR, visible_byte(code), response_targets[2]);
    response_jump(m, i_arm(0, 0, timeout), C_TIMEOUT, visible_byte(code), response_targets[3]);
    response_jump(m, i_arm(0, 0, 0), C_MATCH, visible_byte(code), response_targets[4]);
    m.push_back(i_halt());

    // marks on the fields whose first bit is timed
    engines[e].marks_at[2] = 100 * (e + 4 * batch) + 1;
    engines[e].marks_at[4] = 100 * (e + 4 * batch) + 2;
    engines[e].marks_at[7] = 100 * (e + 4 * batch) + 3;
    engines[e].marks_at[nak_target] = 100 * (e + 4 * batch) + 4;
    engines[e].marks_at[nak_target + 3] = 100 * (e + 4 * batch) + 5;
    engines[e].marks_at[nak_target + 6] = 100 * (e + 4 * batch) + 6;
    engines[e].marks_at[crc_target] = 100 * (e + 4 * batch) + 7;
    foreach (response_targets[i])
      engines[e].marks_at[response_targets[i]] = 100 * (e + 4 * batch) + 8 + i;

    engines[e].arm_outcomes = '{OUT_MATCH, OUT_ACK, OUT_NAK, OUT_ERROR, OUT_TIMEOUT, OUT_MATCH_CRC,
                                OUT_ACK, OUT_NAK, OUT_ERROR, OUT_TIMEOUT, OUT_MATCH};
    engines[e].jump_outcomes = '{OUT_NAK, OUT_MATCH, OUT_MATCH_CRC};

    set_line(e, code, width);
    set_crc(e, 32'h07, 8, 32'hA5, 32'h0);
    reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
    reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
    reg_write(engine_reg(e, R_RX_CFG), 32'h8);
    reg_write(engine_reg(e, R_RX_RESIDUE), 32'h0);
    load_program(e, m, 0, e == 0);
  endtask

  // reply to the first bit of the target of a JUMP on a flag after a WAIT on RESPONSE
  localparam int RESPONSE_JUMP_CYCLES = 9;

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
    longint crc_reply;
    longint arm_cycle;
    longint response[5];
    bit body[$];
    string what;
    longint shown;
    string flags[5] = '{"ACK", "NAK", "ERROR", "TIMEOUT", "MATCH"};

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

    // each ARM of a WAIT RESPONSE and JUMP form follows the FIELD of the form before it, which executes
    // 6 cycles after its reply (5 after the CRC_OK reply, whose JUMP has no WAIT before it)
    crc_reply = p5 + body.size() / width;
    arm_cycle = crc_reply + 6;
    response[0] = arm_cycle - 1 + delay_ack;
    arm_cycle = response[0] + 7;
    response[1] = arm_cycle - 1 + delay_error;
    arm_cycle = response[1] + 7;
    response[2] = arm_cycle - 1 + delay_ack;
    arm_cycle = response[2] + 7;
    response[3] = arm_cycle - 1 + timeout - 1;
    arm_cycle = response[3] + 7;
    response[4] = arm_cycle + count + delay_ack;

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
    present(response[0] - 2, 8 * e, LEVEL_0);
    present(response[0], 8 * e, LEVEL_1);
    present(response[0] + 1, 8 * e, LEVEL_0);
    present(response[1] - 2, 8 * e, LEVEL_1);
    present(response[1], 8 * e, LEVEL_0);
    present(response[1] + 1, 8 * e, LEVEL_1);
    present(response[2], 8 * e, LEVEL_MID);
    present(response[2] + 1, 8 * e, LEVEL_1);
    present(response[2] + 3, 8 * e, LEVEL_0);
    present_pattern(e, width, MATCH_PATTERN, response[4]);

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
    turnaround({"JUMP CRC_OK ", what}, crc_reply, shown, 8);
    foreach (response[i]) begin
      wait_activity(e, response[i], 400, {what, " after WAIT RESPONSE, ", flags[i]}, shown);
      turnaround({"WAIT RESPONSE JUMP ", flags[i], " ", what}, response[i], shown, RESPONSE_JUMP_CYCLES);
    end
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

  // receive CRC at widths of 26 to 32 bits, where the low bits of the left-aligned register take part
  typedef struct {
    int lanes;
    int crc_width;
    bit [31:0] poly;
    bit [31:0] init;
    bit [31:0] residue;
    bit good;
    int early_target;
    int hit_target;
    int miss_target;
    bit body[$];
  } rx_crc_case_t;

  rx_crc_case_t rx_crc_cases[ENGINES];

  localparam bit [31:0] CRC32_POLY = 32'h04C1_1DB7;

  // the receive CRC over the first bits of a body
  function automatic bit [31:0] rx_crc_over(bit bits[$], int count, bit [31:0] poly, int crc_width, bit [31:0] init);
    bit [31:0] crc;
    crc = init & crc_mask(crc_width);
    for (int j = 0; j < count; j++)
      crc = crc_step(crc, bits[j], poly, crc_width);
    return crc;
  endfunction

  // Rounds 0 and 1 use CRC-32 with the CRC sent complemented, whose residue is the constant 0xC704DD7B.
  // The other rounds draw a polynomial and start value, and send the CRC as it is or complemented.
  task automatic rx_crc_setup(int e, int round);
    rx_crc_case_t c;
    bit [31:0] crc;
    bit [31:0] sent;
    bit complemented;
    int data_bits;
    int flip;

    c.lanes = 1 << ((round + e) % 4);
    if (round < 2) begin
      c.crc_width = 32;
      c.poly = CRC32_POLY;
      c.init = 32'hFFFF_FFFF;
      c.residue = 32'hC704_DD7B;
      c.good = (round == 0);
      complemented = 1'b1;
    end else begin
      c.crc_width = 26 + (round - 2 + 2 * e) % 6;
      c.poly = $urandom | 32'h1;
      c.init = $urandom;
      complemented = ((round + e) % 3 != 0);
      c.good = ((round + e) % 2 == 0);
    end

    // a whole number of sample groups, at least three
    data_bits = $urandom_range(24, 56);
    data_bits += (c.lanes - (data_bits + c.crc_width) % c.lanes) % c.lanes;
    do begin
      c.body.delete();
      for (int j = 0; j < data_bits; j++)
        c.body.push_back(1'($urandom));
      crc = rx_crc_over(c.body, data_bits, c.poly, c.crc_width, c.init);
      sent = complemented ? ~crc : crc;
      for (int j = c.crc_width - 1; j >= 0; j--)
        c.body.push_back(sent[j]);
      if (round >= 2)
        c.residue = rx_crc_over(c.body, c.body.size(), c.poly, c.crc_width, c.init);
      if (!c.good) begin
        flip = data_bits + $urandom_range(c.crc_width - 1);
        c.body[flip] = !c.body[flip];
      end
    end while (rx_crc_over(c.body, c.body.size() - c.lanes, c.poly, c.crc_width, c.init) == c.residue ||
               (rx_crc_over(c.body, c.body.size(), c.poly, c.crc_width, c.init) == c.residue) != c.good);
    rx_crc_cases[e] = c;
  endtask

  // a JUMP on CRC_OK one sample group before the end of the body, which must not be taken, and one at
  // the last group, which is taken for a good CRC; each outcome sends a field of its own
  task automatic rx_crc_engine(int e, int round);
    rx_crc_setup(e, round);
    rx_crc_load(e);
  endtask

  // the program, outcomes and settings of the case in rx_crc_cases
  task automatic rx_crc_load(int e);
    rx_crc_case_t c;
    bit [47:0] m[$];
    int early_jump;
    int final_jump;
    bit [7:0] hit_value;

    c = rx_crc_cases[e];
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_field(8, visible_byte(CODE_NRZ)));
    m.push_back(i_wait(C_MATCH));
    repeat (c.body.size() / c.lanes - 2)
      m.push_back(i_nop());
    early_jump = m.size();
    m.push_back(i_jump(C_CRC_OK, 0));
    final_jump = m.size();
    m.push_back(i_jump(C_CRC_OK, 0));
    m.push_back(i_nop());
    c.miss_target = m.size();
    m.push_back(i_field(8, 8'hC3));
    m.push_back(i_halt());
    c.early_target = m.size();
    m.push_back(i_field(8, 8'h99));
    m.push_back(i_halt());
    // the hit field differs from the other two, so that a wrong outcome shows on the lane
    do
      hit_value = visible_byte(CODE_NRZ);
    while (hit_value inside {8'hC3, 8'h99});
    c.hit_target = m.size();
    m.push_back(i_field(8, hit_value));
    m.push_back(i_halt());
    m[early_jump] = i_jump(C_CRC_OK, 8'(c.early_target));
    m[final_jump] = i_jump(C_CRC_OK, 8'(c.hit_target));
    rx_crc_cases[e] = c;

    engines[e].arm_outcomes = '{OUT_MATCH};
    engines[e].jump_outcomes = '{OUT_MATCH, c.good ? OUT_MATCH_CRC : OUT_MATCH};
    set_line(e, CODE_NRZ, c.lanes);
    set_crc(e, c.poly, c.crc_width, c.init, 32'hFFFF_FFFF);
    reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
    reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
    reg_write(engine_reg(e, R_RX_RESIDUE), c.residue);
    load_program(e, m, 0, 0);
    note($sformatf("engine %0d: receive CRC width %0d polynomial %08h start %08h residue %08h, %0d lanes, %0d body bits, %s",
                   e, c.crc_width, c.poly, c.init, c.residue, c.lanes, c.body.size(), c.good ? "good" : "bad"));
  endtask

  // STATUS of a finished case: MATCH alone among the flags, and the HALT after the field of its outcome.
  // The lanes alone can miss a wrong outcome, because idle cycles may fall inside a field, so a miss field
  // can pass for the hit field.
  function automatic bit [31:0] rx_crc_status(int e);
    int halt;
    halt = (rx_crc_cases[e].good ? rx_crc_cases[e].hit_target : rx_crc_cases[e].miss_target) + 1;
    return 32'h0001_0000 | 32'(halt);
  endfunction

  localparam bit [31:0] RX_CRC_STATUS_MASK = 32'h0001_F0FF;

  task automatic test_rx_crc();
    longint marker[ENGINES];
    longint started;
    longint last;
    longint shown;
    bit [15:0] mask;
    int engines_used;
    string what;

    power_on();
    map_identity();
    engines_used = 0;
    for (int e = 0; e < ENGINES; e++)
      if (8 * e < LANES)
        engines_used++;
    mask = 16'((1 << engines_used) - 1);
    for (int round = 0; round < 6; round++) begin
      for (int e = 0; e < engines_used; e++)
        rx_crc_engine(e, round);
      started = cycle;
      set_run(mask);

      // the match pattern well after each engine's marker field, then the body
      for (int e = 0; e < engines_used; e++) begin
        wait_activity(e, started, 4000, $sformatf("receive CRC round %0d engine %0d marker", round, e), marker[e]);
        last = marker[e] + 24 + 32 / rx_crc_cases[e].lanes;
        present_pattern(e, rx_crc_cases[e].lanes, MATCH_PATTERN, last);
        present_stream(e, rx_crc_cases[e].lanes, rx_crc_cases[e].body, last + 1);
        marker[e] = last + rx_crc_cases[e].body.size() / rx_crc_cases[e].lanes;
      end

      // the taken JUMP presents its target's first bit 8 cycles after the last body group
      for (int e = 0; e < engines_used; e++)
        if (rx_crc_cases[e].good) begin
          what = $sformatf("JUMP CRC_OK width %0d, %0d lanes", rx_crc_cases[e].crc_width, rx_crc_cases[e].lanes);
          wait_activity(e, marker[e], 400, what, shown);
          turnaround(what, marker[e], shown, 8);
        end
      wait_lanes_done(mask, 4000, $sformatf("receive CRC round %0d", round));
      tick(10);
      for (int e = 0; e < engines_used; e++) begin
        check_status(e, "after the receive CRC");
        reg_check(engine_reg(e, R_STATUS), rx_crc_status(e), RX_CRC_STATUS_MASK, "flags and HALT after the receive CRC");
      end
      set_run(16'h0);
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

    // bit stuffing at every width and in every code on each engine; Manchester keeps the queues full
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < ENGINES; e++)
        stuffing_engine(e, codes[(round + e) % 3], 1 << ((e + 4 - round) % 4));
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

  task automatic expect_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              input bit [1:0] expected, input string what);
    bit [1:0] resp;
    bit ok;
    axi_write(address, data, strobe, resp, ok, $urandom_range(2), 1, -1, 0);
    if (!ok)
      fail($sformatf("%s: write to %04h dropped", what, address));
    else if (resp !== expected)
      fail($sformatf("%s: write %08h strobe %h to %04h answered %0d, expected %0d", what, data, strobe, address,
                     resp, expected));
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
      expect_write(engine_reg(e, R_STATUS), $urandom & ~32'h400, 4'hF, RESP_OKAY, "STATUS of a stopped engine");
      expect_write(engine_reg(e, R_STATUS), $urandom | 32'h400, 4'hF, RESP_SLVERR, "clear of a stopped engine");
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
      p = payload_word(e, w);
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
      capture_shadow[capture_word(e, j)] = packed_word;
      reg_check(payload_reg(capture_word(e, j)), packed_word[31:0], 32'hFFFF_FFFF,
                $sformatf("capture word %0d low", j));
      reg_check(payload_reg(capture_word(e, j)) + 4, packed_word[63:32], 32'hFFFF_FFFF,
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
          dispatch_fills[pick].push_back(at + 5);
          // FRAME executes two cycles after the fill, and the engine is eligible in the cycle after it
          ready_from[pick] = at + 8;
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
  // left running, because a stop cannot tell the model whether the last FRAME was reached. The
  // rounds end after the first one that differs, so that the failure limit still lets the run
  // measure and print its FRAME_READY gap.
  task automatic dispatch_order(int rounds);
    bit [47:0] m[$];
    arrival_t arrivals[$];
    longint from;
    longint shown[$];
    longint expected[$];
    longint last_fill;
    int last;
    int headers;
    bit missed;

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
    missed = 1'b0;
    for (int round = 0; round < rounds && !missed; round++) begin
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
        if (shown != expected) begin
          fail($sformatf("dispatch round %0d: engine %0d marked its headers in cycles %s, the dispatch order gives %s",
                         round, e, cycle_list(shown), cycle_list(expected)));
          missed = 1'b1;
        end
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
  // FRAME_READY may read false for 5 + 2 * (ENGINES - 1) cycles after a take, so two tags are at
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
    int longest_false;
    longint after;

    headers = 12;
    bound = 1 + 5 + 2 * (ENGINES - 1);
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
    longest_false = -1;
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
      if (widest - 1 > longest_false)
        longest_false = widest - 1;
      if (widest > bound)
        fail($sformatf("engine %0d: tags in cycles %0d and %0d, so FRAME_READY read false for %0d cycles after a take with headers queued; the bound is %0d",
                       e, after, after + widest, widest - 1, bound - 1));
    end
    if (longest_false >= 0)
      $display("FIGURE frame_ready_gap_cycles %0d", longest_false);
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
      p = payload_word(3, n * 7);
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

  // capture bursts
  // After each ARM and match, capture is switched on and off in turn, so that every second cycle
  // completes a one-sample word. Engines that run this in step offer their words to the same bank
  // in the same cycle, faster than the store takes them, and so lose words.
  function automatic void burst_program(ref bit [47:0] m[$], input int pairs, input bit frames);
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(0, 0, 0));
    m.push_back(i_wait(C_MATCH));
    for (int i = 0; i < 8; i++)
      m.push_back(i_capture(1));
    for (int i = 0; i < pairs; i++) begin
      m.push_back(i_capture(1));
      m.push_back(i_capture(0));
    end
    m.push_back(i_signal(8'h01));
    if (frames) begin
      m.push_back(i_frame());
      m.push_back(i_field(16, 0, SRC_TAG));
      m.push_back(i_payload());
    end
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_nop());
  endfunction

  task automatic load_bursts(bit [7:0] mask, int pairs, bit frames = 0);
    bit [47:0] m[$];
    burst_program(m, pairs, frames);
    for (int e = 0; e < ENGINES; e++)
      if (mask[e]) begin
        for (int i = 0; i < 8; i++)
          reg_write(reply_map_reg(8 * e + i), 8 * e + i);
        set_line(e, CODE_NRZ, 8);
        reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
        reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
        load_program(e, m, 0, 0);
      end
  endtask

  // the match for every engine of the mask, its last group presented in cycle last
  // The model holds at the WAIT once its ARM found no outcome, and then takes the match at once.
  function automatic void trigger_bursts(bit [7:0] mask, longint last);
    for (int e = 0; e < ENGINES; e++)
      if (mask[e]) begin
        present_pattern(e, 8, MATCH_PATTERN, last);
        if (engines[e].pc == 2 && engines[e].flags == OUT_NONE)
          engines[e].flags = OUT_MATCH;
        else
          engines[e].arm_outcomes.push_back(OUT_MATCH);
        engines[e].capture_lost_known = 1'b0;
      end
  endfunction

  // the SIGNAL that ends a burst
  task automatic clear_burst_events(bit [7:0] mask);
    for (int e = 0; e < ENGINES; e++)
      if (mask[e])
        reg_write(engine_reg(e, R_EVENT), 32'h1);
  endtask

  task automatic wait_bursts(bit [7:0] mask);
    bit [31:0] value;
    for (int e = 0; e < ENGINES; e++)
      if (mask[e]) begin
        wait_event(e, 8'h01, 200, "capture burst", value);
        engines[e].events = 8'h00;
      end
  endtask

  // a burst in which engine 3 loses a word, after a start of every engine, so that each burst
  // starts from the same state; the four capture rings must line up for the store to fall behind
  task automatic lose_on_engine3(string what);
    set_run(8'h00);
    tick(8);
    set_run(8'h0F);
    clear_burst_events(8'h08);
    trigger_bursts(8'h0F, cycle + 40);
    wait_bursts(8'h08);
    tick(20);
    reg_check(engine_reg(3, R_STATUS), STATUS_CAPTURE_LOST, STATUS_CAPTURE_LOST, {"CAPTURE_LOST after a lost word ", what});
    engines[3].capture_lost = 1'b1;
    engines[3].capture_lost_known = 1'b1;
  endtask

  // reads the bits that the model could not predict, so that later checks judge every bit
  task automatic learn_capture_lost(bit [7:0] mask);
    bit [31:0] value;
    for (int e = 0; e < ENGINES; e++)
      if (mask[e]) begin
        reg_read(engine_reg(e, R_STATUS), value);
        engines[e].capture_lost = value[10];
        engines[e].capture_lost_known = 1'b1;
      end
  endtask

  task automatic status_read(int e, output bit [31:0] value);
    reg_read(engine_reg(e, R_STATUS), value);
  endtask

  // two writes, the second offered as soon as the first one's address and data are taken
  task automatic write_pair(input bit [15:0] address[2], input bit [31:0] data[2], input bit [3:0] strobe[2],
                            input string what);
    bit [1:0] expected[2];
    bit [1:0] resp[2];
    longint aw_start;
    longint w_start;
    longint b_start;
    int answers;
    int waited;

    align_axi(1);
    b_start = b_count;
    answers = 0;
    s_axi_bready = 1'b1;
    for (int i = 0; i < 2; i++) begin
      expected[i] = write_response(address[i], data[i], strobe[i]);
      if (expected[i] == RESP_OKAY)
        open_windows(address[i], data[i], strobe[i]);
      aw_start = aw_count;
      w_start = w_count;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address[i];
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data[i];
      s_axi_wstrb = strobe[i];
      waited = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && waited < 400) begin
        @(negedge clk_core);
        waited++;
        if (aw_count != aw_start)
          s_axi_awvalid = 1'b0;
        if (w_count != w_start)
          s_axi_wvalid = 1'b0;
        if (b_count > b_start + answers)
          resp[answers++] = last_bresp;
      end
    end
    waited = 0;
    while (answers < 2 && waited < 400) begin
      @(negedge clk_core);
      waited++;
      if (b_count > b_start + answers)
        resp[answers++] = last_bresp;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (answers < 2) begin
      fail($sformatf("%s: %0d B responses for two writes", what, answers));
      return;
    end
    for (int i = 0; i < 2; i++) begin
      if (resp[i] !== expected[i])
        fail($sformatf("%s: write %0d to %04h answered %0d, expected %0d", what, i, address[i], resp[i], expected[i]));
      if (expected[i] == RESP_OKAY) begin
        apply_write(address[i], data[i], strobe[i]);
        close_windows(address[i]);
      end
    end
  endtask

  task automatic test_id_revision();
    bit [31:0] value;
    power_on();
    reg_read(A_ID, value);
    if (value[7:0] !== 8'h02)
      fail($sformatf("ID revision %02h, expected 02", value[7:0]));
    if (value[15:8] !== 8'(ENGINES) || value[31:16] !== 16'h4253)
      fail($sformatf("ID %08h, expected engine count %0d and 4253 above it", value, ENGINES));
    expect_write(A_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "write to ID");
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
  endtask

  // writes that do not clear, and the all-ones write to a running and to a stopped engine
  task automatic test_clear_writes();
    bit [31:0] earlier;
    bit [31:0] later;
    power_on();
    load_bursts(8'h0F, 24);
    lose_on_engine3("before the writes");
    status_read(3, earlier);

    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'hD, RESP_OKAY, "bit 10 with strobes 1101");
    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'h0, RESP_OKAY, "all ones without strobes");
    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FBFF, 4'hF, RESP_OKAY, "every bit but bit 10");
    status_read(3, later);
    if (later !== earlier)
      fail($sformatf("STATUS %08h after writes that do not clear, %08h before", later, earlier));

    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "all ones to a running engine");
    engines[3].capture_lost = 1'b0;
    status_read(3, later);
    if (later !== (earlier & ~STATUS_CAPTURE_LOST))
      fail($sformatf("STATUS %08h after all ones to a running engine, %08h before", later, earlier));
    check_status(3, "after all ones");

    lose_on_engine3("before the stop");
    set_run(8'h07);
    tick(20);
    status_read(3, earlier);
    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "all ones to a stopped engine");
    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'hD, RESP_OKAY, "bit 10 with strobes 1101, stopped");
    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FBFF, 4'hF, RESP_OKAY, "every bit but bit 10, stopped");
    status_read(3, later);
    if (later !== earlier)
      fail($sformatf("STATUS %08h of a stopped engine after writes, %08h before", later, earlier));
    check_status(3, "stopped");
  endtask

  // refused clears of a stopped engine, the first right behind the stop, then a start
  task automatic test_clear_stopped();
    bit [15:0] address[2];
    bit [31:0] data[2];
    bit [3:0] strobe[2];
    power_on();
    load_bursts(8'h0F, 24);
    lose_on_engine3("before the stop");
    forget_status_probes();
    run_fall_cycles[3].delete();
    address = '{A_ENGINE_RUN, engine_reg(3, R_STATUS)};
    data = '{32'h0000_0007, 32'h0000_0400};
    strobe = '{4'hF, 4'h2};
    write_pair(address, data, strobe, "stop and clear");
    if (PROBES) begin
      if (status_writes.size() != 1 || run_fall_cycles[3].size() != 1)
        fail("probe: the stop or the clear was not seen");
      else
        note($sformatf("probe: clear performed %0d cycles after ENGINE_RUN fell, engine gate %s",
                       status_writes[0].at - run_fall_cycles[3][0], status_write_gate_open[0] ? "open" : "shut"));
      if (status_clears.size() != 0)
        fail($sformatf("probe: refused clear reached the monitor in cycle %0d", status_clears[0].at));
    end
    check_status(3, "after a clear right behind the stop");
    tick(20);
    forget_status_probes();
    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, RESP_SLVERR, "clear of a drained engine");
    if (PROBES && status_clears.size() != 0)
      fail($sformatf("probe: clear of a drained engine reached the monitor in cycle %0d", status_clears[0].at));
    check_status(3, "after a refused clear");
    set_run(8'h0F);
    check_status(3, "after the start");

    // The clear takes effect in the cycle after its write, so a stop offered right behind it
    // must still find the engine's gate open in that cycle.
    lose_on_engine3("before the clear and stop");
    forget_status_probes();
    run_fall_cycles[3].delete();
    address = '{engine_reg(3, R_STATUS), A_ENGINE_RUN};
    data = '{32'h0000_0400, 32'h0000_0007};
    strobe = '{4'h2, 4'hF};
    write_pair(address, data, strobe, "clear and stop");
    if (PROBES) begin
      if (status_writes.size() != 1 || status_clears.size() != 1)
        fail($sformatf("probe: clear and stop saw %0d writes and %0d clears", status_writes.size(),
                       status_clears.size()));
      else begin
        if (status_clears[0].at != status_writes[0].at + 1)
          fail($sformatf("probe: clear took effect %0d cycles after its write", status_clears[0].at - status_writes[0].at));
        if (!status_clear_gate_open[0])
          fail("probe: clear reached the monitor with the engine gate shut");
        note($sformatf("probe: clear written in cycle %0d, taken in cycle %0d with the engine gate %s, ENGINE_RUN fell in cycle %0d",
                       status_writes[0].at, status_clears[0].at, status_clear_gate_open[0] ? "open" : "shut",
                       run_fall_cycles[3].size() != 0 ? run_fall_cycles[3][0] : -1));
      end
    end
    check_status(3, "after a clear right before the stop");
  endtask

  // back-to-back clears of different engines
  // Only engine 3 can be made to lose: its word is the youngest when the four engines offer
  // theirs together, and a lone engine or one out of step never falls behind the store.
  task automatic test_clear_engines();
    bit [15:0] address[2];
    bit [31:0] data[2];
    bit [3:0] strobe[2];
    power_on();
    load_bursts(8'h0F, 24);
    lose_on_engine3("before the clears");
    learn_capture_lost(8'h07);
    for (int e = 0; e < 3; e += 2) begin
      address = '{engine_reg(e, R_STATUS), engine_reg(e + 1, R_STATUS)};
      data = '{32'h0000_0400, 32'h0000_0400};
      strobe = '{4'h2, 4'h2};
      if (e + 1 == 3)
        strobe[1] = 4'h1;
      write_pair(address, data, strobe, "clears of two engines");
      for (int n = 0; n < ENGINES; n++)
        check_status(n, $sformatf("after clears of engines %0d and %0d", e, e + 1));
    end
    lose_on_engine3("before the second clears");
    learn_capture_lost(8'h07);
    address = '{engine_reg(3, R_STATUS), engine_reg(0, R_STATUS)};
    data = '{32'h0000_0400, 32'h0000_0400};
    strobe = '{4'h2, 4'h2};
    write_pair(address, data, strobe, "clears of engines 3 and 0");
    for (int n = 0; n < ENGINES; n++)
      check_status(n, "after clears of engines 3 and 0");
  endtask

  // loss, clear and loss again on a running engine while frames go out
  task automatic test_clear_traffic();
    power_on();
    map_identity();
    load_bursts(8'h0F, 24, 1);
    frame_words_min = 4;
    frame_words_max = 12;
    for (int e = 0; e < ENGINES; e++)
      generate_mask[e] = 1'b1;
    desc_generate = 1'b1;
    set_run(8'h0F);
    tick(300);
    for (int round = 0; round < 3; round++) begin
      clear_burst_events(8'h08);
      trigger_bursts(8'h0F, cycle + 60);
      wait_bursts(8'h08);
      reg_check(engine_reg(3, R_STATUS), STATUS_CAPTURE_LOST, STATUS_CAPTURE_LOST,
                $sformatf("CAPTURE_LOST after burst %0d", round));
      engines[3].capture_lost = 1'b1;
      engines[3].capture_lost_known = 1'b1;
      reg_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2);
      reg_check(engine_reg(3, R_STATUS), 32'h0, STATUS_CAPTURE_LOST, $sformatf("CAPTURE_LOST after clear %0d", round));

      // Engine 3 lost one word of 25, so a start of the others lines their rings up with its own.
      set_run(8'h08);
      tick(8);
      set_run(8'h0F);
    end
    desc_generate = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      generate_mask[e] = 1'b0;
    wait_desc_idle();
    wait_lanes_done(8'h0F, 20000, "frames between the bursts");
    reg_check(engine_reg(3, R_STATUS), 32'h0, STATUS_CAPTURE_LOST, "CAPTURE_LOST at the end");
  endtask

  // clears in the first cycle after each reset, and an AXI reset between the clear and its response
  task automatic test_clear_resets();
    bit [1:0] resp;
    bit ok;
    bit [31:0] value;
    int dropped_after_clear;
    longint reset_at;

    power_on();
    load_bursts(8'h0F, 24);
    lose_on_engine3("before the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    forget_status_probes();
    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
    if (!ok || resp !== RESP_SLVERR)
      fail($sformatf("clear right after the core reset: ok %0d response %0d, expected SLVERR", ok, resp));
    if (PROBES && status_clears.size() != 0)
      fail($sformatf("probe: clear right after the core reset reached the monitor in cycle %0d", status_clears[0].at));
    check_status(3, "after the core reset");

    load_bursts(8'h0F, 24);
    lose_on_engine3("before the AXI reset");
    @(negedge clk_core);
    rst_axi_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_axi_n = 1'b1;
    forget_status_probes();
    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
    if (!ok || resp !== RESP_OKAY)
      fail($sformatf("clear right after the AXI reset: ok %0d response %0d, expected OKAY", ok, resp));
    if (PROBES && (status_writes.size() != 1 || status_clears.size() != 1 || status_clears[0].at != status_writes[0].at + 1))
      fail($sformatf("probe: clear right after the AXI reset saw %0d writes and %0d clears, not one clear a cycle after the write",
                     status_writes.size(), status_clears.size()));
    engines[3].capture_lost = 1'b0;
    check_status(3, "after a clear right after the AXI reset");

    // the AXI reset pin falls a given number of cycles after the clear starts
    dropped_after_clear = 0;
    for (int offset = 0; offset < 12; offset++) begin
      lose_on_engine3($sformatf("before the AXI reset at %0d", offset));
      forget_status_probes();
      axi_started = -1;
      reset_at = -1;
      fork
        axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, offset % 2, -1);
        begin
          while (axi_started < 0)
            @(negedge clk_core);
          repeat (offset) @(negedge clk_core);
          rst_axi_n = 1'b0;
          while (!axi_reset_now)
            @(negedge clk_core);
          reset_at = cycle;
          repeat (6) @(negedge clk_core);
          rst_axi_n = 1'b1;
        end
      join
      wait_axi_released(2);
      status_read(3, value);
      if (ok && (resp !== RESP_OKAY || value[10] !== 1'b0))
        fail($sformatf("AXI reset at %0d: answered clear %0d, then STATUS %08h", offset, resp, value));
      if (!ok && value[10] === 1'b0)
        dropped_after_clear++;
      if (PROBES && status_writes.size() != 0 &&
          (status_clears.size() != 1 || status_clears[0].at != status_writes[0].at + 1))
        fail($sformatf("AXI reset at %0d: clear performed in cycle %0d, %0d clears reached the monitor, first in cycle %0d",
                       offset, status_writes[0].at, status_clears.size(),
                       status_clears.size() != 0 ? status_clears[0].at : -1));
      if (PROBES && !ok) begin
        if (status_writes.size() != 0 && value[10] !== 1'b0)
          fail($sformatf("AXI reset at %0d: clear performed in cycle %0d but STATUS %08h", offset,
                         status_writes[0].at, value));
        if (status_writes.size() == 0 && value[10] !== 1'b1)
          fail($sformatf("AXI reset at %0d: no clear performed but STATUS %08h", offset, value));
        if (status_writes.size() != 0)
          note($sformatf("probe: AXI reset at %0d asserted in cycle %0d, clear performed in cycle %0d, response dropped",
                         offset, reset_at, status_writes[0].at));
      end
      engines[3].capture_lost = value[10];
    end
    if (dropped_after_clear == 0)
      fail("no AXI reset fell between a performed clear and its response");
  endtask

  // clear sweep around a lost word
  // The clear starts in a fixed cycle and the match moves one cycle at a time. The step of
  // CAPTURE_LOST is found by bisection, and the seven placements around it must read 0,0,0,1,1,1,1
  // for a loss 3 cycles before to 3 cycles after the cycle in which the clear takes effect, which
  // is the one after the write. Only the probes can show where the step lies, so with BENCH_PROBES
  // every distance is read from dut and must be exact, and offset 0 must be a loss in the effect cycle.
  int sweep_bursts;

  task automatic sweep_point(int shift, output bit lost, output longint distance);
    bit [1:0] resp;
    bit ok;
    bit [31:0] value;
    longint start;
    sweep_bursts++;
    set_run(8'h00);
    tick(8);
    set_run(8'h0F);
    clear_burst_events(8'h08);
    for (int e = 0; e < ENGINES; e++)
      loss_cycles[e].delete();
    forget_status_probes();
    align_axi(1);
    start = cycle;
    trigger_bursts(8'h0F, start + 120 + shift);
    wait_cycle(start + 100);
    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
    if (!ok || resp !== RESP_OKAY)
      fail($sformatf("sweep %0d: clear answered %0d", shift, resp));
    wait_bursts(8'h08);
    tick(20);
    status_read(3, value);
    lost = value[10];
    engines[3].capture_lost = lost;
    engines[3].capture_lost_known = 1'b1;
    distance = 0;
    if (PROBES) begin
      if (loss_cycles[3].size() == 0 || status_writes.size() != 1 || status_clears.size() != 1 ||
          status_clear_lost_after.size() != 1)
        fail($sformatf("probe: sweep %0d saw %0d losses, %0d writes and %0d clears", shift, loss_cycles[3].size(),
                       status_writes.size(), status_clears.size()));
      else begin
        if (status_clears[0].engine != 3 || status_clears[0].at != status_writes[0].at + 1)
          fail($sformatf("probe: sweep %0d: clear of engine %0d took effect %0d cycles after its write", shift,
                         status_clears[0].engine, status_clears[0].at - status_writes[0].at));
        distance = loss_cycles[3][$] - status_clears[0].at;

        // the bit in the cycle after the effect holds only a loss in the effect cycle
        if (status_clear_lost_after[0] !== (distance == 0))
          fail($sformatf("probe: sweep %0d: CAPTURE_LOST %0d in the cycle after the clear, loss %0d cycles after it",
                         shift, status_clear_lost_after[0], distance));
      end
    end
  endtask

  task automatic test_clear_sweep();
    bit lost;
    longint distance;
    int low;
    int high;
    int middle;
    bit seen[int];
    power_on();
    load_bursts(8'h0F, 24);
    sweep_bursts = 0;

    // bounds: a match 90 cycles before the clear loses its word well before, one 10 cycles after well after
    low = -90;
    high = 10;
    sweep_point(low, lost, distance);
    if (lost)
      fail("sweep: CAPTURE_LOST set after a clear long after the loss");
    sweep_point(high, lost, distance);
    if (!lost)
      fail("sweep: CAPTURE_LOST clear after a loss long after the clear");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_point(middle, lost, distance);
      if (lost)
        high = middle;
      else
        low = middle;
    end

    for (int step = -3; step <= 3; step++) begin
      sweep_point(high + step, lost, distance);
      note($sformatf("sweep: match shift %0d, CAPTURE_LOST %0d%s", high + step, lost,
                     PROBES ? $sformatf(", loss %0d cycles after the clear took effect", distance) : ""));
      if (lost !== (step >= 0))
        fail($sformatf("sweep: step %0d reads CAPTURE_LOST %0d", step, lost));
      if (PROBES) begin
        if (distance != step)
          fail($sformatf("probe: step %0d put the loss %0d cycles after the clear took effect", step, distance));
        if (lost !== (distance >= 0))
          fail($sformatf("probe: loss %0d cycles after the clear took effect leaves CAPTURE_LOST %0d", distance, lost));
        seen[int'(distance)] = 1'b1;
      end
    end
    if (PROBES && !seen.exists(0))
      fail("probe: no loss fell in the cycle in which the clear took effect");
    note($sformatf("sweep: %0d bursts, %s", sweep_bursts, PROBES ? "distances read by probe" : "ports alone"));
  endtask

  // the ECO 2 runs in one simulation, each after both resets
  task automatic reset_both();
    desc_generate = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      generate_mask[e] = 1'b0;
      device_follow[e] = 1'b0;
    end
    wait_desc_idle();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
  endtask

  // the ECO 2 runs, one of them or all in one simulation with both resets between them
  // Each part runs in a process of its own, because Verilator inlines every task into its caller
  // and one process holding all of them takes its compiler many times longer.
  localparam int CLEAR_PARTS = 7;
  bit [CLEAR_PARTS-1:0] part_start;
  bit [CLEAR_PARTS-1:0] part_done;

  // start state; each part first waits for a clock edge, since a netlist run may fill these at random
  initial begin
    part_start = '0;
    part_done = '0;
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[0]);
      test_id_revision();
      part_done[0] = 1'b1;
      wait (!part_start[0]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[1]);
      test_clear_writes();
      part_done[1] = 1'b1;
      wait (!part_start[1]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[2]);
      test_clear_stopped();
      part_done[2] = 1'b1;
      wait (!part_start[2]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[3]);
      test_clear_engines();
      part_done[3] = 1'b1;
      wait (!part_start[3]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[4]);
      test_clear_traffic();
      part_done[4] = 1'b1;
      wait (!part_start[4]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[5]);
      test_clear_resets();
      part_done[5] = 1'b1;
      wait (!part_start[5]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (part_start[6]);
      test_clear_sweep();
      part_done[6] = 1'b1;
      wait (!part_start[6]);
    end
  end

  task automatic test_capture_clear(string only);
    string parts[CLEAR_PARTS];
    bit started;
    parts = '{"id_revision", "clear_writes", "clear_stopped", "clear_engines", "clear_traffic", "clear_resets",
              "clear_sweep"};
    started = 1'b0;
    for (int i = 0; i < CLEAR_PARTS; i++) begin
      if (only != "" && only != parts[i])
        continue;
      if (started)
        reset_both();
      started = 1'b1;
      part_done[i] = 1'b0;
      part_start[i] = 1'b1;
      wait (part_done[i]);
      part_start[i] = 1'b0;
    end
    if (!started)
      fail($sformatf("unknown test %s", only));
  endtask

  // frames whose marked field reached the lanes
  function automatic int frames_shown(int mark_base, int frames);
    int count;
    count = 0;
    for (int n = 0; n < frames; n++)
      if (mark_seen((mark_base << 8) | n) >= 0)
        count++;
    return count;
  endfunction

  // transmit ring room at 9 engines
  // The last engine holds each frame until its next FRAME, and the next frame is offered only once
  // the held one is on the lanes and desc_room shows room, so every frame after the first needs
  // room beside a held frame.
  task automatic test_room_nine();
    localparam int FRAMES = 4;
    localparam int ROOM_LIMIT = 2000;
    bit [47:0] m[$];
    int e;
    int words;
    int waited;
    int mark_base;
    longint start;

    if (ENGINES != 9) begin
      fail($sformatf("room_nine needs a build at 9 engines, this one has %0d", ENGINES));
      return;
    end
    e = ENGINES - 1;
    mark_base = 30;
    power_on();
    for (int i = 0; i < 8; i++)
      map_lane(i, 8 * e + i);

    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_frame());
    m.push_back(i_field(16, 0, SRC_TAG));
    m.push_back(i_payload());
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_jump(C_NEVER, 8'd0));
    set_line(e, CODE_NRZ, 8);
    load_program(e, m, 0, 0);
    engines[e].marks_at[3] = mark_base;
    set_run(16'(1 << e));

    start = cycle;
    for (int n = 0; n < FRAMES; n++) begin
      waited = 0;
      while (desc_room[e] !== 1'b1 && waited < ROOM_LIMIT) begin
        tick();
        waited++;
      end
      if (desc_room[e] !== 1'b1) begin
        fail($sformatf("desc_room[%0d] stayed 0 for %0d cycles while engine %0d held frame %0d; %0d of %0d frames on the lanes, %0d free transmit words in the model",
                       e, waited, e, n - 1, frames_shown(mark_base, FRAMES), FRAMES, engines[e].queue_free_words()));
        return;
      end
      words = 1 + int'($urandom_range(15));
      send_frame(make_frame(e, words));
      wait_desc_idle(ROOM_LIMIT);
      wait_mark((mark_base << 8) | n, ROOM_LIMIT, $sformatf("frame %0d of %0d", n, FRAMES));
      tick(4);
    end
    wait_lanes_done(16'(1 << e), ROOM_LIMIT, "room_nine");
    note($sformatf("room_nine: %0d frames on the lanes of engine %0d in %0d cycles", frames_shown(mark_base, FRAMES), e,
                   cycle - start));
    if (frames_shown(mark_base, FRAMES) != FRAMES)
      fail($sformatf("engine %0d sent %0d frames, expected %0d", e, frames_shown(mark_base, FRAMES), FRAMES));
    check_payload_words(e, 8, $sformatf("engine %0d ring", e));
    check_queue(e, "after the last frame");
  endtask

  // cycle-exact lane timing
  // The lane model above matches the order of the bits and lets idle cycles pass. These runs record
  // every cycle of one engine's lanes and compare it with the stream dealt one chunk a cycle, from the
  // first bit on, which holds while every word is queued in time and none is shorter than W bits.
  bit timing_record;
  int timing_engine;
  bit [7:0] timing_data[$];
  bit [7:0] timing_enable[$];
  longint timing_first_cycle;

  // expected stream, before it is dealt, and each lane's bits after stuffing
  bit timing_stream[$];
  bit timing_stream_raw[$];
  bit [31:0] timing_crc;
  bit [31:0] timing_poly;
  int timing_crc_width;
  bit [31:0] timing_crc_xor;
  bit [31:0] timing_crc_init;
  bit timing_positive;
  bit timing_lane[8][$];
  int timing_source[8][$];
  int timing_most_held;

  initial begin
    timing_record = 1'b0;
    timing_engine = 0;
    timing_first_cycle = 0;
    timing_crc = 32'h0;
    timing_poly = 32'h0;
    timing_crc_width = 32;
    timing_crc_xor = 32'h0;
    timing_crc_init = 32'h0;
    timing_positive = 1'b0;
    timing_most_held = 0;
  end

  always @(negedge clk_core)
    if (timing_record) begin
      if (timing_data.size() == 0)
        timing_first_cycle = cycle;
      timing_data.push_back(lane_data[8 * timing_engine +: 8]);
      timing_enable.push_back(lane_enable[8 * timing_engine +: 8]);
    end

  function automatic void timing_start(bit [31:0] poly = 32'h0, int width = 32, bit [31:0] init = 32'h0,
                                       bit [31:0] xor_value = 32'h0);
    timing_stream.delete();
    timing_stream_raw.delete();
    timing_poly = poly & crc_mask(width);
    timing_crc_width = width;
    timing_crc = init & crc_mask(width);
    timing_crc_init = init;
    timing_crc_xor = xor_value;
    timing_positive = 1'b0;
  endfunction

  function automatic void timing_bits(int length, bit [63:0] value, bit crc = 0, bit raw = 0);
    for (int i = length - 1; i >= 0; i--) begin
      timing_stream.push_back(value[i]);
      timing_stream_raw.push_back(raw);
      if (crc)
        timing_crc = crc_step(timing_crc, value[i], timing_poly, timing_crc_width);
    end
  endfunction

  // a FIELD word with the same bits in the program and the expected stream
  function automatic void timing_field(ref bit [47:0] m[$], input int length, input bit [31:0] value,
                                       input bit crc = 0, input bit raw = 0);
    m.push_back(i_field(length, value, SRC_OPERAND, crc, raw));
    timing_bits(length, value, crc, raw);
  endfunction

  function automatic void timing_crc_word(ref bit [47:0] m[$]);
    m.push_back(i_crc());
    timing_bits(timing_crc_width, (timing_crc ^ timing_crc_xor) & crc_mask(timing_crc_width));
  endfunction

  function automatic void timing_payload(frame_t f, bit crc = 0);
    foreach (f.payload[i])
      timing_bits(64, f.payload[i], crc);
  endfunction

  // bit k to lane k mod W; a stuffed 0 after five 1 data bits that are not raw
  function automatic void timing_deal(int width, bit stuff);
    int ones[8];
    int stuffed[8];
    for (int i = 0; i < 8; i++) begin
      timing_lane[i].delete();
      timing_source[i].delete();
      ones[i] = 0;
      stuffed[i] = 0;
    end
    timing_most_held = 0;
    foreach (timing_stream[k]) begin
      int i;
      i = k % width;
      timing_lane[i].push_back(timing_stream[k]);
      timing_source[i].push_back(k);
      if (stuff && !timing_stream_raw[k]) begin
        ones[i] = timing_stream[k] ? ones[i] + 1 : 0;
        if (ones[i] == 5) begin
          timing_lane[i].push_back(1'b0);
          timing_source[i].push_back(-1);
          ones[i] = 0;
          stuffed[i]++;
          if (stuffed[i] > timing_most_held)
            timing_most_held = stuffed[i];
        end
      end
    end
  endfunction

  // levels from cycle index from to to, "." where the drive is off
  function automatic string timing_picture(int lane, int from, int to, bit expected, int anchor, bit [7:0] enable,
                                           bit [7:0] idle);
    string text;
    int k;
    text = "";
    for (int t = from; t <= to && t < timing_data.size(); t++) begin
      k = t - anchor;
      if (expected) begin
        if (!enable[lane])
          text = {text, "."};
        else if (k >= 0 && k < timing_lane[lane].size())
          text = {text, timing_lane[lane][k] ? "1" : "0"};
        else
          text = {text, idle[lane] ? "1" : "0"};
      end else if (!timing_enable[t][lane])
        text = {text, "."};
      else
        text = {text, timing_data[t][lane] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string timing_expected_text(int lane, int k, bit [7:0] idle);
    if (k < 0 || k >= timing_lane[lane].size())
      return $sformatf("its idle level %0d", idle[lane]);
    if (timing_source[lane][k] < 0)
      return "a stuffed 0";
    return $sformatf("stream bit %0d = %0d", timing_source[lane][k], timing_lane[lane][k]);
  endfunction

  // Lanes in exact are compared in every cycle. The others may idle between their bits, which is then
  // told apart from a bit by its level, so their bits must differ from their idle level. Cycles are
  // named from c, three cycles before lane 0 leaves its idle level, which is the cycle of the first
  // stream word when it finds the buffer and the field expander empty. A later part of a record is
  // checked from search_from on, where lane 0 leaves its idle level after quiet cycles of every lane
  // at rest, and after limits the comparison to that many cycles beyond the last bit.
  int timing_anchor;

  function automatic void timing_check(string what, bit [7:0] enable, bit [7:0] idle, bit idle_before,
                                       bit [7:0] exact = 8'hFF, int search_from = 0, int quiet = 0,
                                       int after = -1);
    int anchor;
    int rest;
    int longest;
    int count;
    int k;
    bit data;
    bit on;
    bit expect_data;
    bit reported;
    string others;
    int first;
    int from;

    reported = 1'b0;
    count = timing_data.size();
    anchor = -1;
    rest = 0;
    for (int t = search_from; t < count; t++) begin
      if (rest >= quiet && timing_enable[t][0] && timing_data[t][0] !== idle[0]) begin
        anchor = t;
        break;
      end
      if (timing_enable[t] === enable && (timing_data[t] & enable) === (idle & enable))
        rest++;
      else
        rest = 0;
    end
    timing_anchor = anchor;
    if (timing_lane[0].size() == 0 || timing_lane[0][0] == idle[0])
      fail($sformatf("%s: bench: lane 0's first bit must differ from its idle level", what));
    if (anchor < 0) begin
      fail($sformatf("%s: lane 0 never left its idle level", what));
      return;
    end
    longest = 0;
    for (int i = 0; i < 8; i++)
      if (timing_lane[i].size() > longest)
        longest = timing_lane[i].size();
    note($sformatf("%s: first bit in cycle %0d (c+3), %0d cycles of bits expected, %0d recorded after it", what,
                   timing_first_cycle + anchor, longest, count - anchor));
    if (anchor + longest + 4 > count)
      fail($sformatf("%s: bench: the record ends before the last bit", what));
    if (after >= 0 && anchor + longest + after < count)
      count = anchor + longest + after;

    // one failure a case, for its first differing lane; the other lanes are listed
    others = "";
    for (int i = 0; i < 8; i++) begin
      if (exact[i]) begin
        first = (idle_before && anchor > 0) ? anchor - 1 : anchor;
        for (int t = first; t < count; t++) begin
          k = t - anchor;
          data = timing_data[t][i];
          on = timing_enable[t][i];
          expect_data = (k >= 0 && k < timing_lane[i].size()) ? timing_lane[i][k] : idle[i];
          if (data !== expect_data || on !== enable[i]) begin
            if (reported) begin
              others = {others, $sformatf(" %0d (c+%0d)", i, k + 3)};
              break;
            end
            reported = 1'b1;
            fail($sformatf("%s: engine lane %0d in cycle %0d (c+%0d) shows data %0d enable %0d, expected %s with enable %0d",
                           what, i, timing_first_cycle + t, k + 3, data, on, timing_expected_text(i, k, idle),
                           enable[i]));
            from = (t - 4 > first) ? t - 4 : first;
            note($sformatf("%s: lane %0d from c+%0d, seen     %s", what, i, from - anchor + 3,
                           timing_picture(i, from, from + 63, 1'b0, anchor, enable, idle)));
            note($sformatf("%s: lane %0d from c+%0d, expected %s", what, i, from - anchor + 3,
                           timing_picture(i, from, from + 63, 1'b1, anchor, enable, idle)));
            break;
          end
        end
      end else begin
        // in order, each bit once, idle cycles between them
        int position;
        position = 0;
        for (int t = anchor; t < count; t++) begin
          data = timing_data[t][i];
          on = timing_enable[t][i];
          if (on !== enable[i]) begin
            fail($sformatf("%s: engine lane %0d in cycle %0d shows enable %0d", what, i, timing_first_cycle + t, on));
            break;
          end
          if (position < timing_lane[i].size() && data === timing_lane[i][position])
            position++;
          else if (data !== idle[i]) begin
            fail($sformatf("%s: engine lane %0d in cycle %0d (c+%0d) shows %0d, expected %s or its idle level",
                           what, i, timing_first_cycle + t, t - anchor + 3, data,
                           timing_expected_text(i, position, idle)));
            break;
          end
        end
        if (position != timing_lane[i].size())
          fail($sformatf("%s: engine lane %0d sent %0d of its %0d bits", what, i, position, timing_lane[i].size()));
      end
    end
    if (others != "")
      note($sformatf("%s: engine lanes that differ too:%s", what, others));
  endfunction

  typedef struct {
    string what;
    int width;
    bit [1:0] code;
    bit stuff;
    bit [7:0] enable;
    bit [7:0] idle;
    bit idle_before;
    bit [7:0] exact;
    bit crc;
    bit [31:0] poly;
    int crc_width;
    bit [31:0] init;
    bit [31:0] xor_value;
  } timing_case_t;

  function automatic timing_case_t timing_setup(string what, int width, bit [7:0] idle, bit stuff = 0,
                                                bit idle_before = 1);
    timing_case_t c;
    c.what = what;
    c.width = width;
    c.code = CODE_NRZ;
    c.stuff = stuff;
    c.enable = 8'hFF >> (8 - width);
    c.idle = idle;
    c.idle_before = idle_before;
    c.exact = 8'hFF;
    c.crc = 1'b0;
    c.poly = 32'h0;
    c.crc_width = 32;
    c.init = 32'h0;
    c.xor_value = 32'h0;
    timing_start();
    return c;
  endfunction

  function automatic void timing_crc_setup(ref timing_case_t c, input bit [31:0] poly, input int width,
                                           input bit [31:0] init, input bit [31:0] xor_value);
    c.crc = 1'b1;
    c.poly = poly;
    c.crc_width = width;
    c.init = init;
    c.xor_value = xor_value;
    timing_start(poly, width, init, xor_value);
  endfunction

  // one program on engine 0, recorded from its start until its lanes are done
  task automatic timing_record_run(timing_case_t c, bit [47:0] m[$], frame_t f = null);
    if (c.crc)
      set_crc(0, c.poly, c.crc_width, c.init, c.xor_value);
    set_line(0, c.code, c.width, c.stuff);
    load_program(0, m, 0, 0);
    if (f != null) begin
      send_frame(f);
      wait_desc_idle();
      tick(20);
    end
    timing_deal(c.width, c.stuff);
    timing_data.delete();
    timing_enable.delete();
    timing_engine = 0;
    timing_record = 1'b1;
    set_run(8'h01);
    wait_lanes_done(8'h01, 20000, c.what);
    tick(16);
    timing_record = 1'b0;
  endtask

  task automatic timing_run(timing_case_t c, bit [47:0] m[$], frame_t f = null);
    timing_record_run(c, m, f);
    timing_check(c.what, c.enable, c.idle, c.idle_before, c.exact);
    set_run(8'h00);
    tick(10);
  endtask

  // fields of the given lengths with random bits; the first of the stream begins with a 1
  function automatic void timing_fields(ref bit [47:0] m[$], input int lengths[$], input bit crc = 0);
    bit [31:0] value;
    foreach (lengths[n]) begin
      value = $urandom;
      if (timing_stream.size() == 0)
        value[lengths[n] - 1] = 1'b1;
      timing_field(m, lengths[n], value, crc);
    end
  endfunction

  // the head of a timing program: drive state, a CRC restart, and a wait until the drive state shows
  function automatic void timing_head(ref bit [47:0] m[$], input timing_case_t c);
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    m.push_back(i_crc_init());
    m.push_back(i_wait(C_TX_IDLE));
  endfunction

  function automatic void timing_tail(ref bit [47:0] m[$]);
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_halt());
  endfunction

  // two stream words dealt into one chunk, at 2, 4 and 8 lanes, and CRC words whose width is no
  // multiple of W
  localparam int CHUNK_CASES = 6;

  function automatic timing_case_t chunk_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("chunks, 2 lanes, FIELD 3 and FIELD 3", 2, 8'h00);
        timing_head(m, c);
        timing_field(m, 3, 32'b111);
        timing_field(m, 3, 32'b111);
      end
      1: begin
        c = timing_setup("chunks, 4 lanes, fields of 4 to 32 bits", 4, 8'h0A);
        timing_head(m, c);
        timing_fields(m, '{5, 7, 4, 9, 6, 13, 32, 11, 5});
      end
      2: begin
        c = timing_setup("chunks, 8 lanes, fields of 8 to 30 bits", 8, 8'h5A);
        timing_head(m, c);
        timing_fields(m, '{9, 13, 8, 17, 11, 30, 8, 23, 15, 12});
      end
      3: begin
        c = timing_setup("chunks, 4 lanes, CRC of 5 bits between fields", 4, 8'h06);
        timing_crc_setup(c, 32'h05, 5, 32'h1F, 32'h1F);
        timing_head(m, c);
        timing_fields(m, '{6}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{7, 9}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{5});
      end
      4: begin
        c = timing_setup("chunks, 8 lanes, CRC of 12 bits after fields", 8, 8'hC2);
        timing_crc_setup(c, 32'h80F, 12, 32'h0, 32'h5A5);
        timing_head(m, c);
        timing_fields(m, '{20}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{10, 8}, 1'b1);
        timing_crc_word(m);
      end
      default: begin
        // the CRC word comes first, and its first bit, bit 16 of CRC_INIT ^ CRC_XOR, is 1
        c = timing_setup("chunks, 2 lanes, CRC of 17 bits first and after fields", 2, 8'h02);
        timing_crc_setup(c, 32'h1_685B, 17, 32'h1_0001, 32'h0);
        timing_head(m, c);
        timing_crc_word(m);
        timing_fields(m, '{3, 5}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{2});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  task automatic test_lane_chunks();
    bit [47:0] m[$];
    timing_case_t c;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < CHUNK_CASES; n++) begin
      c = chunk_case(n, m);
      timing_run(c, m);
    end
  endtask

  // a frame taken about 80 cycles before its PAYLOAD; the first two words wait in the engine
  localparam int PAYLOAD_CASES = 9;

  function automatic timing_case_t payload_case(int n, ref bit [47:0] m[$], ref frame_t f);
    timing_case_t c;
    int width;
    int words;
    bit ones;
    bit [1:0] source;
    int length;
    int copies;
    ones = 1'b0;
    source = SRC_OPERAND;
    length = 8;
    copies = 1;
    words = 3;
    case (n)
      0: begin c.what = "payload, 4 lanes, after FIELD 8"; width = 4; ones = 1'b1; end
      1: begin c.what = "payload, 1 lane, after FIELD 8"; width = 1; ones = 1'b1; end
      2: begin c.what = "payload, 8 lanes, after FIELD 8"; width = 8; ones = 1'b1; end
      3: begin c.what = "payload, 8 lanes, after the tag"; width = 8; source = SRC_TAG; length = 16; end
      4: begin c.what = "payload, 8 lanes, 6 words after the value"; width = 8; words = 6; source = SRC_VALUE;
        length = 32; end
      5: begin c.what = "payload, 4 lanes, 4 words after FIELD 7"; width = 4; words = 4; length = 7; end
      6: begin c.what = "payload, 2 lanes, 5 words after FIELD 5"; width = 2; words = 5; length = 5; end
      7: begin c.what = "payload, 8 lanes, 5 words sent twice"; width = 8; words = 5; copies = 2; end
      default: begin c.what = "payload, 1 lane, 3 words sent twice"; width = 1; copies = 2; end
    endcase
    c = timing_setup(c.what, width, 8'h00);
    f = make_frame(0, words);
    f.tag[15] = 1'b1;
    f.value[31] = 1'b1;
    if (ones)
      foreach (f.payload[i])
        f.payload[i] = '1;
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    m.push_back(i_frame());
    m.push_back(i_count(40));
    m.push_back(i_loop(8'd3));
    m.push_back(i_nop());
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_field(length, 32'hFFFF_FFFF, source));
    case (source)
      SRC_TAG: timing_bits(length, {48'h0, f.tag});
      SRC_VALUE: timing_bits(length, {32'h0, f.value});
      default: timing_bits(length, 64'hFFFF_FFFF);
    endcase
    for (int i = 0; i < copies; i++) begin
      m.push_back(i_payload());
      timing_payload(f);
    end
    timing_tail(m);
    return c;
  endfunction

  // PAYLOAD after other bits of the frame, at 1, 2, 4 and 8 lanes
  task automatic test_payload_follow();
    bit [47:0] m[$];
    timing_case_t c;
    frame_t f;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < PAYLOAD_CASES; n++) begin
      c = payload_case(n, m, f);
      timing_run(c, m, f);
    end
    reg_check(A_FRAME_ERRORS, 0, 32'hFFFF_FFFF, "FRAME_ERRORS after the payload cases");
  endtask

  // lanes with stuffed bits behind the others
  localparam int STUFF_CASES = 3;

  function automatic timing_case_t stuff_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    bit lanes[4][$];
    bit [31:0] value;
    m.delete();
    case (n)
      0: begin
        // lane 0 gets only ones and falls 25 bits behind, lane 1 only zeros
        c = timing_setup("stuffing, 2 lanes, lane 0 behind", 2, 8'h02, 1'b1, 1'b0);
        m.push_back(i_drive(c.enable, c.idle));
        for (int i = 0; i < 8; i++)
          timing_field(m, 32, 32'hAAAA_AAAA);
        timing_field(m, 2, 32'h0);
      end
      1: begin
        // four lanes: all ones, runs of six, random and all zeros
        c = timing_setup("stuffing, 4 lanes, two lanes behind", 4, 8'h08, 1'b1, 1'b0);
        m.push_back(i_drive(c.enable, c.idle));
        for (int i = 0; i < 64; i++) begin
          lanes[0].push_back(1'b1);
          lanes[1].push_back(i % 7 != 6);
          lanes[2].push_back(1'($urandom));
          lanes[3].push_back(1'b0);
        end
        for (int i = 0; i < 8; i++) begin
          for (int b = 0; b < 32; b++)
            value[31 - b] = lanes[b % 4][8 * i + b / 4];
          timing_field(m, 32, value);
        end
        timing_field(m, 4, 32'h0);
      end
      default: begin
        // lane 0 falls 64 bits behind, so the stream waits for it, and lane 1 may idle at its level 1
        c = timing_setup("stuffing, 2 lanes, lane 0 holds 32 bits", 2, 8'h02, 1'b1, 1'b0);
        c.exact = 8'hFD;
        m.push_back(i_drive(c.enable, c.idle));
        for (int i = 0; i < 20; i++)
          timing_field(m, 32, 32'hAAAA_AAAA);
        timing_field(m, 2, 32'h0);
      end
    endcase
    m.push_back(i_halt());
    return c;
  endfunction

  task automatic test_stuff_lanes();
    bit [47:0] m[$];
    timing_case_t c;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < STUFF_CASES; n++) begin
      c = stuff_case(n, m);
      timing_deal(c.width, c.stuff);
      if (c.exact == 8'hFF && timing_most_held >= 32)
        fail($sformatf("%s: bench: a lane would hold 32 bits", c.what));
      timing_run(c, m);
    end
  endtask

  // a second PAYLOAD of the frame finds room in the command buffer, so the words after it go on
  task automatic test_payload_queue();
    bit [47:0] m[$];
    bit [31:0] value;
    frame_t f;
    longint written;
    longint event_seen[2];
    int stuck_reads;
    int stray_reads;
    int wait_reads;
    int wait_address;
    int second_payload;
    int event_bound;

    wait_address = 7;
    second_payload = 3;
    event_bound = 40;
    power_on();
    map_identity(0, 0);
    f = make_frame(0, 8);
    f.payload[0][63] = 1'b1;
    timing_start();
    m.delete();
    m.push_back(i_drive(8'h01, 8'h00));
    m.push_back(i_frame());
    m.push_back(i_payload());
    m.push_back(i_payload());
    m.push_back(i_signal(8'h01));
    m.push_back(i_field(12, 32'hA5C));
    m.push_back(i_signal(8'h02));
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_halt());
    timing_payload(f);
    timing_payload(f);
    timing_bits(12, 32'hA5C);
    set_line(0, CODE_NRZ, 1);
    load_program(0, m, 0, 0);
    timing_deal(1, 1'b0);
    send_frame(f);
    wait_desc_idle();
    tick(20);

    timing_data.delete();
    timing_enable.delete();
    timing_engine = 0;
    timing_record = 1'b1;
    set_run(8'h01);
    written = cycle;
    event_seen = '{-1, -1};
    stuck_reads = 0;
    stray_reads = 0;
    wait_reads = 0;
    // EVENT alone at first, so that the bound is met by a read of its own
    while (cycle < written + event_bound && event_seen[1] < 0) begin
      reg_read(engine_reg(0, R_EVENT), value);
      for (int b = 0; b < 2; b++)
        if (value[b] && event_seen[b] < 0)
          event_seen[b] = cycle;
    end
    while (cycle < written + 600) begin
      reg_read(engine_reg(0, R_EVENT), value);
      for (int b = 0; b < 2; b++)
        if (value[b] && event_seen[b] < 0)
          event_seen[b] = cycle;
      reg_read(engine_reg(0, R_STATUS), value);
      if (value[7:0] == second_payload && cycle > written + event_bound) begin
        if (stuck_reads == 0)
          fail($sformatf("payload queue: STATUS.pc reads %0d, the second PAYLOAD, %0d cycles after the start",
                         second_payload, cycle - written));
        stuck_reads++;
      end
      if (event_seen[1] >= 0 && value[7:0] == wait_address)
        wait_reads++;
      else if (event_seen[1] >= 0) begin
        if (stray_reads == 0)
          fail($sformatf("payload queue: STATUS.pc reads %0d after EVENT bit 1 was set, expected the WAIT at %0d",
                         value[7:0], wait_address));
        stray_reads++;
      end
    end
    for (int b = 0; b < 2; b++)
      if (event_seen[b] < 0 || event_seen[b] > written + event_bound)
        fail($sformatf("payload queue: EVENT bit %0d first read as 1 %0d cycles after the ENGINE_RUN write's response, expected within %0d",
                       b, event_seen[b] < 0 ? -1 : event_seen[b] - written, event_bound));
    note($sformatf("payload queue: EVENT bits 0 and 1 read as 1 after %0d and %0d cycles, %0d STATUS reads at the second PAYLOAD, %0d at the WAIT",
                   event_seen[0] - written, event_seen[1] - written, stuck_reads, wait_reads));
    if (wait_reads == 0)
      fail("payload queue: no STATUS read showed the sequencer at its WAIT while the payload was sent");
    wait_lanes_done(8'h01, 20000, "payload queue");
    tick(16);
    timing_record = 1'b0;
    timing_check("payload queue, 1 lane, 8 words twice and a field", 8'h01, 8'h00, 1'b0);
    reg_check(engine_reg(0, R_STATUS), 32'h0000_0100, 32'h0000_0100, "STATUS after the payload queue program");
    reg_check(engine_reg(0, R_EVENT), 32'h03, 32'hFF, "EVENT after the payload queue program");
    set_run(8'h00);
    tick(10);
  endtask

  // lane timing parts, each in a process of its own like the ECO 2 runs
  localparam int TIMING_PARTS = 4;
  bit [TIMING_PARTS-1:0] timing_part_start;
  bit [TIMING_PARTS-1:0] timing_part_done;

  initial begin
    timing_part_start = '0;
    timing_part_done = '0;
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (timing_part_start[0]);
      test_lane_chunks();
      timing_part_done[0] = 1'b1;
      wait (!timing_part_start[0]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (timing_part_start[1]);
      test_payload_follow();
      timing_part_done[1] = 1'b1;
      wait (!timing_part_start[1]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (timing_part_start[2]);
      test_stuff_lanes();
      timing_part_done[2] = 1'b1;
      wait (!timing_part_start[2]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (timing_part_start[3]);
      test_payload_queue();
      timing_part_done[3] = 1'b1;
      wait (!timing_part_start[3]);
    end
  end

  function automatic int timing_part(string name);
    string parts[TIMING_PARTS];
    parts = '{"lane_chunks", "payload_follow", "stuff_lanes", "payload_queue"};
    foreach (parts[i])
      if (parts[i] == name)
        return i;
    return -1;
  endfunction

  // a PAYLOAD in the cycle after its FRAME, and a frame of one word taken and not sent
  task automatic payload_take_case(int variant);
    bit [47:0] m[$];
    frame_t first;
    frame_t second;
    frame_t third;
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_frame());
    if (variant == 1)
      m.push_back(i_payload());
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_frame());
    if (variant == 1) begin
      m.push_back(i_wait(C_FRAME_READY));
      m.push_back(i_frame());
    end
    m.push_back(i_payload());
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_halt());
    set_line(0, CODE_NRZ, variant == 1 ? 1 : 8);
    load_program(0, m, 0, 0);
    first = make_frame(0, 2);
    second = make_frame(0, variant == 1 ? 1 : 2);
    send_frame(first);
    send_frame(second);
    if (variant == 1) begin
      third = make_frame(0, 2);
      send_frame(third);
    end
    wait_desc_idle(2000);
    tick(20);
    set_run(16'h1);
    wait_lanes_done(16'h1, 3000, $sformatf("payload take case %0d", variant));
    tick(50);
  endtask

  task automatic test_payload_takes(int variant);
    power_on();
    map_identity(0, 0);
    payload_take_case(variant);
  endtask

  // short stream words inside one chunk
  // A chunk takes its bits from as many queued words as it needs, so no lane idles after a word of
  // fewer than W bits while the words behind it wait in the command buffer. The first five words of
  // each stream are queued in consecutive cycles from c on, and the rest well before their bits.
  localparam int SHORT_CASES = 5;

  function automatic void short_head(ref bit [47:0] m[$], input timing_case_t c);
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    if (c.crc)
      m.push_back(i_crc_init());
    m.push_back(i_wait(C_TX_IDLE));
  endfunction

  function automatic void ones_fields(ref bit [47:0] m[$], input int lengths[$]);
    foreach (lengths[n])
      timing_field(m, lengths[n], 32'hFFFF_FFFF);
  endfunction

  function automatic timing_case_t short_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("short words, 4 lanes, ones in FIELD 32, 2, 1, 32, 32", 4, 8'h00);
        short_head(m, c);
        ones_fields(m, '{32, 2, 1, 32, 32});
      end
      1: begin
        c = timing_setup("short words, 8 lanes, ones in FIELD 32, 5, 2, 32, 32", 8, 8'h00);
        short_head(m, c);
        ones_fields(m, '{32, 5, 2, 32, 32});
      end
      2: begin
        c = timing_setup("short words, 2 lanes, three FIELD 1 between FIELD 32", 2, 8'h00);
        short_head(m, c);
        timing_fields(m, '{32, 1, 1, 1, 32, 32});
      end
      3: begin
        // the chunk after the first field takes FIELD 1, the raw FIELD 2 and the first bit of FIELD 3
        c = timing_setup("short words, 4 lanes, CRC, raw and random fields", 4, 8'h00);
        timing_crc_setup(c, 32'h1021, 16, 32'hFFFF, 32'h0);
        short_head(m, c);
        timing_fields(m, '{32, 1}, 1'b1);
        timing_field(m, 2, $urandom, 1'b1, 1'b1);
        timing_fields(m, '{3}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{32, 32});
      end
      default: begin
        // The raw ones reach lanes 0 to 4, whose runs of four ones they neither count nor end, so
        // FIELD 2 and FIELD 3 complete runs of five on lanes 5, 6, 7, 0 and 1.
        c = timing_setup("short words, 8 lanes, stuffing, raw ones and a CRC of 5 bits", 8, 8'h00, 1'b1);
        timing_crc_setup(c, 32'h05, 5, 32'h1F, 32'h0A);
        short_head(m, c);
        timing_field(m, 32, 32'hFFFF_FFFF, 1'b1);
        timing_field(m, 5, 32'h1F, 1'b1, 1'b1);
        timing_field(m, 2, 32'h3, 1'b1);
        timing_field(m, 3, 32'h7, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{7, 32, 32});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  task automatic test_short_words();
    bit [47:0] m[$];
    timing_case_t c;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < SHORT_CASES; n++) begin
      c = short_case(n, m);
      timing_deal(c.width, c.stuff);
      if (timing_most_held >= 30)
        fail($sformatf("%s: bench: a lane would hold %0d stuffed bits", c.what, timing_most_held));
      timing_run(c, m);
    end
  endtask

  // a held frame's payload sent a second time
  // The payload stays in the ring until the frame is released, so a second PAYLOAD of the frame follows
  // the FIELD before it with no idle cycle, like the first. Each sending is checked from its own c.
  localparam int RESEND_CASES = 8;

  // about two cycles a count
  function automatic void pause(ref bit [47:0] m[$], input int count);
    m.push_back(i_count(count));
    m.push_back(i_loop(8'(m.size())));
    m.push_back(i_nop());
  endfunction

  function automatic void resend_program(ref bit [47:0] m[$], input int second_length);
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    pause(m, 40);
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_field(16, 32'hFFFF));
    m.push_back(i_payload());
    m.push_back(i_wait(C_TX_IDLE));
    pause(m, 20);
    m.push_back(i_field(second_length, 32'hFFFF));
    m.push_back(i_payload());
    timing_tail(m);
  endfunction

  task automatic test_payload_resend();
    bit [47:0] m[$];
    frame_t f;
    int words;
    int second_length;
    int first_end;
    string what;
    power_on();
    map_identity(0, 0);
    set_line(0, CODE_NRZ, 8);
    for (int n = 0; n < RESEND_CASES; n++) begin
      words = n % 4 + 1;
      second_length = (n < 4) ? 16 : 8;
      what = $sformatf("payload resend, 8 lanes, %0d words, FIELD %0d before the second PAYLOAD", words,
                       second_length);

      // every lane leaves its idle level in the first payload cycle, and the words differ in bits 55:48
      f = make_frame(0, words);
      foreach (f.payload[i])
        f.payload[i][55:48] = 8'(i);
      f.payload[0][63:56] = 8'hFF;
      resend_program(m, second_length);
      load_program(0, m, 0, 0);
      send_frame(f);
      wait_desc_idle();
      tick(20);

      timing_data.delete();
      timing_enable.delete();
      timing_engine = 0;
      timing_record = 1'b1;
      set_run(8'h01);
      wait_lanes_done(8'h01, 20000, what);
      tick(16);
      timing_record = 1'b0;

      timing_start();
      timing_bits(16, 64'hFFFF);
      timing_payload(f);
      timing_deal(8, 1'b0);
      timing_check({what, ", first sending"}, 8'hFF, 8'h00, 1'b1, 8'hFF, 0, 0, 4);
      if (timing_anchor >= 0) begin
        first_end = timing_anchor + 2 + 8 * words;
        timing_start();
        timing_bits(second_length, 64'hFFFF);
        timing_payload(f);
        timing_deal(8, 1'b0);
        note($sformatf("%s: stream bits %0d to %0d of the second sending are the payload", what, second_length,
                       second_length + 64 * words - 1));
        timing_check({what, ", second sending"}, 8'hFF, 8'h00, 1'b1, 8'hFF, first_end, 20);
        if (timing_anchor < 0)
          fail($sformatf("%s: no second sending after cycle %0d", what, timing_first_cycle + first_end));
      end
      set_run(8'h00);
      tick(10);
    end
  endtask

  // CRC_POLY and CRC_WIDTH writes in the middle of a frame
  // A match pulse presented in cycle L ends the WAIT on MATCH, so CRC_INIT executes in L + 4, the two
  // fields in the CRC in L + 5 and L + 6, and their first bit shows in L + 8. The write is launched at
  // the clk_axi edge that begins cycle L - early and is performed in the cycle after it. A new value
  // is used within three cycles of the write, so every case sends the CRC of the new setting.
  localparam bit [31:0] CRC_WRITE_POLY = 32'h1EDC_6F41;
  localparam bit [31:0] CRC_WRITE_INIT = 32'h0F81_48CB;
  localparam bit [31:0] CRC_WRITE_XOR = 32'h08D6_4481;

  // the CRC word after FIELD 16 0xA003 and FIELD 8 0xC0
  function automatic bit [31:0] crc_write_word(bit [31:0] poly, int width);
    bit [31:0] crc;
    bit [23:0] bits;
    bits = 24'hA003_C0;
    crc = CRC_WRITE_INIT & crc_mask(width);
    for (int i = 23; i >= 0; i--)
      crc = crc_step(crc, bits[i], poly & crc_mask(width), width);
    return (crc ^ CRC_WRITE_XOR) & crc_mask(width);
  endfunction

  function automatic void crc_write_program(ref bit [47:0] m[$]);
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_arm(1'b0, 0, 0));
    m.push_back(i_wait(C_MATCH));
    m.push_back(i_crc_init());
    m.push_back(i_field(16, 32'hA003, SRC_OPERAND, 1'b1));
    m.push_back(i_field(8, 32'hC0, SRC_OPERAND, 1'b1));
    m.push_back(i_crc());
    m.push_back(i_field(8, 32'h0));
    timing_tail(m);
  endfunction

  task automatic crc_write_case(bit width_write, int early);
    bit [47:0] m[$];
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] poly;
    int width;
    bit [31:0] expected;
    bit [31:0] old_word;
    bit [31:0] seen;
    longint pulse;
    longint launch;
    longint first_bit;
    int t;
    bit [1:0] resp;
    bit ok;
    string what;

    address = engine_reg(0, width_write ? R_CRC_WIDTH : R_CRC_POLY);
    data = width_write ? 32'd16 : 32'h7;
    poly = width_write ? CRC_WRITE_POLY : 32'h7;
    width = width_write ? 16 : 24;
    what = $sformatf("CRC write, %s launched at the edge that begins %s", width_write ? "CRC_WIDTH 16" : "CRC_POLY 0x7",
                     early == 0 ? "L" : $sformatf("L-%0d", early));
    expected = crc_write_word(poly, width);
    old_word = crc_write_word(CRC_WRITE_POLY, 24);

    set_crc(0, CRC_WRITE_POLY, 24, CRC_WRITE_INIT, CRC_WRITE_XOR);
    crc_write_program(m);
    load_program(0, m, 0, 0);
    timing_start(poly, width, CRC_WRITE_INIT, CRC_WRITE_XOR);
    timing_bits(16, 64'hA003, 1'b1);
    timing_bits(8, 64'hC0, 1'b1);
    timing_bits(width, expected);
    timing_bits(8, 64'h0);
    timing_deal(8, 1'b0);

    timing_data.delete();
    timing_enable.delete();
    timing_engine = 0;
    timing_record = 1'b1;
    set_run(8'h01);
    tick(20);

    // clk_axi rises at the edges that begin odd cycles
    pulse = cycle + 12;
    if (pulse % 2 == 0)
      pulse++;
    launch = pulse - early;
    for (int i = 0; i < 8; i++) begin
      present(pulse, i, LEVEL_1);
      present(pulse + 1, i, LEVEL_0);
    end

    // The model waits at its WAIT on MATCH until it has the new value, since it does not count cycles.
    wait_cycle(launch - 2);
    fork
      axi_write(address, data, 4'hF, resp, ok, 0, 0, 2, -1);
      begin
        wait_cycle(pulse + 1);
        apply_write(address, data, 4'hF);
        if (engines[0].pc == 2 && engines[0].flags == OUT_NONE)
          engines[0].flags = OUT_MATCH;
        else
          fail($sformatf("%s: bench: the model is at word %0d, not at its WAIT on MATCH", what, engines[0].pc));
      end
    join
    if (!ok || resp !== RESP_OKAY)
      fail($sformatf("%s: write to %04h answered %0d", what, address, resp));
    if (last_aw_cycle != launch - 1 || last_w_cycle != launch - 1)
      fail($sformatf("%s: bench: address and data taken at the edges after cycles %0d and %0d, expected %0d", what,
                     last_aw_cycle, last_w_cycle, launch - 1));
    wait_lanes_done(8'h01, 300, what);
    tick(16);
    timing_record = 1'b0;

    note($sformatf("%s: match pulse in cycle L = %0d, write launched at the edge that begins cycle %0d", what,
                   pulse, launch));
    first_bit = pulse + 8;
    timing_check(what, 8'hFF, 8'h00, 1'b1);
    if (timing_anchor >= 0 && timing_first_cycle + timing_anchor != first_bit)
      fail($sformatf("%s: first bit in cycle %0d (L+%0d), expected in L+8", what, timing_first_cycle + timing_anchor,
                     timing_first_cycle + timing_anchor - pulse));

    // the CRC word is stream bits 24 on, bit k in cycle L + 8 + k / 8 on lane k mod 8
    seen = 0;
    for (int k = 24; k < 24 + width; k++) begin
      t = int'(first_bit + k / 8 - timing_first_cycle);
      seen = {seen[30:0], (t >= 0 && t < timing_data.size()) ? timing_data[t][k % 8] : 1'b0};
    end
    if (seen !== expected)
      fail($sformatf("%s: CRC word in cycles %0d to %0d (L+11 to L+%0d) is %06h, expected %06h of the new setting (the old one gives %06h)",
                     what, pulse + 11, pulse + 10 + width / 8, 10 + width / 8, seen, expected, old_word));
    set_run(8'h00);
    tick(10);
  endtask

  task automatic test_crc_write();
    power_on();
    map_identity(0, 0);
    if (crc_write_word(32'h7, 24) !== 32'h30B5B0 || crc_write_word(CRC_WRITE_POLY, 24) !== 32'hFADAD0)
      fail($sformatf("bench: CRC words %06h and %06h, expected 30B5B0 and FADAD0", crc_write_word(32'h7, 24),
                     crc_write_word(CRC_WRITE_POLY, 24)));
    set_line(0, CODE_NRZ, 8);
    reg_write(engine_reg(0, R_RX_PATTERN), 32'h1);
    reg_write(engine_reg(0, R_RX_MASK), 32'h1);
    crc_write_case(1'b0, 0);
    crc_write_case(1'b0, 2);
    crc_write_case(1'b0, 6);
    crc_write_case(1'b1, 0);
    crc_write_case(1'b1, 2);
  endtask

  // words that share a chunk
  // Each group of words below starts at a chunk boundary with a long field that executes in the cycle
  // of its first chunk. The short words behind it execute one a cycle and are queued when the field's
  // last chunk is dealt, and the last word of a group of four executes in the cycle of the chunk that
  // takes it. At most three words then wait in the command buffer, so no word stalls, whether or not
  // the word being sent still holds an entry.

  // a restart of the transmit CRC in the program and the expected stream
  function automatic void timing_restart(ref bit [47:0] m[$]);
    m.push_back(i_crc_init());
    timing_crc = timing_crc_init & crc_mask(timing_crc_width);
  endfunction

  // short CRC words and CRC restarts inside one chunk
  localparam int SHORT_CRC_CASES = 3;

  function automatic timing_case_t short_crc_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("short CRC, 8 lanes, CRC of 3 bits", 8, 8'h00);
        timing_crc_setup(c, 32'h3, 3, 32'h5, 32'h6);
        timing_head(m, c);

        // two CRC words and a restart between them
        timing_field(m, 32, 32'hB38E_5A17, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_field(m, 2, 32'h2, 1'b1);
        timing_crc_word(m);

        // excluded and included fields between CRC words
        timing_field(m, 32, 32'h4F20_C6B9);
        timing_field(m, 1, 32'h0);
        timing_crc_word(m);
        timing_field(m, 1, 32'h1, 1'b1);
        timing_crc_word(m);

        // a restart behind an included field
        timing_field(m, 32, 32'h6C1D_93E4, 1'b1);
        timing_restart(m);
        timing_field(m, 1, 32'h1);
        timing_field(m, 4, 32'hB, 1'b1);
        timing_crc_word(m);

        // the last three bits of a field and its CRC in one chunk
        timing_field(m, 27, 32'h05A3_C9F1, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_field(m, 2, 32'h1, 1'b1);

        // three queued words, the CRC word last
        timing_field(m, 32, 32'hE1F0_A55A, 1'b1);
        timing_field(m, 3, 32'h6);
        timing_field(m, 2, 32'h3, 1'b1);
        timing_crc_word(m);
        timing_field(m, 16, 32'h9C3A);
      end
      1: begin
        c = timing_setup("short CRC, 4 lanes, CRC of 1 bit", 4, 8'h00);
        timing_crc_setup(c, 32'h1, 1, 32'h1, 32'h0);
        timing_head(m, c);
        timing_fields(m, '{16}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{2}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16, 1});
        timing_crc_word(m);
        timing_fields(m, '{1}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16}, 1'b1);
        timing_restart(m);
        timing_fields(m, '{1});
        timing_fields(m, '{2}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{13}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{2}, 1'b1);
        timing_fields(m, '{16});
      end
      default: begin
        c = timing_setup("short CRC, 8 lanes, CRC of 5 bits", 8, 8'h00);
        timing_crc_setup(c, 32'h05, 5, 32'h1F, 32'h0);
        timing_head(m, c);
        timing_fields(m, '{32, 1}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{2});
        timing_fields(m, '{32}, 1'b1);
        timing_restart(m);
        timing_fields(m, '{3}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  // CRC words that start in one chunk and end in a later one
  localparam int CRC_SPAN_CASES = 4;

  function automatic timing_case_t crc_span_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("CRC span, 8 lanes, CRC of 24 bits", 8, 8'h00);
        timing_crc_setup(c, 32'h86_4CFB, 24, 32'hB7_04CE, 32'h0);
        timing_head(m, c);
        timing_fields(m, '{32, 5}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{3});
        timing_restart(m);
        timing_fields(m, '{7}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{1, 16});
        timing_fields(m, '{32, 3}, 1'b1);
        timing_fields(m, '{2});
        timing_fields(m, '{1}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      1: begin
        c = timing_setup("CRC span, 4 lanes, CRC of 24 bits", 4, 8'h00);
        timing_crc_setup(c, 32'h5D_6DCB, 24, 32'hFE_DCBA, 32'hAB_CDEF);
        timing_head(m, c);
        timing_fields(m, '{16, 1}, 1'b1);
        timing_fields(m, '{1});
        timing_fields(m, '{1}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{5}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      2: begin
        c = timing_setup("CRC span, 8 lanes, CRC of 32 bits", 8, 8'h00);
        timing_crc_setup(c, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        timing_head(m, c);
        timing_fields(m, '{32, 1, 2}, 1'b1);
        timing_fields(m, '{3});
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      default: begin
        c = timing_setup("CRC span, 2 lanes, CRC of 24 bits", 2, 8'h00);
        timing_crc_setup(c, 32'h86_4CFB, 24, 32'h12_3456, 32'h0);
        timing_head(m, c);
        timing_fields(m, '{7}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{9});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  // a word that executes in the cycle of the chunk that takes it, behind queued short words
  localparam int WORD_ENTRY_CASES = 6;

  function automatic timing_case_t word_entry_case(int n, ref bit [47:0] m[$], ref frame_t f);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("word entry, 8 lanes, FIELD 32 at chunk position 6", 8, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{32, 2, 3, 1, 32, 16, 16});
      end
      1: begin
        c = timing_setup("word entry, 8 lanes, FIELD 8 at position 7 behind the rest of FIELD 29", 8, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{29, 1, 1, 8, 32, 16});
      end
      2: begin
        c = timing_setup("word entry, 4 lanes, FIELD 16 at chunk position 3", 4, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{16, 1, 1, 1, 16, 16});
      end
      3: begin
        c = timing_setup("word entry, 8 lanes, CRC word at chunk position 6", 8, 8'h00);
        timing_crc_setup(c, 32'h8005, 16, 32'hFFFF, 32'h0);
        timing_head(m, c);
        timing_fields(m, '{32, 1, 2}, 1'b1);
        timing_fields(m, '{3});
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      4: begin
        c = timing_setup("word entry, 2 lanes, FIELD 8 behind FIELD 1 and two CRC_INIT words", 2, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{8, 1});
        m.push_back(i_crc_init());
        m.push_back(i_crc_init());
        timing_fields(m, '{8, 16});
      end
      default: begin
        // the frame is taken about 80 cycles before its PAYLOAD, so both first words wait for it
        c = timing_setup("word entry, 8 lanes, PAYLOAD of 3 words at chunk position 6", 8, 8'h00);
        f = make_frame(0, 3);
        m.delete();
        m.push_back(i_drive(c.enable, c.idle));
        m.push_back(i_frame());
        pause(m, 40);
        m.push_back(i_wait(C_TX_IDLE));
        timing_fields(m, '{32, 2, 3, 1});
        m.push_back(i_payload());
        timing_payload(f);
        timing_fields(m, '{16});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  // 8b/10b code groups of control characters and payload in shared chunks
  localparam int CODE_PAYLOAD_CASES = 3;

  function automatic void timing_code_byte(bit [7:0] data, bit k = 0);
    bit [9:0] group;
    bit positive;
    positive = timing_positive;
    group = encode_8b10b(data, k, positive);
    timing_positive = positive;
    for (int i = 9; i >= 0; i--) begin
      timing_stream.push_back(group[i]);
      timing_stream_raw.push_back(1'b0);
    end
  endfunction

  function automatic void timing_code_field(ref bit [47:0] m[$], input bit [7:0] data, input bit k = 0);
    m.push_back(i_field(8, {24'h0, data}, SRC_OPERAND, 1'b0, 1'b0, k));
    timing_code_byte(data, k);
  endfunction

  function automatic void timing_code_payload(frame_t f);
    foreach (f.payload[i])
      for (int b = 7; b >= 0; b--)
        timing_code_byte(f.payload[i][8 * b +: 8]);
  endfunction

  // the frame is taken about 80 cycles before its PAYLOAD; the first field is D21.5, whose first
  // code bit is a 1 in either running disparity
  function automatic timing_case_t code_payload_case(int n, ref bit [47:0] m[$], ref frame_t f);
    timing_case_t c;
    int width;
    int words;
    width = (n == 1) ? 4 : 8;
    words = (n == 0) ? 2 : (n == 1) ? 3 : 1;
    c = timing_setup($sformatf("8b/10b, %0d lanes, K codes around a PAYLOAD of %0d word%s", width, words,
                               words == 1 ? "" : "s"), width, 8'h00);
    c.code = CODE_8B10B;
    f = make_frame(0, words);
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    m.push_back(i_frame());
    pause(m, 40);
    m.push_back(i_wait(C_TX_IDLE));
    timing_code_field(m, 8'hB5);
    case (n)
      0: begin
        // K28.5 ends in the chunk of the payload's first byte, K28.1 follows the payload
        timing_code_field(m, 8'hBC, 1'b1);
        m.push_back(i_payload());
        timing_code_payload(f);
        timing_code_field(m, 8'h3C, 1'b1);
        timing_code_field(m, 8'h4A);
        timing_code_field(m, 8'hF7, 1'b1);
      end
      1: begin
        // at 4 lanes the code groups of D3.6 shift K28.5 so that it shares a chunk with the payload
        timing_code_field(m, 8'hC3);
        timing_code_field(m, 8'hBC, 1'b1);
        m.push_back(i_payload());
        timing_code_payload(f);
        timing_code_field(m, 8'hFB, 1'b1);
        timing_code_field(m, 8'h1C, 1'b1);
      end
      default: begin
        // the payload's last byte and K29.7 share a chunk
        timing_code_field(m, 8'hFC, 1'b1);
        m.push_back(i_payload());
        timing_code_payload(f);
        timing_code_field(m, 8'hFD, 1'b1);
        timing_code_field(m, 8'h00);
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  // a CRC word before any CRC_INIT word
  // Every start loads the transmit CRC with CRC_INIT, so such a word sends CRC_INIT ^ CRC_XOR. The
  // later cases restart the engine after a CRC word over an included field.
  localparam int CRC_START_CASES = 3;

  function automatic timing_case_t crc_start_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("CRC start, 8 lanes, CRC of 16 bits first", 8, 8'h00);
        timing_crc_setup(c, 32'h1021, 16, 32'hA5C3, 32'h0);
      end
      1: begin
        c = timing_setup("CRC start, 4 lanes, CRC of 12 bits first after a restart", 4, 8'h00);
        timing_crc_setup(c, 32'h80F, 12, 32'h9E1, 32'h0F0);
      end
      default: begin
        c = timing_setup("CRC start, 8 lanes, CRC of 32 bits first after a restart", 8, 8'h00);
        timing_crc_setup(c, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'h0);
      end
    endcase
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    m.push_back(i_wait(C_TX_IDLE));
    timing_crc_word(m);
    timing_fields(m, '{8}, 1'b1);
    timing_crc_word(m);
    timing_fields(m, '{16});
    timing_tail(m);
    return c;
  endfunction

  // short words that share a command buffer entry
  // Short words queued behind a long field share one entry of the command buffer while together
  // under 8 bits. The cases take such an entry with the word that executes in the same cycle, take
  // it in part while a short word executes, hold a short CRC word and a CRC restart in one entry,
  // mix a raw field into an entry of stuffed ones, and send CRC words in 8b/10b after K codes.
  localparam int PACKING_CASES = 9;

  function automatic void timing_code_crc_field(ref bit [47:0] m[$], input bit [7:0] data, input bit k = 0,
                                                input bit crc = 0);
    m.push_back(i_field(8, {24'h0, data}, SRC_OPERAND, crc, 1'b0, k));
    if (crc)
      for (int i = 7; i >= 0; i--)
        timing_crc = crc_step(timing_crc, data[i], timing_poly, timing_crc_width);
    timing_code_byte(data, k);
  endfunction

  function automatic void timing_code_crc_word(ref bit [47:0] m[$]);
    bit [31:0] value;
    m.push_back(i_crc());
    value = (timing_crc ^ timing_crc_xor) & crc_mask(timing_crc_width);
    for (int b = timing_crc_width / 8 - 1; b >= 0; b--)
      timing_code_byte(value[8 * b +: 8]);
  endfunction

  function automatic timing_case_t packing_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        // the entry of two FIELD 1 is taken at chunk position 5 as FIELD 2 executes, which follows it
        c = timing_setup("packing, 8 lanes, FIELD 2 behind the tail entry that its chunk takes", 8, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{29, 1, 1, 2, 32, 16});
      end
      1: begin
        // the chunk takes two of the three bits of the entry of FIELD 1 and FIELD 2 as the next
        // FIELD 2 executes, which must get an entry of its own
        c = timing_setup("packing, 8 lanes, FIELD 2 behind the tail entry that its chunk takes in part", 8, 8'h00);
        timing_head(m, c);
        timing_fields(m, '{30, 1, 2, 2, 32, 16});
      end
      2: begin
        c = timing_setup("packing, 4 lanes, CRC of 3 bits and a restart in one entry", 4, 8'h00);
        timing_crc_setup(c, 32'h3, 3, 32'h5, 32'h6);
        timing_head(m, c);
        timing_fields(m, '{32, 2}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{1}, 1'b1);
        timing_fields(m, '{1});
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      3: begin
        // FIELD 1, the CRC word and the restarted FIELD 1 share an entry, which the chunk takes
        // behind the last four bits of FIELD 28
        c = timing_setup("packing, 8 lanes, CRC of 2 bits and a restart in one entry", 8, 8'h00);
        timing_crc_setup(c, 32'h3, 2, 32'h2, 32'h1);
        timing_head(m, c);
        timing_fields(m, '{32, 28, 1}, 1'b1);
        timing_crc_word(m);
        timing_restart(m);
        timing_fields(m, '{1, 32}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      4: begin
        c = timing_setup("packing, 4 lanes, stuffing, a raw FIELD 2 in an entry of stuffed ones", 4, 8'h00, 1'b1);
        timing_head(m, c);
        timing_field(m, 32, 32'hFFFF_FFFF);
        timing_field(m, 3, 32'h7);
        timing_field(m, 2, 32'h3, 1'b0, 1'b1);
        timing_field(m, 2, 32'h3);
        timing_field(m, 1, 32'h1);
        timing_field(m, 32, 32'hFFFF_FFFF);
        timing_field(m, 16, 32'hFFFF);
      end
      5: begin
        c = timing_setup("packing, 8b/10b, 8 lanes, CRC of 16 bits after K codes and right after a restart", 8, 8'h00);
        timing_crc_setup(c, 32'h1021, 16, 32'hFFFF, 32'h0);
        c.code = CODE_8B10B;
        // D21.5 first, whose first code bit is a 1 in either running disparity
        timing_head(m, c);
        timing_code_crc_field(m, 8'hB5, 1'b0, 1'b1);
        timing_code_crc_field(m, 8'hBC, 1'b1);
        timing_code_crc_field(m, 8'h3C, 1'b1);
        timing_code_crc_field(m, 8'h4A, 1'b0, 1'b1);
        timing_code_crc_word(m);
        timing_code_crc_field(m, 8'hFD, 1'b1);
        if (timing_crc == (timing_crc_init & crc_mask(timing_crc_width)))
          fail($sformatf("%s: bench: the CRC before the restart equals CRC_INIT", c.what));
        timing_restart(m);
        timing_code_crc_word(m);
        timing_code_crc_field(m, 8'h00);
      end
      7: begin
        // the CRC word starts at chunk position 5, behind the last five bits of FIELD 29
        c = timing_setup("packing, 8 lanes, CRC of 3 bits in the second half of a chunk", 8, 8'h00);
        timing_crc_setup(c, 32'h5, 3, 32'h3, 32'h2);
        timing_head(m, c);
        timing_fields(m, '{32, 29}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      8: begin
        // the chunk holds the last two bits of FIELD 26, a restart, FIELD 2 and the CRC word at
        // position 4
        c = timing_setup("packing, 8 lanes, CRC of 2 bits behind a restart in the first half of a chunk", 8, 8'h00);
        timing_crc_setup(c, 32'h3, 2, 32'h1, 32'h3);
        timing_head(m, c);
        timing_field(m, 32, 32'hA5C3_0F96, 1'b1);
        timing_field(m, 26, 32'h02F_03C1, 1'b1);
        if (timing_crc == (timing_crc_init & crc_mask(timing_crc_width)))
          fail($sformatf("%s: bench: the CRC before the restart equals CRC_INIT", c.what));
        timing_restart(m);
        timing_field(m, 2, 32'h2, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
      default: begin
        c = timing_setup("packing, 8b/10b, 4 lanes, CRC of 32 bits after a restart and K codes", 4, 8'h00);
        timing_crc_setup(c, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        c.code = CODE_8B10B;
        timing_head(m, c);
        timing_code_crc_field(m, 8'hB5, 1'b0, 1'b1);
        timing_code_crc_field(m, 8'hBC, 1'b1);
        timing_restart(m);
        timing_code_crc_field(m, 8'h1C, 1'b0, 1'b1);
        timing_code_crc_field(m, 8'hF7, 1'b1);
        timing_code_crc_word(m);
        timing_code_crc_field(m, 8'hFB, 1'b1);
        timing_code_crc_field(m, 8'h5A);
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  // the timing cases above, one list a run
  task automatic chunk_cases(string name, int count);
    bit [47:0] m[$];
    timing_case_t c;
    frame_t f;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < count; n++) begin
      f = null;
      case (name)
        "short_crc": c = short_crc_case(n, m);
        "crc_span": c = crc_span_case(n, m);
        "word_entry": c = word_entry_case(n, m, f);
        "code_payload": c = code_payload_case(n, m, f);
        "crc_start": c = crc_start_case(n, m);
        "chunk_packing": c = packing_case(n, m);
        default: begin
          fail($sformatf("bench: no cases named %s", name));
          return;
        end
      endcase
      timing_run(c, m, f);
    end
  endtask

  // a RELEASE right behind a PAYLOAD of a held frame, then the next frame
  // The PAYLOAD has taken the first two words, which are read again for a later PAYLOAD of the frame,
  // and the RELEASE cancels that read or waits for it. The next frame's PAYLOAD must send that frame's
  // words. Each sending is checked from its own c, the second one after the idle cycles of its WAIT.
  localparam int RELEASE_CASES = 7;

  function automatic void release_program(ref bit [47:0] m[$], input bit release_word, input bit second_pause);
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    pause(m, 40);
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_field(16, 32'hFFFF));
    m.push_back(i_payload());
    if (release_word)
      m.push_back(i_release());
    m.push_back(i_frame());
    if (second_pause)
      pause(m, 40);
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_field(16, 32'hFFFF));
    m.push_back(i_payload());
    timing_tail(m);
  endfunction

  task automatic test_payload_release();
    bit [47:0] m[$];
    frame_t first;
    frame_t second;
    int words[2];
    bit release_word;
    bit second_pause;
    int first_end;
    string what;
    power_on();
    map_identity(0, 0);
    set_line(0, CODE_NRZ, 8);
    for (int n = 0; n < RELEASE_CASES; n++) begin
      case (n)
        0: words = '{1, 2};
        1: words = '{2, 1};
        2: words = '{3, 4};
        3: words = '{4, 3};
        4: words = '{2, 2};
        5: words = '{1, 2};
        default: words = '{4, 2};
      endcase
      release_word = (n != 4);
      second_pause = (n < 5);
      what = $sformatf("payload release, 8 lanes, frames of %0d and %0d words, %s%s", words[0], words[1],
                       release_word ? "RELEASE and FRAME" : "FRAME alone",
                       second_pause ? ", a pause before the next frame's PAYLOAD" : "");

      first = make_frame(0, words[0]);
      second = make_frame(0, words[1]);
      release_program(m, release_word, second_pause);
      load_program(0, m, 0, 0);
      send_frame(first);
      send_frame(second);
      wait_desc_idle();
      tick(20);

      timing_data.delete();
      timing_enable.delete();
      timing_engine = 0;
      timing_record = 1'b1;
      set_run(8'h01);
      wait_lanes_done(8'h01, 20000, what);
      tick(16);
      timing_record = 1'b0;

      timing_start();
      timing_bits(16, 64'hFFFF);
      timing_payload(first);
      timing_deal(8, 1'b0);
      timing_check({what, ", first frame"}, 8'hFF, 8'h00, 1'b1, 8'hFF, 0, 0, 2);
      if (timing_anchor >= 0) begin
        first_end = timing_anchor + 2 + 8 * words[0];
        timing_start();
        timing_bits(16, 64'hFFFF);
        timing_payload(second);
        timing_deal(8, 1'b0);
        timing_check({what, ", next frame"}, 8'hFF, 8'h00, 1'b1, 8'hFF, first_end, 2);
        if (timing_anchor < 0)
          fail($sformatf("%s: no sending of the next frame after cycle %0d", what, timing_first_cycle + first_end));
      end
      set_run(8'h00);
      tick(10);
      check_queue(0, {"after ", what});
    end
  endtask

  // drive changes behind short words
  // A DRIVE ends the chunk before it. The lanes that have no bit in that chunk show the old state, and
  // the new enable and idle level show on every lane from the next cycle on, while the stream is dealt
  // on from the next lane. The expected levels are built a chunk a cycle from a list of chunk sizes,
  // in which -1 stands for the next drive state.
  localparam int DRIVE_CASES = 6;
  bit [7:0] plan_data[$];
  bit [7:0] plan_enable[$];
  bit [7:0] plan_end_enable;
  bit [7:0] plan_end_idle;

  function automatic void plan_levels(string what, int width, int chunks[$], bit [15:0] drives[$],
                                      bit [7:0] enable, bit [7:0] idle);
    bit [7:0] data;
    int k;
    int d;
    k = 0;
    d = 0;
    plan_data.delete();
    plan_enable.delete();
    foreach (chunks[j]) begin
      if (chunks[j] < 0) begin
        {idle, enable} = drives[d];
        d++;
        continue;
      end
      data = idle;
      for (int b = 0; b < chunks[j] && k < timing_stream.size(); b++) begin
        data[k % width] = timing_stream[k];
        k++;
      end
      plan_data.push_back(data);
      plan_enable.push_back(enable);
    end
    plan_end_enable = enable;
    plan_end_idle = idle;
    if (k != timing_stream.size() || d != drives.size())
      fail($sformatf("%s: bench: the chunks deal %0d of %0d bits and %0d of %0d drive states", what, k,
                     timing_stream.size(), d, drives.size()));
  endfunction

  function automatic bit [7:0] plan_data_at(int j, bit [7:0] first, bit enable);
    if (j < 0)
      return first;
    if (j < plan_data.size())
      return enable ? plan_enable[j] : plan_data[j];
    return enable ? plan_end_enable : plan_end_idle;
  endfunction

  // every lane in every cycle, from the one before the first bit to after cycles beyond the last chunk
  function automatic void plan_check(string what, bit [7:0] enable, bit [7:0] idle, int after);
    int anchor;
    int last;
    int j;
    bit rest;
    bit [7:0] want_data;
    bit [7:0] want_enable;
    // the record begins with the idle state of the case before, so the search starts once the lanes
    // show this program's own
    anchor = -1;
    rest = 1'b0;
    for (int t = 0; t < timing_data.size(); t++) begin
      if (rest && timing_enable[t][0] && timing_data[t][0] !== idle[0]) begin
        anchor = t;
        break;
      end
      if (timing_enable[t] === enable && timing_data[t] === idle)
        rest = 1'b1;
    end
    if (plan_data.size() == 0 || plan_data[0][0] == idle[0])
      fail($sformatf("%s: bench: lane 0's first bit must differ from its idle level", what));
    if (anchor < 1) begin
      fail($sformatf("%s: lane 0 never left its idle level", what));
      return;
    end
    last = anchor + plan_data.size() + after;
    note($sformatf("%s: first bit in cycle %0d (c+3), %0d cycles of chunks expected, %0d recorded after it", what,
                   timing_first_cycle + anchor, plan_data.size(), timing_data.size() - anchor));
    if (last >= timing_data.size())
      fail($sformatf("%s: bench: the record ends before the last checked cycle", what));
    for (int t = anchor - 1; t <= last && t < timing_data.size(); t++) begin
      j = t - anchor;
      if (j < 0) begin
        want_data = idle;
        want_enable = enable;
      end else if (j < plan_data.size()) begin
        want_data = plan_data[j];
        want_enable = plan_enable[j];
      end else begin
        want_data = plan_end_idle;
        want_enable = plan_end_enable;
      end
      if (timing_data[t] !== want_data || timing_enable[t] !== want_enable) begin
        fail($sformatf("%s: engine lanes 7 to 0 in cycle %0d (c+%0d) show data %08b enable %08b, expected data %08b enable %08b",
                       what, timing_first_cycle + t, j + 3, timing_data[t], timing_enable[t], want_data, want_enable));
        for (int u = (t - 2 > anchor - 1) ? t - 2 : anchor - 1; u <= t + 3 && u < timing_data.size(); u++)
          note($sformatf("%s: c+%0d seen data %08b enable %08b, expected data %08b enable %08b", what, u - anchor + 3,
                         timing_data[u], timing_enable[u], plan_data_at(u - anchor, idle, 1'b0),
                         plan_data_at(u - anchor, enable, 1'b1)));
        return;
      end
    end
  endfunction

  // A DRIVE takes the cycle after the last bit before it, with no bit on any lane, and the bits
  // after it follow in the next cycle (a 0 in the chunk list).
  task automatic test_drive_chunk();
    bit [47:0] m[$];
    timing_case_t c;
    int chunks[$];
    bit [15:0] drives[$];
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < DRIVE_CASES; n++) begin
      case (n)
        0: begin
          c = timing_setup("drive, 8 lanes, DRIVE queued behind FIELD 2 and FIELD 3", 8, 8'h00);
          timing_head(m, c);
          timing_fields(m, '{32, 2, 3});
          m.push_back(i_drive(8'hE7, 8'hA5));
          timing_fields(m, '{32, 16});
          chunks = '{8, 8, 8, 8, 5, -1, 0, 8, 8, 8, 8, 8, 8};
          drives = '{16'hA5E7};
        end
        1: begin
          c = timing_setup("drive, 8 lanes, DRIVE in the cycle of the chunk of FIELD 2, 2 and 1", 8, 8'h00);
          timing_head(m, c);
          timing_fields(m, '{32, 2, 2, 1});
          m.push_back(i_drive(8'h3C, 8'h0F));
          timing_fields(m, '{32, 16});
          chunks = '{8, 8, 8, 8, 5, -1, 0, 8, 8, 8, 8, 8, 8};
          drives = '{16'h0F3C};
        end
        2: begin
          c = timing_setup("drive, 4 lanes, DRIVE at the end of the stream behind two FIELD 1", 4, 8'h00);
          timing_head(m, c);
          timing_fields(m, '{16, 1, 1});
          m.push_back(i_drive(8'hC9, 8'h36));
          chunks = '{4, 4, 4, 4, 2, -1, 0};
          drives = '{16'h36C9};
        end
        3: begin
          c = timing_setup("drive, 2 lanes, DRIVE behind FIELD 1", 2, 8'h02);
          timing_head(m, c);
          timing_fields(m, '{8, 1});
          m.push_back(i_drive(8'h01, 8'h02));
          timing_fields(m, '{8, 16});
          chunks = '{2, 2, 2, 2, 1, -1, 0, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
          drives = '{16'h0201};
        end
        5: begin
          // the restart rides on the DRIVE, so the second CRC word covers FIELD 16 alone
          c = timing_setup("drive, 8 lanes, DRIVE behind a CRC_INIT between two CRC words", 8, 8'h00);
          timing_crc_setup(c, 32'h8005, 16, 32'hFFFF, 32'h0);
          timing_head(m, c);
          timing_fields(m, '{32}, 1'b1);
          timing_crc_word(m);
          timing_restart(m);
          m.push_back(i_drive(8'hFF, 8'h00));
          timing_fields(m, '{16}, 1'b1);
          timing_crc_word(m);
          chunks = '{8, 8, 8, 8, 8, 8, -1, 0, 8, 8, 8, 8};
          drives = '{16'h00FF};
        end
        default: begin
          c = timing_setup("drive, 8 lanes, DRIVE at a chunk boundary between two FIELD 32", 8, 8'h00);
          timing_head(m, c);
          timing_fields(m, '{32});
          m.push_back(i_drive(8'h7E, 8'h81));
          timing_fields(m, '{32});
          chunks = '{8, 8, 8, 8, -1, 0, 8, 8, 8, 8};
          drives = '{16'h817E};
        end
      endcase
      timing_tail(m);
      timing_record_run(c, m);
      plan_levels(c.what, c.width, chunks, drives, c.enable, c.idle);
      plan_check(c.what, c.enable, c.idle, 8);
      set_run(8'h00);
      tick(10);
    end
  endtask

  // short words behind a word being sent
  // The words behind the first one execute in the next cycles and wait in the command buffer while it
  // is sent, so each chunk is filled from as many of them as it needs and no lane idles.
  localparam int CHUNK_SHORT_CASES = 6;

  function automatic timing_case_t chunk_short_case(int n, ref bit [47:0] m[$]);
    timing_case_t c;
    case (n)
      0: begin
        c = timing_setup("chunk short, 4 lanes, ones in FIELD 32, 2, 1, 32, 32", 4, 8'h00);
        short_head(m, c);
        ones_fields(m, '{32, 2, 1, 32, 32});
      end
      1: begin
        c = timing_setup("chunk short, 8 lanes, ones in FIELD 32, 5, 2, 32, 32", 8, 8'h00);
        short_head(m, c);
        ones_fields(m, '{32, 5, 2, 32, 32});
      end
      2: begin
        // each FIELD 1 differs from the idle level of the lane that takes it
        c = timing_setup("chunk short, 4 lanes, four FIELD 1 behind FIELD 32", 4, 8'h0A);
        short_head(m, c);
        timing_fields(m, '{32});
        timing_field(m, 1, 32'h1);
        timing_field(m, 1, 32'h0);
        timing_field(m, 1, 32'h1);
        timing_field(m, 1, 32'h0);
      end
      3: begin
        // the last four bits of FIELD 28 and the four FIELD 1 make one chunk
        c = timing_setup("chunk short, 8 lanes, four FIELD 1 behind FIELD 32 and FIELD 28", 8, 8'h00);
        short_head(m, c);
        timing_fields(m, '{32, 28});
        ones_fields(m, '{1, 1, 1, 1});
      end
      4: begin
        c = timing_setup("chunk short, 8 lanes, FIELD 2 and a CRC of 3 bits in one chunk", 8, 8'h00);
        timing_crc_setup(c, 32'h3, 3, 32'h5, 32'h2);
        short_head(m, c);
        timing_fields(m, '{32, 2}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{32}, 1'b1);
        timing_fields(m, '{32});
        timing_crc_word(m);
      end
      default: begin
        // FIELD 1, a CRC of 1 bit, an excluded FIELD 1 and the first bit of FIELD 32 in one chunk
        c = timing_setup("chunk short, 4 lanes, FIELD 1 and a CRC of 1 bit in one chunk", 4, 8'h00);
        timing_crc_setup(c, 32'h1, 1, 32'h0, 32'h1);
        short_head(m, c);
        timing_fields(m, '{32, 1}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{1});
        timing_fields(m, '{32}, 1'b1);
        timing_crc_word(m);
        timing_fields(m, '{16});
      end
    endcase
    timing_tail(m);
    return c;
  endfunction

  task automatic test_chunk_short();
    bit [47:0] m[$];
    timing_case_t c;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < CHUNK_SHORT_CASES; n++) begin
      c = chunk_short_case(n, m);
      timing_run(c, m);
    end
  endtask

  // a held frame of one payload word sent by PAYLOAD words in a row
  // The frame is taken about 80 cycles before the field, so its word has long been read, and each
  // sending follows the one before it with no idle cycle, as for frames of two words or more.
  localparam int PAYLOAD_SINGLE_CASES = 6;

  function automatic timing_case_t payload_single_case(int n, ref bit [47:0] m[$], ref frame_t f);
    timing_case_t c;
    int width;
    int copies;
    int length;
    bit all_ones;
    copies = 2;
    length = 16;
    all_ones = 1'b0;
    case (n)
      0: begin c.what = "payload single, 8 lanes, ones, FIELD 16 and two PAYLOAD"; width = 8; all_ones = 1'b1; end
      1: begin c.what = "payload single, 8 lanes, ones, FIELD 16 and three PAYLOAD"; width = 8; all_ones = 1'b1;
        copies = 3; end
      2: begin c.what = "payload single, 8 lanes, FIELD 8 and two PAYLOAD"; width = 8; length = 8; end
      3: begin c.what = "payload single, 4 lanes, FIELD 16 and two PAYLOAD"; width = 4; end
      4: begin c.what = "payload single, 2 lanes, FIELD 16 and three PAYLOAD"; width = 2; copies = 3; end
      default: begin c.what = "payload single, 1 lane, FIELD 16 and two PAYLOAD"; width = 1; end
    endcase
    c = timing_setup(c.what, width, 8'h00);
    f = make_frame(0, 1);
    if (all_ones)
      f.payload[0] = '1;
    m.delete();
    m.push_back(i_drive(c.enable, c.idle));
    m.push_back(i_frame());
    pause(m, 40);
    m.push_back(i_wait(C_TX_IDLE));
    timing_field(m, length, 32'hFFFF_FFFF);
    for (int i = 0; i < copies; i++) begin
      m.push_back(i_payload());
      timing_payload(f);
    end
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_release());
    m.push_back(i_halt());
    return c;
  endfunction

  task automatic test_payload_single();
    bit [47:0] m[$];
    timing_case_t c;
    frame_t f;
    power_on();
    map_identity(0, 0);
    for (int n = 0; n < PAYLOAD_SINGLE_CASES; n++) begin
      c = payload_single_case(n, m, f);
      timing_run(c, m, f);
    end
    reg_check(engine_reg(0, R_QUEUE), QUEUE_EMPTY, 32'h00FF_00FF, "QUEUE after the single word frames");
  endtask

  // payload reads of eight engines at full load, at 9 engines
  // Eight engines send frames of 64 payload words of ones on eight lanes each, and the source offers
  // the frames to the engines in turn, each once its engine shows room. The engines start together once
  // each ring holds two frames. In the last round every engine waits for a match after its FRAME, and
  // one reply pulse that all of them read starts their payloads in the same cycle, so that their reads
  // meet at one bank. In the fifth round AXI4-Lite reads of the payload window, at the lowest priority
  // of every bank, go on while the engines send. A lane may idle before a frame and before its payload,
  // whose first words are read after the take, but nowhere else: every other word is queued when the
  // one before it is sent.
  localparam int NINE_FRAMES = 6;
  localparam int NINE_ROUNDS = 5;
  localparam int NINE_LIMIT = 30000;
  localparam int NINE_PULSE_PERIOD = 600;

  // the program of a round, and the chunks of one frame with the payload at payload_start
  function automatic void nine_program(int round, ref bit [47:0] m[$], ref bit [7:0] chunks[$],
                                       output int payload_start);
    bit [31:0] crc;
    bit [31:0] word;
    bit [7:0] chunk;
    m.delete();
    chunks.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_frame());
    if (round == 3) begin
      m.push_back(i_arm(1'b0, 0, 0));
      m.push_back(i_wait(C_MATCH));
    end
    if (round != 2) begin
      m.push_back(i_payload());
      m.push_back(i_field(32, 32'hFFFF_FFFF));
      m.push_back(i_field(32, 32'hFFFF_FFFF));
      payload_start = 0;
      for (int j = 0; j < 520; j++)
        chunks.push_back(8'hFF);
    end else begin
      // the header's value field and a CRC-32 word around the payload
      m.push_back(i_crc_init());
      m.push_back(i_field(32, 0, SRC_VALUE, 1'b1));
      m.push_back(i_payload(1'b1));
      m.push_back(i_crc());
      payload_start = 4;
      crc = 32'hFFFF_FFFF;
      for (int b = 0; b < 32 + 64 * 64; b++)
        crc = crc_step(crc, 1'b1, 32'h04C1_1DB7, 32);
      word = crc ^ 32'hFFFF_FFFF;
      for (int j = 0; j < 516; j++)
        chunks.push_back(8'hFF);
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 8; i++)
          chunk[i] = word[31 - 8 * q - i];
        chunks.push_back(chunk);
      end
    end
    m.push_back(i_jump(C_ALWAYS, 8'd1));
    m.push_back(i_nop());
  endfunction

  task automatic payload_nine_round(int round);
    bit [47:0] m[$];
    bit [7:0] chunks[$];
    int payload_start;
    int order[8];
    int lane_of[ENGINES][8];
    bit sending[ENGINES];
    int position[ENGINES];
    int frames_done[ENGINES];
    int frames_offered[ENGINES];
    int inside_idle[ENGINES];
    bit reported[ENGINES];
    bit [15:0] mask;
    int group;
    int waited;
    int room_waited;
    bit all_done;
    bit sampled;
    bit [7:0] seen;
    int j;
    int e;
    string what;
    frame_t f;
    longint start;
    int window_reads;
    bit [31:0] low;
    bit [31:0] high;

    case (round)
      0: order = '{0, 1, 2, 3, 4, 5, 6, 7};
      1: order = '{8, 3, 6, 1, 4, 7, 2, 5};
      2: order = '{5, 2, 7, 0, 3, 6, 1, 4};
      3: order = '{3, 0, 5, 2, 7, 4, 1, 6};
      default: order = '{4, 1, 6, 3, 8, 5, 2, 7};
    endcase
    case (round)
      2: what = ", value field and CRC word";
      3: what = ", payloads started together";
      4: what = ", payload window reads";
      default: what = "";
    endcase
    what = $sformatf("payload nine, round %0d, engines %0d to %0d%s", round, (round == 1 || round == 4) ? 1 : 0,
                     (round == 1 || round == 4) ? 8 : 7, what);
    nine_program(round, m, chunks, payload_start);

    // each engine on a lane group of its own, in a different order each round
    power_on();
    mask = 16'h0;
    for (int n = 0; n < ENGINES; n++) begin
      sending[n] = 1'b0;
      position[n] = 0;
      frames_done[n] = 0;
      frames_offered[n] = 0;
      inside_idle[n] = 0;
      reported[n] = 1'b0;
    end
    foreach (order[k]) begin
      e = order[k];
      sending[e] = 1'b1;
      mask[e] = 1'b1;
      case (round)
        0: group = e;
        1: group = (5 * e + 2) % 8;
        2: group = (3 * e + 1) % 8;
        default: group = (7 * e + 3) % 8;
      endcase
      for (int i = 0; i < 8; i++) begin
        case (round)
          0: lane_of[e][i] = 8 * group + i;
          1, 4: lane_of[e][i] = 8 * group + 7 - i;
          2: lane_of[e][i] = 8 * group + (i + 3) % 8;
          default: lane_of[e][i] = 8 * group + i;
        endcase
        map_lane(lane_of[e][i], 8 * e + i);
      end
      set_line(e, CODE_NRZ, 8);
      if (round == 2)
        set_crc(e, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

      // every engine lane reads lane 0, as after reset, and matches a 1 there
      if (round == 3) begin
        reg_write(engine_reg(e, R_RX_PATTERN), 32'h1);
        reg_write(engine_reg(e, R_RX_MASK), 32'h1);
        for (int n = 0; n < NINE_FRAMES; n++)
          engines[e].arm_outcomes.push_back(OUT_MATCH);
      end
      load_program(e, m, 0, 0);
    end
    start = cycle;
    sampled = 1'b0;
    window_reads = 0;

    // Reads come first at a bank, so a payload word from the port waits while the engines read it in
    // turn, up to two cycles for each of eight reads.
    desc_hold_limit = 24;

    fork
      // the source: frames in turn, each offered once the port is idle and its engine has room
      for (int n = 0; n < NINE_FRAMES; n++)
        foreach (order[k]) begin
          if (n == 2 && k == 0) begin
            wait_desc_idle();
            set_run(mask);
            start = cycle;
          end
          room_waited = 0;
          while ((desc_queue.size() != 0 || desc_offering || desc_room[order[k]] !== 1'b1) &&
                 room_waited < NINE_LIMIT) begin
            tick();
            room_waited++;
          end
          if (room_waited >= NINE_LIMIT) begin
            fail($sformatf("%s: desc_room[%0d] stayed 0 for %0d cycles before frame %0d", what, order[k],
                           room_waited, n));
            break;
          end
          f = make_frame(order[k], 64);
          f.value = 32'hFFFF_FFFF;
          foreach (f.payload[i])
            f.payload[i] = '1;
          send_frame(f);
          frames_offered[order[k]]++;
        end

      // the lanes of every sending engine, a chunk a cycle
      begin
        waited = 0;
        do begin
          tick();
          waited++;
          all_done = 1'b1;
          for (int n = 0; n < ENGINES; n++) begin
            if (!sending[n])
              continue;
            for (int i = 0; i < 8; i++)
              seen[i] = lane_data[lane_of[n][i]];
            j = position[n];
            if (seen === chunks[j]) begin
              j++;
              if (j == chunks.size()) begin
                j = 0;
                frames_done[n]++;
              end
            end else if (seen === 8'h00 && (j == 0 || j == payload_start))
              ;
            else begin
              if (seen === 8'h00 && j > payload_start && j < payload_start + 512)
                inside_idle[n]++;
              if (!reported[n]) begin
                reported[n] = 1'b1;
                if (j > payload_start && j < payload_start + 512)
                  fail($sformatf("%s: engine %0d lanes show %08b in cycle %0d, %0d cycles into payload word %0d of frame %0d, expected all ones",
                                 what, n, seen, cycle, (j - payload_start) % 8, (j - payload_start) / 8,
                                 frames_done[n]));
                else
                  fail($sformatf("%s: engine %0d lanes show %08b in cycle %0d, chunk %0d of frame %0d, expected %08b",
                                 what, n, seen, cycle, j, frames_done[n], chunks[j]));
              end
              if (seen !== 8'h00)
                j++;
              if (j == chunks.size()) begin
                j = 0;
                frames_done[n]++;
              end
            end
            position[n] = j;
            if (frames_done[n] < NINE_FRAMES)
              all_done = 1'b0;
          end
        end while (!all_done && waited < NINE_LIMIT);
        sampled = 1'b1;
      end

      // one pulse on lane 0 for every round of frames, from the start on
      if (round == 3) begin
        wait (engine_run == mask);
        while (!sampled) begin
          present(cycle + 2, 0, LEVEL_1);
          present(cycle + 3, 0, LEVEL_0);
          tick(NINE_PULSE_PERIOD);
        end
      end

      // Every ring word holds ones once each ring holds two frames, so the window reads start a little
      // after the engines, when the write buffers have drained, and go on until the lanes are sampled.
      if (round == 4) begin
        int k;
        int w;
        wait (engine_run == mask);
        tick(100);
        while (!sampled) begin
          k = order[$urandom_range(7)];
          w = $urandom_range(RING_WORDS - 1);
          reg_read(payload_reg(payload_word(k, w)), low);
          reg_read(payload_reg(payload_word(k, w)) + 4, high);
          window_reads++;
          if ({high, low} !== {64{1'b1}})
            fail($sformatf("%s: transmit word %0d of engine %0d reads %08h_%08h in the payload window, expected ones",
                           what, w, k, high, low));
        end
      end
    join
    desc_hold_limit = 8;

    for (int n = 0; n < ENGINES; n++)
      if (sending[n]) begin
        if (frames_done[n] != NINE_FRAMES)
          fail($sformatf("%s: engine %0d sent %0d of its %0d frames", what, n, frames_done[n], frames_offered[n]));
        if (inside_idle[n] != 0)
          note($sformatf("%s: engine %0d idled in %0d cycles inside its payloads", what, n, inside_idle[n]));
      end
    note($sformatf("%s: %0d frames of 64 words on 64 lanes in %0d cycles", what, 8 * NINE_FRAMES, cycle - start));
    if (round == 4)
      note($sformatf("%s: %0d payload words read through the window meanwhile", what, window_reads));
    wait_lanes_done(mask, 2000, what);
    set_run(16'h0);
    tick(20);
  endtask

  task automatic test_payload_nine();
    if (ENGINES != 9) begin
      fail($sformatf("payload_nine needs a build at 9 engines, this one has %0d", ENGINES));
      return;
    end
    for (int round = 0; round < NINE_ROUNDS; round++) begin
      if (round > 0)
        reset_both();
      payload_nine_round(round);
    end
  endtask

  // payload reads of four engines at full load while the host reads the payload window
  // Four engines send frames of 64 payload words of ones on eight lanes each, as in the nine-engine
  // run, and AXI4-Lite reads of transmit ring words go on back to back meanwhile. A window read that
  // takes a bank in the cycle before the engines' reads reach it holds every one of them for a cycle.
  // Each window read therefore starts at a random cycle of a payload word of the first engine and is
  // aimed at the bank of the word two or three words ahead of it, whose read the engines issue next,
  // so that over a round every start cycle meets every bank. Engines started together by one ENGINE_RUN write soon read in turn, one a bank cycle
  // apart, so round 1 starts them in turn and round 2 one cycle apart, and in rounds 3 and 4 one reply
  // pulse that all engines wait for starts every payload in the same cycle, so that four reads reach
  // one bank together for every word. Engines started together by one write with no reply pulse read
  // as in round 1 and took no window read in the cycle before a held engine read, so that start has no
  // round of its own. The first wrong bit came in the first frame of a round wherever the bench caught
  // a window read taking a bank ahead of the engines, and four frames a round keep two frames running
  // after the two that are queued before the start.
  localparam int WINDOW_FRAMES = 4;
  localparam int WINDOW_ROUNDS = 4;
  localparam int WINDOW_LIMIT = 30000;
  localparam int WINDOW_PULSE_PERIOD = 600;

  task automatic payload_window_round(int round);
    bit [47:0] m[$];
    bit [47:0] shifted[$];
    bit [7:0] chunks[$];
    int payload_start;
    int order[4];
    int lane_of[ENGINES][8];
    bit sending[ENGINES];
    int position[ENGINES];
    int frames_done[ENGINES];
    int frames_offered[ENGINES];
    int inside_idle[ENGINES];
    bit reported[ENGINES];
    bit [15:0] mask;
    bit [15:0] running;
    int group;
    int waited;
    int room_waited;
    bit all_done;
    bit sampled;
    bit [7:0] seen;
    int j;
    int e;
    string what;
    frame_t f;
    longint start;
    int window_reads;
    int aimed_reads;
    int meets_before;

    case (round)
      1: order = '{3, 1, 2, 0};
      2: order = '{2, 0, 3, 1};
      3: order = '{1, 3, 0, 2};
      default: order = '{2, 1, 3, 0};
    endcase
    case (round)
      1: what = ", engines started in turn";
      2: what = ", value field and CRC word, engines a cycle apart";
      3: what = ", payloads started together";
      default: what = ", value field and CRC word, payloads started together";
    endcase
    what = $sformatf("payload window, round %0d%s", round, what);
    case (round)
      1: nine_program(0, m, chunks, payload_start);
      3: nine_program(3, m, chunks, payload_start);
      default: nine_program(2, m, chunks, payload_start);
    endcase

    // the CRC frame waits for a match after its FRAME, as the plain frame does in round 3
    if (round == 4) begin
      m.insert(2, i_wait(C_MATCH));
      m.insert(2, i_arm(1'b0, 0, 0));
    end

    // each engine on a lane group of its own, in a different order each round
    power_on();
    mask = 16'h0;
    for (int n = 0; n < ENGINES; n++) begin
      sending[n] = 1'b0;
      position[n] = 0;
      frames_done[n] = 0;
      frames_offered[n] = 0;
      inside_idle[n] = 0;
      reported[n] = 1'b0;
    end
    foreach (order[k]) begin
      e = order[k];
      sending[e] = 1'b1;
      mask[e] = 1'b1;
      case (round)
        1: group = (5 * e + 2) % 8;
        2: group = (3 * e + 1) % 8;
        default: group = (7 * e + 3) % 8;
      endcase
      for (int i = 0; i < 8; i++) begin
        case (round)
          1: lane_of[e][i] = 8 * group + 7 - i;
          2: lane_of[e][i] = 8 * group + (i + 3) % 8;
          default: lane_of[e][i] = 8 * group + (5 * i + 1) % 8;
        endcase
        map_lane(lane_of[e][i], 8 * e + i);
      end
      set_line(e, CODE_NRZ, 8);
      if (round == 2 || round == 4)
        set_crc(e, 32'h04C1_1DB7, 32, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      if (round >= 3) begin
        reg_write(engine_reg(e, R_RX_PATTERN), 32'h1);
        reg_write(engine_reg(e, R_RX_MASK), 32'h1);
        for (int n = 0; n < WINDOW_FRAMES; n++)
          engines[e].arm_outcomes.push_back(OUT_MATCH);
      end
      // In round 2 extra DRIVE words ahead of the loop start the engines one and two cycles later,
      // so that their reads come in the other phase of the AXI4-Lite clock, where a window read can
      // take a bank in the cycle before them.
      shifted = m;
      if (round == 2)
        for (int s = 0; s <= k % 2; s++)
          shifted.push_front(i_drive(8'hFF, 8'h00));
      shifted[shifted.size() - 2] = i_jump(C_ALWAYS, 8'(shifted.size() - m.size() + 1));
      load_program(e, shifted, 0, 0);
    end
    start = cycle;
    sampled = 1'b0;
    window_reads = 0;
    aimed_reads = 0;
    meets_before = probe_window_meets;

    fork
      // the source: frames in turn, each offered once the port is idle and its engine has room
      for (int n = 0; n < WINDOW_FRAMES; n++)
        foreach (order[k]) begin
          if (n == 2 && k == 0) begin
            wait_desc_idle();
            if (round == 1) begin
              running = 16'h0;
              foreach (order[r]) begin
                running[order[r]] = 1'b1;
                set_run(running);
                tick($urandom_range(5));
              end
            end else
              set_run(mask);
            start = cycle;
          end
          room_waited = 0;
          while ((desc_queue.size() != 0 || desc_offering || desc_room[order[k]] !== 1'b1) &&
                 room_waited < WINDOW_LIMIT) begin
            tick();
            room_waited++;
          end
          if (room_waited >= WINDOW_LIMIT) begin
            fail($sformatf("%s: desc_room[%0d] stayed 0 for %0d cycles before frame %0d", what, order[k],
                           room_waited, n));
            break;
          end
          f = make_frame(order[k], 64);
          f.value = 32'hFFFF_FFFF;
          foreach (f.payload[i])
            f.payload[i] = '1;
          send_frame(f);
          frames_offered[order[k]]++;
        end

      // the lanes of every sending engine, a chunk a cycle
      begin
        waited = 0;
        do begin
          tick();
          waited++;
          all_done = 1'b1;
          for (int n = 0; n < ENGINES; n++) begin
            if (!sending[n])
              continue;
            for (int i = 0; i < 8; i++)
              seen[i] = lane_data[lane_of[n][i]];
            j = position[n];
            if (seen === chunks[j]) begin
              j++;
              if (j == chunks.size()) begin
                j = 0;
                frames_done[n]++;
              end
            end else if (seen === 8'h00 && (j == 0 || j == payload_start))
              ;
            else begin
              if (seen === 8'h00 && j > payload_start && j < payload_start + 512)
                inside_idle[n]++;
              if (!reported[n]) begin
                reported[n] = 1'b1;
                if (j > payload_start && j < payload_start + 512)
                  fail($sformatf("%s: engine %0d lanes show %08b in cycle %0d, %0d cycles into payload word %0d of frame %0d, expected all ones",
                                 what, n, seen, cycle, (j - payload_start) % 8, (j - payload_start) / 8,
                                 frames_done[n]));
                else
                  fail($sformatf("%s: engine %0d lanes show %08b in cycle %0d, chunk %0d of frame %0d, expected %08b",
                                 what, n, seen, cycle, j, frames_done[n], chunks[j]));
              end
              if (seen !== 8'h00)
                j++;
              if (j == chunks.size()) begin
                j = 0;
                frames_done[n]++;
              end
            end
            position[n] = j;
            if (frames_done[n] < WINDOW_FRAMES)
              all_done = 1'b0;
          end
        end while (!all_done && waited < WINDOW_LIMIT);
        sampled = 1'b1;
      end

      // one pulse on lane 0 for every round of frames, from the start on, in cycles of either parity
      if (round >= 3) begin
        int pulses;
        pulses = 0;
        wait (engine_run == mask);
        while (!sampled) begin
          present(cycle + 2, 0, LEVEL_1);
          present(cycle + 3, 0, LEVEL_0);
          tick(WINDOW_PULSE_PERIOD + pulses % 2);
          pulses++;
        end
      end

      // window reads, each started at a chosen cycle of a payload word of the first engine
      begin
        int reference;
        int offset;
        int ahead;
        int word;
        int bank;
        int k;
        int frames;
        int w;
        int delay;
        bit [31:0] data;
        bit [1:0] resp;
        bit ok;
        bit half;
        reference = order[0];
        wait (engine_run == mask);
        tick(100);
        while (!sampled) begin
          offset = $urandom_range(7);
          ahead = $urandom_range(2, 3);
          delay = 0;
          while (!sampled && delay < 600 &&
                 !(position[reference] >= payload_start && position[reference] < payload_start + 512 &&
                   (position[reference] - payload_start) % 8 == offset)) begin
            tick();
            delay++;
          end
          if (sampled)
            break;
          word = (position[reference] - payload_start) / 8;
          bank = delay < 600 ? (word + ahead) % 4 : $urandom_range(3);
          if (delay < 600)
            aimed_reads++;

          // only ring words that a frame has filled, from the first frame on
          k = order[$urandom_range(3)];
          frames = frames_offered[k] - 1;
          if (frames < 2)
            frames = 2;
          if (frames > RING_WORDS / 64)
            frames = RING_WORDS / 64;
          w = 4 * $urandom_range(16 * frames - 1) + bank;
          half = $urandom_range(1);
          axi_read(payload_reg(payload_word(k, w)) + 16'(4 * half), data, resp, ok, 2, -1);
          window_reads++;
          if (!ok || resp !== RESP_OKAY || data !== 32'hFFFF_FFFF)
            fail($sformatf("%s: transmit word %0d of engine %0d, %s half, reads %08h with response %0d in the payload window, expected ones",
                           what, w, k, half ? "high" : "low", data, resp));
        end
      end
    join

    for (int n = 0; n < ENGINES; n++)
      if (sending[n]) begin
        if (frames_done[n] != WINDOW_FRAMES)
          fail($sformatf("%s: engine %0d sent %0d of its %0d frames", what, n, frames_done[n], frames_offered[n]));
        if (inside_idle[n] != 0)
          note($sformatf("%s: engine %0d idled in %0d cycles inside its payloads", what, n, inside_idle[n]));
      end
    note($sformatf("%s: %0d frames of 64 words on 32 lanes in %0d cycles", what, 4 * WINDOW_FRAMES, cycle - start));
    note($sformatf("%s: %0d payload window reads, %0d of them aimed at a bank that the engines read next",
                   what, window_reads, aimed_reads));
    if (PROBES)
      note($sformatf("%s: %0d window reads took a bank in the cycle before an engine read was held there",
                     what, probe_window_meets - meets_before));
    wait_lanes_done(mask, 2000, what);
    set_run(16'h0);
    tick(20);
  endtask

  task automatic test_payload_window();
    if (ENGINES != 4) begin
      fail($sformatf("payload_window needs a build at 4 engines, this one has %0d", ENGINES));
      return;
    end
    for (int round = 1; round <= WINDOW_ROUNDS; round++) begin
      if (round > 1)
        reset_both();
      payload_window_round(round);
    end
  endtask

  // a held frame sent by two PAYLOAD words in a row while the other engines read the same banks
  // Engine e holds one frame of 1 to 3 words and sends it in groups of a FIELD 16 of ones and two
  // PAYLOAD words, each group after the last bit of the one before. Every other sending engine loops
  // over frames of 64 words of ones meanwhile, so that their reads meet engine e's at the banks. The
  // frame is taken about 150 cycles before the first group, so each group must show its field and both
  // sendings back to back, every lane compared in every cycle. In some cases engine e first takes a
  // filler frame of 1 to 3 words and drops it, which moves the held frame's first word to another bank.
  // Once engine e has shown its groups, the source stops and every engine is stopped.
  localparam int BUSY_CASES = 6;
  localparam int BUSY_FRAMES = 12;
  localparam int BUSY_LIMIT = 40000;
  localparam int BUSY_NOTES = 6;

  function automatic void busy_program(int groups, int filler, ref bit [47:0] m[$]);
    int loop_start;
    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    if (filler > 0)
      m.push_back(i_frame());
    m.push_back(i_frame());
    pause(m, 75);
    m.push_back(i_count(groups));
    loop_start = m.size();
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_field(16, 32'hFFFF));
    m.push_back(i_payload());
    m.push_back(i_payload());
    m.push_back(i_loop(8'(loop_start)));
    m.push_back(i_nop());
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_release());
    m.push_back(i_halt());
  endfunction

  task automatic held_busy_case(int n);
    bit [47:0] m[$];
    bit [47:0] loop_program[$];
    bit [7:0] loop_chunks[$];
    int loop_payload_start;
    bit [7:0] chunks[$];
    string parts[$];
    int subjects[BUSY_CASES];
    int idle_engines[BUSY_CASES];
    int subject;
    int words;
    int groups;
    int filler;
    bit ones;
    int idle_engine;
    int senders[$];
    int order[$];
    int lane_of[ENGINES][8];
    bit [15:0] mask;
    int group_of;
    frame_t f;
    frame_t fill;
    string what;
    int room_waited;
    longint start;
    bit subject_done;
    int offered;

    // the lane check
    logic [7:0] seen;
    logic [7:0] on;
    int waited;
    int quiet;
    int position;
    int group;
    bit in_group;
    bit reported;
    longint anchor;
    int gap;
    longint gap_after;
    string gap_part;
    int gap_position;
    int idle_groups;
    int idle_cycles;
    int longest_gap;
    int longest_group;
    int notes;
    longint busy_cycles;
    longint group_cycles;
    longint meeting_cycles;

    // cases: engine e, the engine that does not send at 9 engines, frame and filler words
    if (ENGINES > 8) begin
      subjects = '{0, 8, 4, 8, 5, 1};
      idle_engines = '{8, 0, 2, 3, 6, 8};
    end else begin
      subjects = '{0, 3, 1, 2, 3, 0};
      idle_engines = '{-1, -1, -1, -1, -1, -1};
    end
    subject = subjects[n];
    idle_engine = idle_engines[n];
    words = n / 2 + 1;
    // Forty groups of one word and 32 of two or three are enough because a design that read the held
    // frame again at each PAYLOAD first idled by group 23 in every case that it failed, at four engines
    // and at nine.
    groups = (words == 1) ? 40 : 32;
    filler = n % 4;
    ones = (n % 2 == 0);
    for (int k = 0; k < ENGINES; k++)
      if (k != idle_engine)
        senders.push_back(k);
    for (int s = 0; s < senders.size(); s++) begin
      int k;
      k = senders[(s + n) % senders.size()];
      if (k != subject) begin
        if (n % 2 == 1)
          order.push_front(k);
        else
          order.push_back(k);
      end
    end
    what = $sformatf("payload held busy, case %0d, engine %0d, %0d of %0d engines sending, %0d word", n, subject,
                     senders.size(), ENGINES, words);
    if (words > 1)
      what = {what, "s"};
    if (ones)
      what = {what, " of ones"};
    else
      what = {what, " of random bytes"};
    what = {what, $sformatf(", filler of %0d", filler)};

    // the held frame and the chunks of one group
    f = make_frame(subject, words);
    foreach (f.payload[i])
      for (int q = 0; q < 8; q++)
        f.payload[i][8 * q +: 8] = ones ? 8'hFF : 8'($urandom_range(255, 1));
    chunks.push_back(8'hFF);
    chunks.push_back(8'hFF);
    parts.push_back("the field");
    parts.push_back("the field");
    for (int s = 1; s <= 2; s++)
      foreach (f.payload[i])
        for (int q = 0; q < 8; q++) begin
          bit [7:0] chunk;
          for (int l = 0; l < 8; l++)
            chunk[l] = f.payload[i][63 - 8 * q - l];
          chunks.push_back(chunk);
          parts.push_back($sformatf("sending %0d, word %0d", s, i));
        end

    // each sending engine on a lane group of its own, with its lanes in an order of the case
    power_on();
    mask = 16'h0;
    nine_program(0, loop_program, loop_chunks, loop_payload_start);
    foreach (senders[s]) begin
      int k;
      k = senders[s];
      mask[k] = 1'b1;
      group_of = (5 * s + 3 * n) % 8;
      for (int i = 0; i < 8; i++) begin
        case (n % 3)
          0: lane_of[k][i] = 8 * group_of + i;
          1: lane_of[k][i] = 8 * group_of + 7 - i;
          default: lane_of[k][i] = 8 * group_of + (i + 3) % 8;
        endcase
        map_lane(lane_of[k][i], 8 * k + i);
      end
      set_line(k, CODE_NRZ, 8);
      if (k == subject) begin
        busy_program(groups, filler, m);
        load_program(k, m, 0, 0);
      end else
        load_program(k, loop_program, 0, 0);
    end
    if (ENGINES > 8)
      desc_hold_limit = 24;
    start = cycle;
    subject_done = 1'b0;
    offered = 0;

    fork
      // the source: engine e's frames, then frames of 64 words to the others in turn, each once the
      // port is idle and its engine has room, until engine e has shown its groups; every engine starts
      // once the others hold two frames
      begin
        if (filler > 0) begin
          fill = make_frame(subject, filler);
          send_frame(fill);
        end
        send_frame(f);
        for (int j = 0; j < BUSY_FRAMES && !subject_done; j++)
          foreach (order[k]) begin
            frame_t other;
            if (subject_done)
              break;
            if (j == 2 && k == 0) begin
              wait_desc_idle();
              set_run(mask);
              start = cycle;
            end
            room_waited = 0;
            while ((desc_queue.size() != 0 || desc_offering || desc_room[order[k]] !== 1'b1) &&
                   room_waited < BUSY_LIMIT && !subject_done) begin
              tick();
              room_waited++;
            end
            if (subject_done)
              break;
            if (room_waited >= BUSY_LIMIT) begin
              fail($sformatf("%s: desc_room[%0d] stayed 0 for %0d cycles before frame %0d", what, order[k],
                             room_waited, j));
              break;
            end
            other = make_frame(order[k], 64);
            foreach (other.payload[i])
              other.payload[i] = '1;
            send_frame(other);
            offered++;
          end
      end

      // engine e's lanes, group by group, each chunk in its own cycle
      begin
        waited = 0;
        quiet = 0;
        group = 0;
        in_group = 1'b0;
        reported = 1'b0;
        idle_groups = 0;
        idle_cycles = 0;
        longest_gap = 0;
        longest_group = -1;
        notes = 0;
        busy_cycles = 0;
        group_cycles = 0;
        meeting_cycles = 0;
        while (waited < BUSY_LIMIT && !(group == groups && quiet >= 64)) begin
          tick();
          waited++;
          for (int i = 0; i < 8; i++) begin
            seen[i] = lane_data[lane_of[subject][i]];
            on[i] = lane_enable[lane_of[subject][i]];
          end

          if (!in_group) begin
            if (seen === 8'h00 && (on === 8'hFF || (group == 0 && on === 8'h00))) begin
              quiet++;
              continue;
            end
            if (seen[0] === 1'b1 && on === 8'hFF && group < groups) begin
              in_group = 1'b1;
              position = 0;
              gap = 0;
              anchor = cycle;
            end else begin
              if (!reported)
                fail($sformatf("%s: engine lanes show %08b enable %08b in cycle %0d after group %0d of %0d, expected the idle level 0 with enable 1",
                               what, seen, on, cycle, group, groups));
              reported = 1'b1;
              quiet = 0;
              continue;
            end
          end

          group_cycles++;
          if (probe_bank_meetings(subject) > 0)
            meeting_cycles++;
          foreach (senders[s])
            if (senders[s] != subject && lane_data[lane_of[senders[s]][0]] === 1'b1)
              busy_cycles++;
          if (seen === chunks[position] && on === 8'hFF)
            position++;
          else begin
            if (!reported)
              fail($sformatf("%s: group %0d, engine lanes show %08b enable %08b in cycle %0d (c+%0d), expected %08b with enable 1, chunk %0d of %0d (%s)",
                             what, group, seen, on, cycle, cycle - anchor + 3, chunks[position], position,
                             chunks.size(), parts[position]));
            reported = 1'b1;
            if (seen === 8'h00 && on === 8'hFF) begin
              if (gap == 0) begin
                gap_after = cycle - 1;
                gap_part = parts[position];
                gap_position = position;
              end
              gap++;
            end else
              position++;
          end

          if (position == chunks.size()) begin
            if (gap > 0) begin
              idle_groups++;
              idle_cycles += gap;
              if (gap > longest_gap) begin
                longest_gap = gap;
                longest_group = group;
              end
              if (notes < BUSY_NOTES)
                note($sformatf("%s: group %0d idled in the %0d cycles after cycle %0d, before chunk %0d (%s)", what,
                               group, gap, gap_after, gap_position, gap_part));
              notes++;
            end
            in_group = 1'b0;
            quiet = 0;
            group++;
            if (group == groups)
              subject_done = 1'b1;
          end
        end
        subject_done = 1'b1;
      end
    join
    desc_hold_limit = 8;

    note($sformatf("%s: %0d of %0d groups shown from cycle %0d, %0d idled inside, %0d idle cycles in all, %0d frames of 64 words offered to the others",
                   what, group, groups, start, idle_groups, idle_cycles, offered));
    note($sformatf("%s: on average %0.2f other engines showed bits in each cycle of the groups", what,
                   group_cycles == 0 ? 0.0 : real'(busy_cycles) / real'(group_cycles)));
    if (PROBES)
      note($sformatf("%s: in %0d cycles of the groups a held read of engine %0d waited beside another engine's held read at its bank",
                     what, meeting_cycles, subject));
    if (group != groups)
      fail($sformatf("%s: engine %0d showed %0d of its %0d groups", what, subject, group, groups));
    if (idle_groups != 0)
      fail($sformatf("%s: %0d of %0d groups idled between the bits before a PAYLOAD and the PAYLOAD, at most %0d cycles (group %0d)",
                     what, idle_groups, groups, longest_gap, longest_group));
    wait_desc_idle();
    set_run(16'h0);
    tick(20);
  endtask

  task automatic test_payload_held_busy();
    for (int n = 0; n < BUSY_CASES; n++) begin
      if (n > 0)
        reset_both();
      held_busy_case(n);
    end
  endtask

  // LINE.width lowered in the middle of a payload
  // Every bit of the payload and of the fields behind it is sent, on whichever lanes. Before the write
  // every lane below the old width carries the payload's ones in every cycle, and from eight cycles
  // after its response only lanes below the new width carry bits, in every cycle until the last. The
  // lane that takes the first bit after the change is free, so the cycles between are only counted. At
  // one lane the fields end the stream bit for bit.
  localparam int WIDTH_LOWER_CASES = 5;

  task automatic width_lower_case(int from_width, int to_width, bit pattern);
    bit [47:0] m[$];
    frame_t f;
    bit [31:0] fields[4];
    bit tail[$];
    bit [7:0] old_lanes;
    bit [7:0] new_lanes;
    int expected_ones;
    int ones_seen;
    int first;
    int last;
    int launch_index;
    int settle;
    int quiet;
    int waited;
    int count;
    bit reported;
    longint launched;
    longint written;
    string what;

    what = $sformatf("width lower, %0d to %0d lanes%s", from_width, to_width, pattern ? ", patterned fields" : "");
    old_lanes = 8'hFF >> (8 - from_width);
    new_lanes = 8'hFF >> (8 - to_width);
    f = make_frame(0, 64);
    foreach (f.payload[i])
      f.payload[i] = '1;

    // no field has more than three 0 bits in a row, and the last one ends in a 1
    expected_ones = 64 * 64;
    tail.delete();
    for (int i = 0; i < 4; i++) begin
      fields[i] = pattern ? ($urandom | 32'h1111_1111) : 32'hFFFF_FFFF;
      expected_ones += $countones(fields[i]);
      for (int b = 31; b >= 0; b--)
        tail.push_back(fields[i][b]);
    end

    m.delete();
    m.push_back(i_drive(8'hFF, 8'h00));
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_frame());
    m.push_back(i_payload());
    for (int i = 0; i < 4; i++)
      m.push_back(i_field(32, fields[i]));
    m.push_back(i_release());
    m.push_back(i_halt());
    set_line(0, CODE_NRZ, from_width);
    load_program(0, m, 0, 0);
    send_frame(f);
    wait_desc_idle();
    tick(20);

    // The lane model deals the stream at the width that it finds when it runs ahead, far before the
    // write, so it cannot follow the change. Its lanes are judged here alone.
    for (int i = 0; i < 8; i++)
      matchers[i].broken = 1'b1;

    timing_data.delete();
    timing_enable.delete();
    timing_engine = 0;
    timing_record = 1'b1;
    set_run(8'h01);
    waited = 0;
    while (lane_data[0] !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    tick(2048 / from_width + int'($urandom_range(7)));
    launched = cycle;
    set_line(0, CODE_NRZ, to_width);
    written = cycle;
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < 20000) begin
      tick();
      waited++;
      quiet = (lane_data[7:0] === 8'h00) ? quiet + 1 : 0;
    end
    timing_record = 1'b0;

    first = -1;
    last = -1;
    ones_seen = 0;
    count = timing_data.size();
    for (int t = 0; t < count; t++) begin
      if (timing_data[t] !== 8'h00) begin
        if (first < 0)
          first = t;
        last = t;
      end
      ones_seen += $countones(timing_data[t]);
    end
    if (first < 0) begin
      fail($sformatf("%s: no lane left its idle level", what));
      set_run(8'h00);
      tick(10);
      return;
    end
    launch_index = int'(launched - timing_first_cycle);
    settle = int'(written - timing_first_cycle) + 8;
    note($sformatf("%s: first bit in cycle %0d, LINE write launched in cycle %0d and answered in cycle %0d, last bit in cycle %0d",
                   what, timing_first_cycle + first, launched, written, timing_first_cycle + last));
    if (settle + tail.size() / to_width > last)
      fail($sformatf("%s: bench: the write came too late, the fields must follow it", what));

    // every bit, counted over the eight lanes
    if (ones_seen < expected_ones)
      fail($sformatf("%s: %0d ones on the lanes, expected %0d (4096 of the payload, %0d of the fields), short by %0d",
                     what, ones_seen, expected_ones, expected_ones - 4096, expected_ones - ones_seen));
    if (ones_seen > expected_ones)
      fail($sformatf("%s: %0d ones on the lanes, expected %0d (4096 of the payload, %0d of the fields)", what,
                     ones_seen, expected_ones, expected_ones - 4096));

    reported = 1'b0;
    for (int t = first; t < count && !reported; t++) begin
      if (timing_enable[t] !== 8'hFF) begin
        fail($sformatf("%s: engine lanes show enable %08b in cycle %0d", what, timing_enable[t],
                       timing_first_cycle + t));
        reported = 1'b1;
      end else if ((timing_data[t] & ~old_lanes) !== 8'h00) begin
        fail($sformatf("%s: engine lanes show %08b in cycle %0d, a bit above the old width", what, timing_data[t],
                       timing_first_cycle + t));
        reported = 1'b1;
      end else if (t < launch_index && timing_data[t] !== old_lanes) begin
        fail($sformatf("%s: engine lanes show %08b in cycle %0d, before the write, expected %08b", what,
                       timing_data[t], timing_first_cycle + t, old_lanes));
        reported = 1'b1;
      end else if (t >= settle && (timing_data[t] & ~new_lanes) !== 8'h00) begin
        fail($sformatf("%s: engine lanes show %08b in cycle %0d, a bit above the new width %0d cycles after the write's response",
                       what, timing_data[t], timing_first_cycle + t, t - settle + 8));
        reported = 1'b1;
      end else if (t >= settle && t < last && !pattern && timing_data[t] !== new_lanes) begin
        fail($sformatf("%s: engine lanes show %08b in cycle %0d, after the change, expected %08b", what, timing_data[t],
                       timing_first_cycle + t, new_lanes));
        reported = 1'b1;
      end
    end

    // at one lane the payload's ones, then every bit of the fields in order up to the last
    if (pattern && to_width == 1 && !reported)
      for (int t = settle; t <= last; t++) begin
        int k;
        bit want;
        k = t - (last + 1 - tail.size());
        want = (k < 0) ? 1'b1 : tail[k];
        if (timing_data[t][0] !== want) begin
          fail($sformatf("%s: engine lane 0 shows %0d in cycle %0d, expected %s", what, timing_data[t][0],
                         timing_first_cycle + t, k < 0 ? "a payload bit 1" : $sformatf("field bit %0d = %0d", k, want)));
          break;
        end
      end
    set_run(8'h00);
    tick(10);
  endtask

  task automatic test_width_lower();
    power_on();
    map_identity(0, 0);
    width_lower_case(4, 1, 1'b0);
    width_lower_case(2, 1, 1'b1);
    width_lower_case(8, 4, 1'b0);
    width_lower_case(8, 1, 1'b1);
    width_lower_case(4, 2, 1'b0);
  endtask

  // CRC_WIDTH written between a CRC_INIT and its CRC word
  // The engine waits for its frame after the first field while CRC_WIDTH is written, and the header is
  // sent after the write's response. The CRC is kept to the width in force, so the value after the
  // first field is cut to a lower width, or kept at a higher one, and the second field advances it at
  // the new width. The first field fills whole chunks, so the second part starts on lane 0.
  localparam bit [31:0] CRC_CHANGE_POLY = 32'h1EDC_6F41;
  localparam bit [31:0] CRC_CHANGE_INIT = 32'h9087_4760;
  localparam bit [31:0] CRC_CHANGE_XOR = 32'h8CAA_C4AD;

  function automatic bit [31:0] crc_change_advance(bit [31:0] crc, bit [31:0] value, int length, int width);
    crc &= crc_mask(width);
    for (int i = length - 1; i >= 0; i--)
      crc = crc_step(crc, value[i], CRC_CHANGE_POLY & crc_mask(width), width);
    return crc;
  endfunction

  function automatic string bits_text(bit [31:0] value, int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] ? "1" : "0"};
    return text;
  endfunction

  task automatic crc_width_change_case(int old_width, int new_width, int lanes, int first_length,
                                       bit [31:0] first_value);
    bit [47:0] m[$];
    bit [7:0] enable;
    bit [31:0] middle;
    bit [31:0] expected;
    bit [31:0] unchanged;
    bit [31:0] seen;
    int leading_zeros;
    int first_end;
    int t;
    string what;

    what = $sformatf("CRC width change, %0d to %0d bits, %0d lane%s", old_width, new_width, lanes,
                     lanes == 1 ? "" : "s");
    enable = 8'hFF >> (8 - lanes);
    middle = crc_change_advance(CRC_CHANGE_INIT, first_value, first_length, old_width);
    expected = (crc_change_advance(middle, 32'hB, 4, new_width) ^ CRC_CHANGE_XOR) & crc_mask(new_width);
    unchanged = (crc_change_advance(middle, 32'hB, 4, old_width) ^ CRC_CHANGE_XOR) & crc_mask(old_width);

    m.delete();
    m.push_back(i_drive(enable, 8'h00));
    m.push_back(i_crc_init());
    m.push_back(i_field(first_length, first_value, SRC_OPERAND, 1'b1));
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_wait(C_FRAME_READY));
    m.push_back(i_frame());
    m.push_back(i_field(4, 32'hB, SRC_OPERAND, 1'b1));
    m.push_back(i_crc());
    m.push_back(i_field(8, 32'h0));
    m.push_back(i_release());
    m.push_back(i_wait(C_TX_IDLE));
    m.push_back(i_halt());
    set_crc(0, CRC_CHANGE_POLY, old_width, CRC_CHANGE_INIT, CRC_CHANGE_XOR);
    set_line(0, CODE_NRZ, lanes);
    load_program(0, m, 0, 0);

    timing_data.delete();
    timing_enable.delete();
    timing_engine = 0;
    timing_record = 1'b1;
    set_run(8'h01);
    tick(first_length / lanes + 40);
    reg_write(engine_reg(0, R_CRC_WIDTH), new_width % 32);
    send_frame(make_frame(0, 0));
    wait_desc_idle();
    wait_lanes_done(8'h01, 2000, what);
    tick(64);
    timing_record = 1'b0;
    note($sformatf("%s: CRC 0x%0h after the first field, CRC word %s expected, %s at the old width", what, middle,
                   bits_text(expected, new_width), bits_text(unchanged, old_width)));

    // the first field, compared from its first 1, since 0 bits before it look like the idle level
    leading_zeros = 0;
    while (leading_zeros < first_length - 1 && !first_value[first_length - 1 - leading_zeros])
      leading_zeros++;
    if ((leading_zeros != 0 || first_length % lanes != 0) && lanes != 1)
      fail($sformatf("%s: bench: on more than one lane the first field must begin with a 1 and fill whole chunks",
                     what));
    timing_start();
    timing_bits(first_length - leading_zeros, first_value);
    timing_deal(lanes, 1'b0);
    timing_check({what, ", first field"}, enable, 8'h00, 1'b1, 8'hFF, 0, 0, 4);
    if (timing_anchor < 0) begin
      set_run(8'h00);
      tick(10);
      return;
    end
    first_end = timing_anchor + (first_length - leading_zeros + lanes - 1) / lanes;

    timing_start();
    timing_bits(4, 64'hB);
    timing_bits(new_width, expected);
    timing_bits(8, 64'h0);
    timing_deal(lanes, 1'b0);
    timing_check({what, ", after the frame"}, enable, 8'h00, 1'b1, 8'hFF, first_end, 20);
    if (timing_anchor < 0)
      fail($sformatf("%s: no bits after the frame was taken", what));
    else begin
      // stream bit k of the second part shows in cycle anchor + k / W on lane k mod W
      seen = 0;
      for (int k = 4; k < 4 + new_width; k++) begin
        t = timing_anchor + k / lanes;
        seen = {seen[30:0], (t < timing_data.size()) ? timing_data[t][k % lanes] : 1'b0};
      end
      if (seen !== expected)
        fail($sformatf("%s: CRC word on the lanes from cycle %0d is %s, expected %s by the specification's formula",
                       what, timing_first_cycle + timing_anchor + 4 / lanes, bits_text(seen, new_width),
                       bits_text(expected, new_width)));
    end
    set_run(8'h00);
    tick(10);
  endtask

  // Receive CRC across a CRC_WIDTH write in the reply body. The write is launched at the clk_axi edge
  // that begins cycle L, so the body groups presented up to cycle L + 1 are taken at the old width, the
  // value is then kept to its low bits of the new width, and the groups from cycle L + 2 on are taken at
  // the new width. Both JUMPs on CRC_OK come after the change.
  function automatic bit [31:0] rx_change_crc(bit bits[$], int count, int split, int old_width, int new_width);
    bit [31:0] crc;
    crc = rx_crc_over(bits, split, CRC_CHANGE_POLY, old_width, CRC_CHANGE_INIT) & crc_mask(new_width);
    for (int j = split; j < count; j++)
      crc = crc_step(crc, bits[j], CRC_CHANGE_POLY, new_width);
    return crc;
  endfunction

  task automatic rx_width_change_case(int old_width, int new_width, int lanes, int split_groups, bit good,
                                      int e = 0);
    rx_crc_case_t c;
    int groups;
    int split;
    bit [31:0] crc;
    longint marker;
    longint last;
    longint launch;
    longint shown;
    bit [1:0] resp;
    bit ok;
    string what;

    what = $sformatf("receive CRC width change, engine %0d, %0d to %0d bits after %0d groups, %0d lane%s, %s", e,
                     old_width, new_width, split_groups, lanes, lanes == 1 ? "" : "s", good ? "good" : "bad");
    groups = split_groups + 6;
    split = split_groups * lanes;
    c.lanes = lanes;
    c.crc_width = old_width;
    c.poly = CRC_CHANGE_POLY;
    c.init = CRC_CHANGE_INIT;
    c.good = good;
    do begin
      c.body.delete();
      for (int j = 0; j < groups * lanes; j++)
        c.body.push_back(1'($urandom));
      crc = rx_change_crc(c.body, c.body.size(), split, old_width, new_width);
      c.residue = good ? crc : crc ^ (32'h1 << $urandom_range(new_width - 1));
    end while (rx_change_crc(c.body, c.body.size() - lanes, split, old_width, new_width) == c.residue);
    rx_crc_cases[e] = c;
    rx_crc_load(e);

    set_run(8'(1 << e));
    wait_activity(e, cycle, 4000, {what, " marker"}, marker);
    last = marker + 24 + 32 / lanes;
    if ((last + split_groups) % 2 != 0)
      last++;
    launch = last + split_groups - 1;
    present_pattern(e, lanes, MATCH_PATTERN, last);
    present_stream(e, lanes, c.body, last + 1);

    // clk_axi rises at the edges that begin odd cycles
    wait_cycle(launch - 2);
    axi_write(engine_reg(e, R_CRC_WIDTH), new_width % 32, 4'hF, resp, ok, 0, 0, 2, -1);
    if (!ok || resp !== RESP_OKAY)
      fail($sformatf("%s: CRC_WIDTH write answered %0d", what, resp));
    if (last_aw_cycle != launch - 1 || last_w_cycle != launch - 1)
      fail($sformatf("%s: bench: address and data taken at the edges after cycles %0d and %0d, expected %0d", what,
                     last_aw_cycle, last_w_cycle, launch - 1));
    apply_write(engine_reg(e, R_CRC_WIDTH), new_width % 32, 4'hF);

    // the taken JUMP presents its target's first bit 8 cycles after the last body group
    if (good) begin
      wait_activity(e, last + groups, 400, what, shown);
      turnaround({"JUMP CRC_OK, ", what}, last + groups, shown, 8);
    end
    wait_lanes_done(8'(1 << e), 4000, what);
    tick(10);
    check_status(e, {what, ", after the reply"});
    reg_check(engine_reg(e, R_STATUS), rx_crc_status(e), RX_CRC_STATUS_MASK, {what, ", flags and HALT after the reply"});
    note($sformatf("%s: write launched in cycle %0d, body from cycle %0d, CRC %08h, residue %08h", what, launch,
                   last + 1, crc, c.residue));
    set_run(8'h00);
    tick(10);
  endtask

  task automatic test_crc_width_change();
    power_on();
    map_identity(0, 1);
    if (crc_change_advance(CRC_CHANGE_INIT, 32'h0D98_6C3C, 30, 28) !== 32'h03B_962A ||
        ((crc_change_advance(32'h03B_962A, 32'hB, 4, 5) ^ CRC_CHANGE_XOR) & 32'h1F) !== 32'h03)
      fail("bench: the CRC after the first field or the CRC word of 5 bits differs from 0x03B962A and 00011");
    crc_width_change_case(28, 5, 1, 30, 32'h0D98_6C3C);
    crc_width_change_case(30, 31, 1, 30, 32'h0D98_6C3C);
    crc_width_change_case(32, 12, 4, 32, 32'hAD98_6C3C);
    crc_width_change_case(9, 24, 4, 32, 32'hBA5C_17E9);
    rx_width_change_case(28, 5, 1, 20, 1'b1);
    rx_width_change_case(28, 5, 1, 20, 1'b0);
    rx_width_change_case(9, 24, 4, 5, 1'b1);
    rx_width_change_case(32, 12, 8, 3, 1'b1);
    rx_width_change_case(12, 32, 2, 9, 1'b1);
    rx_width_change_case(12, 32, 2, 9, 1'b0);

    // the receive refit of another engine, whose bits a change from 12 to 32 bits all reaches
    rx_width_change_case(12, 32, 2, 9, 1'b1, 1);
  endtask

  // the parts above, each in a process of its own like the lane timing parts
  localparam int RULE_PARTS = 18;
  bit [RULE_PARTS-1:0] rule_part_start;
  bit [RULE_PARTS-1:0] rule_part_done;

  initial begin
    rule_part_start = '0;
    rule_part_done = '0;
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[0]);
      test_short_words();
      rule_part_done[0] = 1'b1;
      wait (!rule_part_start[0]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[1]);
      test_payload_resend();
      rule_part_done[1] = 1'b1;
      wait (!rule_part_start[1]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[2]);
      test_crc_write();
      rule_part_done[2] = 1'b1;
      wait (!rule_part_start[2]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[3]);
      chunk_cases("short_crc", SHORT_CRC_CASES);
      rule_part_done[3] = 1'b1;
      wait (!rule_part_start[3]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[4]);
      chunk_cases("crc_span", CRC_SPAN_CASES);
      rule_part_done[4] = 1'b1;
      wait (!rule_part_start[4]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[5]);
      chunk_cases("word_entry", WORD_ENTRY_CASES);
      rule_part_done[5] = 1'b1;
      wait (!rule_part_start[5]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[6]);
      test_payload_release();
      rule_part_done[6] = 1'b1;
      wait (!rule_part_start[6]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[7]);
      chunk_cases("code_payload", CODE_PAYLOAD_CASES);
      rule_part_done[7] = 1'b1;
      wait (!rule_part_start[7]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[8]);
      test_drive_chunk();
      rule_part_done[8] = 1'b1;
      wait (!rule_part_start[8]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[9]);
      chunk_cases("crc_start", CRC_START_CASES);
      rule_part_done[9] = 1'b1;
      wait (!rule_part_start[9]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[10]);
      chunk_cases("chunk_packing", PACKING_CASES);
      rule_part_done[10] = 1'b1;
      wait (!rule_part_start[10]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[11]);
      test_chunk_short();
      rule_part_done[11] = 1'b1;
      wait (!rule_part_start[11]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[12]);
      test_payload_single();
      rule_part_done[12] = 1'b1;
      wait (!rule_part_start[12]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[13]);
      test_payload_nine();
      rule_part_done[13] = 1'b1;
      wait (!rule_part_start[13]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[14]);
      test_width_lower();
      rule_part_done[14] = 1'b1;
      wait (!rule_part_start[14]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[15]);
      test_crc_width_change();
      rule_part_done[15] = 1'b1;
      wait (!rule_part_start[15]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[16]);
      test_payload_held_busy();
      rule_part_done[16] = 1'b1;
      wait (!rule_part_start[16]);
    end
  end

  initial begin
    @(negedge clk_core);
    forever begin
      wait (rule_part_start[17]);
      test_payload_window();
      rule_part_done[17] = 1'b1;
      wait (!rule_part_start[17]);
    end
  end

  task automatic test_rule_part(int part);
    rule_part_done[part] = 1'b0;
    rule_part_start[part] = 1'b1;
    wait (rule_part_done[part]);
    rule_part_start[part] = 1'b0;
  endtask

  // every part, with both resets between them, or one
  task automatic test_lane_timing(int only);
    bit started;
    started = 1'b0;
    for (int i = 0; i < TIMING_PARTS; i++) begin
      if (only >= 0 && only != i)
        continue;
      if (started)
        reset_both();
      started = 1'b1;
      timing_part_done[i] = 1'b0;
      timing_part_start[i] = 1'b1;
      wait (timing_part_done[i]);
      timing_part_start[i] = 1'b0;
    end
  endtask

  // one run or a comma-separated list of runs, with both resets between them
  task automatic run_test(string list);
    string names[$];
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[n]) begin
      if (n > 0)
        reset_both();
      run_one_test(names[n]);
    end
  endtask

  task automatic run_one_test(string name);
    case (name)
      "lane_timing": test_lane_timing(-1);
      "lane_chunks", "payload_follow", "stuff_lanes", "payload_queue": test_lane_timing(timing_part(name));
      "workload": test_workload();
      "turnaround": test_turnaround();
      "rx_crc": test_rx_crc();
      "lines": test_lines();
      "sequencer": test_sequencer();
      "axi": test_axi();
      "retry": test_retry();
      "descriptor": test_descriptor();
      "collisions": test_collisions();
      "reset_traffic": test_reset_traffic();
      "reset_bridge": test_reset_bridge();
      "dispatch": test_dispatch();
      "room_nine": test_room_nine();
      "payload_take0": test_payload_takes(0);
      "payload_take1": test_payload_takes(1);
      "short_words": test_rule_part(0);
      "payload_resend": test_rule_part(1);
      "crc_write": test_rule_part(2);
      "short_crc": test_rule_part(3);
      "crc_span": test_rule_part(4);
      "word_entry": test_rule_part(5);
      "payload_release": test_rule_part(6);
      "code_payload": test_rule_part(7);
      "drive_chunk": test_rule_part(8);
      "crc_start": test_rule_part(9);
      "chunk_packing": test_rule_part(10);
      "chunk_short": test_rule_part(11);
      "payload_single": test_rule_part(12);
      "payload_nine": test_rule_part(13);
      "width_lower": test_rule_part(14);
      "crc_width_change": test_rule_part(15);
      "payload_held_busy": test_rule_part(16);
      "payload_window": test_rule_part(17);
      default: test_capture_clear(name == "capture_clear" ? "" : name);
    endcase
  endtask
