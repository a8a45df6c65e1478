module field_expander
  import bse_pkg::*;
#(
  parameter int REGION_WORDS = 256,
  parameter int TRANSMIT_WORDS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic start,
  input  logic [1:0] line_code,
  input  logic [1:0] line_width,

  // transmit CRC configuration, left-aligned
  input  logic [7:0][31:0] crc_steps,
  input  logic [31:0] crc_init_aligned,
  input  logic [31:0] crc_xor_aligned,
  input  logic [5:0] crc_length,

  // stream commands from the sequencer
  input  logic command_valid,
  input  logic [1:0] command_kind,
  input  logic [31:0] command_value,
  input  logic [5:0] command_length,
  input  logic command_crc,
  input  logic command_raw,
  input  logic command_control,
  input  logic command_init,
  input  logic [6:0] command_words,
  input  logic [$clog2(TRANSMIT_WORDS)-1:0] command_base,
  input  logic frame_taken,
  input  logic frame_held,
  input  logic frame_closing,
  output logic command_full,
  output logic reader_busy,
  output logic idle,

  // payload reads
  output logic read_req,
  output logic [$clog2(REGION_WORDS)-1:0] read_addr,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [63:0] read_data,

  // field register, with the CRC words filled in
  output logic field_valid,
  output logic field_drive,
  output logic [7:0] field_bits,
  output logic [7:0] field_code_bits,
  output logic [3:0] field_count,
  output logic [7:0] field_raw,
  output logic field_control,
  output logic [7:0] field_idle,
  input  logic field_ready
);

  localparam int RING_BITS = $clog2(TRANSMIT_WORDS);
  localparam int PAYLOAD_DEPTH = 2;

  localparam logic [1:0] KIND_FIELD = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_CRC = 2'd2;
  localparam logic [1:0] KIND_DRIVE = 2'd3;

  // A buffer entry holds one word, or several words of fewer than 8 bits in all (a short entry,
  // kind FIELD with a length below 8). A long entry's body is {init, crc, raw, control, 6'd0,
  // value}. A short entry keeps a flag per bit instead, each vector first bit on top:
  // {data, raw, included, crc_word, start, restart}, 7 bits each.
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] length;
    logic [41:0] body;
  } entry_t;

  // the first 8 bits that a word or the rest of one can give to a chunk, with their flags
  typedef struct packed {
    logic go;
    logic [6:0] length;
    logic [7:0] data;
    logic [7:0] raw;
    logic [7:0] included;
    logic [7:0] crc_word;
    logic [7:0] start;
    logic [7:0] restart;
    logic control;
  } source_t;

  function automatic logic [31:0] crc_advance(input logic [31:0] value, input logic [7:0] data, input logic [3:0] count,
                                              input logic [7:0][31:0] steps);
    logic [7:0] feedback;
    logic [31:0] result;
    // The value is kept left-aligned, so its top bit is the feedback bit at every width.
    // Bit j of a group of n (j = 0 first) feeds back through steps[n-1-j], the polynomial
    // advanced by n-1-j zero bits, so a right shift of the feedback byte lines them up.
    feedback = (value[31:24] ^ data) >> (4'd8 - count);
    result = value << count;
    for (int m = 0; m < 8; m++) begin
      result = result ^ ({32{feedback[m]}} & steps[m]);
    end
    return result;
  endfunction

  function automatic logic short_entry(input entry_t entry);
    return entry.kind == KIND_FIELD && entry.length < 6'd8;
  endfunction

  function automatic source_t source_of(input entry_t entry, input logic [63:0] payload, input logic payload_ready);
    source_t source;
    source = '0;
    source.length = entry.kind == KIND_PAYLOAD ? 7'd64 : {1'b0, entry.length};
    source.start = 8'h80;
    source.restart = {entry.body[41], 7'd0};
    case (entry.kind)
      KIND_FIELD: begin
        source.go = 1'b1;
        if (entry.length < 6'd8) begin
          source.data = {entry.body[41:35], 1'b0};
          source.raw = {entry.body[34:28], 1'b0};
          source.included = {entry.body[27:21], 1'b0};
          source.crc_word = {entry.body[20:14], 1'b0};
          source.start = {entry.body[13:7], 1'b0};
          source.restart = {entry.body[6:0], 1'b0};
        end else begin
          source.data = entry.body[31:24];
          source.raw = {8{entry.body[39]}};
          source.included = {8{entry.body[40]}};
          source.control = entry.body[38];
        end
      end
      KIND_CRC: begin
        source.go = 1'b1;
        source.crc_word = 8'hFF;
      end
      KIND_PAYLOAD: begin
        source.go = payload_ready;
        source.data = payload[63:56];
        source.included = {8{entry.body[40]}};
      end
      default: begin
      end
    endcase
    return source;
  endfunction

  // all bits of an entry, as the current word's register takes them
  function automatic logic [63:0] bits_of(input entry_t entry, input logic [63:0] payload);
    case (entry.kind)
      KIND_FIELD: return entry.length < 6'd8 ? {entry.body[41:35], 57'd0} : {entry.body[31:0], 32'd0};
      KIND_PAYLOAD: return payload;
      default: return 64'd0;
    endcase
  endfunction

  entry_t incoming;
  entry_t buffer [4];
  entry_t tail;
  entry_t merged;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic [2:0] buffer_count;
  logic [2:0] buffer_words;
  logic [2:0] buffer_pops;
  logic [3:0] words_started;
  logic buffer_empty;
  logic buffer_push;
  logic merge;
  logic incoming_used;
  logic incoming_short;
  logic [5:0] incoming_length;
  logic [6:0] incoming_mask;
  logic [31:0] aligned_value;

  logic [3:0] chunk_width;
  logic accept;
  logic [63:0] current;
  logic [6:0] current_left;
  logic [6:0] words_left;
  logic current_short;
  logic current_crc;
  logic current_raw;
  logic current_control;
  logic current_crc_word;
  logic [7:0] current_raw_bits;
  logic [7:0] current_included;
  logic [7:0] current_crc_bits;
  logic [7:0] current_start;
  logic [7:0] current_restart;

  // the rest of the current word (a) and the next two words or entries (b, c)
  entry_t b_entry;
  entry_t c_entry;
  logic b_valid;
  logic c_valid;
  logic payload_ready;
  logic [7:0] a_mask;
  source_t a;
  source_t b;
  source_t c;
  logic [63:0] b_bits;
  logic [63:0] c_bits;
  logic a_short;
  logic [3:0] a_count;
  logic [3:0] b_room;
  logic b_reached;
  logic b_ends;
  logic [3:0] b_count;
  logic [3:0] c_position;
  logic [3:0] c_room;
  logic c_reached;
  logic c_ends;
  logic [3:0] c_count;
  logic [3:0] emit_count;
  logic [7:0] emit_mask;
  logic emit;
  logic drive;
  source_t chunk;
  logic [1:0] next_source;
  logic [3:0] shift;
  logic [6:0] left_next;
  source_t kept;
  logic [63:0] kept_bits;
  logic b_payload;
  logic c_payload;
  logic payload_start;
  logic payload_take;
  logic [6:0] payload_words;

  logic [7:0] chunk_bits;
  logic [7:0] chunk_included;
  logic [7:0] chunk_crc_word;
  logic [7:0] chunk_restart;
  logic [7:0] chunk_mask;

  logic [31:0] crc;
  logic [7:0] word_rest;
  logic [31:0] word_left;
  logic patch;
  logic [7:0] fill_mask;
  logic [7:0] fill_data;
  logic [7:0] fill_included;
  logic [7:0] fill_crc_word;
  logic [7:0] fill_restart;
  logic [7:0] fill_first;
  logic [7:0] segment;
  logic [31:0] crc_base;
  logic [7:0] crc_data;
  logic [3:0] crc_count;
  logic [31:0] crc_end;
  logic [31:0] word_value;
  logic first_any;
  logic [2:0] first_position;
  logic [7:0] long_bits;
  logic [7:0] short_bits;
  logic [6:0] short_rest;
  logic [6:0] half_state;
  logic crc_short;
  logic [31:16] init_top;
  logic [31:24] xor_top;
  logic [31:0] fill_init;
  logic [31:0] fill_xor;
  logic [7:0] code_byte;
  logic chunk_done;

  logic [1:0] prefetch_left;
  logic [1:0] unclaimed;
  logic [1:0] present;
  logic [1:0] first_skip;
  logic [1:0] first_words;
  logic [1:0] claimable;
  logic [RING_BITS-1:0] prefetch_addr;
  logic payload_command;
  logic rearm;
  logic arm;
  logic releasing;

  logic [2:0] jobs;
  logic job_start;
  logic [6:0] job_left;
  logic [RING_BITS-1:0] job_addr;
  logic [RING_BITS-1:0] request_addr;
  logic [1:0] inflight;
  logic [1:0] inflight_next;
  logic stale;
  logic read_taken;
  logic issue_prefetch;
  logic issue_job;
  logic issue;
  logic read_room;
  logic [1:0] payload_count;
  logic [63:0] payload_word [PAYLOAD_DEPTH];

  // incoming word
  // A field of L bits moves up by 32 - L; shifting by 1 and then by ~L gives that without a
  // subtractor, and a length of 32 (coded 0) stays in place. A CRC word takes CRC_WIDTH as it is
  // queued, and one of fewer than 8 bits becomes a short entry of bits with no value yet.
  assign aligned_value = command_length[4:0] == 5'd0 ? command_value : (command_value << 1) << ~command_length[4:0];
  assign incoming_length = command_kind == KIND_CRC ? crc_length : command_length;
  assign incoming_short = (command_kind == KIND_FIELD || command_kind == KIND_CRC) && incoming_length < 6'd8;
  assign incoming_mask = ~(7'h7F >> incoming_length[2:0]);

  always_comb begin
    incoming.kind = incoming_short ? KIND_FIELD : command_kind;
    incoming.length = incoming_length;
    incoming.body = '0;
    if (incoming_short) begin
      incoming.body[41:35] = command_kind == KIND_FIELD ? aligned_value[31:25] : 7'd0;
      incoming.body[34:28] = command_raw ? incoming_mask : 7'd0;
      incoming.body[27:21] = command_crc ? incoming_mask : 7'd0;
      incoming.body[20:14] = command_kind == KIND_CRC ? incoming_mask : 7'd0;
      incoming.body[13:7] = 7'h40;
      incoming.body[6:0] = command_init ? 7'h40 : 7'd0;
    end else begin
      incoming.body[41:38] = {command_init, command_crc, command_raw, command_control};
      case (command_kind)
        KIND_FIELD: incoming.body[31:0] = aligned_value;
        KIND_PAYLOAD: incoming.body[31:0] = {25'd0, command_words};
        default: incoming.body[31:0] = command_value;
      endcase
    end
  end

  // command buffer
  // A short word joins the short entry at the tail while the two stay under 8 bits and the chunk
  // does not take that entry in the same cycle. Two short entries next to each other then hold
  // 8 bits or more, so a chunk never reaches past the second entry after the current word.
  assign buffer_empty = buffer_count == 3'd0;
  assign command_full = buffer_words == 3'd4;
  assign tail = buffer[buffer_tail - 2'd1];

  assign merge = command_valid && !incoming_used && incoming_short && !buffer_empty && buffer_pops != buffer_count
                 && short_entry(tail) && tail.length + incoming_length < 6'd8;
  assign buffer_push = command_valid && !incoming_used && !merge;

  always_comb begin
    logic [2:0] offset;
    offset = tail.length[2:0];
    merged = tail;
    merged.length = tail.length + incoming_length;
    for (int v = 0; v < 6; v++) begin
      merged.body[v*7 +: 7] = tail.body[v*7 +: 7] | (incoming.body[v*7 +: 7] >> offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      buffer_words <= 3'd0;
    end else begin
      buffer_tail <= buffer_tail + 2'(buffer_push);
      buffer_head <= buffer_head + 2'(buffer_pops);
      buffer_count <= buffer_count + 3'(buffer_push) - buffer_pops;
      buffer_words <= buffer_words + 3'(command_valid) - 3'(words_started);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= incoming;
    end
    if (merge) begin
      buffer[buffer_tail - 2'd1] <= merged;
    end
  end

  // sources of the chunk
  // While a PAYLOAD is under way the next payload word follows the current one. Otherwise b is
  // the head entry and c the one after it, and the incoming word stands in for the first that
  // the buffer lacks.
  assign payload_ready = payload_count > (frame_taken ? present : 2'd0);
  assign b_entry = buffer_empty ? incoming : buffer[buffer_head];
  assign c_entry = buffer_count[2:1] != 2'd0 ? buffer[buffer_head + 2'd1] : incoming;
  assign b_valid = !buffer_empty || command_valid;
  assign c_valid = buffer_count[2:1] != 2'd0 || (buffer_count == 3'd1 && command_valid);

  always_comb begin
    if (words_left != 7'd0) begin
      b = '0;
      b.go = payload_count != 2'd0;
      b.length = 7'd64;
      b.data = payload_word[0][63:56];
      b.included = {8{current_crc}};
      b_bits = payload_word[0];
    end else begin
      b = source_of(b_entry, payload_word[0], payload_ready);
      b.go = b.go && b_valid;
      b_bits = bits_of(b_entry, payload_word[0]);
    end
    c = source_of(c_entry, payload_word[0], payload_ready);
    c.go = c.go && c_valid && words_left == 7'd0;
    c_bits = bits_of(c_entry, payload_word[0]);
  end

  // Bits past the end of a word are zero from the alignment and the shifts, but a stop leaves the
  // current word's registers as they were, so its bits are masked to current_left.
  assign a_mask = current_left[6:3] != 4'd0 ? 8'hFF : ~(8'hFF >> current_left[2:0]);

  always_comb begin
    a = '0;
    a.go = current_left != 7'd0;
    a.length = current_left;
    a.data = current[63:56] & a_mask;
    a.raw = (current_short ? current_raw_bits : {8{current_raw}}) & a_mask;
    a.included = (current_short ? current_included : {8{current_crc}}) & a_mask;
    a.crc_word = (current_short ? current_crc_bits : {8{current_crc_word}}) & a_mask;
    a.start = current_short ? current_start & a_mask : 8'd0;
    a.restart = current_short ? current_restart & a_mask : 8'd0;
    a.control = current_control;
  end

  // one chunk of up to chunk_width bits per cycle
  // The chunk is chosen as if the field register were free; accept only enables the registers, so
  // the line encoder's backpressure stays off the data path.
  assign chunk_width = line_code == LINE_8B10B ? 4'd8 : 4'd1 << line_width;
  assign accept = !field_valid || field_ready;

  assign a_short = current_left < 7'(chunk_width);
  assign a_count = a_short ? current_left[3:0] : chunk_width;
  assign b_room = chunk_width - a_count;
  assign b_reached = a_short && b.go;
  assign b_ends = b.length <= 7'(b_room);
  assign b_count = b_ends ? b.length[3:0] : b_room;
  assign c_position = a_count + b_count;
  assign c_room = chunk_width - c_position;
  assign c_reached = b_reached && b.length < 7'(b_room) && c.go;
  assign c_ends = c.length <= 7'(c_room);
  assign c_count = c_ends ? c.length[3:0] : c_room;
  assign emit_count = a_count + (b_reached ? b_count : 4'd0) + (c_reached ? c_count : 4'd0);
  assign emit = emit_count != 4'd0;
  assign emit_mask = ~(8'hFF >> emit_count);
  assign drive = current_left == 7'd0 && words_left == 7'd0 && b_valid && b_entry.kind == KIND_DRIVE;

  always_comb begin
    chunk = a;
    if (b_reached) begin
      chunk.data = chunk.data | (b.data >> a_count);
      chunk.raw = chunk.raw | (b.raw >> a_count);
      chunk.included = chunk.included | (b.included >> a_count);
      chunk.crc_word = chunk.crc_word | (b.crc_word >> a_count);
      chunk.start = chunk.start | (b.start >> a_count);
      chunk.restart = chunk.restart | (b.restart >> a_count);
    end
    if (c_reached) begin
      chunk.data = chunk.data | (c.data >> c_position);
      chunk.raw = chunk.raw | (c.raw >> c_position);
      chunk.included = chunk.included | (c.included >> c_position);
      chunk.crc_word = chunk.crc_word | (c.crc_word >> c_position);
      chunk.start = chunk.start | (c.start >> c_position);
      chunk.restart = chunk.restart | (c.restart >> c_position);
    end
  end

  // the word that the chunk ends in becomes the current word
  always_comb begin
    next_source = 2'd0;
    shift = chunk_width;
    left_next = current_left - 7'(chunk_width);
    if (a_short) begin
      next_source = 2'd3;
      shift = 4'd0;
      left_next = 7'd0;
      if (b_reached && !b_ends) begin
        next_source = 2'd1;
        shift = b_room;
        left_next = b.length - 7'(b_room);
      end else if (c_reached && !c_ends) begin
        next_source = 2'd2;
        shift = c_room;
        left_next = c.length - 7'(c_room);
      end
    end
    case (next_source)
      2'd1: begin
        kept = b;
        kept_bits = b_bits;
      end
      2'd2: begin
        kept = c;
        kept_bits = c_bits;
      end
      default: begin
        kept = a;
        kept_bits = current;
      end
    endcase
  end

  // buffer entries and words that leave with the chunk
  always_comb begin
    buffer_pops = 3'd0;
    incoming_used = 1'b0;
    if (accept && words_left == 7'd0) begin
      if (b_reached || drive) begin
        if (buffer_empty) begin
          incoming_used = 1'b1;
        end else begin
          buffer_pops = 3'd1;
        end
      end
      if (c_reached) begin
        if (buffer_count[2:1] != 2'd0) begin
          buffer_pops = buffer_pops + 3'd1;
        end else begin
          incoming_used = 1'b1;
        end
      end
    end
    words_started = 4'd0;
    if (accept) begin
      for (int i = 0; i < 8; i++) begin
        words_started = words_started + 4'(chunk.start[i] && emit_mask[i]);
      end
      words_started = words_started + 4'(drive);
    end
  end

  assign b_payload = words_left == 7'd0 && b_entry.kind == KIND_PAYLOAD;
  assign c_payload = c_entry.kind == KIND_PAYLOAD;
  assign payload_start = accept && ((b_reached && b_payload) || (c_reached && c_payload));
  assign payload_words = b_payload ? b_entry.body[6:0] : c_entry.body[6:0];
  assign payload_take = payload_start || (accept && b_reached && words_left != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      current_left <= 7'd0;
      words_left <= 7'd0;
      current_short <= 1'b0;
      current_crc <= 1'b0;
      current_raw <= 1'b0;
      current_control <= 1'b0;
      current_crc_word <= 1'b0;
    end else if (accept && emit) begin
      current_left <= left_next;
      if (payload_start) begin
        words_left <= payload_words - 7'd1;
      end else if (b_reached && words_left != 7'd0) begin
        words_left <= words_left - 7'd1;
      end
      if (next_source == 2'd1 && words_left == 7'd0) begin
        current_short <= short_entry(b_entry);
        current_crc <= b_entry.body[40];
        current_raw <= b_entry.body[39];
        current_control <= b_entry.body[38];
        current_crc_word <= b_entry.kind == KIND_CRC;
      end else if (next_source == 2'd2) begin
        current_short <= short_entry(c_entry);
        current_crc <= c_entry.body[40];
        current_raw <= c_entry.body[39];
        current_control <= c_entry.body[38];
        current_crc_word <= c_entry.kind == KIND_CRC;
      end else if (patch) begin
        current_crc_word <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      current <= (kept_bits | (patch ? {word_left, 32'd0} : 64'd0)) << shift;
      current_raw_bits <= kept.raw << shift;
      current_included <= kept.included << shift;
      current_crc_bits <= kept.crc_word << shift;
      current_start <= kept.start << shift;
      current_restart <= kept.restart << shift;
    end
  end

  // field register
  // The bits of a CRC word are placeholders. Their data bit marks the first bit of each CRC word.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      field_valid <= 1'b0;
      field_drive <= 1'b0;
    end else if (accept) begin
      field_valid <= emit || drive;
      field_drive <= drive;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      chunk_bits <= chunk.data | (chunk.start & chunk.crc_word);
      field_count <= emit_count;
      field_raw <= chunk.raw;
      chunk_included <= chunk.included;
      chunk_crc_word <= chunk.crc_word;
      chunk_restart <= chunk.restart;
      chunk_mask <= emit_mask;
      field_control <= a_count != 4'd0 ? a.control : b.control;
    end else if (accept && drive) begin
      chunk_bits <= b_entry.body[7:0];
      field_idle <= b_entry.body[15:8];
      chunk_included <= 8'd0;
      chunk_crc_word <= 8'd0;
      chunk_restart <= {b_entry.body[41], 7'd0};
    end
  end

  // transmit CRC over the field register
  // The CRC advances by the included bits of each chunk as the line encoder takes it, and CRC
  // words are filled in on the way to the encoder. At a CRC_WIDTH of 8 or more a CRC word runs to
  // the end of the chunk it starts in, so its value is the CRC at the chunk's end, and later
  // chunks send the rest from word_rest. Below 8 the CRC fits in the top seven bits, which are
  // stepped bit by bit.
  assign fill_mask = chunk_mask;
  assign fill_crc_word = chunk_crc_word & fill_mask;
  assign fill_included = chunk_included & fill_mask;
  assign fill_restart = chunk_restart & fill_mask;
  assign fill_first = chunk_bits & fill_crc_word;
  assign fill_data = chunk_bits & ~fill_crc_word;

  // CRC_INIT and CRC_XOR come through the alignment shifters of the configuration late in the
  // cycle. The bits that reach the filled bits in the same cycle are taken from registers, one
  // cycle after a write, and the rest, which only reach the CRC and current word registers, as
  // they are.
  always_ff @(posedge clk) begin
    init_top <= crc_init_aligned[31:16];
    xor_top <= crc_xor_aligned[31:24];
    crc_short <= crc_length < 6'd8;
  end

  assign fill_init = {init_top, crc_init_aligned[15:0]};
  assign fill_xor = {xor_top, crc_xor_aligned[23:0]};

  // included bits after the last restart, packed to the top
  always_comb begin
    logic [3:0] count;
    segment = 8'hFF;
    crc_base = crc;
    for (int j = 0; j < 8; j++) begin
      if (fill_restart[7-j]) begin
        segment = 8'hFF >> j;
        crc_base = fill_init;
      end
    end
    count = 4'd0;
    crc_data = 8'd0;
    for (int j = 0; j < 8; j++) begin
      if (fill_included[7-j] && segment[7-j]) begin
        crc_data[3'd7 - count[2:0]] = fill_data[7-j];
        count = count + 4'd1;
      end
    end
    crc_count = count;
  end

  assign crc_end = crc_advance(crc_base, crc_data, crc_count, crc_steps);
  assign word_value = crc_end ^ fill_xor;

  always_comb begin
    first_any = 1'b0;
    first_position = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (fill_first[7-j]) begin
        first_any = 1'b1;
        first_position = 3'(j);
      end
    end
  end

  assign long_bits = first_any ? (word_rest & ~(8'hFF >> first_position)) | (word_value[31:24] >> first_position)
                               : word_rest;

  // The state at the middle of the chunk is also advanced over the included bits of the first half
  // at once, so that the bits of the second half wait for four steps at most.
  always_comb begin
    logic [6:0] half_base;
    logic [3:0] half_segment;
    logic [3:0] half_data;
    logic [2:0] half_count;
    logic [3:0] feedback;
    half_base = crc[31:25];
    half_segment = 4'hF;
    for (int j = 0; j < 4; j++) begin
      if (fill_restart[7-j]) begin
        half_base = fill_init[31:25];
        half_segment = 4'hF >> j;
      end
    end
    half_count = 3'd0;
    half_data = 4'd0;
    for (int j = 0; j < 4; j++) begin
      if (fill_included[7-j] && half_segment[3-j]) begin
        half_data[2'd3 - half_count[1:0]] = fill_data[7-j];
        half_count = half_count + 3'd1;
      end
    end
    feedback = (half_base[6:3] ^ half_data) >> (3'd4 - half_count);
    half_state = half_base << half_count;
    for (int m = 0; m < 4; m++) begin
      half_state = half_state ^ ({7{feedback[m]}} & crc_steps[m][31:25]);
    end
  end

  always_comb begin
    logic [6:0] state;
    logic [6:0] word;
    logic feedback;
    state = crc[31:25];
    word = word_rest[7:1];
    feedback = 1'b0;
    short_bits = 8'd0;
    for (int j = 0; j < 8; j++) begin
      if (j == 4) begin
        state = half_state;
      end
      if (fill_restart[7-j]) begin
        state = fill_init[31:25];
      end
      if (fill_crc_word[7-j]) begin
        if (fill_first[7-j]) begin
          word = state ^ fill_xor[31:25];
        end
        short_bits[7-j] = word[6];
        word = word << 1;
      end else if (fill_included[7-j]) begin
        feedback = state[6] ^ fill_data[7-j];
        state = (state << 1) ^ ({7{feedback}} & crc_steps[0][31:25]);
      end
    end
    short_rest = word;
  end

  assign field_bits = fill_data | (fill_crc_word & (crc_short ? short_bits : long_bits));

  // In 8b/10b every field is whole bytes, so a CRC word starts at a chunk boundary and its byte
  // comes straight from the registers, which keeps the CRC off the encoder's path.
  assign code_byte = fill_first[7] ? ((fill_restart[7] ? fill_init[31:24] : crc[31:24]) ^ fill_xor[31:24])
                                   : word_rest;
  assign field_code_bits = fill_data | (fill_crc_word & code_byte);

  // A long CRC word's bits after its first chunk: the next chunk takes them from word_rest, and
  // the rest replaces the placeholders in the current word's register as that chunk is taken.
  assign word_left = word_value << (field_count - 4'(first_position));
  assign patch = chunk_done && !crc_short && first_any && !a_short && current_crc_word;
  assign chunk_done = field_valid && field_ready && !field_drive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (start) begin
      crc <= crc_init_aligned;
    end else if (run && field_valid && field_ready && field_drive && chunk_restart[7]) begin
      crc <= fill_init;
    end else if (run && chunk_done) begin
      crc <= crc_end;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done) begin
      word_rest <= crc_short ? {short_rest, 1'b0} : word_left[31:24];
    end
  end

  assign idle = buffer_empty && current_left == 7'd0 && words_left == 7'd0 && !field_valid;

  // prefetch of a frame's first two payload words
  // They are read when the frame is taken and again once the reads of each PAYLOAD are issued,
  // so that the next PAYLOAD of the frame finds them. Words that no PAYLOAD has claimed are the
  // last in the read order, so they stand at the tail of the read queue. A release cancels
  // those not yet issued, and the next take drops those already read.
  assign payload_command = command_valid && command_kind == KIND_PAYLOAD;
  assign first_words = command_words > 7'd1 ? 2'd2 : 2'(command_words);
  assign releasing = frame_closing && !reader_busy;
  assign rearm = frame_held && !frame_closing && !frame_taken && command_words != 7'd0 && unclaimed == 2'd0
                 && prefetch_left == 2'd0 && jobs == 3'd0 && job_left == 7'd0;
  assign arm = frame_taken || rearm;
  assign present = unclaimed - prefetch_left;

  // a PAYLOAD in the cycle of an arm already claims its words
  assign claimable = arm ? first_words : unclaimed;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      prefetch_left <= 2'd0;
      unclaimed <= 2'd0;
      first_skip <= 2'd0;
      prefetch_addr <= '0;
    end else begin
      if (releasing) begin
        prefetch_left <= 2'd0;
      end else if (arm) begin
        prefetch_left <= first_words;
        prefetch_addr <= command_base;
      end else if (issue_prefetch) begin
        prefetch_left <= prefetch_left - 2'd1;
        prefetch_addr <= prefetch_addr + RING_BITS'(1);
      end
      if (releasing) begin
        unclaimed <= frame_taken ? 2'd0 : present;
      end else if (payload_command) begin
        unclaimed <= 2'd0;
      end else if (arm) begin
        unclaimed <= first_words;
      end
      if (payload_command && claimable != 2'd0 && command_words > 7'(claimable)) begin
        first_skip <= claimable;
      end else if (job_start) begin
        first_skip <= 2'd0;
      end
    end
  end

  // payload reader: the words of each queued PAYLOAD that the prefetch has not read, at most
  // PAYLOAD_DEPTH words ahead. Every queued PAYLOAD is of the current frame, since FRAME and
  // RELEASE wait for the reader.
  assign read_room = 3'(payload_count) + 3'(inflight) + 3'(read_req) < 3'(PAYLOAD_DEPTH) && (!read_req || read_grant);
  assign job_start = jobs != 3'd0 && job_left == 7'd0 && prefetch_left == 2'd0;
  assign issue_prefetch = prefetch_left != 2'd0 && !frame_taken && !releasing && read_room;
  assign issue_job = job_left != 7'd0 && prefetch_left == 2'd0 && read_room;
  assign issue = issue_prefetch || issue_job;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      jobs <= 3'd0;
      job_left <= 7'd0;
      job_addr <= '0;
      read_req <= 1'b0;
      request_addr <= '0;
    end else begin
      jobs <= jobs + 3'(payload_command && command_words > 7'(claimable)) - 3'(job_start);
      if (job_start) begin
        job_left <= command_words - 7'(first_skip);
        job_addr <= command_base + RING_BITS'(first_skip);
      end else if (issue_job) begin
        job_left <= job_left - 7'd1;
        job_addr <= job_addr + RING_BITS'(1);
      end
      if (issue) begin
        read_req <= 1'b1;
        request_addr <= issue_prefetch ? prefetch_addr : job_addr;
      end else if (read_grant) begin
        read_req <= 1'b0;
      end
    end
  end

  // Reads granted before a stop, the last one possibly in the stop cycle, still return and may
  // do so after a restart, so they are counted through the stop and their words dropped.
  assign inflight_next = inflight + 2'(read_req && read_grant) - 2'(read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 2'd0;
      stale <= 1'b0;
    end else begin
      inflight <= inflight_next;
      stale <= (stale || !run) && inflight_next != 2'd0;
    end
  end

  assign read_taken = read_valid && !stale;

  assign read_addr = {1'b0, request_addr};

  // Claimed prefetch words are waited for like the words of a job. Unclaimed ones not yet
  // issued are not, because the release cancels them.
  assign reader_busy = jobs != 3'd0 || job_left != 7'd0 || read_req || inflight != 2'd0 || (prefetch_left != 2'd0 && unclaimed == 2'd0);

  // read queue, head at index 0
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      payload_count <= 2'd0;
    end else begin
      payload_count <= payload_count + 2'(read_taken) - 2'(payload_take) - (frame_taken ? present : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (payload_take) begin
      payload_word[0] <= (read_taken && payload_count == 2'd1) ? read_data : payload_word[1];
    end else if (read_taken && payload_count == 2'd0) begin
      payload_word[0] <= read_data;
    end
    if (read_taken && payload_count == (payload_take ? 2'd2 : 2'd1)) begin
      payload_word[1] <= read_data;
    end
  end

  // assertion checks, which synthesis drops with their logic
  logic [7:0] from_first;

  assign from_first = (8'hFF >> first_position) & fill_mask;

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) buffer_push |-> buffer_count != 3'd4);
  words_cover_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                        buffer_words >= buffer_count && buffer_words <= 3'd4 && !(command_valid && buffer_words == 3'd4));
  chunk_within_width: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) emit |-> emit_count <= chunk_width);
  short_entries_fill_chunk: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                             (buffer_count >= 3'd2 && short_entry(buffer[buffer_head]) && short_entry(buffer[buffer_head + 2'd1]))
                                             |-> buffer[buffer_head].length + buffer[buffer_head + 2'd1].length >= 6'd8);
  no_third_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                   (c_reached && c.length < 7'(c_room)) |-> buffer_count <= 3'd2 && !(buffer_count == 3'd2 && command_valid));
  long_crc_word_to_chunk_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                               (field_valid && !field_drive && !crc_short && first_any)
                                               |-> (fill_first & (fill_first - 8'd1)) == 8'd0 && (fill_crc_word & from_first) == from_first);
  code_crc_word_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                        (field_valid && !field_drive && line_code == LINE_8B10B && fill_crc_word != 8'd0)
                                        |-> fill_crc_word == fill_mask && (fill_first == 8'd0 || fill_first == 8'h80));
  read_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid |-> inflight != 2'd0);
  payload_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) (read_taken) |-> (payload_count != 2'd2 || payload_take));
  stale_without_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stale |-> job_left == 7'd0 && prefetch_left == 2'd0 && !read_req);
  read_queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                       3'(payload_count) + 3'(inflight) + 3'(read_req) <= 3'(PAYLOAD_DEPTH));
  unclaimed_accounted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                        (unclaimed == 2'd0 || unclaimed >= prefetch_left) && 3'(unclaimed) <= 3'(prefetch_left) + 3'(payload_count) + 3'(inflight) + 3'(read_req));
  take_after_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> !reader_busy && prefetch_left == 2'd0);
  drop_unclaimed_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> payload_count >= present && !(payload_take && payload_count == present));
  jobs_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) payload_command |-> jobs != 3'd7);

endmodule
