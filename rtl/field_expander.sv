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
  output logic command_full,
  output logic job_active,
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
  output logic field_raw,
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

  typedef struct packed {
    logic [1:0] kind;
    logic init;
    logic crc;
    logic raw;
    logic control;
    logic [5:0] length;
    logic [31:0] value;
  } command_t;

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
  logic take_ready;
  logic take;
  logic [63:0] current;
  logic [6:0] current_left;
  logic [6:0] words_left;
  logic current_crc;
  logic current_raw;
  logic current_control;
  logic field_fresh;

  logic [63:0] source;
  logic [6:0] source_left;
  logic emit;
  logic drive;
  logic chunk_crc;
  logic chunk_raw;
  logic chunk_control;
  logic [6:0] words_next;
  logic payload_pop;
  logic payload_take;
  logic [3:0] emit_count;
  logic [7:0] emit_bits;
  logic [31:0] crc_updated;
  logic [31:0] crc_value;

  logic [6:0] job_left;
  logic [RING_BITS-1:0] job_addr;
  logic [RING_BITS-1:0] request_addr;
  logic [1:0] inflight;
  logic [1:0] inflight_next;
  logic stale;
  logic read_taken;
  logic [1:0] payload_count;
  logic [63:0] payload_word [PAYLOAD_DEPTH];
  logic issue;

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

  // expansion, one chunk of up to chunk_width bits per cycle
  // The chunk is chosen as if the field register were free; accept only enables the
  // registers, so the line encoder's backpressure stays off the data path.
  assign chunk_width = line_code == LINE_8B10B ? 4'd8 : 4'd1 << line_width;
  assign accept = !field_valid || field_ready;
  assign take_ready = current_left == 7'd0 && words_left == 7'd0 && head_valid;
  assign take = accept && take_ready;
  assign crc_value = (head.init ? crc_init_aligned : crc_updated) ^ crc_xor_aligned;

  always_comb begin
    source = current;
    source_left = current_left;
    emit = 1'b0;
    drive = 1'b0;
    chunk_crc = current_crc;
    chunk_raw = current_raw;
    chunk_control = current_control;
    words_next = words_left;
    payload_pop = 1'b0;
    if (current_left != 7'd0) begin
      emit = 1'b1;
    end else if (words_left != 7'd0) begin
      source = payload_word[0];
      source_left = 7'd64;
      if (payload_count != 2'd0) begin
        emit = 1'b1;
        payload_pop = 1'b1;
        words_next = words_left - 7'd1;
      end
    end else if (take_ready) begin
      chunk_crc = head.crc;
      chunk_raw = head.raw;
      chunk_control = head.control;
      case (head.kind)
        KIND_FIELD: begin
          source = {head.value, 32'd0};
          source_left = {1'b0, head.length};
          emit = 1'b1;
        end
        KIND_CRC: begin
          source = {crc_value, 32'd0};
          source_left = {1'b0, crc_length};
          emit = 1'b1;
        end
        KIND_PAYLOAD: begin
          source = payload_word[0];
          source_left = 7'd64;
          words_next = head.value[6:0];
          if (payload_count != 2'd0) begin
            emit = 1'b1;
            payload_pop = 1'b1;
            words_next = head.value[6:0] - 7'd1;
          end
        end
        KIND_DRIVE: begin
          drive = 1'b1;
        end
      endcase
    end
  end

  // bits past the end of a field are already zero, from the alignment or the shifts
  assign emit_count = source_left < 7'(chunk_width) ? source_left[3:0] : chunk_width;
  assign emit_bits = source[63:56];

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      current_left <= 7'd0;
      words_left <= 7'd0;
      current_crc <= 1'b0;
      current_raw <= 1'b0;
      current_control <= 1'b0;
    end else if (accept) begin
      if (emit) begin
        current_left <= source_left - 7'(emit_count);
      end
      words_left <= words_next;
      if (take_ready) begin
        current_crc <= head.crc;
        current_raw <= head.raw;
        current_control <= head.control;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      current <= source << chunk_width;
    end
  end

  // field register
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      field_valid <= 1'b0;
      field_drive <= 1'b0;
      field_fresh <= 1'b0;
    end else begin
      if (accept) begin
        field_valid <= emit || drive;
        field_drive <= drive;
      end
      field_fresh <= accept && emit && chunk_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && emit) begin
      field_bits <= emit_bits;
      field_count <= emit_count;
      field_raw <= chunk_raw;
      field_control <= chunk_control;
    end else if (accept && drive) begin
      field_bits <= head.value[7:0];
      field_idle <= head.value[15:8];
    end
  end

  // The CRC takes each chunk in its first cycle in the field register. A CRC word that
  // follows reads the value through crc_updated, which already holds that chunk, so it
  // costs no cycle.
  crc_unit u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .steps(crc_steps),
    .load(start || (take && head.init)),
    .load_value(crc_init_aligned),
    .update(field_fresh),
    .data(field_bits),
    .count(field_count),
    .crc_updated(crc_updated)
  );

  assign idle = buffer_empty && current_left == 7'd0 && words_left == 7'd0 && !field_valid;

  // payload reader: one PAYLOAD job at a time, at most PAYLOAD_DEPTH words requested ahead
  assign issue = job_left != 7'd0 && (!read_req || read_grant)
                 && 3'(payload_count) + 3'(inflight) + 3'(read_req) < 3'(PAYLOAD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      job_left <= 7'd0;
      job_addr <= '0;
      read_req <= 1'b0;
      request_addr <= '0;
    end else begin
      if (command_valid && command_kind == KIND_PAYLOAD) begin
        job_left <= command_words;
        job_addr <= command_base;
      end else if (issue) begin
        job_left <= job_left - 7'd1;
        job_addr <= job_addr + RING_BITS'(1);
      end
      if (issue) begin
        read_req <= 1'b1;
        request_addr <= job_addr;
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
  assign job_active = job_left != 7'd0;
  assign reader_busy = job_active || read_req || inflight != 2'd0;

  // payload words, head at index 0
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      payload_count <= 2'd0;
    end else begin
      payload_count <= payload_count + 2'(read_taken) - 2'(payload_take);
    end
  end

  assign payload_take = accept && payload_pop;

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

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) buffer_push |-> buffer_count != 3'd4);
  read_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid |-> inflight != 2'd0);
  payload_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) read_taken |-> (payload_count != 2'd2 || payload_take));
  stale_without_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stale |-> !job_active && !read_req);
  one_job: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || run !== 1'b1) (command_valid && command_kind == KIND_PAYLOAD) |-> job_left == 7'd0);

endmodule
