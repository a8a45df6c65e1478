module descriptor_queue #(
  parameter int ENGINES = 8,
  parameter int REGION_WORDS = 256,
  parameter int TRANSMIT_WORDS = 128,
  parameter int QUEUE_ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic desc_valid,
  input  logic desc_first,
  input  logic [63:0] desc_data,
  output logic desc_ready,
  output logic [ENGINES-1:0] desc_room,
  output logic pw_valid,
  output logic [10:0] pw_addr,
  output logic [63:0] pw_data,
  input  logic pw_ready,
  input  logic [3:0] pw_written,
  output logic [ENGINES-1:0] header_valid,
  output logic [ENGINES-1:0][63:0] header_data,
  input  logic [ENGINES-1:0] header_take,
  input  logic [ENGINES-1:0] release_valid,
  input  logic [ENGINES-1:0][6:0] release_words,
  output logic [15:0] frame_errors,
  input  logic frame_errors_clear,
  output logic [ENGINES-1:0][7:0] headers_queued,
  output logic [ENGINES-1:0][8:0] tx_free_words
);

  localparam int TX_BITS = $clog2(TRANSMIT_WORDS);
  localparam int ENTRY_BITS = $clog2(QUEUE_ENTRIES);
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int MAX_WORDS = 64;
  localparam int PENDING = 4;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    PAYLOAD,
    DISCARD
  } frame_state_t;

  // port input register
  logic [ENGINES-1:0] room_q;
  logic port_valid_q;
  logic port_first_q;
  logic [63:0] port_data_q;
  logic [ENGINES-1:0] port_engine_q;
  logic port_bad_q;
  logic port_arrive;
  logic port_take;

  // open frame
  frame_state_t frame_state_q;
  logic [ENGINE_BITS-1:0] frame_engine_q;
  logic [6:0] frame_words_q;
  logic [6:0] frame_remaining_q;
  logic [TX_BITS-1:0] frame_pointer_q;
  logic [63:0] frame_header_q;

  // transmit ring and header region per engine
  logic [ENGINES-1:0][TX_BITS-1:0] write_pointer_q;
  logic [ENGINES-1:0][TX_BITS:0] free_words_q;
  logic [ENGINES-1:0][ENTRY_BITS:0] reserved_q;
  logic [ENGINES-1:0][ENTRY_BITS:0] stored_q;
  logic [ENGINES-1:0][ENTRY_BITS-1:0] tail_q;
  logic [ENGINES-1:0][ENTRY_BITS-1:0] head_q;
  logic [ENGINES-1:0][7:0] queued_q;
  logic [ENGINES-1:0] fetch_pending_q;

  // complete headers waiting for their payload to reach the banks
  logic [2:0] pending_count_q;
  logic [1:0] pending_head_q;
  logic [1:0] pending_tail_q;
  logic [PENDING-1:0][ENGINE_BITS-1:0] pending_engine_q;
  logic [PENDING-1:0][63:0] pending_header_q;
  logic [PENDING-1:0][3:0][1:0] pending_remaining_q;
  logic [3:0][1:0] outstanding_q;
  logic pending_pop;

  // decoded word in the input register
  logic [ENGINE_BITS-1:0] header_engine;
  logic [6:0] header_words;
  logic header_bad;
  logic [ENGINES-1:0] words_fit;
  logic [ENGINES-1:0] entry_free;
  logic header_fits;
  logic pending_room;
  logic frame_complete;
  logic [ENGINE_BITS-1:0] complete_engine;
  logic [63:0] complete_header;
  logic stray_payload;
  logic bad_header;
  logic [1:0] error_count;
  logic accept_header;
  logic cut_frame;
  logic payload_last;
  logic payload_write;
  logic [3:0] outstanding_push;
  logic [3:0][1:0] outstanding_next;

  // header store
  logic store_write;
  logic [8:0] store_write_address;
  logic [63:0] store_write_data;
  logic store_read;
  logic [8:0] store_read_address;
  logic [1:0] store_read_ready;
  logic [1:0] store_read_valid;
  logic [63:0] store_read_data;
  logic [ENGINES-1:0] fetch_eligible;
  logic [ENGINES-1:0] fetch_select;
  logic [ENGINE_BITS-1:0] fetch_choice;
  logic fetch_valid_q;
  logic [ENGINE_BITS-1:0] fetch_engine_q;
  logic [ENGINE_BITS-1:0] last_fetch_q;
  logic [3:0][ENGINE_BITS-1:0] fetch_tag_q;

  // input decode
  assign header_engine = ENGINE_BITS'(port_data_q[63:60]);
  assign header_words = port_data_q[58:52];
  assign header_bad = port_bad_q;
  assign pending_room = pending_count_q != 3'(PENDING);

  // space checks of every engine in parallel, then the header's engine picks its own
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      words_fit[e] = free_words_q[e] >= (TX_BITS + 1)'(header_words);
      entry_free[e] = reserved_q[e] < (ENTRY_BITS + 1)'(QUEUE_ENTRIES);
    end
    header_fits = (port_engine_q & words_fit & entry_free) != '0;
    if (header_words == 7'd0 && !pending_room) begin
      header_fits = 1'b0;
    end
  end

  // framing: one word of the input register per cycle
  always_comb begin
    port_take = 1'b0;
    stray_payload = 1'b0;
    bad_header = 1'b0;
    accept_header = 1'b0;
    cut_frame = 1'b0;
    payload_write = 1'b0;
    payload_last = frame_remaining_q == 7'd1;
    pw_valid = 1'b0;
    if (port_valid_q) begin
      if (port_first_q) begin
        // A header that arrives while payload words are expected drops the open frame; its
        // header entry and words return at this edge. The new header is taken at the same edge
        // when it fits without them, and otherwise in the next cycle.
        cut_frame = frame_state_q == PAYLOAD;
        if (header_bad) begin
          bad_header = 1'b1;
          port_take = 1'b1;
        end else if (header_fits) begin
          accept_header = 1'b1;
          port_take = 1'b1;
        end
      end else begin
        case (frame_state_q)
          EXPECT_HEADER: begin
            stray_payload = 1'b1;
            port_take = 1'b1;
          end
          PAYLOAD: begin
            pw_valid = !payload_last || pending_room;
            payload_write = pw_valid && pw_ready;
            port_take = payload_write;
          end
          default: begin
            port_take = 1'b1;
          end
        endcase
      end
    end
  end

  assign pw_addr = 11'(frame_engine_q) * 11'(REGION_WORDS) + 11'(frame_pointer_q);
  assign pw_data = port_data_q;

  always_comb begin
    frame_complete = 1'b0;
    complete_engine = header_engine;
    complete_header = port_data_q;
    if (accept_header && header_words == 7'd0) begin
      frame_complete = 1'b1;
    end
    if (payload_write && payload_last) begin
      frame_complete = 1'b1;
      complete_engine = frame_engine_q;
      complete_header = frame_header_q;
    end
  end

  // port input register and ready
  // desc_ready is decided from registers alone: the input register is empty, or its word is
  // taken in this cycle. A word that cannot be taken therefore holds the port at once, and no
  // word is transferred behind it. The outputs are masked with the reset, which asserts one edge
  // before these registers clear.
  assign desc_ready = (!port_valid_q || port_take) && rst_n;
  assign desc_room = room_q & {ENGINES{rst_n}};

  assign port_arrive = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (!port_valid_q || port_take) begin
      port_valid_q <= port_arrive;
    end
  end

  // the header's engine and validity are decoded on the way into the input register
  always_ff @(posedge clk) begin
    if (port_arrive) begin
      port_first_q <= desc_first;
      port_data_q <= desc_data;
      port_bad_q <= desc_data[59:52] > 8'(MAX_WORDS) || desc_data[63:60] >= 4'(ENGINES);
      for (int e = 0; e < ENGINES; e++) begin
        port_engine_q[e] <= desc_data[63:60] == 4'(e);
      end
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state_q <= EXPECT_HEADER;
      frame_engine_q <= '0;
      frame_words_q <= '0;
      frame_remaining_q <= '0;
      frame_pointer_q <= '0;
    end else begin
      if (port_take && port_first_q) begin
        if (header_bad) begin
          frame_state_q <= DISCARD;
        end else if (header_words == 7'd0) begin
          frame_state_q <= EXPECT_HEADER;
        end else begin
          frame_state_q <= PAYLOAD;
          frame_engine_q <= header_engine;
          frame_words_q <= header_words;
          frame_remaining_q <= header_words;
          for (int e = 0; e < ENGINES; e++) begin
            if (port_engine_q[e]) begin
              frame_pointer_q <= write_pointer_q[e];
            end
          end
        end
      end else if (cut_frame) begin
        frame_state_q <= EXPECT_HEADER;
      end else if (payload_write) begin
        frame_remaining_q <= frame_remaining_q - 7'd1;
        frame_pointer_q <= frame_pointer_q + TX_BITS'(1);
        if (payload_last) begin
          frame_state_q <= EXPECT_HEADER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_header) begin
      frame_header_q <= port_data_q;
    end
  end

  // transmit ring pointers and free words; a ring pointer moves only when its frame is complete,
  // so a dropped frame leaves it at the frame's start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        free_words_q[e] <= (TX_BITS + 1)'(TRANSMIT_WORDS);
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic [TX_BITS:0] base;
        logic [TX_BITS:0] reduced;
        base = free_words_q[e];
        if (release_valid[e]) begin
          base = base + (TX_BITS + 1)'(release_words[e]);
        end
        if (cut_frame && frame_engine_q == ENGINE_BITS'(e)) begin
          base = base + (TX_BITS + 1)'(frame_words_q);
        end
        reduced = base - (TX_BITS + 1)'(header_words);
        if (accept_header && port_engine_q[e]) begin
          free_words_q[e] <= reduced;
        end else begin
          free_words_q[e] <= base;
        end
        if (payload_write && payload_last && frame_engine_q == ENGINE_BITS'(e)) begin
          write_pointer_q[e] <= frame_pointer_q + TX_BITS'(1);
        end
      end
    end
  end

  // outstanding port writes per bank, drained as the banks take them
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      outstanding_push[b] = payload_write && pw_addr[1:0] == 2'(b);
      outstanding_next[b] = outstanding_q[b] + 2'(outstanding_push[b]) - 2'(pw_written[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
    end
  end

  // pending headers, written to the store in order once their banks have drained
  assign pending_pop = pending_count_q != 3'd0 && pending_remaining_q[pending_head_q] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count_q <= '0;
      pending_head_q <= '0;
      pending_tail_q <= '0;
      pending_remaining_q <= '0;
    end else begin
      for (int i = 0; i < PENDING; i++) begin
        for (int b = 0; b < 4; b++) begin
          if (pw_written[b] && pending_remaining_q[i][b] != 2'd0) begin
            pending_remaining_q[i][b] <= pending_remaining_q[i][b] - 2'd1;
          end
        end
      end
      if (pending_pop) begin
        pending_head_q <= pending_head_q + 2'd1;
      end
      if (frame_complete) begin
        pending_tail_q <= pending_tail_q + 2'd1;
        if (accept_header) begin
          pending_remaining_q[pending_tail_q] <= '0;
        end else begin
          pending_remaining_q[pending_tail_q] <= outstanding_next;
        end
      end
      pending_count_q <= pending_count_q + 3'(frame_complete) - 3'(pending_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      pending_engine_q[pending_tail_q] <= complete_engine;
      pending_header_q[pending_tail_q] <= complete_header;
    end
  end

  // header store write
  assign store_write = pending_pop;
  assign store_write_data = pending_header_q[pending_head_q];

  always_comb begin
    store_write_address = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (pending_engine_q[pending_head_q] == ENGINE_BITS'(e)) begin
        store_write_address = 9'(e * QUEUE_ENTRIES) + 9'(tail_q[e]);
      end
    end
  end

  // dispatch: round-robin over engines whose head register is empty or being taken. The choice is
  // registered and drives the store's read port in the next cycle.
  always_comb begin
    logic found;
    for (int e = 0; e < ENGINES; e++) begin
      fetch_eligible[e] = stored_q[e] != '0 && !fetch_pending_q[e] && (!header_valid[e] || header_take[e]);
    end
    fetch_select = '0;
    fetch_choice = '0;
    found = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && fetch_eligible[e] && ENGINE_BITS'(e) > last_fetch_q) begin
        fetch_select[e] = 1'b1;
        fetch_choice = ENGINE_BITS'(e);
        found = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && fetch_eligible[e]) begin
        fetch_select[e] = 1'b1;
        fetch_choice = ENGINE_BITS'(e);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_engine_q <= '0;
      last_fetch_q <= '0;
    end else if (!fetch_valid_q) begin
      fetch_valid_q <= fetch_select != '0;
      fetch_engine_q <= fetch_choice;
      if (fetch_select != '0) begin
        last_fetch_q <= fetch_choice;
      end
    end else if (store_read) begin
      fetch_valid_q <= 1'b0;
    end
  end

  assign store_read = fetch_valid_q && store_read_ready == 2'b11;

  always_comb begin
    store_read_address = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (fetch_engine_q == ENGINE_BITS'(e)) begin
        store_read_address = 9'(e * QUEUE_ENTRIES) + 9'(head_q[e]);
      end
    end
  end

  // region pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      stored_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      queued_q <= '0;
      fetch_pending_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic reserve;
        logic unreserve;
        logic write_here;
        logic fetch_here;
        logic deliver_here;
        reserve = accept_header && port_engine_q[e];
        unreserve = cut_frame && frame_engine_q == ENGINE_BITS'(e);
        write_here = store_write && pending_engine_q[pending_head_q] == ENGINE_BITS'(e);
        fetch_here = store_read && fetch_engine_q == ENGINE_BITS'(e);
        deliver_here = store_read_valid[0] && fetch_tag_q[3] == ENGINE_BITS'(e);
        reserved_q[e] <= reserved_q[e] + (ENTRY_BITS + 1)'(reserve) - (ENTRY_BITS + 1)'(unreserve) - (ENTRY_BITS + 1)'(fetch_here);
        stored_q[e] <= stored_q[e] + (ENTRY_BITS + 1)'(write_here) - (ENTRY_BITS + 1)'(fetch_here);
        queued_q[e] <= queued_q[e] + 8'(write_here) - 8'(header_take[e]);
        if (write_here) begin
          tail_q[e] <= tail_q[e] + ENTRY_BITS'(1);
        end
        if (fetch_here) begin
          head_q[e] <= head_q[e] + ENTRY_BITS'(1);
          fetch_pending_q[e] <= 1'b1;
        end else if (deliver_here) begin
          fetch_pending_q[e] <= 1'b0;
        end
      end
    end
  end

  // fetch tags, aligned with the store's read data
  // the line starts from the pick, one cycle ahead of the read, since a pick is always read in the
  // next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_tag_q <= '0;
    end else begin
      fetch_tag_q <= {fetch_tag_q[2:0], fetch_choice};
    end
  end

  // head registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (store_read_valid[0] && fetch_tag_q[3] == ENGINE_BITS'(e)) begin
          header_valid[e] <= 1'b1;
        end else if (header_take[e]) begin
          header_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (store_read_valid[0] && fetch_tag_q[3] == ENGINE_BITS'(e)) begin
        header_data[e] <= store_read_data;
      end
    end
  end

  sram_2p_512x32 u_store_low (
    .clk(clk),
    .rst_n(rst_n),
    .write_request(store_write),
    .write_address(store_write_address),
    .write_data(store_write_data[31:0]),
    .read_request(store_read),
    .read_address(store_read_address),
    .read_ready(store_read_ready[0]),
    .read_valid(store_read_valid[0]),
    .read_data(store_read_data[31:0])
  );

  sram_2p_512x32 u_store_high (
    .clk(clk),
    .rst_n(rst_n),
    .write_request(store_write),
    .write_address(store_write_address),
    .write_data(store_write_data[63:32]),
    .read_request(store_read),
    .read_address(store_read_address),
    .read_ready(store_read_ready[1]),
    .read_valid(store_read_valid[1]),
    .read_data(store_read_data[63:32])
  );

  // room for one more frame of the largest size, withheld while a header for the engine
  // is on its way through the input registers and not yet reserved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic arriving;
        logic waiting;
        arriving = port_arrive && desc_first && desc_data[63:60] == 4'(e);
        waiting = port_valid_q && port_first_q && port_engine_q[e];
        room_q[e] <= reserved_q[e] < (ENTRY_BITS + 1)'(QUEUE_ENTRIES)
                        && free_words_q[e] >= (TX_BITS + 1)'(MAX_WORDS)
                        && !arriving
                        && !waiting;
      end
    end
  end

  // framing errors, saturating; a cut frame and a bad header that cuts it count as two
  assign error_count = 2'(stray_payload) + 2'(bad_header) + 2'(cut_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (frame_errors_clear) begin
      frame_errors <= 16'(error_count);
    end else if (frame_errors > 16'hffff - 16'(error_count)) begin
      frame_errors <= 16'hffff;
    end else begin
      frame_errors <= frame_errors + 16'(error_count);
    end
  end

  // status
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      headers_queued[e] = queued_q[e];
      tx_free_words[e] = 9'(free_words_q[e]);
    end
  end

  halves_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_read_valid[0] == store_read_valid[1]);

  header_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_read |-> !($past(store_write) && $past(store_write_address) == store_read_address));

endmodule
