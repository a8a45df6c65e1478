module sequencer
  import bse_pkg::*;
#(
  parameter int TRANSMIT_WORDS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic start,
  input  logic [7:0] start_addr,

  // conditions
  input  logic [4:0] flags,
  input  logic crc_ok,
  input  logic tx_idle,
  input  logic header_valid,
  input  logic [63:0] header_data,

  // stream commands
  input  logic command_full,
  input  logic reader_busy,
  output logic frame_closing,
  output logic command_valid,
  output logic [1:0] command_kind,
  output logic [31:0] command_value,
  output logic [5:0] command_length,
  output logic command_crc,
  output logic command_raw,
  output logic command_control,
  output logic command_init,
  output logic [6:0] command_words,
  output logic [$clog2(TRANSMIT_WORDS)-1:0] command_base,

  // response monitor
  output logic arm,
  output logic capture_command,
  output logic [31:0] operand,

  // status and events
  output logic [7:0] status_pc,
  output logic status_halted,
  output logic status_bad_op,
  output logic status_frame_held,
  output logic active,
  output logic [7:0] event_set,

  // header queue and transmit ring
  output logic header_take,
  output logic release_valid,
  output logic [6:0] release_words,
  output logic release_pending,

  // microcode access
  input  logic ucode_req,
  input  logic ucode_write,
  input  logic [7:0] ucode_addr,
  input  logic [47:0] ucode_wdata,
  output logic ucode_ack,
  output logic [47:0] ucode_rdata
);

  localparam int RING_BITS = $clog2(TRANSMIT_WORDS);

  localparam logic [1:0] KIND_FIELD = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_CRC = 2'd2;
  localparam logic [1:0] KIND_DRIVE = 2'd3;

  logic running;
  logic [47:0] word;
  logic word_valid;
  logic [7:0] pc;
  logic [7:0] fetch_addr;
  logic fetch_valid;
  logic [15:0] loop_count;
  logic crc_init_pending;
  logic ucode_busy;

  logic frame_held;
  logic [6:0] frame_words;
  logic [15:0] frame_tag;
  logic [31:0] frame_value;
  logic [RING_BITS-1:0] frame_base;
  logic [RING_BITS-1:0] ring_pointer;

  logic [3:0] op;
  logic [3:0] cond;
  logic [7:0] target;
  logic [47:0] sram_rdata;
  logic header_ready;
  logic payload_now;
  logic condition;
  logic blocked;
  logic executing;
  logic proceed;
  logic branch;
  logic stopping;
  logic frame_release;
  logic stop_release;
  logic releasing;
  logic advance;
  logic fetch;
  logic ucode_go;
  logic [7:0] next_addr;
  logic [7:0] sram_address;
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [4:0] length_bits;
  logic [6:0] header_words;
  logic header_unused;

  assign op = word[47:44];
  assign cond = word[43:40];
  assign target = word[39:32];
  assign operand = word[31:0];

  // the queue clears its head register at the edge that sees the take
  assign header_ready = header_valid && !header_take;
  assign payload_now = frame_held && frame_words != 7'd0;

  always_comb begin
    case (cond)
      COND_ALWAYS: condition = 1'b1;
      COND_ACK: condition = flags[0];
      COND_NAK: condition = flags[1];
      COND_ERROR: condition = flags[2];
      COND_TIMEOUT: condition = flags[3];
      COND_MATCH: condition = flags[4];
      COND_CRC_OK: condition = crc_ok;
      COND_COUNT_ZERO: condition = loop_count == 16'd0;
      COND_FRAME_READY: condition = header_ready;
      COND_TX_IDLE: condition = tx_idle;
      COND_RESPONSE: condition = flags != 5'd0;
      COND_NOT_ACK: condition = !flags[0];
      COND_NOT_CRC_OK: condition = !crc_ok;
      COND_COUNT_NONZERO: condition = loop_count != 16'd0;
      COND_NOT_MATCH: condition = !flags[4];
      COND_NEVER: condition = 1'b0;
    endcase
  end

  // stall decode
  always_comb begin
    case (op)
      OP_WAIT: blocked = !condition;
      OP_FIELD: blocked = command_full;
      OP_CRC: blocked = command_full;
      OP_DRIVE: blocked = command_full;
      OP_PAYLOAD: blocked = payload_now && command_full;
      OP_FRAME: blocked = !header_ready || release_pending || (frame_held && reader_busy);
      OP_RELEASE: blocked = frame_held && reader_busy;
      default: blocked = 1'b0;
    endcase
  end

  assign executing = run && word_valid;
  assign proceed = executing && !blocked;
  assign branch = executing && ((op == OP_JUMP && condition) || (op == OP_LOOP && loop_count != 16'd1));
  assign stopping = executing && (op == OP_HALT || op == OP_RESERVED);
  assign advance = run && running && !(executing && blocked) && !stopping;
  assign fetch = start || advance;

  // next microword address, straight to the macro pins
  assign ucode_go = ucode_req && !run && !ucode_busy && !ucode_ack;
  assign next_addr = start ? start_addr : (branch ? target : fetch_addr + 8'd1);
  assign sram_address = ucode_go ? ucode_addr : next_addr;
  assign sram_enable = ucode_go || fetch;
  assign sram_write = ucode_go && ucode_write;
  assign sram_read = ucode_go ? !ucode_write : fetch;

  sram_1p_256x48 u_microcode (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .address(sram_address),
    .write_data(ucode_wdata),
    .read_data(sram_rdata)
  );

  // The microword register takes no reset, because a reset term would sit between the
  // macro output and the register, on the path that has about 1 ns left. word_valid
  // qualifies its contents, and a microcode read returns through it.
  always_ff @(posedge clk) begin
    if (advance || ucode_busy) begin
      word <= sram_rdata;
    end
  end

  assign ucode_rdata = word;

  // fetch and execute state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      word_valid <= 1'b0;
      fetch_addr <= 8'd0;
      fetch_valid <= 1'b0;
      pc <= 8'd0;
      status_halted <= 1'b0;
      status_bad_op <= 1'b0;
    end else if (!run) begin
      running <= 1'b0;
      word_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      word_valid <= 1'b0;
      fetch_addr <= start_addr;
      fetch_valid <= 1'b1;
      pc <= start_addr;
      status_halted <= 1'b0;
      status_bad_op <= 1'b0;
    end else begin
      if (advance) begin
        word_valid <= fetch_valid;
        pc <= fetch_addr;
        fetch_addr <= next_addr;
      end
      if (stopping) begin
        running <= 1'b0;
        word_valid <= 1'b0;
        status_halted <= 1'b1;
        status_bad_op <= op == OP_RESERVED;
      end
    end
  end

  assign status_pc = pc;
  assign status_frame_held = frame_held;
  assign active = running;

  // loop counter
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      loop_count <= 16'd0;
    end else if (executing && op == OP_COUNT) begin
      loop_count <= operand[15:0];
    end else if (executing && op == OP_LOOP) begin
      loop_count <= loop_count - 16'd1;
    end
  end

  // current frame and transmit ring read pointer
  // A stop releases the frame only once the reads already granted have returned, because the
  // ring may be rewritten from the release on. FRAME waits for it to keep frame_words intact.
  assign frame_closing = executing && (op == OP_FRAME || op == OP_RELEASE) && frame_held;
  assign frame_release = frame_closing && !reader_busy;
  assign stop_release = release_pending && !reader_busy;
  assign releasing = frame_release || stop_release;
  assign header_words = header_data[58:52];
  assign header_unused = ^{header_data[63:59], header_data[51:48]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_held <= 1'b0;
      release_pending <= 1'b0;
      ring_pointer <= '0;
      header_take <= 1'b0;
      release_valid <= 1'b0;
      release_words <= 7'd0;
    end else begin
      header_take <= proceed && op == OP_FRAME;
      release_valid <= releasing;
      release_words <= frame_words;
      release_pending <= (release_pending && !stop_release) || (!run && frame_held);
      if (!run) begin
        frame_held <= 1'b0;
      end else if (proceed && op == OP_FRAME) begin
        frame_held <= 1'b1;
      end else if (frame_release) begin
        frame_held <= 1'b0;
      end
      if (proceed && op == OP_FRAME) begin
        ring_pointer <= ring_pointer + RING_BITS'(header_words);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_words <= 7'd0;
      frame_tag <= 16'd0;
      frame_value <= 32'd0;
      frame_base <= '0;
    end else if (proceed && op == OP_FRAME) begin
      frame_words <= header_words;
      frame_tag <= header_data[47:32];
      frame_value <= header_data[31:0];
      frame_base <= ring_pointer;
    end
  end

  // stream commands
  assign command_valid = proceed && (op == OP_FIELD || op == OP_CRC || op == OP_DRIVE || (op == OP_PAYLOAD && payload_now));
  assign length_bits = target[4:0];

  always_comb begin
    case (op)
      OP_PAYLOAD: command_kind = KIND_PAYLOAD;
      OP_CRC: command_kind = KIND_CRC;
      OP_DRIVE: command_kind = KIND_DRIVE;
      default: command_kind = KIND_FIELD;
    endcase
  end

  always_comb begin
    case (target[7:6])
      2'd1: command_value = frame_value;
      2'd2: command_value = {16'd0, frame_tag};
      default: command_value = operand;
    endcase
  end

  // a length of 0 means 32; only the low five bits count
  assign command_length = length_bits == 5'd0 ? 6'd32 : {1'b0, length_bits};
  assign command_crc = cond[0] && (op == OP_FIELD || op == OP_PAYLOAD);
  assign command_raw = cond[1] && op == OP_FIELD;
  assign command_control = cond[2] && op == OP_FIELD;
  assign command_init = crc_init_pending;
  assign command_words = frame_words;
  assign command_base = frame_base;

  // CRC_INIT rides on the next stream word, which resets the CRC as the expander takes it
  always_ff @(posedge clk) begin
    if (!rst_n || !run || start) begin
      crc_init_pending <= 1'b0;
    end else if (executing && op == OP_CRC_INIT) begin
      crc_init_pending <= 1'b1;
    end else if (command_valid) begin
      crc_init_pending <= 1'b0;
    end
  end

  // monitor commands and events
  // words that never stall skip the stall decode
  assign arm = executing && op == OP_ARM;
  assign capture_command = executing && op == OP_CAPTURE;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      event_set <= 8'd0;
    end else if (executing && op == OP_SIGNAL) begin
      event_set <= operand[7:0];
    end else begin
      event_set <= 8'd0;
    end
  end

  // microcode access
  // The macro is accessed in the cycle after the request, and the acknowledge follows once a
  // read word stands in the microword register, two cycles after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ucode_busy <= 1'b0;
      ucode_ack <= 1'b0;
    end else begin
      ucode_busy <= ucode_go;
      ucode_ack <= ucode_busy;
    end
  end

  ucode_only_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ucode_req |-> !run);
  take_needs_header: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (proceed && op == OP_FRAME) |-> header_valid);

endmodule
