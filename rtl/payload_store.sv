module payload_store #(
  parameter int ENGINES = 8,
  parameter int REGION_WORDS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [ENGINES-1:0] read_req,
  input  logic [ENGINES-1:0][$clog2(REGION_WORDS)-1:0] read_addr,
  output logic [ENGINES-1:0] read_grant,
  output logic [ENGINES-1:0] read_valid,
  output logic [ENGINES-1:0][63:0] read_data,
  input  logic [ENGINES-1:0] capture_valid,
  input  logic [ENGINES-1:0][$clog2(REGION_WORDS)-1:0] capture_addr,
  input  logic [ENGINES-1:0][63:0] capture_data,
  output logic [ENGINES-1:0] capture_grant,
  input  logic pw_valid,
  input  logic [10:0] pw_addr,
  input  logic [63:0] pw_data,
  output logic pw_ready,
  output logic [3:0] pw_written,
  input  logic axi_read_req,
  input  logic [10:0] axi_read_addr,
  output logic axi_read_ack,
  output logic [63:0] axi_read_data,
  input  logic scan_en
);

  localparam int REGION_BITS = $clog2(REGION_WORDS);
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int ROWS_PER_ENGINE = REGION_WORDS / 4;

  // one held read per engine, or one per engine and bank where reads must overlap
  localparam int SLOTS = bse_pkg::payload_depth(ENGINES) > 2 ? 4 : 1;

  // physical row of an engine word: (e*R + w) / 4
  function automatic logic [8:0] engine_row(input int e, input logic [REGION_BITS-1:2] word_row);
    return 9'(e * ROWS_PER_ENGINE) + 9'(word_row);
  endfunction

  // port write buffers, two entries per bank
  logic [3:0][1:0][8:0] buffer_row;
  logic [3:0][1:0][63:0] buffer_data;
  logic [3:0] buffer_head;
  logic [3:0] buffer_tail;
  logic [3:0][1:0] buffer_count;
  logic [3:0] buffer_push;
  logic [3:0] buffer_pop;

  // Engine requests are taken into registers beside the banks before they are arbitrated, so
  // that no path runs from an engine through the arbiters and back to an engine.
  logic [ENGINES-1:0][SLOTS-1:0] read_held_q;
  logic [ENGINES-1:0][SLOTS-1:0][REGION_BITS-1:0] read_held_addr_q;
  logic [ENGINES-1:0] capture_held_q;
  logic [ENGINES-1:0][REGION_BITS-1:0] capture_held_addr_q;
  logic [ENGINES-1:0][63:0] capture_held_data_q;

  // capture ages: older_q[i][j] is set while engine i's held capture word is older than engine j's
  logic [ENGINES-1:0][ENGINES-1:0] older_q;

  // read round-robin, last engine served per bank
  logic [3:0][ENGINE_BITS-1:0] last_reader_q;

  // clocks of the write buffers and of the capture and AXI holding registers
  logic buffer_enable;
  logic buffer_clk;
  logic hold_enable;
  logic hold_clk;

  // AXI read in flight
  logic axi_issued_q;
  logic axi_active;

  // bank requests
  logic [3:0] bank_ready;
  logic [3:0] bank_request;
  logic [3:0] bank_write;
  logic [3:0][8:0] bank_row;
  logic [3:0][63:0] bank_write_data;
  logic [3:0] bank_read_valid;
  logic [3:0][63:0] bank_read_data;

  // read tags, aligned with the wrapper's read data
  logic [3:0] tag_axi;
  logic [3:0][ENGINE_BITS-1:0] tag_engine;
  logic [3:0][3:0] tag_axi_q;
  logic [3:0][3:0][ENGINE_BITS-1:0] tag_engine_q;

  logic [3:0][ENGINES-1:0] capture_select;
  logic [3:0][ENGINES-1:0] read_select;
  logic [3:0] port_select;
  logic [3:0] axi_select;
  logic [ENGINES-1:0] capture_issued;
  logic [ENGINES-1:0][SLOTS-1:0] read_issued;

  // read return
  logic [3:0] return_axi;
  logic [3:0][ENGINES-1:0] return_engine;
  logic [ENGINES-1:0] return_valid;
  logic [ENGINES-1:0][63:0] return_data;
  logic [63:0] return_axi_data;

  // Where the reads of an engine overlap, the reads of every engine can fill a bank for up to
  // 2*ENGINES cycles. A port word that has waited PORT_PATIENCE cycles for its bank's full write
  // buffer therefore has the buffer's oldest word written ahead of the engine reads, so that the
  // port is held for a few cycles only, and the reads lose a bank cycle at most once in that time.
  localparam int PORT_PATIENCE = 3;

  logic [3:0] port_overdue;

  if (SLOTS > 1) begin : gen_port_age
    logic [1:0] port_wait_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !pw_valid || pw_ready) begin
        port_wait_q <= '0;
      end else if (port_wait_q != 2'(PORT_PATIENCE)) begin
        port_wait_q <= port_wait_q + 2'd1;
      end
    end

    // The wait count still stands at its limit in the cycle after an overdue write, when the
    // port can already push, so a write ahead of the reads also needs the port to be held.
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        port_overdue[b] = port_wait_q == 2'(PORT_PATIENCE) && !pw_ready && pw_addr[1:0] == 2'(b);
      end
    end
  end else begin : gen_port_last
    assign port_overdue = '0;
  end

  assign capture_grant = capture_valid & ~capture_held_q;
  assign axi_active = axi_read_req && !axi_issued_q;

  // per bank priority: capture write, engine read, port write, AXI read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ENGINES-1:0] capture_hit;
      logic [ENGINES-1:0] read_hit;
      logic found;
      logic write_first;

      for (int e = 0; e < ENGINES; e++) begin
        capture_hit[e] = capture_held_q[e] && capture_held_addr_q[e][1:0] == 2'(b);
        read_hit[e] = SLOTS == 1 ? read_held_q[e][0] && read_held_addr_q[e][0][1:0] == 2'(b) : read_held_q[e][b % SLOTS];
      end

      // oldest capture word first
      capture_select[b] = '0;
      for (int j = 0; j < ENGINES; j++) begin
        logic blocked;
        blocked = 1'b0;
        for (int i = 0; i < ENGINES; i++) begin
          if (i != j && capture_hit[i] && older_q[i][j]) begin
            blocked = 1'b1;
          end
        end
        capture_select[b][j] = bank_ready[b] && capture_hit[j] && !blocked;
      end

      write_first = port_overdue[b];

      // round-robin: engines after the last one served, then from engine 0
      read_select[b] = '0;
      found = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (!found && read_hit[e] && ENGINE_BITS'(e) > last_reader_q[b]) begin
          read_select[b][e] = bank_ready[b] && capture_hit == '0 && !write_first;
          found = 1'b1;
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (!found && read_hit[e]) begin
          read_select[b][e] = bank_ready[b] && capture_hit == '0 && !write_first;
          found = 1'b1;
        end
      end

      port_select[b] = bank_ready[b] && capture_hit == '0 && (read_hit == '0 || write_first) && buffer_count[b] != 2'd0;
      axi_select[b] = bank_ready[b] && capture_hit == '0 && read_hit == '0 && buffer_count[b] == 2'd0
                      && axi_active && axi_read_addr[1:0] == 2'(b);
    end
  end

  // bank commands
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_request[b] = capture_select[b] != '0 || read_select[b] != '0 || port_select[b] || axi_select[b];
      bank_write[b] = capture_select[b] != '0 || port_select[b];
      bank_row[b] = '0;
      bank_write_data[b] = '0;
      tag_axi[b] = axi_select[b];
      tag_engine[b] = '0;
      if (port_select[b]) begin
        bank_row[b] = buffer_row[b][buffer_head[b]];
        bank_write_data[b] = buffer_data[b][buffer_head[b]];
      end
      if (axi_select[b]) begin
        bank_row[b] = axi_read_addr[10:2];
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (capture_select[b][e]) begin
          bank_row[b] = engine_row(e, capture_held_addr_q[e][REGION_BITS-1:2]);
          bank_write_data[b] = capture_held_data_q[e];
        end
        if (read_select[b][e]) begin
          bank_row[b] = engine_row(e, read_held_addr_q[e][b % SLOTS][REGION_BITS-1:2]);
          tag_engine[b] = ENGINE_BITS'(e);
        end
      end
    end
  end

  always_comb begin
    capture_issued = '0;
    read_issued = '0;
    for (int b = 0; b < 4; b++) begin
      capture_issued = capture_issued | capture_select[b];
      for (int e = 0; e < ENGINES; e++) begin
        read_issued[e][b % SLOTS] = read_issued[e][b % SLOTS] | read_select[b][e];
      end
    end
  end

  // held requests; a word taken in the same cycle as another is younger than those already held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_q <= '0;
      capture_held_q <= '0;
      older_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          read_held_q[e][s] <= (read_held_q[e][s] && !read_issued[e][s])
                               || (read_grant[e] && (SLOTS == 1 || read_addr[e][1:0] == 2'(s)));
        end
      end
      capture_held_q <= (capture_held_q & ~capture_issued) | capture_grant;
      for (int i = 0; i < ENGINES; i++) begin
        for (int j = 0; j < ENGINES; j++) begin
          if (capture_grant[i] && capture_grant[j]) begin
            older_q[i][j] <= i < j;
          end else if (capture_grant[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (capture_grant[i]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (read_grant[e]) begin
        read_held_addr_q[e][SLOTS == 1 ? 0 : read_addr[e][1:0]] <= read_addr[e];
      end
    end
  end

  // holding clock gate
  // A capture word is granted only while its engine offers it, and the AXI read data returns
  // only while the register file holds its request.
  assign hold_enable = capture_valid != '0 || axi_read_req;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (capture_grant[e]) begin
        capture_held_addr_q[e] <= capture_addr[e];
        capture_held_data_q[e] <= capture_data[e];
      end
    end
    if (return_axi != '0) begin
      axi_read_data <= return_axi_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reader_q <= '0;
      axi_issued_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (read_select[b][e]) begin
            last_reader_q[b] <= ENGINE_BITS'(e);
          end
        end
      end
      axi_issued_q <= axi_read_req && (axi_issued_q || axi_select != '0);
    end
  end

  // port write buffers
  assign pw_ready = buffer_count[pw_addr[1:0]] != 2'd2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_push[b] = pw_valid && pw_ready && pw_addr[1:0] == 2'(b);
      buffer_pop[b] = port_select[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      pw_written <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (buffer_push[b]) begin
          buffer_tail[b] <= !buffer_tail[b];
        end
        if (buffer_pop[b]) begin
          buffer_head[b] <= !buffer_head[b];
        end
        buffer_count[b] <= buffer_count[b] + 2'(buffer_push[b]) - 2'(buffer_pop[b]);
      end
      pw_written <= buffer_pop;
    end
  end

  // write buffer clock gate
  assign buffer_enable = buffer_push != '0;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (buffer_push[b]) begin
        buffer_row[b][buffer_tail[b]] <= pw_addr[10:2];
        buffer_data[b][buffer_tail[b]] <= pw_data;
      end
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    sram_1p_512x64 u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_request[b]),
      .write(bank_write[b]),
      .address(bank_row[b]),
      .write_data(bank_write_data[b]),
      .ready(bank_ready[b]),
      .read_valid(bank_read_valid[b]),
      .read_data(bank_read_data[b])
    );
  end

  // tag pipeline over the four cycles of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_axi_q <= '0;
      tag_engine_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        tag_axi_q[b] <= {tag_axi_q[b][2:0], tag_axi[b]};
        tag_engine_q[b] <= {tag_engine_q[b][2:0], tag_engine[b]};
      end
    end
  end

  // read return, registered per engine or per engine and bank, and for the AXI side
  always_comb begin
    return_valid = '0;
    return_data = '0;
    return_axi_data = '0;
    for (int b = 0; b < 4; b++) begin
      return_axi[b] = bank_read_valid[b] && tag_axi_q[b][3];
      for (int e = 0; e < ENGINES; e++) begin
        return_engine[b][e] = bank_read_valid[b] && !tag_axi_q[b][3] && tag_engine_q[b][3] == ENGINE_BITS'(e);
        if (return_engine[b][e]) begin
          return_valid[e] = 1'b1;
          return_data[e] = bank_read_data[b];
        end
      end
      if (return_axi[b]) begin
        return_axi_data = bank_read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_read_ack <= 1'b0;
    end else begin
      axi_read_ack <= return_axi != '0;
    end
  end

  if (SLOTS == 1) begin : gen_single_read
    assign read_grant = read_req & ~read_held_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= '0;
      end else begin
        read_valid <= return_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (return_valid[e]) begin
          read_data[e] <= return_data[e];
        end
      end
    end
  end else begin : gen_bank_reads
    // An engine has up to one read at each bank, from its grant until its word leaves for the
    // engine. The words come back in bank order, so each is kept per engine and bank and handed
    // on in the order of the grants, one a cycle.
    logic [ENGINES-1:0][3:0] slot_busy_q;
    logic [ENGINES-1:0][3:0] arrived_q;
    logic [ENGINES-1:0][3:0][63:0] arrived_data_q;
    logic [ENGINES-1:0][3:0][1:0] order_q;
    logic [ENGINES-1:0][1:0] order_head_q;
    logic [ENGINES-1:0][1:0] order_tail_q;
    logic [ENGINES-1:0][1:0] head_bank;
    logic [ENGINES-1:0] deliver;

    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        read_grant[e] = read_req[e] && !slot_busy_q[e][read_addr[e][1:0]];
        head_bank[e] = order_q[e][order_head_q[e]];
        deliver[e] = arrived_q[e][head_bank[e]];
        read_valid[e] = deliver[e];
        read_data[e] = arrived_data_q[e][head_bank[e]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy_q <= '0;
        arrived_q <= '0;
        order_q <= '0;
        order_head_q <= '0;
        order_tail_q <= '0;
      end else begin
        for (int e = 0; e < ENGINES; e++) begin
          for (int b = 0; b < 4; b++) begin
            if (read_grant[e] && read_addr[e][1:0] == 2'(b)) begin
              slot_busy_q[e][b] <= 1'b1;
            end else if (deliver[e] && head_bank[e] == 2'(b)) begin
              slot_busy_q[e][b] <= 1'b0;
            end
            if (return_engine[b][e]) begin
              arrived_q[e][b] <= 1'b1;
            end else if (deliver[e] && head_bank[e] == 2'(b)) begin
              arrived_q[e][b] <= 1'b0;
            end
          end
          if (read_grant[e]) begin
            order_q[e][order_tail_q[e]] <= read_addr[e][1:0];
            order_tail_q[e] <= order_tail_q[e] + 2'd1;
          end
          if (deliver[e]) begin
            order_head_q[e] <= order_head_q[e] + 2'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 4; b++) begin
          if (return_engine[b][e]) begin
            arrived_data_q[e][b] <= bank_read_data[b];
          end
        end
      end
    end

    // a word returns only to a read of its engine at its bank that has not yet returned
    for (genvar e = 0; e < ENGINES; e++) begin : gen_return_check
      for (genvar b = 0; b < 4; b++) begin : gen_bank
        return_to_own_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                              return_engine[b][e] |-> slot_busy_q[e][b] && !arrived_q[e][b]);
      end
    end
  end

  hold_covers_loads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !hold_enable |-> capture_grant == '0 && return_axi == '0);

endmodule
