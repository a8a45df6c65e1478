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

  command_t incoming;
  command_t head;
  command_t buffer [4];
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic [2:0] buffer_count;
  logic buffer_empty;
  logic head_valid;
  logic buffer_push;
  logic buffer_pop;
  logic [31:0] aligned_value;

  logic [3:0] chunk_width;
  logic accept;
  logic take;
  logic [63:0] current;
  logic [6:0] current_left;
  logic [6:0] words_left;
  logic current_crc;
  logic current_raw;
  logic current_control;

  logic item_ready;
  logic item_command;
  logic [63:0] item_source;
  logic [7:0] item_crc_bits;
  logic [6:0] item_left;
  logic item_crc;
  logic item_raw;
  logic item_control;

  logic [3:0] a_count;
  logic [3:0] room;
  logic merge;
  logic [3:0] b_count;
  logic [3:0] emit_count;
  logic emit;
  logic drive;
  logic [3:0] shift;
  logic [7:0] emit_bits;
  logic [7:0] a_mask;
  logic [7:0] a_bits;
  logic payload_take;
  logic payload_start;

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_value;
  logic [31:0] crc_base;
  logic refit_pending;
  logic [5:0] refit_from;
  logic [5:0] refit_to;
  logic [31:0] crc_word;
  logic init_now;
  logic a_included;
  logic b_included;
  logic [7:0] crc_data;
  logic [3:0] crc_count;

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

  // command buffer, bypassed when empty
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
  assign head = buffer_empty ? incoming : buffer[buffer_head];
  assign head_valid = !buffer_empty || command_valid;
  assign buffer_push = command_valid && !(buffer_empty && take);
  assign buffer_pop = take && !buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= incoming;
    end
  end

  // next stream word after the current one
  // A CRC word's own bits never enter the CRC, so in the cycle that it is taken the advanced
  // value holds exactly the bits ahead of it.
  assign crc_word = (head.init ? crc_init_aligned : crc_next) ^ crc_xor_aligned;

  always_comb begin
    item_ready = 1'b0;
    item_command = 1'b0;
    item_source = '0;
    item_left = 7'd0;
    item_crc = current_crc;
    item_raw = current_raw;
    item_control = current_control;
    if (words_left != 7'd0) begin
      item_source = payload_word[0];
      item_left = 7'd64;
      item_ready = payload_count != '0;
    end else if (head_valid) begin
      item_command = 1'b1;
      item_crc = head.crc;
      item_raw = head.raw;
      item_control = head.control;
      case (head.kind)
        KIND_FIELD: begin
          item_source = {head.value, 32'd0};
          item_left = {1'b0, head.length};
          item_ready = 1'b1;
        end
        KIND_CRC: begin
          item_source = {crc_word, 32'd0};
          item_left = {1'b0, crc_length};
          item_ready = 1'b1;
        end
        KIND_PAYLOAD: begin
          item_source = payload_word[0];
          item_left = 7'd64;
          item_ready = payload_count > (frame_taken ? present : '0);
        end
        default: begin
        end
      endcase
    end
  end

  // CRC data of the next word, from a select that leaves the CRC word out
  always_comb begin
    if (words_left == 7'd0 && head.kind == KIND_FIELD) begin
      item_crc_bits = head.value[31:24];
    end else begin
      item_crc_bits = payload_word[0][63:56];
    end
  end

  // one chunk of up to chunk_width bits per cycle
  // The rest of the current word (a) is topped up from the next word (b). The chunk is chosen
  // as if the field register were free; accept only enables the registers, so the line
  // encoder's backpressure stays off the data path.
  assign chunk_width = line_code == LINE_8B10B ? 4'd8 : 4'd1 << line_width;
  assign accept = !field_valid || field_ready;
  assign a_count = current_left >= 7'(chunk_width) ? chunk_width : current_left[3:0];
  assign room = chunk_width - a_count;
  assign merge = current_left < 7'(chunk_width) && item_ready;
  assign b_count = !merge ? 4'd0 : (item_left < 7'(room) ? item_left[3:0] : room);
  assign emit_count = a_count + b_count;
  assign emit = emit_count != 4'd0;
  assign drive = current_left == 7'd0 && words_left == 7'd0 && head_valid && head.kind == KIND_DRIVE;
  assign take = accept && ((merge && item_command) || drive);
  assign shift = merge ? b_count : chunk_width;
  assign a_mask = ~(8'hFF >> a_count);

  // Bits past the end of a word are already zero, from the alignment or the shifts, but a stop
  // leaves the current word's register as it was, so its bits are masked to a_count.
  assign a_bits = current[63:56] & a_mask;
  assign emit_bits = a_bits | (merge ? item_source[63:56] >> a_count : 8'd0);

  assign payload_start = accept && merge && item_command && head.kind == KIND_PAYLOAD;
  assign payload_take = payload_start || (accept && merge && words_left != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      current_left <= 7'd0;
      words_left <= 7'd0;
      current_crc <= 1'b0;
      current_raw <= 1'b0;
      current_control <= 1'b0;
    end else if (accept) begin
      if (merge) begin
        current_left <= item_left - 7'(b_count);
      end else begin
        current_left <= current_left - 7'(a_count);
      end
      if (payload_start) begin
        words_left <= head.value[6:0] - 7'd1;
      end else if (merge && words_left != 7'd0) begin
        words_left <= words_left - 7'd1;
      end
      if (merge && item_command) begin
        current_crc <= item_crc;
        current_raw <= item_raw;
        current_control <= item_control;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (merge || a_count != 4'd0)) begin
      current <= (merge ? item_source : current) << shift;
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
      field_raw <= (current_raw ? a_mask : 8'd0) | (item_raw ? ~a_mask : 8'd0);
      field_control <= a_count != 4'd0 ? current_control : item_control;
    end else if (accept && drive) begin
      field_bits <= head.value[7:0];
      field_idle <= head.value[15:8];
    end
  end

  // transmit CRC, taken as each chunk enters the field register
  // A word that carries CRC_INIT starts from the initial value, and bits of the word before it
  // in the same chunk belong to the old value, which no later CRC word reads.
  assign init_now = ((merge && item_command) || drive) && head.init;
  assign a_included = current_crc && a_count != 4'd0 && !init_now;
  assign b_included = merge && item_crc;
  assign crc_data = a_included ? (a_bits | (b_included ? item_crc_bits >> a_count : 8'd0)) : item_crc_bits;
  assign crc_count = (a_included ? a_count : 4'd0) + (b_included ? b_count : 4'd0);

  assign crc_next = crc_advance(init_now ? crc_init_aligned : crc_base, crc_data, crc_count, crc_steps);

  // A CRC_WIDTH write reaches crc_length one edge after the write, with the CRC table. The chunk
  // of that cycle is still advanced at the old width, and the register keeps the result as it is.
  // The refit to the new width is applied to the register's output in the cycle after, where it
  // stays off the path from the chunk into the register.
  assign crc_base = refit_pending ? crc_refit(crc, refit_from, refit_to) : crc;

  always_comb begin
    if (start) begin
      crc_value = crc_init_aligned;
    end else if (run && accept && (init_now || crc_count != 4'd0)) begin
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
