module register_file #(
  parameter int ENGINES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_toggle,
  input  logic write_request,
  input  logic [15:2] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  output logic write_response,
  output logic [1:0] write_status,
  output logic write_busy,
  input  logic read_request,
  input  logic [15:2] read_address,
  output logic read_response,
  output logic [1:0] read_status,
  output logic [31:0] read_result,
  output logic read_busy,
  output logic [ENGINES-1:0] engine_run,
  output logic [ENGINES-1:0][7:0] start_addr,
  output logic [ENGINES-1:0][1:0] line_code,
  output logic [ENGINES-1:0] line_stuff,
  output logic [ENGINES-1:0][1:0] line_width,
  output logic [ENGINES-1:0][31:0] crc_poly,
  output logic [ENGINES-1:0][31:0] crc_init,
  output logic [ENGINES-1:0][31:0] crc_xor,
  output logic [ENGINES-1:0][4:0] crc_width,
  output logic [ENGINES-1:0][31:0] rx_pattern,
  output logic [ENGINES-1:0][31:0] rx_mask,
  output logic [ENGINES-1:0][2:0] rx_ack_lane,
  output logic [ENGINES-1:0] rx_ack_level,
  output logic [ENGINES-1:0][31:0] rx_residue,
  output logic [ENGINES-1:0][15:0] vernier,
  input  logic [ENGINES-1:0][7:0] status_pc,
  input  logic [ENGINES-1:0] status_halted,
  input  logic [ENGINES-1:0] status_bad_op,
  input  logic [ENGINES-1:0] status_capture_lost,
  output logic [ENGINES-1:0] status_clear,
  input  logic [ENGINES-1:0] status_frame_held,
  input  logic [ENGINES-1:0][4:0] status_flags,
  input  logic [ENGINES-1:0][7:0] event_set,
  input  logic [ENGINES-1:0] engine_active,
  input  logic [ENGINES-1:0][15:0] capture_count,
  output logic [ENGINES-1:0] ucode_req,
  output logic ucode_write,
  output logic [7:0] ucode_addr,
  output logic [47:0] ucode_wdata,
  input  logic [ENGINES-1:0] ucode_ack,
  input  logic [ENGINES-1:0][47:0] ucode_rdata,
  output logic axi_read_req,
  output logic [10:0] axi_read_addr,
  input  logic axi_read_ack,
  input  logic [63:0] axi_read_data,
  input  logic [15:0] frame_errors,
  output logic frame_errors_clear,
  input  logic [ENGINES-1:0][7:0] headers_queued,
  input  logic [ENGINES-1:0][8:0] tx_free_words,
  output logic [63:0][7:0] lane_map,
  output logic [8*ENGINES-1:0][5:0] reply_map,
  input  logic scan_en
);

  localparam int LANES = 8 * ENGINES;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // engine block offsets
  localparam logic [3:0] REG_START = 4'd0;
  localparam logic [3:0] REG_LINE = 4'd1;
  localparam logic [3:0] REG_CRC_POLY = 4'd2;
  localparam logic [3:0] REG_CRC_INIT = 4'd3;
  localparam logic [3:0] REG_CRC_XOR = 4'd4;
  localparam logic [3:0] REG_CRC_WIDTH = 4'd5;
  localparam logic [3:0] REG_RX_PATTERN = 4'd6;
  localparam logic [3:0] REG_RX_MASK = 4'd7;
  localparam logic [3:0] REG_RX_CFG = 4'd8;
  localparam logic [3:0] REG_RX_RESIDUE = 4'd9;
  localparam logic [3:0] REG_VERNIER = 4'd10;
  localparam logic [3:0] REG_STATUS = 4'd11;
  localparam logic [3:0] REG_EVENT = 4'd12;
  localparam logic [3:0] REG_QUEUE = 4'd13;
  localparam logic [3:0] REG_CAPTURE_PTR = 4'd14;

  typedef enum logic [2:0] {
    KIND_GLOBAL,
    KIND_ENGINE,
    KIND_LANE_MAP,
    KIND_REPLY_MAP,
    KIND_UCODE,
    KIND_PAYLOAD,
    KIND_UNMAPPED
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    READ_FINAL,
    UCODE,
    PAYLOAD
  } state_t;

  // bridge, core side
  logic phase_q;
  logic axi_edge;
  logic take_write;
  logic take_read;
  logic write_pending_q;
  logic write_done_q;
  logic write_drop_q;
  logic [13:0] write_word_q;
  logic [31:0] write_data_q;
  logic [3:0] write_strobe_q;
  logic read_pending_q;
  logic read_done_q;
  logic read_drop_q;
  logic [13:0] read_word_q;

  // executor
  state_t state_q;
  kind_t kind_q;
  logic op_write_q;
  logic [3:0] op_engine_q;
  logic [3:0] op_offset_q;
  logic [6:0] op_index_q;
  logic [10:0] op_word_q;
  logic op_high_q;
  kind_t decode_kind;
  logic [3:0] decode_engine;
  logic [3:0] decode_offset;
  logic [6:0] decode_index;
  logic [10:0] decode_word;
  logic decode_high;
  logic [13:0] decode_address;
  logic write_finish;
  logic read_finish;
  logic [1:0] finish_status;
  logic [31:0] finish_data;
  logic engine_running;
  logic clear_requested;
  logic [31:0] strobe_mask;
  logic [31:0] ucode_stage_q;

  // register read stages
  logic [31:0] engine_word_q;
  logic [7:0] lane_word_q;
  logic [5:0] reply_word_q;
  logic [31:0] global_word_q;
  logic [ENGINES-1:0][15:0][31:0] engine_registers;

  logic [ENGINES-1:0][7:0] event_q;

  logic config_enable;
  logic config_clk;

  // phase of clk_axi: set in the first core cycle after each clk_axi edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= axi_toggle;
    end
  end

  assign axi_edge = axi_toggle ^ phase_q;
  assign take_write = axi_edge && write_request && axi_rst_n;
  assign take_read = axi_edge && read_request && axi_rst_n;
  assign write_busy = write_pending_q || write_done_q;
  assign read_busy = read_pending_q || read_done_q;

  // requests, taken once at the core edge after the clk_axi edge that launched them
  always_ff @(posedge clk) begin
    if (take_write) begin
      write_word_q <= write_address;
      write_data_q <= write_data;
      write_strobe_q <= write_strobe;
    end
    if (take_read) begin
      read_word_q <= read_address;
    end
  end

  // responses change only at the end of a first cycle, so each clk_axi edge sees one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_done_q <= 1'b0;
      write_drop_q <= 1'b0;
      write_response <= 1'b0;
      read_pending_q <= 1'b0;
      read_done_q <= 1'b0;
      read_drop_q <= 1'b0;
      read_response <= 1'b0;
    end else begin
      if (take_write) begin
        write_pending_q <= 1'b1;
        write_drop_q <= 1'b0;
      end else if (write_finish) begin
        write_pending_q <= 1'b0;
      end else if (!axi_rst_n && write_pending_q) begin
        write_drop_q <= 1'b1;
      end

      if (take_read) begin
        read_pending_q <= 1'b1;
        read_drop_q <= 1'b0;
      end else if (read_finish) begin
        read_pending_q <= 1'b0;
      end else if (!axi_rst_n && read_pending_q) begin
        read_drop_q <= 1'b1;
      end

      if (!axi_rst_n) begin
        write_done_q <= 1'b0;
      end else if (write_finish) begin
        write_done_q <= !write_drop_q;
      end else if (axi_edge) begin
        write_done_q <= 1'b0;
      end

      if (!axi_rst_n) begin
        write_response <= 1'b0;
      end else if (axi_edge) begin
        write_response <= write_done_q;
      end

      if (!axi_rst_n) begin
        read_done_q <= 1'b0;
      end else if (read_finish) begin
        read_done_q <= !read_drop_q;
      end else if (axi_edge) begin
        read_done_q <= 1'b0;
      end

      if (!axi_rst_n) begin
        read_response <= 1'b0;
      end else if (axi_edge) begin
        read_response <= read_done_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_finish) begin
      write_status <= finish_status;
    end
    if (read_finish) begin
      read_status <= finish_status;
      read_result <= finish_data;
    end
  end

  // address decode, writes before reads
  assign decode_address = write_pending_q ? write_word_q : read_word_q;

  always_comb begin
    logic [15:2] byte_address;
    byte_address = decode_address;
    decode_kind = KIND_UNMAPPED;
    decode_engine = '0;
    decode_offset = byte_address[5:2];
    decode_index = byte_address[8:2];
    decode_word = byte_address[13:3];
    decode_high = byte_address[2];
    if (byte_address[15:4] == 12'h000) begin
      decode_kind = KIND_GLOBAL;
    end else if (byte_address[15:10] == 6'd0 && byte_address[9:8] != 2'd0) begin
      decode_engine = byte_address[9:6] - 4'd4;
      if (decode_engine < 4'(ENGINES) && byte_address[5:2] != 4'hf) begin
        decode_kind = KIND_ENGINE;
      end
    end else if (byte_address[15:8] == 8'h04) begin
      decode_kind = KIND_LANE_MAP;
    end else if (byte_address[15:9] == 7'h03) begin
      if (byte_address[8:2] < 7'(LANES)) begin
        decode_kind = KIND_REPLY_MAP;
      end
    end else if (byte_address[15] == 1'b0 && byte_address[14:13] != 2'd0) begin
      decode_engine = byte_address[14:11] - 4'd4;
      decode_word = {3'd0, byte_address[10:3]};
      if (decode_engine < 4'(ENGINES)) begin
        decode_kind = KIND_UCODE;
      end
    end else if (byte_address[15:14] == 2'b10) begin
      decode_kind = KIND_PAYLOAD;
    end
  end

  always_comb begin
    engine_running = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (op_engine_q == 4'(e)) begin
        engine_running = engine_run[e];
      end
    end
  end

  // capture-lost clear: bit 10 with byte strobe 1, refused while the engine is stopped
  // The clear is registered, so that its run to the engines starts at a register. It reaches the
  // monitor in the cycle after the write, while the engine still runs, since the executor is idle then.
  assign clear_requested = op_offset_q == REG_STATUS && write_strobe_q[1] && write_data_q[10];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      status_clear[e] <= rst_n && state_q == WRITE && kind_q == KIND_ENGINE && op_engine_q == 4'(e) && clear_requested
                         && engine_run[e];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_strobe
    assign strobe_mask[8*i +: 8] = {8{write_strobe_q[i]}};
  end

  // executor
  always_comb begin
    write_finish = 1'b0;
    read_finish = 1'b0;
    finish_status = OKAY;
    finish_data = '0;
    case (state_q)
      WRITE: begin
        case (kind_q)
          KIND_UCODE: begin
            if (engine_running) begin
              finish_status = SLVERR;
              write_finish = 1'b1;
            end else if (!op_high_q) begin
              write_finish = 1'b1;
            end
          end
          KIND_PAYLOAD: begin
            finish_status = SLVERR;
            write_finish = 1'b1;
          end
          KIND_UNMAPPED: begin
            finish_status = DECERR;
            write_finish = 1'b1;
          end
          KIND_ENGINE: begin
            if (clear_requested && !engine_running) begin
              finish_status = SLVERR;
            end
            write_finish = 1'b1;
          end
          default: begin
            write_finish = 1'b1;
          end
        endcase
      end
      READ: begin
        case (kind_q)
          KIND_UCODE: begin
            if (engine_running) begin
              finish_status = SLVERR;
              read_finish = 1'b1;
            end
          end
          KIND_UNMAPPED: begin
            finish_status = DECERR;
            read_finish = 1'b1;
          end
          default: begin
          end
        endcase
      end
      READ_FINAL: begin
        read_finish = 1'b1;
        case (kind_q)
          KIND_GLOBAL: finish_data = global_word_q;
          KIND_ENGINE: finish_data = engine_word_q;
          KIND_LANE_MAP: finish_data = {24'd0, lane_word_q};
          default: finish_data = {26'd0, reply_word_q};
        endcase
      end
      UCODE: begin
        if (ucode_ack != '0) begin
          write_finish = op_write_q;
          read_finish = !op_write_q;
          for (int e = 0; e < ENGINES; e++) begin
            if (ucode_ack[e]) begin
              finish_data = op_high_q ? {16'd0, ucode_rdata[e][47:32]} : ucode_rdata[e][31:0];
            end
          end
        end
      end
      PAYLOAD: begin
        if (axi_read_ack) begin
          read_finish = 1'b1;
          finish_data = op_high_q ? axi_read_data[63:32] : axi_read_data[31:0];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      kind_q <= KIND_UNMAPPED;
      op_write_q <= 1'b0;
      op_engine_q <= '0;
      op_offset_q <= '0;
      op_index_q <= '0;
      op_word_q <= '0;
      op_high_q <= 1'b0;
      ucode_req <= '0;
      ucode_write <= 1'b0;
      axi_read_req <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (write_pending_q || read_pending_q) begin
            state_q <= write_pending_q ? WRITE : READ;
            op_write_q <= write_pending_q;
            kind_q <= decode_kind;
            op_engine_q <= decode_engine;
            op_offset_q <= decode_offset;
            op_index_q <= decode_index;
            op_word_q <= decode_word;
            op_high_q <= decode_high;
          end
        end
        WRITE: begin
          if (write_finish) begin
            state_q <= IDLE;
          end else begin
            state_q <= UCODE;
            ucode_write <= 1'b1;
            for (int e = 0; e < ENGINES; e++) begin
              ucode_req[e] <= op_engine_q == 4'(e);
            end
          end
        end
        READ: begin
          if (read_finish) begin
            state_q <= IDLE;
          end else if (kind_q == KIND_UCODE) begin
            state_q <= UCODE;
            ucode_write <= 1'b0;
            for (int e = 0; e < ENGINES; e++) begin
              ucode_req[e] <= op_engine_q == 4'(e);
            end
          end else if (kind_q == KIND_PAYLOAD) begin
            state_q <= PAYLOAD;
            axi_read_req <= 1'b1;
          end else begin
            state_q <= READ_FINAL;
          end
        end
        UCODE: begin
          if (ucode_ack != '0) begin
            state_q <= IDLE;
            ucode_req <= '0;
          end
        end
        PAYLOAD: begin
          if (axi_read_ack) begin
            state_q <= IDLE;
            axi_read_req <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == WRITE || state_q == READ) begin
      ucode_addr <= op_word_q[7:0];
      ucode_wdata <= {write_data_q[15:0], ucode_stage_q};
      axi_read_addr <= op_word_q;
    end
  end

  // microcode staging of the low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ucode_stage_q <= '0;
    end else if (state_q == WRITE && kind_q == KIND_UCODE && !op_high_q && !engine_running) begin
      ucode_stage_q <= write_data_q;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_run <= '0;
      frame_errors_clear <= 1'b0;
    end else begin
      frame_errors_clear <= state_q == WRITE && kind_q == KIND_GLOBAL && op_offset_q[1:0] == 2'd2;
      if (state_q == WRITE && kind_q == KIND_GLOBAL && op_offset_q[1:0] == 2'd1) begin
        engine_run <= (engine_run & ~ENGINES'(strobe_mask)) | (ENGINES'(write_data_q) & ENGINES'(strobe_mask));
      end
    end
  end

  // configuration clock gate
  // Every configuration, lane map and reply map register is written in the executor's WRITE
  // state or reset, so its clock runs only then.
  assign config_enable = !rst_n || state_q == WRITE;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // engine configuration
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      start_addr <= '0;
      line_code <= '0;
      line_stuff <= '0;
      line_width <= '0;
      crc_poly <= '0;
      crc_init <= '0;
      crc_xor <= '0;
      crc_width <= '0;
      rx_pattern <= '0;
      rx_mask <= '0;
      rx_ack_lane <= '0;
      rx_ack_level <= '0;
      rx_residue <= '0;
      vernier <= '0;
    end else if (state_q == WRITE && kind_q == KIND_ENGINE) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (op_engine_q == 4'(e)) begin
          case (op_offset_q)
            REG_START: begin
              if (write_strobe_q[0]) begin
                start_addr[e] <= write_data_q[7:0];
              end
            end
            REG_LINE: begin
              if (write_strobe_q[0]) begin
                line_code[e] <= write_data_q[1:0];
                line_stuff[e] <= write_data_q[2];
                line_width[e] <= write_data_q[5:4];
              end
            end
            REG_CRC_POLY: crc_poly[e] <= (crc_poly[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_CRC_INIT: crc_init[e] <= (crc_init[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_CRC_XOR: crc_xor[e] <= (crc_xor[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_CRC_WIDTH: begin
              if (write_strobe_q[0]) begin
                crc_width[e] <= write_data_q[4:0];
              end
            end
            REG_RX_PATTERN: rx_pattern[e] <= (rx_pattern[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_RX_MASK: rx_mask[e] <= (rx_mask[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_RX_CFG: begin
              if (write_strobe_q[0]) begin
                rx_ack_lane[e] <= write_data_q[2:0];
                rx_ack_level[e] <= write_data_q[3];
              end
            end
            REG_RX_RESIDUE: rx_residue[e] <= (rx_residue[e] & ~strobe_mask) | (write_data_q & strobe_mask);
            REG_VERNIER: vernier[e] <= (vernier[e] & ~strobe_mask[15:0]) | (write_data_q[15:0] & strobe_mask[15:0]);
            default: begin
            end
          endcase
        end
      end
    end
  end

  // events: set by the engine, cleared by writing ones; a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic [7:0] clear;
        clear = '0;
        if (state_q == WRITE && kind_q == KIND_ENGINE && op_engine_q == 4'(e) && op_offset_q == REG_EVENT) begin
          clear = write_data_q[7:0] & strobe_mask[7:0];
        end
        event_q[e] <= (event_q[e] & ~clear) | event_set[e];
      end
    end
  end

  // lane and reply maps
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      lane_map <= '0;
      reply_map <= '0;
    end else if (state_q == WRITE && write_strobe_q[0]) begin
      for (int l = 0; l < 64; l++) begin
        if (kind_q == KIND_LANE_MAP && op_index_q[5:0] == 6'(l)) begin
          lane_map[l] <= write_data_q[7:0];
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (kind_q == KIND_REPLY_MAP && op_index_q == 7'(k)) begin
          reply_map[k] <= write_data_q[5:0];
        end
      end
    end
  end

  // register read, first stage per group
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_registers[e] = '0;
      engine_registers[e][REG_START] = {24'd0, start_addr[e]};
      engine_registers[e][REG_LINE] = {26'd0, line_width[e], 1'b0, line_stuff[e], line_code[e]};
      engine_registers[e][REG_CRC_POLY] = crc_poly[e];
      engine_registers[e][REG_CRC_INIT] = crc_init[e];
      engine_registers[e][REG_CRC_XOR] = crc_xor[e];
      engine_registers[e][REG_CRC_WIDTH] = {27'd0, crc_width[e]};
      engine_registers[e][REG_RX_PATTERN] = rx_pattern[e];
      engine_registers[e][REG_RX_MASK] = rx_mask[e];
      engine_registers[e][REG_RX_CFG] = {28'd0, rx_ack_level[e], rx_ack_lane[e]};
      engine_registers[e][REG_RX_RESIDUE] = rx_residue[e];
      engine_registers[e][REG_VERNIER] = {16'd0, vernier[e]};
      engine_registers[e][REG_STATUS] = {15'd0, status_flags[e], status_frame_held[e], status_capture_lost[e],
                                         status_bad_op[e], status_halted[e], status_pc[e]};
      engine_registers[e][REG_EVENT] = {24'd0, event_q[e]};
      engine_registers[e][REG_QUEUE] = {8'd0, 8'(tx_free_words[e] >> 2), 8'd0, headers_queued[e]};
      engine_registers[e][REG_CAPTURE_PTR] = {16'd0, capture_count[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ) begin
      engine_word_q <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (op_engine_q == 4'(e)) begin
          engine_word_q <= engine_registers[e][op_offset_q];
        end
      end
      lane_word_q <= lane_map[op_index_q[5:0]];
      reply_word_q <= '0;
      for (int k = 0; k < LANES; k++) begin
        if (op_index_q == 7'(k)) begin
          reply_word_q <= reply_map[k];
        end
      end
      case (op_offset_q[1:0])
        2'd0: global_word_q <= {16'h4253, 8'(ENGINES), 8'h02};
        2'd1: global_word_q <= 32'(engine_run);
        2'd2: global_word_q <= {16'd0, frame_errors};
        default: global_word_q <= 32'(engine_active);
      endcase
    end
  end

  write_taken_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_write |-> !write_busy);

  read_taken_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_read |-> !read_busy);

  write_request_in_first_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) $rose(write_request) |-> axi_edge);

  write_request_acts_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) write_request && $past(write_request) |-> !axi_edge);

  read_request_in_first_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) $rose(read_request) |-> axi_edge);

  read_request_acts_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) read_request && $past(read_request) |-> !axi_edge);

  write_response_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) $rose(write_response) |=> write_response);

  write_response_seen_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) write_response && $past(write_response) |=> !write_response);

  read_response_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) $rose(read_response) |=> read_response);

  read_response_seen_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || axi_rst_n !== 1'b1) read_response && $past(read_response) |=> !read_response);

endmodule
