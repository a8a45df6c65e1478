package bse_model_pkg;

  // the design's default unless the build defines BENCH_ENGINES, which the testbench then passes to dut
`ifdef BENCH_ENGINES
  localparam int ENGINES = `BENCH_ENGINES;
`else
  localparam int ENGINES = 4;
`endif
  localparam int LANES = 64;
  localparam int ENGINE_LANES = 8 * ENGINES;

  // engine region R, transmit ring T at engine words 0 to T - 1, capture ring above it
  localparam int ENGINE_WORDS = (ENGINES <= 4) ? 512 : (ENGINES <= 8) ? 256 : 192;
  localparam int RING_WORDS = (ENGINES <= 4) ? 256 : 128;
  localparam int CAPTURE_WORDS = ENGINE_WORDS - RING_WORDS;
  localparam int REGION_ENTRIES = 2 ** $clog2(512 / ENGINES + 1) / 2;
  localparam int MAX_WORDS = 64;

  // operations
  localparam bit [3:0] OP_JUMP = 4'd0;
  localparam bit [3:0] OP_WAIT = 4'd1;
  localparam bit [3:0] OP_FIELD = 4'd2;
  localparam bit [3:0] OP_PAYLOAD = 4'd3;
  localparam bit [3:0] OP_CRC = 4'd4;
  localparam bit [3:0] OP_CRC_INIT = 4'd5;
  localparam bit [3:0] OP_FRAME = 4'd6;
  localparam bit [3:0] OP_RELEASE = 4'd7;
  localparam bit [3:0] OP_ARM = 4'd8;
  localparam bit [3:0] OP_DRIVE = 4'd9;
  localparam bit [3:0] OP_COUNT = 4'd10;
  localparam bit [3:0] OP_LOOP = 4'd11;
  localparam bit [3:0] OP_SIGNAL = 4'd12;
  localparam bit [3:0] OP_CAPTURE = 4'd13;
  localparam bit [3:0] OP_HALT = 4'd14;
  localparam bit [3:0] OP_RESERVED = 4'd15;

  // conditions
  localparam bit [3:0] C_ALWAYS = 4'd0;
  localparam bit [3:0] C_ACK = 4'd1;
  localparam bit [3:0] C_NAK = 4'd2;
  localparam bit [3:0] C_ERROR = 4'd3;
  localparam bit [3:0] C_TIMEOUT = 4'd4;
  localparam bit [3:0] C_MATCH = 4'd5;
  localparam bit [3:0] C_CRC_OK = 4'd6;
  localparam bit [3:0] C_COUNT_ZERO = 4'd7;
  localparam bit [3:0] C_FRAME_READY = 4'd8;
  localparam bit [3:0] C_TX_IDLE = 4'd9;
  localparam bit [3:0] C_RESPONSE = 4'd10;
  localparam bit [3:0] C_NOT_ACK = 4'd11;
  localparam bit [3:0] C_NOT_CRC_OK = 4'd12;
  localparam bit [3:0] C_COUNT_NONZERO = 4'd13;
  localparam bit [3:0] C_NOT_MATCH = 4'd14;
  localparam bit [3:0] C_NEVER = 4'd15;

  // field sources
  localparam bit [1:0] SRC_OPERAND = 2'd0;
  localparam bit [1:0] SRC_VALUE = 2'd1;
  localparam bit [1:0] SRC_TAG = 2'd2;

  // line codes
  localparam bit [1:0] CODE_NRZ = 2'd0;
  localparam bit [1:0] CODE_NRZI = 2'd1;
  localparam bit [1:0] CODE_MANCHESTER = 2'd2;
  localparam bit [1:0] CODE_8B10B = 2'd3;

  // responses
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // register map
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_ENGINE_RUN = 16'h0004;
  localparam bit [15:0] A_FRAME_ERRORS = 16'h0008;
  localparam bit [15:0] A_ENGINE_ACTIVE = 16'h000C;
  localparam int R_START = 'h00;
  localparam int R_LINE = 'h04;
  localparam int R_CRC_POLY = 'h08;
  localparam int R_CRC_INIT = 'h0C;
  localparam int R_CRC_XOR = 'h10;
  localparam int R_CRC_WIDTH = 'h14;
  localparam int R_RX_PATTERN = 'h18;
  localparam int R_RX_MASK = 'h1C;
  localparam int R_RX_CFG = 'h20;
  localparam int R_RX_RESIDUE = 'h24;
  localparam int R_VERNIER = 'h28;
  localparam int R_STATUS = 'h2C;
  localparam int R_EVENT = 'h30;
  localparam int R_QUEUE = 'h34;
  localparam int R_CAPTURE_PTR = 'h38;

  localparam bit [31:0] ID_VALUE = 32'h4253_0002 | (ENGINES << 8);

  function automatic bit [15:0] engine_reg(int e, int offset);
    return 16'h0100 + 16'(e * 'h40) + 16'(offset);
  endfunction

  function automatic bit [15:0] lane_map_reg(int l);
    return 16'h0400 + 16'(4 * l);
  endfunction

  function automatic bit [15:0] reply_map_reg(int k);
    return 16'h0600 + 16'(4 * k);
  endfunction

  function automatic bit [15:0] microcode_reg(int e, int a);
    return 16'h2000 + 16'(e * 'h800) + 16'(8 * a);
  endfunction

  function automatic bit [15:0] payload_reg(int p);
    return 16'h8000 + 16'(8 * p);
  endfunction

  // physical payload word of engine word w, and of capture word j, which wraps in the capture ring
  function automatic int payload_word(int e, int w);
    return e * ENGINE_WORDS + w;
  endfunction

  function automatic int capture_word(int e, int j);
    return payload_word(e, RING_WORDS + j % CAPTURE_WORDS);
  endfunction

  // microword assembler
  function automatic bit [47:0] mw(bit [3:0] op, bit [3:0] cond, bit [7:0] target, bit [31:0] operand);
    return {op, cond, target, operand};
  endfunction

  function automatic bit [47:0] i_jump(bit [3:0] cond, bit [7:0] target);
    return mw(OP_JUMP, cond, target, 32'h0);
  endfunction

  function automatic bit [47:0] i_nop();
    return mw(OP_JUMP, C_NEVER, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_wait(bit [3:0] cond);
    return mw(OP_WAIT, cond, 8'h00, 32'h0);
  endfunction

  // length 32 is written as 0 unless the caller asks for the literal form
  function automatic bit [47:0] i_field(int length, bit [31:0] operand, bit [1:0] source = SRC_OPERAND,
                                        bit crc = 0, bit raw = 0, bit k = 0, bit literal_32 = 0);
    bit [5:0] size;
    size = (length == 32 && !literal_32) ? 6'd0 : 6'(length);
    return mw(OP_FIELD, {1'b0, k, raw, crc}, {source, size}, operand);
  endfunction

  function automatic bit [47:0] i_payload(bit crc = 0);
    return mw(OP_PAYLOAD, {3'b000, crc}, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_crc();
    return mw(OP_CRC, C_ALWAYS, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_crc_init();
    return mw(OP_CRC_INIT, C_ALWAYS, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_frame();
    return mw(OP_FRAME, C_ALWAYS, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_release();
    return mw(OP_RELEASE, C_ALWAYS, 8'h00, 32'h0);
  endfunction

  function automatic bit [47:0] i_arm(bit sample, int delay, int timeout);
    return mw(OP_ARM, C_ALWAYS, 8'h00, {sample, 7'(delay), 24'(timeout)});
  endfunction

  function automatic bit [47:0] i_drive(bit [7:0] enable, bit [7:0] idle);
    return mw(OP_DRIVE, C_ALWAYS, 8'h00, {16'h0, idle, enable});
  endfunction

  function automatic bit [47:0] i_count(int count);
    return mw(OP_COUNT, C_ALWAYS, 8'h00, {16'h0, 16'(count)});
  endfunction

  function automatic bit [47:0] i_loop(bit [7:0] target);
    return mw(OP_LOOP, C_ALWAYS, target, 32'h0);
  endfunction

  function automatic bit [47:0] i_signal(bit [7:0] bits);
    return mw(OP_SIGNAL, C_ALWAYS, 8'h00, {24'h0, bits});
  endfunction

  function automatic bit [47:0] i_capture(bit on);
    return mw(OP_CAPTURE, C_ALWAYS, 8'h00, {31'h0, on});
  endfunction

  function automatic bit [47:0] i_halt();
    return mw(OP_HALT, C_ALWAYS, 8'h00, 32'h0);
  endfunction

  // transmit and receive CRC, one bit, most significant first
  function automatic int crc_bits(bit [4:0] width_field);
    return (width_field == 0) ? 32 : int'(width_field);
  endfunction

  function automatic bit [31:0] crc_mask(int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ((32'h1 << width) - 1);
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit data, bit [31:0] poly, int width);
    bit feedback;
    feedback = crc[width-1] ^ data;
    crc = crc << 1;
    if (feedback)
      crc = crc ^ poly;
    return crc & crc_mask(width);
  endfunction

  // 8b/10b code groups, IEEE 802.3 clause 36, written abcdei and fghj as they are sent; both running
  // disparity columns are typed in rather than derived by complement
  typedef struct {
    bit [5:0] minus;
    bit [5:0] plus;
  } six_entry_t;

  typedef struct {
    bit [3:0] minus;
    bit [3:0] plus;
  } four_entry_t;

  function automatic six_entry_t code_6b(int x);
    case (x)
      0: return '{6'b100111, 6'b011000};
      1: return '{6'b011101, 6'b100010};
      2: return '{6'b101101, 6'b010010};
      3: return '{6'b110001, 6'b110001};
      4: return '{6'b110101, 6'b001010};
      5: return '{6'b101001, 6'b101001};
      6: return '{6'b011001, 6'b011001};
      7: return '{6'b111000, 6'b000111};
      8: return '{6'b111001, 6'b000110};
      9: return '{6'b100101, 6'b100101};
      10: return '{6'b010101, 6'b010101};
      11: return '{6'b110100, 6'b110100};
      12: return '{6'b001101, 6'b001101};
      13: return '{6'b101100, 6'b101100};
      14: return '{6'b011100, 6'b011100};
      15: return '{6'b010111, 6'b101000};
      16: return '{6'b011011, 6'b100100};
      17: return '{6'b100011, 6'b100011};
      18: return '{6'b010011, 6'b010011};
      19: return '{6'b110010, 6'b110010};
      20: return '{6'b001011, 6'b001011};
      21: return '{6'b101010, 6'b101010};
      22: return '{6'b011010, 6'b011010};
      23: return '{6'b111010, 6'b000101};
      24: return '{6'b110011, 6'b001100};
      25: return '{6'b100110, 6'b100110};
      26: return '{6'b010110, 6'b010110};
      27: return '{6'b110110, 6'b001001};
      28: return '{6'b001110, 6'b001110};
      29: return '{6'b101110, 6'b010001};
      30: return '{6'b011110, 6'b100001};
      default: return '{6'b101011, 6'b010100};
    endcase
  endfunction

  localparam six_entry_t K28_6B = '{6'b001111, 6'b110000};

  // y = 8 is the alternate D.x.A7, which every K.x.7 uses
  function automatic four_entry_t code_4b(int y, bit k);
    case (y)
      0: return '{4'b1011, 4'b0100};
      1: return k ? '{4'b0110, 4'b1001} : '{4'b1001, 4'b1001};
      2: return k ? '{4'b1010, 4'b0101} : '{4'b0101, 4'b0101};
      3: return '{4'b1100, 4'b0011};
      4: return '{4'b1101, 4'b0010};
      5: return k ? '{4'b0101, 4'b1010} : '{4'b1010, 4'b1010};
      6: return k ? '{4'b1001, 4'b0110} : '{4'b0110, 4'b0110};
      7: return k ? '{4'b0111, 4'b1000} : '{4'b1110, 4'b0001};
      default: return '{4'b0111, 4'b1000};
    endcase
  endfunction

  function automatic int ones(bit [9:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++)
      count += value[i];
    return count;
  endfunction

  // the control characters that clause 36 defines
  function automatic bit valid_control(bit [7:0] data);
    return data[4:0] == 28 || (data[7:5] == 7 && data[4:0] inside {23, 27, 29, 30});
  endfunction

  // positive is 1; returns {a..j} with a in bit 9
  function automatic bit [9:0] encode_8b10b(bit [7:0] data, bit k, ref bit positive);
    int x;
    int y;
    six_entry_t six_entry;
    four_entry_t four_entry;
    bit [5:0] six;
    bit [3:0] four;
    x = data[4:0];
    y = data[7:5];

    six_entry = (k && x == 28) ? K28_6B : code_6b(x);
    six = positive ? six_entry.plus : six_entry.minus;
    if (ones({4'b0, six}) != 3)
      positive = !positive;

    if (!k && y == 7 && (positive ? x inside {11, 13, 14} : x inside {17, 18, 20}))
      four_entry = code_4b(8, k);
    else
      four_entry = code_4b(y, k);
    four = positive ? four_entry.plus : four_entry.minus;
    if (ones({6'b0, four}) != 2)
      positive = !positive;

    return {six, four};
  endfunction

  // register map decode
  typedef enum {
    REG_NONE, REG_ID, REG_ENGINE_RUN, REG_FRAME_ERRORS, REG_ENGINE_ACTIVE,
    REG_ENGINE, REG_LANE_MAP, REG_REPLY_MAP, REG_MICROCODE, REG_PAYLOAD
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    int engine;
    int offset;
    int index;
    bit high;
  } reg_decode_t;

  function automatic reg_decode_t decode_address(bit [15:0] address);
    reg_decode_t d;
    bit [15:0] a;
    a = {address[15:2], 2'b00};
    d.kind = REG_NONE;
    d.engine = 0;
    d.offset = 0;
    d.index = 0;
    d.high = 0;
    if (a == A_ID)
      d.kind = REG_ID;
    else if (a == A_ENGINE_RUN)
      d.kind = REG_ENGINE_RUN;
    else if (a == A_FRAME_ERRORS)
      d.kind = REG_FRAME_ERRORS;
    else if (a == A_ENGINE_ACTIVE)
      d.kind = REG_ENGINE_ACTIVE;
    else if (a >= 16'h0100 && a < 16'h0100 + 16'(ENGINES * 'h40)) begin
      d.engine = (a - 16'h0100) / 'h40;
      d.offset = (a - 16'h0100) % 'h40;
      if (d.offset <= R_CAPTURE_PTR)
        d.kind = REG_ENGINE;
    end else if (a >= 16'h0400 && a < 16'h0500) begin
      d.kind = REG_LANE_MAP;
      d.index = (a - 16'h0400) / 4;
    end else if (a >= 16'h0600 && a < 16'h0600 + 16'(4 * ENGINE_LANES)) begin
      d.kind = REG_REPLY_MAP;
      d.index = (a - 16'h0600) / 4;
    end else if (a >= 16'h2000 && a < 16'h2000 + 16'(ENGINES * 'h800)) begin
      d.kind = REG_MICROCODE;
      d.engine = (a - 16'h2000) / 'h800;
      d.index = ((a - 16'h2000) % 'h800) / 8;
      d.high = a[2];
    end else if (a >= 16'h8000 && a < 16'hC000) begin
      d.kind = REG_PAYLOAD;
      d.index = (a - 16'h8000) / 8;
      d.high = a[2];
    end
    return d;
  endfunction

  // bits that a read-write register holds
  function automatic bit [31:0] engine_reg_mask(int offset);
    case (offset)
      R_START: return 32'h0000_00FF;
      R_LINE: return 32'h0000_0037;
      R_CRC_POLY, R_CRC_INIT, R_CRC_XOR, R_RX_PATTERN, R_RX_MASK, R_RX_RESIDUE: return 32'hFFFF_FFFF;
      R_CRC_WIDTH: return 32'h0000_001F;
      R_RX_CFG: return 32'h0000_000F;
      R_VERNIER: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit engine_reg_writable(int offset);
    return offset <= R_VERNIER;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // reply flags, as the model expects them at a decision
  typedef struct packed {
    bit crc_ok;
    bit match;
    bit timeout;
    bit error;
    bit nak;
    bit ack;
  } outcome_t;

  localparam outcome_t OUT_NONE = 6'b000000;
  localparam outcome_t OUT_ACK = 6'b000001;
  localparam outcome_t OUT_NAK = 6'b000010;
  localparam outcome_t OUT_ERROR = 6'b000100;
  localparam outcome_t OUT_TIMEOUT = 6'b001000;
  localparam outcome_t OUT_MATCH = 6'b010000;
  localparam outcome_t OUT_MATCH_CRC = 6'b110000;

  typedef enum bit [1:0] {ITEM_BIT, ITEM_DRIVE, ITEM_STOP} item_kind_t;

  typedef struct {
    item_kind_t kind;
    bit value;
    bit [1:0] code;
    bit enable;
    bit idle;
    int mark;
    int field;
  } lane_item_t;

  class frame_t;
    int serial;
    int engine;
    int words;
    bit [15:0] tag;
    bit [31:0] value;
    bit [63:0] payload[$];
    int ring_start;
    bit released;

    function bit [63:0] header();
      return {4'(engine), 8'(words), 4'h0, tag, value};
    endfunction
  endclass

  class engine_model;
    int id;
    bit [47:0] code_store[256];

    // configuration as written
    bit [7:0] start_address;
    bit [1:0] line_code;
    bit stuff;
    int width;
    bit [31:0] crc_poly;
    bit [31:0] crc_init;
    bit [31:0] crc_xor;
    bit [4:0] crc_width;

    // sequencer
    bit running;
    bit halted;
    bit bad_op;
    int pc;
    bit branch_pending;
    int branch_target;
    bit [15:0] loop_count;
    outcome_t flags;
    outcome_t arm_outcomes[$];
    outcome_t jump_outcomes[$];
    bit outcome_by_rule;
    int nak_period;
    bit frame_released;
    bit [7:0] events;
    bit capture_on;
    bit armed;

    // CAPTURE_LOST: the model cannot tell when the store leaves a word waiting, so a run that
    // provokes a loss marks the bit unknown until it has read it back
    bit capture_lost;
    bit capture_lost_known;
    int executed;
    string error;

    // frames and the transmit ring; takes and releases are logged against lane 0's items,
    // since the interpreter runs ahead of the engine and a stop has to undo what the engine had not reached
    frame_t took_frames[$];
    longint took_at[$];
    frame_t released_frames[$];
    longint released_at[$];
    frame_t frames[$];
    frame_t current;
    int attempt;
    int taken;
    int ring_used;

    // stream state
    bit [31:0] tx_crc;
    longint dealt;
    int ones_run[8];
    bit positive;
    bit [7:0] byte_bits;
    int byte_count;
    bit byte_k;

    // expected lane items
    lane_item_t items[8][$];
    longint base[8];
    bit tail_enable[8];
    bit tail_idle[8];
    int pending_mark;
    int field_counter;
    int marks_at[int];
    int mark_runs[int];
    outcome_t mark_outcome[int];
    static int mark_counter = 1 << 20;

    function new(int id);
      this.id = id;
      for (int a = 0; a < 256; a++)
        code_store[a] = 48'h0;
      width = 1;
      nak_period = 0;
      clear_config();
      for (int i = 0; i < 8; i++) begin
        base[i] = 0;
        tail_enable[i] = 0;
        tail_idle[i] = 0;
      end
      running = 0;
      events = 0;
      ring_used = 0;
      capture_lost = 0;
      capture_lost_known = 1;
      error = "";
    endfunction

    function void clear_config();
      start_address = 0;
      line_code = CODE_NRZ;
      stuff = 0;
      width = 1;
      crc_poly = 0;
      crc_init = 0;
      crc_xor = 0;
      crc_width = 0;
    endfunction

    function void set_line(bit [31:0] value);
      line_code = value[1:0];
      stuff = value[2];
      width = 1 << value[5:4];
    endfunction

    // core reset: engine stops and every pointer clears; microcode stays
    function void core_reset();
      running = 0;
      armed = 0;
      capture_lost = 0;
      capture_lost_known = 1;
      halted = 0;
      bad_op = 0;
      current = null;
      frames.delete();
      took_frames.delete();
      took_at.delete();
      released_frames.delete();
      released_at.delete();
      ring_used = 0;
      events = 0;
      arm_outcomes.delete();
      jump_outcomes.delete();
      mark_outcome.delete();
      clear_config();
      for (int i = 0; i < 8; i++) begin
        base[i] += items[i].size();
        items[i].delete();
        tail_enable[i] = 0;
        tail_idle[i] = 0;
      end
    endfunction

    function void push_item(int lane, lane_item_t item);
      if (item.kind == ITEM_BIT || (item.kind == ITEM_DRIVE && lane == 0)) begin
        item.mark = pending_mark;
        pending_mark = 0;
      end
      items[lane].push_back(item);
    endfunction

    function void push_bit(int lane, bit value, bit [1:0] code);
      lane_item_t item;
      item.kind = ITEM_BIT;
      item.value = value;
      item.code = code;
      item.enable = tail_enable[lane];
      item.idle = tail_idle[lane];
      item.mark = 0;
      item.field = field_counter;
      push_item(lane, item);
    endfunction

    // value marks the lane of the last bit before the drive change
    function void push_drive(bit [7:0] enable, bit [7:0] idle);
      lane_item_t item;
      int last_lane;
      last_lane = (dealt > 0) ? int'((dealt - 1) % width) : -1;
      for (int i = 0; i < 8; i++) begin
        item.kind = ITEM_DRIVE;
        item.value = (i == last_lane);
        item.code = line_code;
        item.enable = enable[i];
        item.idle = idle[i];
        item.mark = 0;
        item.field = -2;
        tail_enable[i] = enable[i];
        tail_idle[i] = idle[i];
        push_item(i, item);
      end
    endfunction

    function void push_stop();
      lane_item_t item;
      for (int i = 0; i < 8; i++) begin
        item.kind = ITEM_STOP;
        item.value = 0;
        item.code = line_code;
        item.enable = tail_enable[i];
        item.idle = tail_idle[i];
        item.mark = 0;
        item.field = -2;
        items[i].push_back(item);
      end
    endfunction

    function void start();
      running = 1;
      halted = 0;
      bad_op = 0;
      pc = start_address;
      branch_pending = 0;
      loop_count = 0;
      flags = OUT_NONE;
      frame_released = 0;
      capture_on = 0;
      capture_lost = 0;
      capture_lost_known = 1;
      armed = 0;
      current = null;
      attempt = 0;
      executed = 0;
      mark_runs.delete();
      tx_crc = crc_init & crc_mask(crc_bits(crc_width));
      dealt = 0;
      positive = 0;
      byte_count = 0;
      byte_k = 0;
      for (int i = 0; i < 8; i++)
        ones_run[i] = 0;
      push_drive(8'h00, 8'h00);
    endfunction

    // the engine's own current frame is released by the stop; what the interpreter did beyond it is undone
    function void stop();
      frame_t held;
      settle_logs();
      for (int i = released_at.size() - 1; i >= 0; i--) begin
        ring_used += released_frames[i].words;
        released_frames[i].released = 0;
      end
      released_frames.delete();
      released_at.delete();
      held = null;
      for (int i = took_at.size() - 1; i >= 0; i--)
        if (took_at[i] >= base[0])
          frames.push_front(took_frames[i]);
        else if (held == null)
          held = took_frames[i];
      took_frames.delete();
      took_at.delete();
      if (held != null)
        if (!held.released) begin
          ring_used -= held.words;
          held.released = 1;
        end
      running = 0;
      current = null;
      byte_count = 0;
      arm_outcomes.delete();
      mark_outcome.delete();
      push_stop();
    endfunction

    function void emit_code_bits(bit [9:0] group);
      for (int i = 9; i >= 0; i--) begin
        push_bit(int'(dealt % width), group[i], CODE_8B10B);
        dealt++;
      end
    endfunction

    function void emit_bit(bit value, bit raw, bit in_crc, bit k);
      int lane;
      int w;
      w = crc_bits(crc_width);
      if (in_crc)
        tx_crc = crc_step(tx_crc, value, crc_poly & crc_mask(w), w);
      if (line_code == CODE_8B10B) begin
        byte_bits = {byte_bits[6:0], value};
        byte_k = k;
        byte_count++;
        if (byte_count == 8) begin
          emit_code_bits(encode_8b10b(byte_bits, byte_k, positive));
          byte_count = 0;
        end
        return;
      end
      lane = int'(dealt % width);
      dealt++;
      push_bit(lane, value, line_code);
      if (stuff && !raw) begin
        if (value)
          ones_run[lane]++;
        else
          ones_run[lane] = 0;
        if (ones_run[lane] == 5) begin
          push_bit(lane, 1'b0, line_code);
          ones_run[lane] = 0;
        end
      end
    endfunction

    function bit flag_condition(bit [3:0] cond, outcome_t f);
      case (cond)
        C_ACK: return f.ack;
        C_NAK: return f.nak;
        C_ERROR: return f.error;
        C_TIMEOUT: return f.timeout;
        C_MATCH: return f.match;
        C_CRC_OK: return f.crc_ok;
        C_RESPONSE: return f.ack | f.nak | f.error | f.timeout | f.match;
        C_NOT_ACK: return !f.ack;
        C_NOT_CRC_OK: return !f.crc_ok;
        C_NOT_MATCH: return !f.match;
        default: return 0;
      endcase
    endfunction

    function bit is_flag_condition(bit [3:0] cond);
      return cond inside {C_ACK, C_NAK, C_ERROR, C_TIMEOUT, C_MATCH, C_CRC_OK, C_RESPONSE,
                          C_NOT_ACK, C_NOT_CRC_OK, C_NOT_MATCH};
    endfunction

    function bit jump_condition(bit [3:0] cond);
      outcome_t f;
      if (is_flag_condition(cond)) begin
        f = flags;
        if (jump_outcomes.size() != 0)
          f = jump_outcomes.pop_front();
        return flag_condition(cond, f);
      end
      case (cond)
        C_ALWAYS: return 1;
        C_COUNT_ZERO: return loop_count == 0;
        C_COUNT_NONZERO: return loop_count != 0;
        C_FRAME_READY: return frames.size() != 0;
        C_TX_IDLE: return 1;
        default: return 0;
      endcase
    endfunction

    // a wait that can never end holds the model there, like the engine
    function bit wait_condition(bit [3:0] cond);
      if (is_flag_condition(cond))
        return flag_condition(cond, flags);
      case (cond)
        C_ALWAYS: return 1;
        C_COUNT_ZERO: return loop_count == 0;
        C_COUNT_NONZERO: return loop_count != 0;
        C_FRAME_READY: return frames.size() != 0;
        C_TX_IDLE: return 1;
        default: return 0;
      endcase
    endfunction

    function void release_current();
      if (current != null)
        if (!current.released) begin
          ring_used -= current.words;
          current.released = 1;
          released_frames.push_back(current);
          released_at.push_back(base[0] + items[0].size());
        end
      current = null;
    endfunction

    // keeps the logs short: what lane 0 has passed is settled
    function void settle_logs();
      while (released_at.size() != 0 && released_at[0] <= base[0]) begin
        void'(released_at.pop_front());
        void'(released_frames.pop_front());
      end
      while (took_at.size() > 1 && took_at[1] < base[0]) begin
        void'(took_at.pop_front());
        void'(took_frames.pop_front());
      end
    endfunction

    function bit [31:0] field_source(bit [1:0] source, bit [31:0] operand);
      if (source == SRC_VALUE)
        return (current != null) ? current.value : 32'h0;
      if (source == SRC_TAG)
        return (current != null) ? {16'h0, current.tag} : 32'h0;
      return operand;
    endfunction

    // executes one microword; 0 when the sequencer is held
    function bit step();
      bit [3:0] op;
      bit [3:0] cond;
      bit [7:0] target;
      bit [31:0] operand;
      bit in_slot;
      int slot_target;
      bit taken_branch;
      int length;
      bit [31:0] source;
      int w;

      if (!running || halted)
        return 0;
      {op, cond, target, operand} = code_store[pc];

      if (op == OP_WAIT && !wait_condition(cond))
        return 0;
      if (op == OP_FRAME) begin
        if (!frame_released) begin
          release_current();
          frame_released = 1;
        end
        if (frames.size() == 0)
          return 0;
      end

      if (marks_at.exists(pc) && op inside {OP_FIELD, OP_PAYLOAD, OP_CRC, OP_DRIVE}) begin
        if (!mark_runs.exists(pc))
          mark_runs[pc] = 0;
        pending_mark = (marks_at[pc] << 8) | (mark_runs[pc] & 8'hFF);
        mark_runs[pc]++;
      end

      field_counter++;
      in_slot = branch_pending;
      slot_target = branch_target;
      branch_pending = 0;
      taken_branch = 0;
      executed++;

      case (op)
        OP_JUMP: taken_branch = jump_condition(cond);
        OP_WAIT: ;
        OP_FIELD: begin
          length = (target[4:0] == 0) ? 32 : int'(target[4:0]);
          source = field_source(target[7:6], operand);
          for (int i = length - 1; i >= 0; i--)
            emit_bit(source[i], cond[1], cond[0], cond[2]);
        end
        OP_PAYLOAD: begin
          if (current != null)
            foreach (current.payload[i]) begin
              field_counter++;
              for (int b = 63; b >= 0; b--)
                emit_bit(current.payload[i][b], 1'b0, cond[0], 1'b0);
            end
        end
        OP_CRC: begin
          w = crc_bits(crc_width);
          source = (tx_crc ^ crc_xor) & crc_mask(w);
          for (int i = w - 1; i >= 0; i--)
            emit_bit(source[i], 1'b0, 1'b0, 1'b0);
        end
        OP_CRC_INIT: begin
          tx_crc = crc_init & crc_mask(crc_bits(crc_width));
          if (outcome_by_rule && current != null) begin
            outcome_t outcome;
            outcome = (nak_period != 0 && attempt == 0 && (current.serial % nak_period) == (id % nak_period))
                      ? OUT_NAK : OUT_ACK;
            arm_outcomes.push_back(outcome);
            mark_counter++;
            pending_mark = mark_counter;
            mark_outcome[mark_counter] = outcome;
            attempt++;
          end
        end
        OP_FRAME: begin
          current = frames.pop_front();
          took_frames.push_back(current);
          took_at.push_back(base[0] + items[0].size());
          frame_released = 0;
          attempt = 0;
          taken++;
        end
        OP_RELEASE: release_current();
        OP_ARM: begin
          armed = 1;
          flags = OUT_NONE;
          if (arm_outcomes.size() != 0)
            flags = arm_outcomes.pop_front();
        end
        OP_DRIVE: push_drive(operand[7:0], operand[15:8]);
        OP_COUNT: loop_count = operand[15:0];
        OP_LOOP: begin
          loop_count = loop_count - 1;
          taken_branch = (loop_count != 0);
        end
        OP_SIGNAL: events |= operand[7:0];
        OP_CAPTURE: capture_on = operand[0];
        OP_HALT: halted = 1;
        default: begin
          halted = 1;
          bad_op = 1;
        end
      endcase

      if (taken_branch) begin
        if (in_slot)
          error = $sformatf("engine %0d: branch at %0d sits in a delay slot", id, pc);
        branch_pending = 1;
        branch_target = target;
      end
      if (in_slot)
        pc = slot_target;
      else
        pc = (pc + 1) % 256;
      return 1;
    endfunction

    // runs the program ahead of the lanes
    function void refill(int limit);
      int count;
      count = 0;
      settle_logs();
      while (running && !halted && items[0].size() < limit && count < 400) begin
        if (!step())
          break;
        count++;
      end
    endfunction

    function int queue_free_words();
      return RING_WORDS - ring_used;
    endfunction
  endclass

  class port_model;
    engine_model engines[ENGINES];
    bit discarding;
    frame_t open_frame;
    int frame_errors;
    int serial;
    int write_pointer[ENGINES];
    bit [63:0] memory[int];
    bit written[int];
    int accepted_frames;

    function void reset();
      discarding = 0;
      open_frame = null;
      frame_errors = 0;
      for (int e = 0; e < ENGINES; e++)
        write_pointer[e] = 0;
    endfunction

    function void count_error();
      if (frame_errors < 16'hFFFF)
        frame_errors++;
    endfunction

    function void word(bit first, bit [63:0] data);
      int e;
      int words;
      int p;
      frame_t f;
      if (first) begin
        if (open_frame != null) begin
          count_error();
          engines[open_frame.engine].ring_used -= open_frame.words;
          write_pointer[open_frame.engine] = open_frame.ring_start;
          open_frame = null;
        end
        discarding = 0;
        e = data[63:60];
        words = data[59:52];
        if (words > MAX_WORDS || e >= ENGINES) begin
          count_error();
          discarding = 1;
          return;
        end
        f = new();
        f.serial = serial++;
        f.engine = e;
        f.words = words;
        f.tag = data[47:32];
        f.value = data[31:0];
        f.ring_start = write_pointer[e];
        f.released = 0;
        engines[e].ring_used += words;
        if (words == 0) begin
          engines[e].frames.push_back(f);
          accepted_frames++;
        end else
          open_frame = f;
        return;
      end
      if (discarding)
        return;
      if (open_frame == null) begin
        count_error();
        return;
      end
      e = open_frame.engine;
      p = payload_word(e, write_pointer[e]);
      memory[p] = data;
      written[p] = 1;
      write_pointer[e] = (write_pointer[e] + 1) % RING_WORDS;
      open_frame.payload.push_back(data);
      if (open_frame.payload.size() == open_frame.words) begin
        engines[e].frames.push_back(open_frame);
        accepted_frames++;
        open_frame = null;
      end
    endfunction
  endclass

  typedef struct {
    longint pos;
    bit half;
    bit last_bit;
    bit enable;
    bit idle;
    bit stopped;
    int mark;
    int seen_mark;
    longint seen_cycle;
    int last_field;
    int gaps;
  } match_state_t;

  // follows one engine lane through its expected items; a cycle with no bit shows the idle level
  class lane_matcher;
    engine_model engine;
    int lane;
    match_state_t states[$];
    bit previous_data;
    bit stopping;
    bit restarting;
    bit broken;
    longint bits_done;
    string message;
    static longint mark_cycle[int];
    longint candidate[int];

    function new(engine_model engine, int lane);
      match_state_t s;
      this.engine = engine;
      this.lane = lane;
      s.pos = engine.base[lane] + engine.items[lane].size();
      s.half = 0;
      s.last_bit = 0;
      s.enable = engine.tail_enable[lane];
      s.idle = engine.tail_idle[lane];
      s.stopped = 0;
      s.mark = 0;
      s.seen_mark = 0;
      s.seen_cycle = 0;
      s.last_field = -1;
      s.gaps = 0;
      states.push_back(s);
      previous_data = 0;
      stopping = 0;
      restarting = 0;
      broken = 0;
      bits_done = 0;
    endfunction

    function bit has_item(longint pos);
      return pos - engine.base[lane] < engine.items[lane].size();
    endfunction

    function lane_item_t item_at(longint pos);
      return engine.items[lane][pos - engine.base[lane]];
    endfunction

    // paths that meet keep the one with fewer gaps inside a field
    function void add(ref match_state_t list[$], match_state_t s);
      foreach (list[i])
        if (list[i].pos == s.pos && list[i].half == s.half && list[i].last_bit == s.last_bit &&
            list[i].enable == s.enable && list[i].idle == s.idle && list[i].stopped == s.stopped) begin
          if (s.gaps < list[i].gaps)
            list[i] = s;
          return;
        end
      list.push_back(s);
    endfunction

    function longint stop_index(longint pos);
      for (longint p = pos; has_item(p); p++)
        if (item_at(p).kind == ITEM_STOP)
          return p;
      return -1;
    endfunction

    // zero-width drive changes
    // A change takes effect in the cycle after the last bit before it, so it must follow at once on that
    // bit's lane. Another lane whose last bit went out in an earlier chunk keeps the old state until then.
    function void closure(match_state_t s, ref match_state_t list[$]);
      match_state_t x;
      match_state_t y;
      lane_item_t it;
      x = s;
      list.push_back(x);
      while (!x.half && has_item(x.pos) && item_at(x.pos).kind == ITEM_DRIVE) begin
        it = item_at(x.pos);
        y = x;
        y.pos = x.pos + 1;
        y.enable = it.enable;
        y.idle = it.idle;
        if (it.mark != 0)
          y.mark = it.mark;
        if (x.last_bit && it.value)
          void'(list.pop_back());
        list.push_back(y);
        x = y;
      end
    endfunction

    // a marked item counts once every surviving path has passed it
    function void commit_mark(int mark);
      longint at;
      int best;
      at = -1;
      best = 0;
      if (mark == 0 || mark_cycle.exists(mark))
        return;
      foreach (states[i])
        if (states[i].seen_mark == mark &&
            (at < 0 || states[i].gaps < best || (states[i].gaps == best && states[i].seen_cycle < at))) begin
          at = states[i].seen_cycle;
          best = states[i].gaps;
        end
      if (at < 0 && candidate.exists(mark))
        at = candidate[mark];
      if (at >= 0)
        mark_cycle[mark] = at;
    endfunction

    function void trim();
      longint low;
      lane_item_t it;
      low = states[0].pos;
      foreach (states[i])
        if (states[i].pos < low)
          low = states[i].pos;
      while (engine.base[lane] < low && engine.items[lane].size() != 0) begin
        it = engine.items[lane].pop_front();
        if (it.kind == ITEM_BIT)
          bits_done++;
        commit_mark(it.mark);
        engine.base[lane]++;
      end
    endfunction

    function string describe(bit data, bit enable);
      match_state_t s;
      lane_item_t it;
      string text;
      s = states[0];
      text = $sformatf("saw data %0d enable %0d; expected idle %0d enable %0d", data, enable, s.idle, s.enable);
      if (has_item(s.pos)) begin
        it = item_at(s.pos);
        text = {text, $sformatf(", or item %0d kind %0d value %0d code %0d (state half %0d, %0d candidates); next bits",
                                s.pos, it.kind, it.value, it.code, s.half, states.size())};
        for (longint p = s.pos; p < s.pos + 24 && has_item(p); p++)
          if (item_at(p).kind == ITEM_BIT)
            text = {text, $sformatf(" %0d", item_at(p).value)};
          else
            text = {text, " D"};
      end
      return text;
    endfunction

    // one path and a plain cycle: taking the bit early is as good as any other alignment,
    // since for NRZ-type codes the level depends on the item alone and a bit follows it
    function int observe_fast(bit data, bit enable, longint cycle);
      longint index;
      int count;
      bit bubble;
      bit level;
      bit [1:0] code;
      if (states.size() != 1 || stopping || restarting || states[0].stopped || states[0].half)
        return -1;
      index = states[0].pos - engine.base[lane];
      count = engine.items[lane].size();
      bubble = (data == states[0].idle && enable == states[0].enable);
      if (index >= count) begin
        if (!bubble)
          return -1;
        states[0].last_bit = 0;
        previous_data = data;
        return 1;
      end
      if (engine.items[lane][index].kind != ITEM_BIT)
        return -1;
      code = engine.items[lane][index].code;
      if (code == CODE_NRZI || code == CODE_MANCHESTER)
        return -1;
      level = engine.items[lane][index].value;
      if (enable == states[0].enable && data == level) begin
        if (bubble && !(index + 1 < count && engine.items[lane][index + 1].kind == ITEM_BIT))
          return -1;
        if (engine.items[lane][index].mark != 0) begin
          states[0].seen_mark = engine.items[lane][index].mark;
          states[0].seen_cycle = cycle;
          candidate[states[0].seen_mark] = cycle;
        end
        states[0].pos++;
        states[0].last_bit = 1;
        states[0].last_field = engine.items[lane][index].field;
        previous_data = data;
        if (index == 0) begin
          void'(engine.items[lane].pop_front());
          engine.base[lane]++;
          bits_done++;
          if (states[0].seen_mark != 0 && !mark_cycle.exists(states[0].seen_mark))
            mark_cycle[states[0].seen_mark] = states[0].seen_cycle;
        end else
          trim();
        return 1;
      end
      if (bubble) begin
        states[0].last_bit = 0;
        if (engine.items[lane][index].field == states[0].last_field)
          states[0].gaps++;
        previous_data = data;
        return 1;
      end
      return -1;
    endfunction

    // a path that keeps waiting inside a field is dropped once it is far behind the best one
    function void prune(ref match_state_t list[$]);
      int low;
      low = list[0].gaps;
      foreach (list[i])
        if (list[i].gaps < low)
          low = list[i].gaps;
      for (int i = list.size() - 1; i >= 0; i--)
        if (list[i].gaps > low + 16)
          list.delete(i);
    endfunction

    // 0 when the observation fits no path
    // a lane that failed once is reported once; its items are dropped so the engine model goes on
    function void drop_all();
      engine.base[lane] += engine.items[lane].size();
      engine.items[lane].delete();
    endfunction

    function bit observe(bit data, bit enable, longint cycle);
      if (broken) begin
        drop_all();
        return 1;
      end
      if (observe_fast(data, enable, cycle) == 1)
        return 1;
      return observe_slow(data, enable, cycle);
    endfunction

    function bit observe_slow(bit data, bit enable, longint cycle);
      match_state_t next[$];
      match_state_t list[$];
      match_state_t x;
      match_state_t n;
      lane_item_t it;
      bit level;
      longint stop_at;

      foreach (states[i]) begin
        if (states[i].stopped) begin
          if (data == states[i].idle && enable == states[i].enable)
            add(next, states[i]);
          if (!restarting)
            continue;
          x = states[i];
          x.stopped = 0;
          x.last_bit = 0;
        end else
          x = states[i];
        list.delete();
        closure(x, list);
        foreach (list[j]) begin
          x = list[j];
          if (stopping && !x.stopped) begin
            stop_at = stop_index(x.pos);
            if (stop_at >= 0 && data == x.idle && enable == x.enable) begin
              n = x;
              n.pos = stop_at + 1;
              n.half = 0;
              n.last_bit = 0;
              n.stopped = 1;
              add(next, n);
            end
          end
          if (x.half) begin
            it = item_at(x.pos);
            if (enable == x.enable && data == it.value) begin
              n = x;
              n.pos = x.pos + 1;
              n.half = 0;
              n.last_bit = 1;
              add(next, n);
            end
            continue;
          end
          if (data == x.idle && enable == x.enable) begin
            n = x;
            n.last_bit = 0;
            if (has_item(x.pos) && item_at(x.pos).field == x.last_field)
              n.gaps = x.gaps + 1;
            if (x.mark != 0) begin
              n.seen_mark = x.mark;
              n.seen_cycle = cycle;
              candidate[x.mark] = cycle;
            end
            add(next, n);
          end
          if (has_item(x.pos) && item_at(x.pos).kind == ITEM_BIT) begin
            it = item_at(x.pos);
            case (it.code)
              CODE_NRZI: level = previous_data ^ !it.value;
              CODE_MANCHESTER: level = !it.value;
              default: level = it.value;
            endcase
            if (enable == x.enable && data == level) begin
              n = x;
              n.last_field = it.field;
              if (it.code == CODE_MANCHESTER) begin
                n.half = 1;
                n.last_bit = 0;
              end else begin
                n.pos = x.pos + 1;
                n.last_bit = 1;
              end
              n.mark = 0;
              if (it.mark != 0 || x.mark != 0) begin
                n.seen_mark = (it.mark != 0) ? it.mark : x.mark;
                n.seen_cycle = cycle;
                candidate[n.seen_mark] = cycle;
              end
              add(next, n);
            end
          end
        end
      end

      if (next.size() == 0) begin
        message = describe(data, enable);
        broken = 1;
        return 0;
      end
      foreach (next[i])
        next[i].mark = 0;
      prune(next);
      if (next.size() > 512) begin
        message = "too many alignments";
        return 0;
      end
      states = next;
      previous_data = data;
      trim();
      return 1;
    endfunction

    // a cycle in which no lane shows this engine lane: only drive changes may pass
    function bit skip(longint cycle);
      match_state_t next[$];
      match_state_t list[$];
      if (broken) begin
        drop_all();
        return 1;
      end
      if (stopping)
        foreach (states[i])
          if (!states[i].stopped && stop_index(states[i].pos) >= 0) begin
            states[i].pos = stop_index(states[i].pos) + 1;
            states[i].half = 0;
            states[i].stopped = 1;
          end
      if (states.size() == 1 && !states[0].stopped && !states[0].half && !has_item(states[0].pos)) begin
        states[0].last_bit = 0;
        previous_data = states[0].idle;
        return 1;
      end
      foreach (states[i]) begin
        list.delete();
        if (states[i].stopped) begin
          add(next, states[i]);
          continue;
        end
        closure(states[i], list);
        foreach (list[j]) begin
          if (list[j].half || (has_item(list[j].pos) && item_at(list[j].pos).kind == ITEM_BIT))
            continue;
          list[j].last_bit = 0;
          list[j].mark = 0;
          add(next, list[j]);
        end
      end
      if (next.size() == 0) begin
        message = "engine lane sends bits while no lane shows it";
        broken = 1;
        return 0;
      end
      states = next;
      previous_data = states[0].idle;
      trim();
      return 1;
    endfunction

    // after a stop: keep only the paths that stopped
    function bit finish_stop();
      match_state_t next[$];
      stopping = 0;
      if (broken)
        return 1;
      foreach (states[i])
        if (states[i].stopped)
          add(next, states[i]);
      if (next.size() == 0) begin
        message = "engine lane still sending after the engine stopped";
        return 0;
      end
      states = next;
      return 1;
    endfunction

    function bit done();
      if (broken)
        return 1;
      foreach (states[i])
        if (!states[i].half && !has_item(states[i].pos))
          return 1;
      return 0;
    endfunction

    function longint pending_bits();
      longint low;
      longint count;
      low = states[0].pos;
      foreach (states[i])
        if (states[i].pos < low)
          low = states[i].pos;
      count = 0;
      for (longint p = low; has_item(p); p++)
        if (item_at(p).kind == ITEM_BIT)
          count++;
      return count;
    endfunction

    // the idle state when every path agrees and nothing is pending
    function bit settled(output bit enable, output bit idle);
      enable = states[0].enable;
      idle = states[0].idle;
      if (!done())
        return 0;
      foreach (states[i])
        if (states[i].enable != enable || states[i].idle != idle)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
