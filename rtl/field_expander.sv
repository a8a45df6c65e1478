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

  // field register
  output logic field_valid,
  output logic field_drive,
  output logic [7:0] field_bits,
  output logic [3:0] field_count,
  output logic [7:0] field_raw,
  output logic field_control,
  output logic [7:0] field_idle,
  input  logic field_ready
);

  localparam int RING_BITS = $clog2(TRANSMIT_WORDS);
  localparam int PAYLOAD_DEPTH = 2;
  localparam int SLOTS = 4;

  localparam logic [1:0] KIND_FIELD = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_CRC = 2'd2;
  localparam logic [1:0] KIND_DRIVE = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic init;
    logic crc;
    logic raw;
    logic control;
    logic [5:0] length;
    logic [31:0] value;
  } command_t;

  // CRC advanced by count packed bits, given right-aligned as they feed back
  // The value is kept left-aligned, so its top bit is the feedback bit at every width. Bit j of
  // a group of n (j = 0 first) feeds back through steps[n-1-j], the polynomial advanced by n-1-j
  // zero bits, so the group is taken right-aligned, its last bit at bit 0.
  function automatic logic [31:0] crc_advance(input logic [31:0] value, input logic [7:0] bits, input logic [3:0] count,
                                              input logic [7:0][31:0] steps);
    logic [7:0] feedback;
    logic [31:0] result;
    feedback = (value[31:24] >> (4'd8 - count)) ^ bits;
    result = value << count;
    for (int m = 0; m < 8; m++) begin
      result = result ^ ({32{feedback[m]}} & steps[m]);
    end
    return result;
  endfunction

  // top byte of crc_advance
  function automatic logic [7:0] crc_advance_top(input logic [31:0] value, input logic [7:0] bits, input logic [3:0] count,
                                                 input logic [7:0][31:0] steps);
    logic [7:0] feedback;
    logic [31:0] shifted;
    logic [7:0] result;
    feedback = (value[31:24] >> (4'd8 - count)) ^ bits;
    shifted = value << count;
    result = shifted[31:24];
    for (int m = 0; m < 8; m++) begin
      result = result ^ ({8{feedback[m]}} & steps[m][31:24]);
    end
    return result;
  endfunction

  // top seven bits of crc_advance, which hold the whole value while CRC_WIDTH is below 8; the
  // bits ahead of a CRC word in its chunk are then at most seven
  function automatic logic [6:0] crc_advance_short(input logic [6:0] value, input logic [6:0] bits, input logic [2:0] count,
                                                   input logic [7:0][31:0] steps);
    logic [6:0] feedback;
    logic [6:0] result;
    feedback = (value >> (3'd7 - count)) ^ bits;
    result = value << count;
    for (int m = 0; m < 7; m++) begin
      result = result ^ ({7{feedback[m]}} & steps[m][31:25]);
    end
    return result;
  endfunction

  // bits that an item can give to a chunk, 9 for one that always ends it
  function automatic logic [3:0] item_span_of(input logic [1:0] kind, input logic [5:0] length, input logic [5:0] crc_bits);
    logic [5:0] span;
    case (kind)
      2'd1: span = 6'd9;
      2'd2: span = crc_bits;
      default: span = length;
    endcase
    return span > 6'd9 ? 4'd9 : span[3:0];
  endfunction

  // the last count of the first point packed bits, right-aligned
  function automatic logic [7:0] packed_tail(input logic [7:0] data, input logic [5:0] point, input logic [3:0] count);
    return (data >> (6'd8 - point)) & ~(8'hFF << count);
  endfunction

  // CRC_WIDTH comes through the alignment shifters of the configuration, late in the cycle, so
  // the expander takes its length from a register of its own, one cycle after a write.
  logic [5:0] crc_size;

  always_ff @(posedge clk) begin
    crc_size <= crc_length;
  end

  command_t incoming;
  command_t head;
  command_t slot [SLOTS];
  command_t slot_next [SLOTS];
  logic [SLOTS-1:0] slot_load;
  logic [2:0] buffer_count;
  logic [2:0] buffer_kept;
  logic buffer_empty;
  logic head_valid;
  logic buffer_push;
  logic [2:0] buffer_pops;
  logic [31:0] aligned_value;

  logic [3:0] chunk_width;
  logic accept;
  logic [63:0] current;
  logic [6:0] current_left;
  logic [6:0] words_left;
  logic current_crc;
  logic current_raw;
  logic current_control;
  logic payload_on;
  logic payload_ready;

  // buffered items, slot 0 first
  logic [SLOTS-1:0] item_live;
  logic [SLOTS-1:0] item_valid;
  logic [SLOTS-1:0] item_payload;
  logic [SLOTS-1:0] item_crc_word;
  logic [SLOTS-1:0][6:0] item_length;
  command_t entry_after [SLOTS];
  logic [SLOTS:1][3:0] span_sum;
  logic [SLOTS:1][3:0] crc_sum;
  logic [SLOTS:1][3:0] span_sum_next;
  logic [SLOTS:1][3:0] crc_sum_next;
  logic [SLOTS-1:0][7:0] item_bits;
  logic [SLOTS-1:0][7:0] item_top;

  // place of each item in the chunk
  logic [3:0] a_count;
  logic [7:0] a_mask;
  logic [7:0] a_bits;
  logic [7:0] current_bits;
  logic [SLOTS:0][5:0] position;
  logic [SLOTS:0] open;
  logic [SLOTS-1:0] reached;
  logic [SLOTS-1:0] whole;
  logic [SLOTS-1:0][3:0] taken;
  logic [SLOTS-1:0] tail;
  logic [2:0] reached_count;
  logic [1:0] tail_slot;
  logic next_reached;
  logic [3:0] next_taken;

  // the incoming word, after every buffered item
  logic [6:0] x_length;
  logic [7:0] x_bits;
  logic [7:0] x_top;
  logic x_valid;
  logic [5:0] x_position;
  logic [7:0] x_from;
  logic [5:0] x_crc_offset;
  logic x_open;
  logic x_reached;
  logic [5:0] x_end;
  logic x_whole;
  logic [3:0] x_taken;
  logic x_tail;

  logic keep;
  logic drive;
  logic emit;
  logic [3:0] emit_count;
  logic [7:0] emit_bits;
  logic [7:0] emit_raw;
  logic [7:0] emit_mask;
  logic [SLOTS:0][7:0] from_position;
  logic [3:0] slot_fill;
  logic tail_any;
  logic tail_payload;
  logic tail_crc_word;
  logic [31:0] tail_value;
  logic [63:0] tail_source;
  logic [3:0] tail_shift;
  logic [6:0] tail_left;
  logic tail_crc;
  logic tail_raw;
  logic tail_control;
  logic payload_begin;
  logic payload_next;
  logic payload_take;
  logic [6:0] payload_words;

  logic [31:0] crc;
  logic crc_short;
  logic [SLOTS:0][5:0] crc_offset;
  logic [7:0] crc_data;
  logic [SLOTS-1:0] restart;
  logic [SLOTS-1:0][5:0] restart_offset;
  logic [SLOTS-1:0][2:0] short_count;
  logic [SLOTS-1:0] short_used;
  logic [1:0] short_first;
  logic [1:0] short_last;
  logic [6:0] short_first_value;
  logic [6:0] short_last_value;
  logic [SLOTS-1:0][6:0] crc_byte;
  logic [SLOTS-1:0][7:0] crc_word_top;
  logic [2:0] first_crc_word;
  logic [2:0] crc_point;
  logic point_restart;
  logic [5:0] point_offset;
  logic [5:0] point_restart_offset;
  logic [7:0] crc_before;
  logic crc_pending;
  logic [5:0] crc_sent;
  logic [31:0] crc_rest;
  logic [7:0] x_crc_value;
  logic x_included;
  logic x_restart;
  logic [3:0] x_count;
  logic [5:0] crc_end;
  logic end_restart;
  logic [5:0] end_restart_offset;
  logic [31:0] end_base;
  logic [7:0] end_data;
  logic [3:0] end_count;
  logic [31:0] crc_after;
  logic drive_restart;
  logic crc_update;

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

  // command buffer
  // A field of L bits moves up by 32 - L; shifting by 1 and then by ~L gives that without a
  // subtractor, and a length of 32 (coded 0) stays in place.
  assign aligned_value = command_length[4:0] == 5'd0 ? command_value : (command_value << 1) << ~command_length[4:0];

  always_comb begin
    incoming.kind = command_kind;
    incoming.init = command_init;
    incoming.crc = command_crc;
    incoming.raw = command_raw;
    incoming.control = command_control;
    incoming.length = command_length;
    case (command_kind)
      KIND_FIELD: incoming.value = aligned_value;
      KIND_PAYLOAD: incoming.value = {25'd0, command_words};
      default: incoming.value = command_value;
    endcase
  end

  assign buffer_empty = buffer_count == 3'd0;
  assign command_full = buffer_count == 3'd4;
  assign head = buffer_empty ? incoming : slot[0];
  assign head_valid = !buffer_empty || command_valid;

  // The entries move up as items leave, so that slot s is entry s and the chunk reads its items
  // straight from the registers.
  assign buffer_kept = buffer_count - buffer_pops;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_next[s] = incoming;
      slot_load[s] = buffer_push && buffer_kept == 3'(s);
      for (int k = 1; k < SLOTS; k++) begin
        if (s + k < SLOTS && buffer_pops == 3'(k) && 3'(s) < buffer_kept) begin
          slot_next[s] = slot[s + k < SLOTS ? s + k : 0];
          slot_load[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_kept + 3'(buffer_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_load[s]) begin
        slot[s] <= slot_next[s];
      end
    end
  end

  // The spans of the entries ahead of each slot are summed for the entries of the next cycle, so
  // that a chunk adds only the rest of the current word to them. Sums stop at 15, which is
  // past every chunk.
  always_comb begin
    logic [5:0] spans;
    logic [5:0] included_spans;
    spans = 6'd0;
    included_spans = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      entry_after[s] = slot_load[s] ? slot_next[s] : slot[s];
      spans = spans + 6'(item_span_of(entry_after[s].kind, entry_after[s].length, crc_length));
      if (entry_after[s].crc) begin
        included_spans = included_spans + 6'(item_span_of(entry_after[s].kind, entry_after[s].length, crc_length));
      end
      span_sum_next[s+1] = spans > 6'd15 ? 4'd15 : spans[3:0];
      crc_sum_next[s+1] = included_spans > 6'd15 ? 4'd15 : included_spans[3:0];
    end
  end

  always_ff @(posedge clk) begin
    span_sum <= span_sum_next;
    crc_sum <= crc_sum_next;
  end

  // items
  // The head of the read queue is the word of the first PAYLOAD in the stream. In the cycle of a
  // take it may still hold words of the frame before that no PAYLOAD claimed, which the take drops.
  assign payload_ready = payload_count > (frame_taken ? present : 2'd0);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      item_live[s] = buffer_count > 3'(s) && !payload_on && !keep;
      item_payload[s] = slot[s].kind == KIND_PAYLOAD;
      item_crc_word[s] = slot[s].kind == KIND_CRC;
      item_valid[s] = item_live[s] && slot[s].kind != KIND_DRIVE && (!item_payload[s] || payload_ready);
      case (slot[s].kind)
        KIND_PAYLOAD: item_length[s] = 7'd64;
        KIND_CRC: item_length[s] = {1'b0, crc_size};
        default: item_length[s] = {1'b0, slot[s].length};
      endcase
      item_bits[s] = item_payload[s] ? payload_word[0][63:56] : slot[s].value[31:24];
    end
  end

  // one chunk of up to chunk_width bits per cycle
  // The rest of the current word comes first, then the next payload word while a PAYLOAD is under
  // way, or else every buffered item and the incoming word in order, each at its position, until
  // the chunk is full or an item is missing, a DRIVE or a payload word not yet read. The chunk is
  // chosen as if the field register were free; accept only enables the registers, so the line
  // encoder's backpressure stays off the data path.
  assign chunk_width = line_code == LINE_8B10B ? 4'd8 : 4'd1 << line_width;
  assign accept = !field_valid || field_ready;
  assign a_count = current_left >= 7'(chunk_width) ? chunk_width : current_left[3:0];
  assign a_mask = ~(8'hFF >> a_count);

  // A CRC word that goes on into the next chunk is not loaded into the current word's register.
  // It ends its chunk, so in the next cycle the CRC register holds its value before the XOR, and
  // its bits are taken from there in that cycle, at most 8 of them sent before, and the rest are
  // loaded with the shift.
  assign crc_sent = crc_size - 6'(current_left);
  assign crc_rest = (crc ^ crc_xor_aligned) << crc_sent[3:0];

  // Bits past the end of a word are already zero, from the alignment or the shifts, but a stop
  // leaves the current word's register as it was, so its bits are masked to a_count.
  assign current_bits = current[63:56] & a_mask;
  assign a_bits = crc_pending ? crc_rest[31:24] & a_mask : current_bits;

  // An item is reached when it starts inside the chunk behind items that are all valid, so every
  // item ahead of it ends inside the chunk; a span of 9 marks an item that cannot. Items are only
  // reached while the current word ends inside the chunk, so its count is the low bits of
  // current_left there, and keep closes the chunk otherwise.
  assign position[0] = 6'(current_left[3:0]);
  assign position[1] = 6'(current_left[3:0]) + 6'(span_sum[1]);
  assign position[2] = 6'(current_left[3:0]) + 6'(span_sum[2]);
  assign position[3] = 6'(current_left[3:0]) + 6'(span_sum[3]);
  assign position[4] = 6'(current_left[3:0]) + 6'(span_sum[4]);

  assign open[0] = !keep;
  assign open[1] = !keep && position[1] < 6'(chunk_width) && item_valid[0];
  assign open[2] = !keep && position[2] < 6'(chunk_width) && item_valid[0] && item_valid[1];
  assign open[3] = !keep && position[3] < 6'(chunk_width) && item_valid[0] && item_valid[1] && item_valid[2];
  assign open[4] = !keep && position[4] < 6'(chunk_width) && item_valid[0] && item_valid[1] && item_valid[2] && item_valid[3];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      reached[s] = open[s] && item_valid[s];
      whole[s] = position[s+1] <= 6'(chunk_width);
      taken[s] = whole[s] ? item_length[s][3:0] : chunk_width - position[s][3:0];
      tail[s] = reached[s] && !whole[s];
    end
  end

  assign reached_count = reached[3] ? 3'd4 : (reached[2] ? 3'd3 : (reached[1] ? 3'd2 : 3'(reached[0])));
  assign tail_slot = tail[3] ? 2'd3 : (tail[2] ? 2'd2 : (tail[1] ? 2'd1 : 2'd0));
  assign tail_any = |tail;

  // the next payload word of a PAYLOAD under way fills the rest of the chunk
  assign next_reached = payload_on && open[0] && payload_ready;
  assign next_taken = chunk_width - a_count;

  always_comb begin
    case (command_kind)
      KIND_PAYLOAD: x_length = 7'd64;
      KIND_CRC: x_length = {1'b0, crc_size};
      default: x_length = {1'b0, command_length};
    endcase
  end

  assign x_bits = command_kind == KIND_PAYLOAD ? payload_word[0][63:56] : aligned_value[31:24];
  assign x_top = command_kind == KIND_CRC ? x_crc_value : x_bits;
  assign x_valid = command_valid && command_kind != KIND_DRIVE && (command_kind != KIND_PAYLOAD || payload_ready);
  assign x_open = !payload_on && (buffer_count[2] ? open[SLOTS] : open[buffer_count[1:0]]);
  assign x_position = buffer_count[2] ? position[SLOTS] : position[buffer_count[1:0]];
  assign x_from = buffer_count[2] ? from_position[SLOTS] : from_position[buffer_count[1:0]];
  assign x_crc_offset = buffer_count[2] ? crc_offset[SLOTS] : crc_offset[buffer_count[1:0]];
  assign x_reached = x_open && x_valid;
  assign x_end = x_position + 6'(x_length > 7'd9 ? 4'd9 : x_length[3:0]);
  assign x_whole = x_end <= 6'(chunk_width);
  assign x_taken = x_whole ? x_length[3:0] : chunk_width - x_position[3:0];
  assign x_tail = x_reached && !x_whole;

  assign keep = current_left >= 7'(chunk_width);
  assign drive = current_left == 7'd0 && !payload_on && head_valid && head.kind == KIND_DRIVE;

  assign buffer_push = command_valid && !(accept && (x_reached || (drive && buffer_empty)));
  assign buffer_pops = !accept ? 3'd0 : (drive ? 3'(!buffer_empty) : reached_count);

  // Bits that an item places past the end of the chunk are never sent, so the items are not
  // gated by whether they are reached, only by whether they are buffered, since the bits of an
  // entry beyond the count would land on those of the incoming word.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      item_top[s] = item_crc_word[s] ? crc_word_top[s] : item_bits[s];
    end
  end

  // bits from each position on, none from 8 on
  always_comb begin
    for (int p = 0; p <= SLOTS; p++) begin
      from_position[p] = position[p] < 6'd8 ? 8'hFF >> position[p][2:0] : 8'd0;
    end
  end

  always_comb begin
    emit_bits = a_bits | (payload_on ? payload_word[0][63:56] >> a_count : 8'd0);
    emit_raw = current_raw ? (payload_on ? 8'hFF : a_mask) : 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (item_live[s] && position[s] < 6'd8) begin
        emit_bits = emit_bits | (item_top[s] >> position[s][2:0]);
      end
      if (item_live[s] && slot[s].raw) begin
        emit_raw = emit_raw | (from_position[s] & ~from_position[s+1]);
      end
    end
    if (!payload_on && !keep && x_position < 6'd8) begin
      emit_bits = emit_bits | (x_top >> x_position[2:0]);
      if (command_raw) begin
        emit_raw = emit_raw | x_from;
      end
    end
  end

  always_comb begin
    slot_fill = a_count;
    for (int s = 0; s < SLOTS; s++) begin
      if (reached[s]) begin
        slot_fill = whole[s] ? position[s+1][3:0] : chunk_width;
      end
    end
  end

  always_comb begin
    if (payload_on) begin
      emit_count = next_reached ? chunk_width : a_count;
    end else if (x_reached) begin
      emit_count = x_whole ? x_end[3:0] : chunk_width;
    end else begin
      emit_count = slot_fill;
    end
  end

  assign emit = emit_count != 4'd0;

  // the word that goes on in the next chunk, shifted by the bits it gave to this one
  assign tail_payload = x_tail ? command_kind == KIND_PAYLOAD : next_reached || item_payload[tail_slot];
  assign tail_crc_word = x_tail ? command_kind == KIND_CRC : item_crc_word[tail_slot];
  assign tail_value = x_tail ? aligned_value : slot[tail_slot].value;

  always_comb begin
    if (keep) begin
      tail_source = crc_pending ? {crc_rest, 32'd0} : current;
    end else if (tail_payload) begin
      tail_source = payload_word[0];
    end else begin
      tail_source = {tail_value, 32'd0};
    end
  end

  always_comb begin
    tail_shift = chunk_width;
    tail_left = current_left - 7'(chunk_width);
    tail_crc = current_crc;
    tail_raw = current_raw;
    tail_control = current_control;
    payload_words = words_left - 7'd1;
    if (next_reached) begin
      tail_shift = next_taken;
      tail_left = 7'd64 - 7'(next_taken);
    end
    if (tail_any) begin
      tail_shift = taken[tail_slot];
      tail_left = item_length[tail_slot] - 7'(taken[tail_slot]);
      tail_crc = slot[tail_slot].crc;
      tail_raw = slot[tail_slot].raw;
      tail_control = slot[tail_slot].control;
      payload_words = slot[tail_slot].value[6:0] - 7'd1;
    end
    if (x_tail) begin
      tail_shift = x_taken;
      tail_left = x_length - 7'(x_taken);
      tail_crc = command_crc;
      tail_raw = command_raw;
      tail_control = command_control;
      payload_words = command_words - 7'd1;
    end
  end

  assign payload_next = accept && next_reached;
  assign payload_begin = accept && !payload_on && (tail_any || x_tail) && tail_payload;
  assign payload_take = payload_next || payload_begin;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      current_left <= 7'd0;
      words_left <= 7'd0;
      current_crc <= 1'b0;
      current_raw <= 1'b0;
      current_control <= 1'b0;
      crc_pending <= 1'b0;
      payload_on <= 1'b0;
    end else if (accept) begin
      crc_pending <= (tail_any || x_tail) && !tail_payload && tail_crc_word;
      if (keep || next_reached || tail_any || x_tail) begin
        current_left <= tail_left;
      end else begin
        current_left <= 7'd0;
      end
      // a flag of its own, since the count's test would start every path of the chunk
      if (payload_take) begin
        words_left <= payload_words;
        payload_on <= payload_words != 7'd0;
      end
      current_crc <= tail_crc;
      current_raw <= tail_raw;
      current_control <= tail_control;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (keep || next_reached || ((tail_any || x_tail) && !(tail_crc_word && !tail_payload)))) begin
      current <= tail_source << tail_shift;
    end
  end

  // field register
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      field_valid <= 1'b0;
      field_drive <= 1'b0;
    end else if (accept) begin
      field_valid <= emit || drive;
      field_drive <= drive;
    end
  end

  // The bits past the count are cleared, because the items placed there unmasked would keep the
  // line encoder's registers toggling.
  assign emit_mask = ~(8'hFF >> emit_count);

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      field_bits <= emit_bits & emit_mask;
      field_count <= emit_count;
      field_raw <= emit_raw & emit_mask;
      field_control <= a_count != 4'd0 || payload_on ? current_control : (buffer_empty ? command_control : slot[0].control);
    end else if (accept && drive) begin
      field_bits <= head.value[7:0];
      field_idle <= head.value[15:8];
    end
  end

  // transmit CRC over the included bits of each chunk, packed in stream order
  // An item that carries CRC_INIT restarts the CRC before its bits, so only the packed bits after
  // the last restart are taken. As for the chunk, packed bits past a count are never read. A CRC
  // word needs only the bits it sends in its own chunk, since the rest come from the register.
  // At a CRC_WIDTH of 8 or more a CRC word fills the rest of the chunk, so only the first CRC word
  // among the slots can be reached, and the top byte of the CRC at that point serves it and the
  // incoming word. Below 8 the CRC fits in the top seven bits, which each slot gets on its own.
  assign crc_short = crc_size < 6'd8;

  assign crc_offset[0] = current_crc ? 6'(a_count) : 6'd0;
  assign crc_offset[1] = (current_crc ? 6'(current_left[3:0]) : 6'd0) + 6'(crc_sum[1]);
  assign crc_offset[2] = (current_crc ? 6'(current_left[3:0]) : 6'd0) + 6'(crc_sum[2]);
  assign crc_offset[3] = (current_crc ? 6'(current_left[3:0]) : 6'd0) + 6'(crc_sum[3]);
  assign crc_offset[4] = (current_crc ? 6'(current_left[3:0]) : 6'd0) + 6'(crc_sum[4]);

  always_comb begin
    crc_data = current_crc ? current_bits | (payload_on ? payload_word[0][63:56] >> a_count : 8'd0) : 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (item_live[s] && slot[s].crc && crc_offset[s] < 6'd8) begin
        crc_data = crc_data | (item_bits[s] >> crc_offset[s][2:0]);
      end
    end
  end

  // restarts up to each slot, the slot's own included
  always_comb begin
    logic restarted;
    logic [5:0] offset;
    restarted = 1'b0;
    offset = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (item_live[s] && slot[s].init) begin
        restarted = 1'b1;
        offset = crc_offset[s];
      end
      restart[s] = restarted;
      restart_offset[s] = offset;
      short_count[s] = 3'(crc_offset[s] - offset);
      short_used[s] = item_live[s] && item_crc_word[s] && short_count[s] != 3'd0;
    end
  end

  // A short CRC word with no included bits since the chunk start or the last restart takes the
  // CRC or CRC_INIT as it is. Two others with different values need an included item between
  // them, so among four slots at most two such values occur, and the first and the last slot
  // that needs one have a unit each.
  always_comb begin
    short_first = 2'd0;
    short_last = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (short_used[s]) begin
        short_first = 2'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (short_used[s]) begin
        short_last = 2'(s);
      end
    end
  end

  assign short_first_value = crc_advance_short(restart[short_first] ? crc_init_aligned[31:25] : crc[31:25],
                                               7'(packed_tail(crc_data, crc_offset[short_first], 4'(short_count[short_first]))),
                                               short_count[short_first], crc_steps);
  assign short_last_value = crc_advance_short(restart[short_last] ? crc_init_aligned[31:25] : crc[31:25],
                                              7'(packed_tail(crc_data, crc_offset[short_last], 4'(short_count[short_last]))),
                                              short_count[short_last], crc_steps);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!short_used[s]) begin
        crc_byte[s] = restart[s] ? crc_init_aligned[31:25] : crc[31:25];
      end else if (crc_offset[s] == crc_offset[short_first] && restart_offset[s] == restart_offset[short_first]) begin
        crc_byte[s] = short_first_value;
      end else begin
        crc_byte[s] = short_last_value;
      end
      crc_word_top[s] = (crc_short ? {crc_byte[s], 1'b0} : crc_before) ^ crc_xor_aligned[31:24];
    end
  end

  always_comb begin
    first_crc_word = buffer_count;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (item_live[s] && item_crc_word[s]) begin
        first_crc_word = 3'(s);
      end
    end
  end

  assign crc_point = crc_short ? buffer_count : first_crc_word;
  assign point_offset = crc_point[2] ? crc_offset[SLOTS] : crc_offset[crc_point[1:0]];
  assign point_restart = crc_point == buffer_count ? (buffer_count != 3'd0 && restart[2'(buffer_count - 3'd1)]) : restart[crc_point[1:0]];
  assign point_restart_offset = crc_point == buffer_count ? restart_offset[2'(buffer_count - 3'd1)] : restart_offset[crc_point[1:0]];
  assign crc_before = crc_advance_top(point_restart ? crc_init_aligned : crc,
                                      packed_tail(crc_data, point_offset, 4'(point_offset - point_restart_offset)),
                                      4'(point_offset - point_restart_offset), crc_steps);
  assign x_crc_value = (command_init ? crc_init_aligned[31:24] : crc_before) ^ crc_xor_aligned[31:24];

  // next CRC: the included bits of every reached item, the incoming word's last
  assign x_included = x_reached && command_crc;
  assign x_restart = x_reached && command_init;
  assign x_count = x_included ? x_taken : 4'd0;

  always_comb begin
    if (payload_on) begin
      crc_end = crc_offset[0] + (current_crc && next_reached ? 6'(next_taken) : 6'd0);
    end else if (x_reached) begin
      crc_end = x_crc_offset + 6'(x_count);
    end else if (tail_any) begin
      crc_end = crc_offset[tail_slot] + (slot[tail_slot].crc ? 6'(taken[tail_slot]) : 6'd0);
    end else begin
      crc_end = reached_count[2] ? crc_offset[SLOTS] : crc_offset[reached_count[1:0]];
    end
  end

  assign end_restart = x_restart || (reached_count != 3'd0 && restart[2'(reached_count - 3'd1)]);
  assign end_restart_offset = x_restart ? x_crc_offset : (reached_count != 3'd0 ? restart_offset[2'(reached_count - 3'd1)] : 6'd0);
  assign end_base = end_restart ? crc_init_aligned : crc;
  assign end_data = crc_data | (payload_on || keep ? 8'd0 : x_bits >> x_crc_offset);
  assign end_count = 4'(crc_end - end_restart_offset);
  assign crc_after = crc_advance(end_base, packed_tail(end_data, crc_end, end_count), end_count, crc_steps);

  assign drive_restart = drive && head.init;
  assign crc_update = drive_restart || end_restart || end_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
    end else if (start) begin
      crc <= crc_init_aligned;
    end else if (run && accept && crc_update) begin
      crc <= drive_restart ? crc_init_aligned : crc_after;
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
  logic [SLOTS:1][3:0] span_check;
  logic [8:0] words_owed;
  logic [SLOTS-1:0] short_covered;

  always_comb begin
    logic [5:0] spans;
    spans = 6'd0;
    words_owed = 9'(words_left);
    for (int s = 0; s < SLOTS; s++) begin
      spans = spans + 6'(item_span_of(slot[s].kind, slot[s].length, crc_size));
      span_check[s+1] = spans > 6'd15 ? 4'd15 : spans[3:0];
      if (buffer_count > 3'(s) && slot[s].kind == KIND_PAYLOAD) begin
        words_owed = words_owed + 9'(slot[s].value[6:0]);
      end
      short_covered[s] = !short_used[s]
                         || (crc_offset[s] == crc_offset[short_first] && restart_offset[s] == restart_offset[short_first]
                             && restart[s] == restart[short_first])
                         || (crc_offset[s] == crc_offset[short_last] && restart_offset[s] == restart_offset[short_last]
                             && restart[s] == restart[short_last]);
    end
  end

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) buffer_push |-> buffer_count != 3'd4);
  pops_from_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) buffer_pops <= buffer_count);
  sums_of_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                   (buffer_count < 3'd1 || span_sum[1] == span_check[1]) && (buffer_count < 3'd2 || span_sum[2] == span_check[2])
                                   && (buffer_count < 3'd3 || span_sum[3] == span_check[3]) && (buffer_count < 3'd4 || span_sum[4] == span_check[4]));
  chunk_within_width: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) emit |-> emit_count <= chunk_width);
  short_values_shared: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) crc_short |-> &short_covered);
  payload_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) payload_on == (words_left != 7'd0));
  pending_crc_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) crc_pending |-> current_left != 7'd0 && !current_crc && !payload_on);
  read_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid |-> inflight != 2'd0);
  payload_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) (read_taken) |-> (payload_count != 2'd2 || payload_take));
  read_queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                       3'(payload_count) + 3'(inflight) + 3'(read_req) <= 3'(PAYLOAD_DEPTH));
  unclaimed_accounted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                        (unclaimed == 2'd0 || unclaimed >= prefetch_left) && 3'(unclaimed) <= 3'(prefetch_left) + 3'(payload_count) + 3'(inflight) + 3'(read_req));
  stale_without_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stale |-> job_left == 7'd0 && prefetch_left == 2'd0 && !read_req);
  take_after_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> !reader_busy && prefetch_left == 2'd0);
  drop_unclaimed_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> payload_count >= present && !(payload_take && payload_count == present));
  take_keeps_owed_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> 9'(payload_count - present) <= words_owed);
  jobs_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) payload_command |-> jobs != 3'd7);

endmodule
