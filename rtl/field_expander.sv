module field_expander
  import bse_pkg::*;
#(
  parameter int REGION_WORDS = 256,
  parameter int TRANSMIT_WORDS = 128,
  parameter int PAYLOAD_DEPTH = 2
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
  input  logic crc_realign,
  input  logic [5:0] crc_length_next,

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
  localparam int COUNT_BITS = $clog2(PAYLOAD_DEPTH + 1);
  localparam int SUM_BITS = COUNT_BITS + 1;
  localparam int SLOTS = 4;
  localparam int ITEMS = SLOTS + 1;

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

  // the feedback terms of an advance by count bits, to be added to the value shifted by count
  function automatic logic [31:0] crc_feedback(input logic [31:0] value, input logic [7:0] data, input logic [3:0] count,
                                               input logic [7:0][31:0] steps);
    logic [7:0] feedback;
    logic [31:0] result;
    // The value is kept left-aligned, so its top bit is the feedback bit at every width.
    // Bit j of a group of n (j = 0 first) feeds back through steps[n-1-j], the polynomial
    // advanced by n-1-j zero bits, so a right shift of the feedback byte lines them up.
    // The data come packed to the bottom already, so that only the value, which is known
    // early, goes through the shift.
    feedback = (value[31:24] >> (4'd8 - count)) ^ data;
    result = 32'd0;
    for (int m = 0; m < 8; m++) begin
      result = result ^ ({32{feedback[m]}} & steps[m]);
    end
    return result;
  endfunction

  // a whole advance on the top seven bits, which hold the value below a CRC_WIDTH of 8
  // The output XOR is applied to the shifted value, ahead of the feedback terms.
  function automatic logic [6:0] crc_advance_short(input logic [6:0] value, input logic [7:0] data, input logic [3:0] count,
                                                   input logic [7:0][31:0] steps, input logic [6:0] flip);
    logic [7:0] feedback;
    logic [6:0] result;
    feedback = ({value, 1'b0} >> (4'd8 - count)) ^ data;
    result = (value << count) ^ flip;
    for (int m = 0; m < 7; m++) begin
      result = result ^ ({7{feedback[m]}} & steps[m][31:25]);
    end
    return result;
  endfunction

  // included bits of a chunk moved up over the others, first bit at bit 7
  // Each bit moves by the count of the gaps ahead of it, one bit of that count per stage,
  // lowest first, and no two bits meet on the way.
  function automatic logic [7:0] pack_bits(input logic [7:0] data, input logic [7:0] keep);
    logic [7:0][2:0] gaps;
    logic [7:0] bits;
    logic [7:0] valid;
    logic [7:0][2:0] moves;
    logic [7:0] next_bits;
    logic [7:0] next_valid;
    logic [7:0][2:0] next_moves;
    logic [2:0] count;
    count = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      gaps[p] = count;
      count = count + 3'(!keep[p]);
    end
    bits = data & keep;
    valid = keep;
    moves = gaps;
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 8; p++) begin
        next_bits[p] = (valid[p] && !moves[p][s]) ? bits[p] : 1'b0;
        next_valid[p] = valid[p] && !moves[p][s];
        next_moves[p] = moves[p];
        if (p - (1 << s) >= 0 && valid[p - (1 << s)] && moves[p - (1 << s)][s]) begin
          next_bits[p] = bits[p - (1 << s)];
          next_valid[p] = 1'b1;
          next_moves[p] = moves[p - (1 << s)];
        end
      end
      bits = next_bits;
      valid = next_valid;
      moves = next_moves;
    end
    return bits;
  endfunction

  // the same with the last included bit at bit 0
  function automatic logic [7:0] pack_low(input logic [7:0] data, input logic [7:0] keep);
    logic [7:0] data_reversed;
    logic [7:0] keep_reversed;
    logic [7:0] packed_reversed;
    logic [7:0] bits;
    for (int p = 0; p < 8; p++) begin
      data_reversed[p] = data[7 - p];
      keep_reversed[p] = keep[7 - p];
    end
    packed_reversed = pack_bits(data_reversed, keep_reversed);
    for (int p = 0; p < 8; p++) begin
      bits[p] = packed_reversed[7 - p];
    end
    return bits;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      count = count + 4'(bits[p]);
    end
    return count;
  endfunction

  // bits that an item gives a chunk at most, 9 for one that never ends inside it
  function automatic logic [3:0] span_of(input logic [1:0] kind, input logic [5:0] length, input logic [5:0] crc_bits);
    logic [5:0] bits;
    case (kind)
      KIND_FIELD: bits = length;
      KIND_CRC: bits = crc_bits;
      default: bits = 6'd9;
    endcase
    return bits > 6'd9 ? 4'd9 : bits[3:0];
  endfunction

  // a mask of positions from p on, moved on by s more
  function automatic logic [7:0] mask_after(input logic [7:0] mask, input logic [4:0] s);
    return s < 5'd8 ? mask >> s[2:0] : 8'd0;
  endfunction

  command_t incoming;
  command_t slot [SLOTS];
  command_t item [ITEMS];
  command_t head;
  logic [2:0] buffer_count;
  logic [2:0] buffer_kept;
  logic [2:0] buffer_pops;
  logic buffer_empty;
  logic buffer_push;
  logic head_valid;
  logic [31:0] aligned_value;

  logic [3:0] chunk_width;
  logic accept;
  logic keep;
  logic drive;
  logic payload_on;
  logic payload_ready;
  logic next_reached;
  logic [63:0] current;
  logic [6:0] current_left;
  logic [6:0] words_left;
  logic current_crc;
  logic current_raw;
  logic current_control;

  // items and their places in the chunk, the incoming word last
  logic [ITEMS-1:0] item_live;
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS-1:0] item_crc_word;
  logic [ITEMS-1:0] item_included;
  logic [SLOTS-1:0][3:0] span_next;
  logic [SLOTS:1][3:0] span_sum;
  logic [SLOTS:1][3:0] span_sum_next;
  logic items_on;
  logic [7:0] chunk_mask;
  logic [ITEMS-1:0] in_chunk;
  logic [ITEMS-1:0][5:0] position;
  logic [ITEMS-1:0][5:0] stop;
  logic [ITEMS-1:0][7:0] from;
  logic [ITEMS-1:0][7:0] to;
  logic [ITEMS-1:0] reached;
  logic [ITEMS-1:0] whole;
  logic [ITEMS-1:0] tail;
  logic tail_any;
  logic [2:0] tail_slot;
  logic [2:0] reached_count;
  logic incoming_taken;

  logic [3:0] a_count;
  logic [7:0] a_mask;
  logic [7:0] a_bits;
  logic [7:0] data_bits;
  logic [7:0] crc_bits;
  logic [7:0] emit_bits;
  logic [7:0] emit_raw;
  logic [7:0] emit_mask;
  logic [3:0] emit_count;
  logic emit;

  command_t tail_item;
  logic [3:0] tail_taken;
  logic [63:0] tail_source;
  logic [3:0] shift;
  logic payload_take;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_word;
  logic [31:0] crc_start;
  logic [31:0] crc_moved;
  logic [31:0] crc_terms;
  logic [3:0] end_count;
  logic [7:0] long_bits;
  logic [31:0] crc_value;
  logic [31:0] crc_base;
  logic refit_pending;
  logic [5:0] refit_from;
  logic [5:0] refit_to;
  logic crc_short;
  logic [7:0] included;
  logic [7:0] included_words;
  logic [7:0] unsent;
  logic restart_any;
  logic [7:0] end_keep;
  logic [ITEMS-1:0] restarted;
  logic [ITEMS-1:0][7:0] restart_from;
  logic [7:0] restart_mask;
  logic [7:0] rest_mask;
  logic [ITEMS-1:0][7:0] begins;
  logic [ITEMS-1:0] changed_after;
  logic [ITEMS-1:0][7:0] since_restart;
  logic [ITEMS-1:0] fed;
  logic first_any;
  logic [2:0] first_word;
  logic [2:0] last_word;
  logic [6:0] first_value;
  logic [6:0] last_value;
  logic [7:0] first_at;
  logic [7:0] last_at;
  logic [7:0] fixed_bits;

  logic [COUNT_BITS-1:0] prefetch_left;
  logic [COUNT_BITS-1:0] unclaimed;
  logic [COUNT_BITS-1:0] present;
  logic [COUNT_BITS-1:0] first_skip;
  logic [COUNT_BITS-1:0] first_words;
  logic [COUNT_BITS-1:0] claimable;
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
  logic [COUNT_BITS-1:0] inflight;
  logic [COUNT_BITS-1:0] inflight_next;
  logic stale;
  logic read_taken;
  logic issue_prefetch;
  logic issue_job;
  logic issue;
  logic read_room;
  logic [COUNT_BITS-1:0] payload_count;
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
  assign buffer_kept = buffer_count - buffer_pops;

  // entries move up as items leave, so slot s holds the s-th queued word
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_kept + 3'(buffer_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (buffer_push && buffer_kept == 3'(s)) begin
        slot[s] <= incoming;
      end else if (3'(s) < buffer_kept && buffer_pops != 3'd0) begin
        slot[s] <= slot[2'(3'(s) + buffer_pops)];
      end
    end
  end

  // the buffered words in order, then the incoming word
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      item[k] = slot[k];
      item_live[k] = buffer_count > 3'(k);
    end
    item[SLOTS] = incoming;
    item_live[SLOTS] = command_valid;
  end

  assign head = buffer_empty ? incoming : slot[0];
  assign head_valid = !buffer_empty || command_valid;

  // one chunk of up to chunk_width bits per cycle
  // The rest of the current word comes first, then the next payload word while a PAYLOAD is
  // under way, or else the queued words in order until the chunk is full or a word is missing,
  // a DRIVE or a payload word not yet read. The chunk is chosen as if the field register were
  // free; accept only enables the registers, so the line encoder's backpressure stays off the
  // data path.
  assign chunk_width = line_code == LINE_8B10B ? 4'd8 : 4'd1 << line_width;
  assign accept = !field_valid || field_ready;
  assign keep = current_left >= 7'(chunk_width);
  assign a_count = keep ? chunk_width : current_left[3:0];
  assign a_mask = ~(8'hFF >> a_count);
  assign drive = current_left == 7'd0 && !payload_on && head_valid && head.kind == KIND_DRIVE;

  // the head of the read queue is the first word of a PAYLOAD; at a take it may still hold
  // unclaimed words of the frame before, which the take drops
  assign payload_ready = payload_count > (frame_taken ? present : '0);
  assign next_reached = payload_on && !keep && payload_count != '0;

  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      item_crc_word[k] = item[k].kind == KIND_CRC;
      item_valid[k] = item[k].kind != KIND_DRIVE && (item[k].kind != KIND_PAYLOAD || payload_ready);
      item_included[k] = item[k].crc && !item_crc_word[k] && item[k].kind != KIND_DRIVE;
    end
  end

  // The spans of the buffered words ahead of each slot are summed for the next cycle's slots
  // in registers, so a chunk only adds the rest of the current word to them. A sum stops at
  // 15, past every chunk. CRC words are summed at the CRC length of the next cycle.
  always_comb begin
    logic [4:0] total;
    for (int j = 0; j < SLOTS; j++) begin
      span_next[j] = span_of(incoming.kind, incoming.length, crc_length_next);
      if (3'(j) < buffer_kept) begin
        span_next[j] = span_of(slot[2'(3'(j) + buffer_pops)].kind, slot[2'(3'(j) + buffer_pops)].length, crc_length_next);
      end
    end
    total = 5'd0;
    for (int j = 0; j < SLOTS; j++) begin
      total = total + 5'(span_next[j]);
      span_sum_next[j + 1] = total > 5'd15 ? 4'd15 : total[3:0];
    end
  end

  always_ff @(posedge clk) begin
    span_sum <= span_sum_next;
  end

  // No queued word reaches a chunk of the current or the next payload word. Positions are
  // counted from the rest of the current word regardless, and items_on gates them late, so
  // that the current word's state stays off the adders.
  assign items_on = !keep && !payload_on;
  assign chunk_mask = ~(8'hFF >> chunk_width);

  // The masks of each item's bits are the mask of the current word's rest moved on by the
  // span sums, both from registers, so they wait for no adder.
  assign rest_mask = 8'hFF >> current_left[2:0];

  always_comb begin
    logic [3:0] ahead;
    logic [3:0] incoming_span;
    for (int k = 0; k < SLOTS; k++) begin
      position[k] = 6'(current_left[2:0]) + (k == 0 ? 6'd0 : 6'(span_sum[k]));
      stop[k] = 6'(current_left[2:0]) + 6'(span_sum[k + 1]);
      to[k] = mask_after(rest_mask, 5'(span_sum[k + 1]));
    end
    begins[0] = rest_mask;
    for (int k = 1; k < SLOTS; k++) begin
      begins[k] = to[k - 1];
    end
    case (buffer_count)
      3'd0: ahead = 4'd0;
      3'd1: ahead = span_sum[1];
      3'd2: ahead = span_sum[2];
      3'd3: ahead = span_sum[3];
      default: ahead = span_sum[4];
    endcase
    incoming_span = span_of(incoming.kind, incoming.length, crc_length);
    position[SLOTS] = 6'(current_left[2:0]) + 6'(ahead);
    stop[SLOTS] = position[SLOTS] + 6'(incoming_span);
    begins[SLOTS] = mask_after(rest_mask, 5'(ahead));
    to[SLOTS] = mask_after(begins[SLOTS], 5'(incoming_span));
  end

  // An item is reached when it starts inside the chunk and may be sent. Positions only grow
  // from item to item, and a DRIVE or PAYLOAD spans past every chunk, so every live item ahead
  // of one that starts inside the chunk is reached and ends inside it. Slots past the buffered
  // words are passed over.
  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      in_chunk[k] = items_on && item_live[k] && position[k] < 6'(chunk_width);
      reached[k] = in_chunk[k] && item_valid[k];
      whole[k] = stop[k] <= 6'(chunk_width);
      tail[k] = reached[k] && !whole[k];
      from[k] = begins[k] & {8{items_on && item_live[k]}};
    end
  end

  always_comb begin
    tail_slot = 3'd0;
    reached_count = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (reached[k]) begin
        reached_count = 3'(k + 1);
      end
    end
    for (int k = 0; k < ITEMS; k++) begin
      if (tail[k]) begin
        tail_slot = 3'(k);
      end
    end
  end

  assign tail_any = |tail;
  assign buffer_pops = !accept ? 3'd0 : (drive ? 3'(!buffer_empty) : reached_count);
  assign incoming_taken = accept && (drive ? buffer_empty : reached[SLOTS]);
  assign buffer_push = command_valid && !incoming_taken;

  always_comb begin
    if (keep || payload_on) begin
      emit_count = keep || next_reached ? chunk_width : a_count;
    end else begin
      emit_count = a_count;
      for (int k = 0; k < ITEMS; k++) begin
        if (reached[k]) begin
          emit_count = whole[k] ? stop[k][3:0] : chunk_width;
        end
      end
    end
  end

  assign emit = emit_count != 4'd0;
  assign emit_mask = ~(8'hFF >> emit_count);

  // Bits past the end of a word are already zero, from the alignment or the shifts, but a stop
  // leaves the current word's register as it was, so its bits are masked to a_count. Items
  // past the end of the chunk are cleared with the mask.
  assign a_bits = current[63:56] & a_mask;

  always_comb begin
    data_bits = a_bits;
    emit_raw = current_raw ? (payload_on ? 8'hFF : a_mask) : 8'd0;
    if (payload_on) begin
      data_bits = data_bits | (payload_word[0][63:56] >> a_count);
    end
    for (int k = 0; k < ITEMS; k++) begin
      if (items_on && item_live[k] && !item_crc_word[k] && position[k] < 6'd8) begin
        data_bits = data_bits | ((item[k].kind == KIND_PAYLOAD ? payload_word[0][63:56] : item[k].value[31:24]) >> position[k][2:0]);
      end
      if (item[k].raw) begin
        emit_raw = emit_raw | (from[k] & ~to[k]);
      end
    end
  end

  // transmit CRC of the chunk
  // An item that carries CRC_INIT restarts the CRC before its bits, so the register takes only
  // the included bits after the last restart. At a CRC_WIDTH of 8 or more a CRC word ends its
  // chunk, so its value is the CRC at the chunk's end. Below 8 the CRC fits in the top seven
  // bits and several CRC words can share a chunk. A word with no included bit since the chunk
  // start or its restart takes the CRC or CRC_INIT as it is. Two others that differ have an
  // included word or a restart between them, and each has an included bit ahead of it, so
  // among four queued words at most two such values occur: those of the first and the last.
  assign crc_short = crc_length < 6'd8;

  // Included bits are cut to the chunk without the emit mask. Live items past its end start
  // past the chunk width. A PAYLOAD whose word is not read yet stops the chunk, and its bits
  // are cut from the chunk's CRC alone, because no CRC word can follow it in the chunk.
  always_comb begin
    included_words = current_crc ? (next_reached ? chunk_mask : a_mask) : 8'd0;
    unsent = 8'd0;
    for (int k = 0; k < ITEMS; k++) begin
      if (item_included[k]) begin
        included_words = included_words | (from[k] & ~to[k]);
      end
      if (item[k].kind == KIND_PAYLOAD && !payload_ready) begin
        unsent = unsent | from[k];
      end
    end
    included_words = included_words & chunk_mask;
    included = included_words & ~unsent;
  end

  // Item masks nest, so the mask of the last restart is the product of all of them.
  always_comb begin
    restart_any = drive && head.init;
    restart_mask = 8'hFF;
    for (int k = 0; k < ITEMS; k++) begin
      if (reached[k] && item[k].init) begin
        restart_any = 1'b1;
        restart_mask = restart_mask & from[k];
      end
    end
  end

  // restarts ahead of each CRC word, whose items are all reached when the word is
  always_comb begin
    logic seen;
    logic [7:0] mask;
    seen = 1'b0;
    mask = 8'hFF;
    for (int k = 0; k < ITEMS; k++) begin
      if (in_chunk[k] && item[k].init) begin
        seen = 1'b1;
        mask = mask & from[k];
      end
      restarted[k] = seen;
      restart_from[k] = mask;
    end
  end

  assign end_keep = included & restart_mask;
  // The output XOR is applied to the shifted value, which is ready long before the feedback
  // terms, so a CRC word's bits pass one XOR fewer after them.
  assign crc_start = restart_any ? crc_init_aligned : crc_base;
  assign end_count = ones(end_keep);
  assign crc_moved = crc_start << end_count;
  assign crc_terms = crc_feedback(crc_start, pack_low(data_bits, end_keep), end_count, crc_steps);
  assign crc_next = crc_moved ^ crc_terms;
  assign crc_word = (crc_moved ^ crc_xor_aligned) ^ crc_terms;

  // CRC words that need a value of their own, and whether one keeps the first one's value
  // A word has included bits since its restart when an included item or the current word's
  // rest comes after that restart. Every item ahead of a word in the chunk lies whole inside
  // it, so this follows from the flags alone, without the bit masks.
  always_comb begin
    logic changed;
    logic any;
    first_any = 1'b0;
    first_word = 3'd0;
    last_word = 3'd0;
    changed = 1'b0;
    any = current_crc && current_left[2:0] != 3'd0;
    for (int k = 0; k < ITEMS; k++) begin
      since_restart[k] = included_words & restart_from[k] & ~begins[k];
      if (in_chunk[k] && item[k].init) begin
        any = 1'b0;
      end
      fed[k] = any;
      if (in_chunk[k] && item[k].crc && !item_crc_word[k]) begin
        any = 1'b1;
      end
      if (first_any && item_live[k] && (item_included[k] || item[k].init)) begin
        changed = 1'b1;
      end
      changed_after[k] = changed;
      if (in_chunk[k] && item_crc_word[k] && fed[k]) begin
        if (!first_any) begin
          first_word = 3'(k);
        end
        first_any = 1'b1;
        last_word = 3'(k);
      end
    end
  end

  assign first_value = crc_advance_short(restarted[first_word] ? crc_init_aligned[31:25] : crc_base[31:25],
                                         pack_low(data_bits, since_restart[first_word]), ones(since_restart[first_word]),
                                         crc_steps, crc_xor_aligned[31:25]);
  assign last_value = crc_advance_short(restarted[last_word] ? crc_init_aligned[31:25] : crc_base[31:25],
                                        pack_low(data_bits, since_restart[last_word]), ones(since_restart[last_word]),
                                        crc_steps, crc_xor_aligned[31:25]);

  // CRC words are placed by selects decoded from their positions and the emit mask, all ready
  // long before the CRC values, so a value passes a single AND-OR on its way to the field
  // register. At a CRC_WIDTH of 8 or more only the first CRC word can reach the chunk. Below 8
  // a word takes the first or the last unit's value, or else the CRC or CRC_INIT as it is.
  always_comb begin
    logic [7:0] word_at;
    logic [7:0] at;
    logic found;
    logic [7:0] kept;
    logic [7:0] first_sent;
    logic [7:0] last_sent;
    word_at = 8'd0;
    at = 8'd0;
    kept = 8'd0;
    found = 1'b0;
    first_sent = {first_value, 1'b0};
    last_sent = {last_value, 1'b0};
    long_bits = 8'd0;
    first_at = 8'd0;
    last_at = 8'd0;
    fixed_bits = 8'd0;
    for (int k = 0; k < ITEMS; k++) begin
      at = 8'd1 << position[k][2:0];
      if (items_on && item_live[k] && item_crc_word[k] && position[k] < 6'd8) begin
        if (!fed[k]) begin
          kept = {(restarted[k] ? crc_init_aligned[31:25] : crc_base[31:25]) ^ crc_xor_aligned[31:25], 1'b0};
          fixed_bits = fixed_bits | (kept >> position[k][2:0]);
        end else if (changed_after[k]) begin
          last_at = last_at | at;
        end else begin
          first_at = first_at | at;
        end
      end
      if (in_chunk[k] && item_crc_word[k] && !found) begin
        found = 1'b1;
        word_at = at;
      end
    end
    crc_bits = crc_short ? fixed_bits & emit_mask : 8'd0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (crc_short) begin
          crc_bits[i] = crc_bits[i] | (emit_mask[i] && first_at[j - i] && first_sent[j])
                                    | (emit_mask[i] && last_at[j - i] && last_sent[j]);
        end else begin
          long_bits[i] = long_bits[i] | (emit_mask[i] && word_at[j - i] && crc_word[24 + j]);
        end
      end
    end
  end

  assign emit_bits = (data_bits & emit_mask) | crc_bits | long_bits;

  // the word that goes on in the next chunk, shifted by the bits it gave to this one
  assign tail_item = item[tail_slot];
  assign tail_taken = chunk_width - position[tail_slot][3:0];

  always_comb begin
    if (keep) begin
      tail_source = current;
      shift = chunk_width;
    end else if (payload_on) begin
      tail_source = payload_word[0];
      shift = chunk_width - a_count;
    end else begin
      case (tail_item.kind)
        KIND_PAYLOAD: tail_source = payload_word[0];
        KIND_CRC: tail_source = {crc_word, 32'd0};
        default: tail_source = {tail_item.value, 32'd0};
      endcase
      shift = tail_taken;
    end
  end

  assign payload_take = accept && (next_reached || (tail_any && tail_item.kind == KIND_PAYLOAD));

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      current_left <= 7'd0;
      words_left <= 7'd0;
      payload_on <= 1'b0;
      current_crc <= 1'b0;
      current_raw <= 1'b0;
      current_control <= 1'b0;
    end else if (accept) begin
      if (keep) begin
        current_left <= current_left - 7'(chunk_width);
      end else if (next_reached) begin
        current_left <= 7'd64 - 7'(shift);
        words_left <= words_left - 7'd1;
        payload_on <= words_left != 7'd1;
      end else if (tail_any) begin
        case (tail_item.kind)
          KIND_PAYLOAD: current_left <= 7'd64 - 7'(shift);
          KIND_CRC: current_left <= 7'(crc_length) - 7'(shift);
          default: current_left <= 7'(tail_item.length) - 7'(shift);
        endcase
        if (tail_item.kind == KIND_PAYLOAD) begin
          words_left <= tail_item.value[6:0] - 7'd1;
          payload_on <= tail_item.value[6:0] != 7'd1;
        end
        current_crc <= tail_item.crc;
        current_raw <= tail_item.raw;
        current_control <= tail_item.control;
      end else begin
        current_left <= 7'd0;
      end
    end
  end

  // payload_on is kept in a register of its own, off the count's compare
  payload_on_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) payload_on == (words_left != 7'd0));

  always_ff @(posedge clk) begin
    if (accept && (keep || next_reached || tail_any)) begin
      current <= tail_source << shift;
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

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      field_bits <= emit_bits;
      field_count <= emit_count;
      field_raw <= emit_raw & emit_mask;
      field_control <= a_count != 4'd0 || payload_on ? current_control : head.control;
    end else if (accept && drive) begin
      field_bits <= head.value[7:0];
      field_idle <= head.value[15:8];
    end
  end

  // transmit CRC register
  // A CRC_WIDTH write reaches crc_length one edge after the write, with the CRC table. The
  // chunk of that cycle is still advanced at the old width, and the register keeps the result
  // as it is. The refit to the new width is applied to the register's output in the cycle
  // after, where it is off the chunk's path.
  assign crc_base = refit_pending ? crc_refit(crc, refit_from, refit_to) : crc;

  always_comb begin
    if (start) begin
      crc_value = crc_init_aligned;
    end else if (run && accept && (restart_any || end_keep != 8'd0)) begin
      crc_value = crc_next;
    end else begin
      crc_value = crc_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'd0;
      refit_pending <= 1'b0;
    end else begin
      crc <= crc_value;
      refit_pending <= crc_realign;
    end
  end

  always_ff @(posedge clk) begin
    refit_from <= crc_length;
    refit_to <= crc_length_next;
  end

  assign idle = buffer_empty && current_left == 7'd0 && words_left == 7'd0 && !field_valid;

  // prefetch of a frame's first payload words, PAYLOAD_DEPTH of them at most
  // They are read when the frame is taken and again once the reads of each PAYLOAD are issued,
  // so that the next PAYLOAD of the frame finds them. Words that no PAYLOAD has claimed are the
  // last in the read order, so they stand at the tail of the read queue. A release cancels
  // those not yet issued and drops the words of those still outstanding, and the next take
  // drops those already read.
  logic [SUM_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] discard;
  logic short_frame;
  logic local_arm;
  logic copying;
  logic copy_on;
  logic copy;

  assign payload_command = command_valid && command_kind == KIND_PAYLOAD;
  assign first_words = command_words >= 7'(PAYLOAD_DEPTH) ? COUNT_BITS'(PAYLOAD_DEPTH) : COUNT_BITS'(command_words);
  assign releasing = frame_closing && !reader_busy;

  // A PAYLOAD of a frame that fits in the prefetch needs no other read, so it rearms in the cycle
  // in which it claims the words, and the first word is issued in that cycle.
  assign short_frame = command_words <= 7'(PAYLOAD_DEPTH);
  assign rearm = frame_held && !frame_closing && !frame_taken && prefetch_left == '0 && jobs == 3'd0 && job_left == 7'd0
                 && (unclaimed == '0 ? command_words != 7'd0 : payload_command && short_frame);
  assign arm = frame_taken || rearm;
  assign present = unclaimed - prefetch_left;

  // A rearm of a short frame whose words are all in the queue, and nothing else, takes them from
  // the queue: each word that the stream takes is written back at the tail. A re-read from the
  // store at eight lanes has a single word's time to wait for its bank, which leaves the lanes idle
  // whenever another engine reads the same bank first.
  assign local_arm = rearm && short_frame && payload_count == COUNT_BITS'(command_words) && outstanding == '0;
  assign copy_on = local_arm || (copying && prefetch_left != '0);
  assign copy = payload_take && copy_on && !releasing;

  // a PAYLOAD in the cycle of an arm claims as many words as the arm reads
  assign claimable = arm ? first_words : unclaimed;
  assign prefetch_addr = command_base + RING_BITS'(prefetch_left != '0 ? first_words - prefetch_left : '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      prefetch_left <= '0;
      unclaimed <= '0;
      first_skip <= '0;
      copying <= 1'b0;
    end else begin
      if (releasing) begin
        prefetch_left <= '0;
      end else begin
        prefetch_left <= (arm ? first_words : prefetch_left) - COUNT_BITS'(issue_prefetch || copy);
      end
      if (releasing) begin
        copying <= 1'b0;
      end else if (arm) begin
        copying <= local_arm;
      end

      // a PAYLOAD that meets a rearm claims one set of first words and leaves the other unclaimed
      if (releasing) begin
        unclaimed <= frame_taken ? '0 : COUNT_BITS'(SUM_BITS'(present) - outstanding);
      end else if (payload_command && !rearm) begin
        unclaimed <= '0;
      end else if (arm && !payload_command) begin
        unclaimed <= first_words;
      end
      if (payload_command && claimable != '0 && command_words > 7'(claimable)) begin
        first_skip <= claimable;
      end else if (job_start) begin
        first_skip <= '0;
      end
    end
  end

  // payload reader: the words of each queued PAYLOAD that the prefetch has not read, at most
  // PAYLOAD_DEPTH words ahead. Every queued PAYLOAD is of the current frame, since FRAME and
  // RELEASE wait for the reader.
  logic [SUM_BITS-1:0] reads_ahead;
  logic paced;

  assign reads_ahead = SUM_BITS'(payload_count) + SUM_BITS'(inflight) + SUM_BITS'(read_req);
  assign read_room = reads_ahead < SUM_BITS'(PAYLOAD_DEPTH) && (reads_ahead < SUM_BITS'(2) || paced) && (!read_req || read_grant);

  // Beyond two words ahead, a read is issued at most once in four cycles, to avoid holding every
  // bank with the reads of engines that take frames together while the descriptor port waits for
  // a free bank cycle. The pace must stay faster than a stream on eight lanes takes words (one in
  // eight cycles), or the queue never fills past two words and a read has 16 cycles, not 32, to
  // return its word.
  if (PAYLOAD_DEPTH > 2) begin : gen_pace
    logic [1:0] since_issue;

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        since_issue <= 2'd3;
      end else if (issue) begin
        since_issue <= 2'd0;
      end else if (since_issue != 2'd3) begin
        since_issue <= since_issue + 2'd1;
      end
    end

    assign paced = since_issue == 2'd3;
  end else begin : gen_unpaced
    assign paced = 1'b1;
  end

  assign job_start = jobs != 3'd0 && job_left == 7'd0 && prefetch_left == '0;
  assign issue_prefetch = ((prefetch_left != '0 && !copying) || (rearm && !local_arm)) && !frame_taken && !releasing && read_room;
  assign issue_job = job_left != 7'd0 && prefetch_left == '0 && read_room;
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
  // do so after a restart, so they are counted through the stop and their words dropped. A
  // release drops in the same way the words of unclaimed reads that have not returned. Words
  // return in the order of their reads, so a count of the reads to drop is enough.
  assign inflight_next = inflight + COUNT_BITS'(read_req && read_grant) - COUNT_BITS'(read_valid);
  assign outstanding = SUM_BITS'(inflight) + SUM_BITS'(read_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      discard <= '0;
    end else begin
      inflight <= inflight_next;
      if (!run) begin
        discard <= inflight_next;
      end else if (releasing) begin
        discard <= COUNT_BITS'(outstanding - SUM_BITS'(read_valid));
      end else if (read_valid && stale) begin
        discard <= discard - COUNT_BITS'(1);
      end
    end
  end

  assign stale = discard != '0;
  assign read_taken = read_valid && !stale && !releasing;

  assign read_addr = {1'b0, request_addr};

  // Claimed prefetch words are waited for like the words of a job. Unclaimed ones are not,
  // because the release cancels those not yet issued and drops the others as they return.
  // Unclaimed reads are the latest, so the outstanding reads beyond their count are claimed.
  assign reader_busy = jobs != 3'd0 || job_left != 7'd0 || (prefetch_left != '0 && unclaimed == '0)
                       || outstanding > SUM_BITS'(present) || stale;

  // read queue, head at index 0
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      payload_count <= '0;
    end else begin
      payload_count <= payload_count + COUNT_BITS'(read_taken || copy) - COUNT_BITS'(payload_take) - (frame_taken ? present : '0);
    end
  end

  // A copied word goes back in at the tail in the cycle in which it leaves the head. The select
  // leaves out the take and the release, which only enable the registers, because an entry past
  // the count is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PAYLOAD_DEPTH; i++) begin
      if (payload_take) begin
        if (copy_on && payload_count == COUNT_BITS'(i + 1)) begin
          payload_word[i] <= payload_word[0];
        end else if (read_taken && payload_count == COUNT_BITS'(i + 1)) begin
          payload_word[i] <= read_data;
        end else if (i < PAYLOAD_DEPTH - 1) begin
          payload_word[i] <= payload_word[i < PAYLOAD_DEPTH - 1 ? i + 1 : i];
        end
      end else if (read_taken && payload_count == COUNT_BITS'(i)) begin
        payload_word[i] <= read_data;
      end
    end
  end

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) buffer_push |-> buffer_count != 3'd4);
  read_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid |-> inflight != '0);
  payload_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                        read_taken |-> (payload_count != COUNT_BITS'(PAYLOAD_DEPTH) || payload_take));
  drops_outstanding: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) SUM_BITS'(discard) <= outstanding);
  read_queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                       SUM_BITS'(payload_count) + SUM_BITS'(inflight) + SUM_BITS'(read_req) <= SUM_BITS'(PAYLOAD_DEPTH));
  unclaimed_accounted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1 || stale)
                                        (unclaimed == '0 || unclaimed >= prefetch_left)
                                        && SUM_BITS'(unclaimed) <= SUM_BITS'(prefetch_left) + SUM_BITS'(payload_count) + SUM_BITS'(inflight) + SUM_BITS'(read_req));
  take_after_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                     frame_taken |-> jobs == 3'd0 && job_left == 7'd0 && prefetch_left == '0 && outstanding == SUM_BITS'(discard));
  drop_unclaimed_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) frame_taken |-> payload_count >= present && !(payload_take && payload_count == present));
  jobs_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) payload_command |-> jobs != 3'd7);

  // copies: while the prefetch copies, the queue holds exactly the frame's words and no read is outstanding
  copy_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                               copying && prefetch_left != '0 |-> outstanding == '0 && !read_valid && short_frame && frame_held
                                                                   && payload_count == COUNT_BITS'(command_words));
  copy_at_tail: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1)
                                 copy |-> payload_count == COUNT_BITS'(command_words) && !read_taken && !frame_taken && !issue);

endmodule
