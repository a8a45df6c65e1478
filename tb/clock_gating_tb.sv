`timescale 1ns / 1ps

module clock_gating_tb #(
  parameter int ENGINES = 4
);

  localparam real PERIOD_NS = 7.8125;
  localparam int AXI_CYCLE_LIMIT = 64;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 100;
  localparam int IDLE_CYCLES = 100;
  localparam int SETTLE_CYCLES = 40;
  localparam int MARKER_CYCLES = 60;

  // Edges are numbered as clk_core edges from 1. The enables are unknown until the internal reset asserts
  // at edge 2, so the counts start there, and an unknown gated clock fails from the release on.
  localparam int POWER_ON_EDGE = 2;
  localparam int RELEASE_EDGE = RESET_CYCLES + 2;
  localparam int EDGES = WATCHDOG_CYCLES + 4;

  // gate slots
  localparam int CONFIG_GATE = 0;
  localparam int BUFFER_GATE = 1;
  localparam int HOLD_GATE = 2;
  localparam int ENGINE_GATE = 0;
  localparam int TABLE_GATE = 1;
  localparam int WINDOW_GATE = 2;
  localparam int CAPTURE_GATE = 3;
  localparam int GATES = 3 + 4 * ENGINES;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] ENGINE_RUN = 16'h0004;
  localparam logic [15:0] FRAME_ERRORS = 16'h0008;
  localparam logic [15:0] ENGINE_ACTIVE = 16'h000C;
  localparam logic [15:0] LANE_MAP = 16'h0400;
  localparam logic [15:0] REPLY_MAP = 16'h0600;
  localparam logic [15:0] UNMAPPED = 16'h0010;
  localparam logic [15:0] PAYLOAD = 16'h8000;
  localparam logic [5:0] START = 6'h00;
  localparam logic [5:0] LINE = 6'h04;
  localparam logic [5:0] CRC_POLY = 6'h08;
  localparam logic [5:0] CRC_WIDTH = 6'h14;
  localparam logic [5:0] RX_PATTERN = 6'h18;
  localparam logic [5:0] RX_MASK = 6'h1C;
  localparam logic [5:0] VERNIER = 6'h28;
  localparam logic [5:0] STATUS = 6'h2C;
  localparam logic [5:0] EVENT = 6'h30;
  localparam logic [5:0] QUEUE = 6'h34;
  localparam logic [5:0] CAPTURE_PTR = 6'h38;

  // microwords
  localparam logic [47:0] WAIT_NEVER = {4'd1, 4'd15, 8'd0, 32'd0};
  localparam logic [47:0] FRAME = {4'd6, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] PAYLOAD_WORDS = {4'd3, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] HALT = {4'd14, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] MARKER = {4'd2, 4'd0, 8'd8, 32'hFFFF_FFFF};
  localparam logic [47:0] ARM_MATCH = {4'd8, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] CAPTURE_ON = {4'd13, 4'd0, 8'd0, 32'd1};
  localparam logic [47:0] CAPTURE_OFF = {4'd13, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] WAIT_ERROR = {4'd1, 4'd3, 8'd0, 32'd0};

  // reply of the monitor scenario
  localparam int REPLY_LANE = 5;
  localparam logic [7:0] MATCH_PATTERN = 8'hA5;
  localparam logic [63:0] BODY = 64'hC3A5_0F96_1E2D_7B48;
  localparam logic [11:0] BODY_TAIL = 12'hB6D;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic scan_en;
  logic desc_valid;
  logic desc_first;
  logic [63:0] desc_data;
  wire desc_ready;
  wire [ENGINES-1:0] desc_room;
  wire [63:0] lane_data;
  logic [63:0] reply_high;
  logic [63:0] reply_low;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  bse #(
    .ENGINES(ENGINES)
  ) dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .lane_data(lane_data),
    .lane_enable(),
    .lane_vernier(),
    .reply_high(reply_high),
    .reply_low(reply_low),
    .desc_valid(desc_valid),
    .desc_first(desc_first),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .desc_room(desc_room),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // clk_axi rises with every second clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  longint cycle;
  longint edges [ENGINES];
  int counts;
  int wrong_counts;
  int other_failures;
  bit [ENGINES-1:0] wrong_engines;
  string payload_stop_edges;

  always @(posedge clk_core)
    cycle++;

  // edges of each engine's gated clock, read inside the design
  for (genvar e = 0; e < ENGINES; e++) begin : gen_count
    always @(posedge dut.gen_engine[e].u_engine.gated_clk)
      edges[e]++;
  end

  // every clock gate and microcode SRAM of the design, found by its instance path
  bind clock_gate clock_gating_probe u_gate_probe (.gated_clk(gated_clk));
  bind RM_IHPSG13_1P_256x48_c2_bm_bist clock_gating_sram_probe u_access_probe (
    .clk(A_CLK),
    .memory_enable(A_MEN),
    .read_enable(A_REN),
    .write_enable(A_WEN)
  );

  longint next_edge = 1;
  bit gate_found [GATES];
  bit seen_at [GATES][EDGES];
  bit want_at [GATES][EDGES];
  int stamp_at [2][EDGES];
  int unknown_edges [GATES];
  int gate_windows [GATES];
  int gate_wrong [GATES];
  int gate_counts;
  int gate_wrong_counts;
  string unlisted [$];

  bit pin_low_at [EDGES];
  logic run_at [ENGINES][EDGES];
  logic [4:0] width_at [ENGINES][EDGES];
  bit offer_at [ENGINES][EDGES];
  bit read_at [EDGES];

  // rule state of the gates inside each engine
  logic [31:0] poly_model [ENGINES];
  logic [4:0] width_model [ENGINES];
  logic [31:0] table_first [ENGINES];
  bit armed [ENGINES];
  longint capture_from [ENGINES];
  longint capture_to [ENGINES];

  // microcode SRAM accesses
  bit sram_found [ENGINES];
  bit port_busy [ENGINES];
  int high_writes [ENGINES];
  int sram_reads [ENGINES];
  int sram_writes [ENGINES];
  int sram_both [ENGINES];
  int sram_idle [ENGINES];
  int sram_unknown [ENGINES];

  function automatic string gate_path(int slot);
    string engine_path;
    case (slot)
      CONFIG_GATE: return "u_host.u_registers.u_config_gate";
      BUFFER_GATE: return "u_payload.u_buffer_gate";
      HOLD_GATE: return "u_payload.u_hold_gate";
      default: begin
        engine_path = $sformatf("gen_engine[%0d].u_engine.", (slot - 3) / 4);
        case ((slot - 3) % 4)
          ENGINE_GATE: return {engine_path, "u_clock_gate"};
          TABLE_GATE: return {engine_path, "u_table_gate"};
          WINDOW_GATE: return {engine_path, "u_response_monitor.u_window_gate"};
          default: return {engine_path, "u_response_monitor.u_capture_gate"};
        endcase
      end
    endcase
  endfunction

  function automatic string gate_name(int slot);
    int engine;
    engine = (slot - 3) / 4;
    case (slot)
      CONFIG_GATE: return "configuration gate";
      BUFFER_GATE: return "payload buffer gate";
      HOLD_GATE: return "payload hold gate";
      default:
        case ((slot - 3) % 4)
          ENGINE_GATE: return $sformatf("engine gate of engine %0d", engine);
          TABLE_GATE: return $sformatf("CRC table gate of engine %0d", engine);
          WINDOW_GATE: return $sformatf("window gate of engine %0d", engine);
          default: return $sformatf("capture gate of engine %0d", engine);
        endcase
    endcase
  endfunction

  function automatic int slot_of(int engine, int kind);
    return 3 + 4 * engine + kind;
  endfunction

  function automatic bit engine_gate(int slot);
    return slot >= 3 && (slot - 3) % 4 == ENGINE_GATE;
  endfunction

  // path below the design of the instance that holds a probe
  function automatic string instance_of(string probe_path);
    int last;
    int first;
    last = probe_path.len();
    for (int i = probe_path.len() - 1; i >= 0; i--)
      if (probe_path[i] == ".") begin
        last = i;
        break;
      end
    first = 0;
    for (int i = 0; i + 4 <= last; i++)
      if (probe_path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    return probe_path.substr(first, last - 1);
  endfunction

  function automatic int register_gate(string probe_path);
    string found_path;
    found_path = instance_of(probe_path);
    for (int slot = 0; slot < GATES; slot++)
      if (found_path == gate_path(slot)) begin
        gate_found[slot] = 1'b1;
        return slot;
      end
    unlisted.push_back({"clock gate ", found_path});
    return -1;
  endfunction

  function automatic int register_sram(string probe_path);
    string found_path;
    found_path = instance_of(probe_path);
    for (int e = 0; e < ENGINES; e++)
      if (found_path == $sformatf("gen_engine[%0d].u_engine.u_sequencer.u_microcode.u_macro", e)) begin
        sram_found[e] = 1'b1;
        return e;
      end
    unlisted.push_back({"microcode SRAM ", found_path});
    return -1;
  endfunction

  function automatic bit in_reset(longint edge_number);
    return edge_number > 2 && pin_low_at[edge_number - 2];
  endfunction

  function automatic logic [31:0] aligned_poly(logic [31:0] poly, logic [4:0] width);
    return poly << (6'd32 - (width == 5'd0 ? 6'd32 : 6'(width)));
  endfunction

  function automatic void gate_edge(int slot, logic level);
    longint n;
    n = next_edge;
    if (slot < 0)
      return;
    if (level === 1'b1) begin
      seen_at[slot][n] = 1'b1;
      if (engine_gate(slot))
        engine_edge((slot - 3) / 4, n);
    end else if (n > RELEASE_EDGE && unknown_edges[slot]++ == 0)
      $display("cycle %0d: %s passed an unknown clock level", n, gate_name(slot));
  endfunction

  // The rule of each gate inside engine e at engine edge n. Capture on and armed come from the program's
  // timing, set by the scenario, and the rest from what the bench wrote and sampled.
  function automatic void engine_edge(int e, longint n);
    bit reset_edge;
    bit scan;
    logic [31:0] aligned;
    reset_edge = in_reset(n);
    scan = scan_en === 1'b1;

    // CRC table
    aligned = aligned_poly(poly_model[e], width_model[e]);
    if (reset_edge) begin
      table_first[e] = '0;
      want_at[slot_of(e, TABLE_GATE)][n] = 1'b1;
    end else if (aligned !== table_first[e]) begin
      table_first[e] = aligned;
      want_at[slot_of(e, TABLE_GATE)][n] = 1'b1;
    end
    if (scan)
      want_at[slot_of(e, TABLE_GATE)][n] = 1'b1;

    // window: reset, the start, armed up to the first edge with ENGINE_RUN at 0, and a new CRC_WIDTH
    if (reset_edge || scan || armed[e] || (run_at[e][n] === 1'b1 && run_at[e][n - 1] === 1'b0)
        || width_at[e][n] !== width_at[e][n - 1])
      want_at[slot_of(e, WINDOW_GATE)][n] = 1'b1;
    if (reset_edge || run_at[e][n] !== 1'b1)
      armed[e] = 1'b0;

    // capture: on up to its CAPTURE 0 or the first edge with ENGINE_RUN at 0, and a finished word waiting
    if (scan || offer_at[e][n] || (n >= capture_from[e] && n <= capture_to[e]))
      want_at[slot_of(e, CAPTURE_GATE)][n] = 1'b1;
    if (n >= capture_from[e] && n <= capture_to[e] && (reset_edge || run_at[e][n] !== 1'b1))
      capture_to[e] = n;
  endfunction

  function automatic void sram_edge(int e, logic clock, logic memory_enable, logic read_enable, logic write_enable);
    longint n;
    n = next_edge;
    if (e < 0 || clock !== 1'b1 || memory_enable === 1'b0 || n <= POWER_ON_EDGE + 1)
      return;
    if (memory_enable !== 1'b1 || $isunknown({read_enable, write_enable})) begin
      if (sram_unknown[e]++ == 0)
        $display("cycle %0d: microcode SRAM of engine %0d: unknown enable (MEN %b, REN %b, WEN %b)", n, e,
                 memory_enable, read_enable, write_enable);
      return;
    end
    if (read_enable)
      sram_reads[e]++;
    if (write_enable)
      sram_writes[e]++;
    if (read_enable && write_enable && sram_both[e]++ == 0)
      $display("cycle %0d: microcode SRAM of engine %0d: read and write enables together", n, e);
    if (run_at[e][n] !== 1'b1 && !port_busy[e] && sram_idle[e]++ == 0)
      $display("cycle %0d: microcode SRAM of engine %0d: enabled while the engine is stopped and no port access is in progress",
               n, e);
  endfunction

  // what the next edge samples, and the pin as each edge sees it
  always @(negedge clk_core)
    if ($time > 0) begin
      next_edge++;
      for (int e = 0; e < ENGINES; e++) begin
        run_at[e][next_edge] = dut.engine_run[e];
        width_at[e][next_edge] = width_model[e];
        // An engine's offer of a finished capture word is read inside the design, since no time is given
        // for the store to take it. The same state is the word waiting for the store.
        offer_at[e][next_edge] = dut.u_payload.capture_valid[e] === 1'b1;
      end
      // An outstanding payload read is read at the store's request input, since no time is given for the
      // store to answer it. The bench bounds it from the port.
      read_at[next_edge] = dut.u_payload.axi_read_req === 1'b1;
    end

  // the rule of the gates on clk_core, and the reset of the configuration that the CRC table follows
  always @(posedge clk_core) begin
    longint n;
    bit reset_edge;
    bit offered;
    n = next_edge;
    pin_low_at[n] = rst_core_n === 1'b0;
    reset_edge = in_reset(n);
    if (reset_edge)
      for (int e = 0; e < ENGINES; e++) begin
        poly_model[e] = '0;
        width_model[e] = '0;
      end
    offered = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      offered |= offer_at[e][n];
    want_at[CONFIG_GATE][n] = reset_edge || scan_en === 1'b1;
    want_at[BUFFER_GATE][n] = scan_en === 1'b1;
    want_at[HOLD_GATE][n] = scan_en === 1'b1 || offered || read_at[n];
  end

  function automatic longint seen_edges(int slot, longint from, longint to);
    longint count;
    count = 0;
    for (longint n = from + 1; n <= to; n++)
      count += seen_at[slot][n];
    return count;
  endfunction

  function automatic longint wanted_edges(int slot, longint from, longint to);
    longint count;
    count = 0;
    for (longint n = from + 1; n <= to; n++)
      count += want_at[slot][n] + (slot < 2 ? stamp_at[slot][n] : 0);
    return count;
  endfunction

  // the first edge that differs, where the rule places each edge
  function automatic string first_difference(int slot, longint from, longint to);
    if (slot == CONFIG_GATE || slot == BUFFER_GATE || (slot - 3) % 4 == TABLE_GATE)
      return "";
    for (longint n = from + 1; n <= to; n++)
      if (seen_at[slot][n] != want_at[slot][n])
        return $sformatf(", first difference at edge %0d (%0d, expected %0d)", n, seen_at[slot][n], want_at[slot][n]);
    return "";
  endfunction

  // every gate of the table since cycle from against its rule; the engine gates have their own expectation
  function automatic void check_gates(string state, longint from);
    for (int slot = 0; slot < GATES; slot++) begin
      longint seen;
      longint wanted;
      if (engine_gate(slot) || !gate_found[slot])
        continue;
      seen = seen_edges(slot, from, cycle);
      wanted = wanted_edges(slot, from, cycle);
      gate_counts++;
      gate_windows[slot]++;
      if (seen != wanted) begin
        gate_wrong_counts++;
        gate_wrong[slot]++;
        $display("cycle %0d: %s: %s had %0d of %0d edges, expected %0d%s", cycle, state, gate_name(slot), seen,
                 cycle - from, wanted, first_difference(slot, from, cycle));
      end
    end
  endfunction

  // the count that a scenario is built to give, against the bench's rule
  function automatic void rule_gives(string state, int slot, longint from, longint count);
    longint wanted;
    wanted = wanted_edges(slot, from, cycle);
    if (wanted != count)
      fail($sformatf("%s: the bench's rule gives %0d edges of the %s, the scenario is built for %0d", state, wanted,
                     gate_name(slot), count));
  endfunction

  // edges of an engine gate that have passed, marked for a gate behind it
  function automatic void mark(int engine, int kind, longint from, longint to);
    for (longint n = from; n <= to && n <= cycle; n++)
      if (seen_at[slot_of(engine, ENGINE_GATE)][n])
        want_at[slot_of(engine, kind)][n] = 1'b1;
  endfunction

  function automatic void armed_from(int engine, longint from);
    mark(engine, WINDOW_GATE, from, cycle);
    armed[engine] = 1'b1;
  endfunction

  function automatic void capture_span(int engine, longint from, longint to);
    mark(engine, CAPTURE_GATE, from, to);
    capture_from[engine] = from;
    capture_to[engine] = to;
  endfunction

  function automatic int microcode_engine(logic [15:0] address);
    int engine;
    if (address < 16'h2000 || address >= PAYLOAD)
      return -1;
    engine = int'((address - 16'h2000) / 16'h0800);
    return engine < ENGINES ? engine : -1;
  endfunction

  function automatic int engine_of_block(logic [15:0] address);
    int engine;
    if (address < 16'h0100 || address >= LANE_MAP)
      return -1;
    engine = int'((address - 16'h0100) / 16'h0040);
    return engine < ENGINES ? engine : -1;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("FAIL clock_gating: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic void fail(string text);
    other_failures++;
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void stop_run(string text);
    $display("FAIL clock_gating: %s", text);
    $finish;
  endfunction

  task automatic snapshot(output longint taken [ENGINES]);
    foreach (taken[e])
      taken[e] = edges[e];
  endtask

  // every engine's edges since the snapshot against the rule, where -1 stands for every core edge
  task automatic expect_edges(string state, longint since [ENGINES], longint since_cycle, int expected [ENGINES]);
    longint window;
    window = cycle - since_cycle;
    for (int e = 0; e < ENGINES; e++) begin
      longint seen;
      longint wanted;
      seen = edges[e] - since[e];
      wanted = expected[e] < 0 ? window : expected[e];
      counts++;
      gate_windows[slot_of(e, ENGINE_GATE)]++;
      if (seen != wanted) begin
        wrong_counts++;
        wrong_engines[e] = 1'b1;
        gate_wrong[slot_of(e, ENGINE_GATE)]++;
        $display("cycle %0d: %s: engine %0d had %0d of %0d edges, expected %0d", cycle, state, e, seen, window, wanted);
      end
    end
    check_gates(state, since_cycle);
  endtask

  function automatic void only(int target, int count, output int expected [ENGINES]);
    foreach (expected[e])
      expected[e] = e == target ? count : 0;
  endfunction

  function automatic void all(int count, output int expected [ENGINES]);
    foreach (expected[e])
      expected[e] = count;
  endfunction

  // AXI master: inputs change at the falling clk_core edge before a rising clk_axi edge, and the
  // handshakes are sampled there
  task automatic axi_cycle();
    @(negedge clk_core);
    while (clk_axi !== 1'b0)
      @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_open;
    bit data_open;
    int waited;
    int ucode_engine;
    int block_engine;
    ucode_engine = microcode_engine(address);
    block_engine = engine_of_block(address);
    axi_cycle();
    // one configuration edge for the write, counted before it and taken before its response
    stamp_at[CONFIG_GATE][cycle]++;
    if (ucode_engine >= 0 && address[2])
      port_busy[ucode_engine] = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;
    waited = 0;
    while (address_open || data_open) begin
      #1;
      if (s_axi_awready)
        address_open = 1'b0;
      if (s_axi_wready)
        data_open = 1'b0;
      axi_cycle();
      s_axi_awvalid = address_open;
      s_axi_wvalid = data_open;
      if (++waited > AXI_CYCLE_LIMIT)
        stop_run($sformatf("write of 0x%04h not taken", address));
    end
    forever begin
      #1;
      if (s_axi_bvalid === 1'b1)
        break;
      axi_cycle();
      if (++waited > AXI_CYCLE_LIMIT)
        stop_run($sformatf("write of 0x%04h not answered", address));
    end
    response = s_axi_bresp;
    axi_cycle();
    if (ucode_engine >= 0) begin
      port_busy[ucode_engine] = 1'b0;
      if (address[2] && response === OKAY)
        high_writes[ucode_engine]++;
    end
    if (block_engine >= 0 && response === OKAY) begin
      if (address[5:0] == CRC_POLY)
        poly_model[block_engine] = data;
      if (address[5:0] == CRC_WIDTH)
        width_model[block_engine] = data[4:0];
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int ucode_engine;
    longint issued;
    ucode_engine = microcode_engine(address);
    axi_cycle();
    if (ucode_engine >= 0)
      port_busy[ucode_engine] = 1'b1;
    issued = cycle;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (s_axi_arready === 1'b1)
        break;
      axi_cycle();
      if (++waited > AXI_CYCLE_LIMIT)
        stop_run($sformatf("read of 0x%04h not taken", address));
    end
    axi_cycle();
    s_axi_arvalid = 1'b0;
    forever begin
      #1;
      if (s_axi_rvalid === 1'b1)
        break;
      axi_cycle();
      if (++waited > AXI_CYCLE_LIMIT)
        stop_run($sformatf("read of 0x%04h not answered", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (address >= PAYLOAD)
      payload_read_bounds(address, issued);
    axi_cycle();
    if (ucode_engine >= 0)
      port_busy[ucode_engine] = 1'b0;
  endtask

  // A payload read is outstanding between its address and its data at the port, for one edge at least.
  // This bounds the edges that the state read inside the design gives, where no capture word is offered.
  function automatic void payload_read_bounds(logic [15:0] address, longint issued);
    longint seen;
    bit offered;
    if (!gate_found[HOLD_GATE])
      return;
    offered = 1'b0;
    for (longint n = issued + 1; n <= cycle; n++)
      for (int e = 0; e < ENGINES; e++)
        offered |= offer_at[e][n];
    seen = seen_edges(HOLD_GATE, issued, cycle);
    if (!offered && (seen < 1 || seen > cycle - issued))
      fail($sformatf("payload read of 0x%04h: payload hold gate had %0d edges from the address to the data, expected 1 to %0d",
                     address, seen, cycle - issued));
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  function automatic logic [15:0] microcode(int engine, int word);
    return 16'h2000 + 16'(engine) * 16'h0800 + 16'(word) * 16'd8;
  endfunction

  function automatic logic [15:0] engine_block(int engine, logic [5:0] offset);
    return 16'h0100 + 16'(engine) * 16'h0040 + 16'(offset);
  endfunction

  task automatic load_program(int engine, logic [47:0] words [$]);
    foreach (words[i]) begin
      write_expect(microcode(engine, i), words[i][31:0], OKAY);
      write_expect(microcode(engine, i) + 16'd4, {16'd0, words[i][47:32]}, OKAY);
    end
  endtask

  // one access, with the edges counted while it is in progress and in the cycles after it
  task automatic access(string state, bit write, logic [15:0] address, logic [31:0] write_data,
                        logic [1:0] expected_response, int expected_during [ENGINES], int expected_after [ENGINES]);
    longint start_edges [ENGINES];
    longint start_cycle;
    logic [31:0] data;
    logic [1:0] response;
    snapshot(start_edges);
    start_cycle = cycle;
    if (write)
      axi_write(address, write_data, response);
    else
      axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("%s answered %0d, expected %0d", state, response, expected_response));
    expect_edges(state, start_edges, start_cycle, expected_during);
    snapshot(start_edges);
    start_cycle = cycle;
    tick(8);
    expect_edges({"after the ", state}, start_edges, start_cycle, expected_after);
  endtask

  task automatic hold(string state, int cycles, int expected [ENGINES]);
    longint start_edges [ENGINES];
    longint start_cycle;
    snapshot(start_edges);
    start_cycle = cycle;
    tick(cycles);
    expect_edges(state, start_edges, start_cycle, expected);
  endtask

  // ENGINE_RUN written, with the snapshot taken just after the clock edge at which the bits change
  task automatic write_run(logic [ENGINES-1:0] run, output longint start_edges [ENGINES], output longint start_cycle);
    fork
      write_expect(ENGINE_RUN, 32'(run), OKAY);
      begin
        @(negedge clk_core);
        while (dut.engine_run !== run)
          @(negedge clk_core);
        snapshot(start_edges);
        start_cycle = cycle;
      end
    join
  endtask

  task automatic set_run(string state, logic [ENGINES-1:0] run, int expected [ENGINES], int cycles);
    longint start_edges [ENGINES];
    longint start_cycle;
    write_run(run, start_edges, start_cycle);
    tick(cycles - int'(cycle - start_cycle));
    expect_edges(state, start_edges, start_cycle, expected);
  endtask

  task automatic check_active(string state, logic [ENGINES-1:0] expected);
    logic [31:0] data;
    read_value(ENGINE_ACTIVE, data);
    if (data[ENGINES-1:0] !== expected)
      fail($sformatf("%s: ENGINE_ACTIVE is 0x%0h, expected 0x%0h", state, data[ENGINES-1:0], expected));
  endtask

  task automatic check_status(string state, int engine, int bit_index, logic expected);
    logic [31:0] data;
    read_value(engine_block(engine, STATUS), data);
    if (data[bit_index] !== expected)
      fail($sformatf("%s: STATUS bit %0d of engine %0d is %b", state, bit_index, engine, data[bit_index]));
  endtask

  task automatic send_frame(int engine, int words);
    desc_first = 1'b1;
    for (int i = 0; i <= words; i++) begin
      desc_data = i == 0 ? {4'(engine), 8'(words), 4'd0, 16'h1234 + 16'(engine), 32'hCAFE_0000 + 32'(engine)}
                         : {32'(engine), 32'(i)};
      desc_valid = 1'b1;
      #1;
      while (desc_ready !== 1'b1) begin
        tick();
        #1;
      end
      tick();
      if (i > 0)
        stamp_at[BUFFER_GATE][cycle]++;
      desc_first = 1'b0;
    end
    desc_valid = 1'b0;
  endtask

  function automatic int ring_words();
    int words;
    words = 1;
    while (words * 2 <= 2048 / ENGINES)
      words *= 2;
    return words;
  endfunction

  // first bit of the marker field at the engine's lane 0, mapped to lane 8*engine
  task automatic watch_marker(int engine, output longint marker);
    marker = -1;
    for (int waited = 0; waited < MARKER_CYCLES; waited++) begin
      tick();
      if (lane_data[8 * engine] === 1'b1) begin
        marker = cycle;
        return;
      end
    end
    fail($sformatf("engine %0d: no marker bit at lane %0d within %0d cycles", engine, 8 * engine, MARKER_CYCLES));
  endtask

  // An engine started on a program that opens with the marker field, which executes in cycle marker - 3
  // and is followed by words that do not stall, so word i executes in cycle marker - 3 + i. The word
  // positions of ARM, CAPTURE 1 and CAPTURE 0 are given, 0 for none.
  task automatic monitor_start(string state, int engine, int arm_word, int on_word, int off_word, output longint marker);
    int running [ENGINES];
    only(engine, -1, running);
    fork
      begin
        watch_marker(engine, marker);
        if (marker > 0) begin
          if (arm_word > 0)
            armed_from(engine, marker - 2 + arm_word);
          if (on_word > 0)
            capture_span(engine, marker - 1 + on_word, off_word > 0 ? marker - 2 + off_word : EDGES);
        end
      end
      set_run(state, 1 << engine, running, SETTLE_CYCLES);
    join
  endtask

  task automatic setup_monitor(int engine, logic [31:0] mask, logic [47:0] words [$]);
    write_expect(engine_block(engine, LINE), 32'd0, OKAY);
    write_expect(engine_block(engine, RX_MASK), mask, OKAY);
    write_expect(engine_block(engine, RX_PATTERN), 32'(MATCH_PATTERN), OKAY);
    write_expect(LANE_MAP + 16'(32 * engine), 32'h80 | 32'(8 * engine), OKAY);
    write_expect(REPLY_MAP + 16'(32 * engine), 32'(REPLY_LANE), OKAY);
    load_program(engine, words);
  endtask

  // a sample presented at the reply lane in this cycle: 0, 1, or both comparators low for an invalid level
  task automatic present(logic level, bit invalid = 1'b0);
    reply_high[REPLY_LANE] = invalid ? 1'b0 : level;
    reply_low[REPLY_LANE] = invalid ? 1'b0 : !level;
  endtask

  // a configuration write to a running or stopped engine, in one window with the edges after it
  task automatic crc_write(string state, int engine, logic [5:0] offset, logic [31:0] value, int expected [ENGINES],
                           int table_edges, int window_edges);
    longint start_edges [ENGINES];
    longint start_cycle;
    snapshot(start_edges);
    start_cycle = cycle;
    write_expect(engine_block(engine, offset), value, OKAY);
    tick(8);
    expect_edges(state, start_edges, start_cycle, expected);
    rule_gives(state, slot_of(engine, TABLE_GATE), start_cycle, table_edges);
    rule_gives(state, slot_of(engine, WINDOW_GATE), start_cycle, window_edges);
  endtask

  task automatic read_payload(int word, output logic [63:0] data);
    logic [31:0] half;
    read_value(PAYLOAD + 16'(8 * word), half);
    data[31:0] = half;
    read_value(PAYLOAD + 16'(8 * word) + 16'd4, half);
    data[63:32] = half;
  endtask

  task automatic check_value(string state, logic [15:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", state, address, data, expected, mask));
  endtask

  initial begin
    int expected [ENGINES];
    int none [ENGINES];
    int every [ENGINES];
    int running [ENGINES];
    logic [47:0] microwords [$];
    logic [31:0] data;
    longint start_edges [ENGINES];
    longint start_cycle;
    logic [ENGINES-1:0] all_engines;
    logic [63:0] word;
    longint marker;
    string gates_text;
    string srams_text;

    all_engines = '1;
    gates_text = "";
    srams_text = "";
    for (int e = 0; e < ENGINES; e++) begin
      poly_model[e] = '0;
      width_model[e] = '0;
      table_first[e] = '0;
      capture_from[e] = EDGES;
      capture_to[e] = 0;
    end
    reply_high = '0;
    reply_low = '1;
    all(0, none);
    all(-1, every);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    desc_valid = 1'b0;
    desc_first = 1'b0;
    desc_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_araddr = '0;

    // power-on reset
    tick(RESET_CYCLES);
    for (int slot = 0; slot < GATES; slot++)
      if (!gate_found[slot])
        $display("missing gate: %s, no instance dut.%s", gate_name(slot), gate_path(slot));
    for (int e = 0; e < ENGINES; e++)
      if (!sram_found[e])
        $display("missing microcode SRAM of engine %0d", e);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    tick(8);
    read_value(ID, data);
    if (data[15:8] != 8'(ENGINES))
      stop_run($sformatf("ID reads 0x%08h", data));
    check_gates("power-on reset", POWER_ON_EDGE);
    hold("idle after reset", IDLE_CYCLES, none);

    // microcode and register accesses of stopped engines
    for (int e = 0; e < ENGINES; e++) begin
      only(e, 3, expected);
      access($sformatf("microcode read of engine %0d", e), 1'b0, microcode(e, 5), 32'd0, OKAY, expected, none);
      access($sformatf("microcode low write of engine %0d", e), 1'b1, microcode(e, 5), 32'h0000_0A5A, OKAY, none,
             none);
      access($sformatf("microcode high write of engine %0d", e), 1'b1, microcode(e, 5) + 16'd4, 32'h0000_0A5A, OKAY,
             expected, none);
      access($sformatf("microcode high read of engine %0d", e), 1'b0, microcode(e, 5) + 16'd4, 32'd0, OKAY, expected,
             none);
      access($sformatf("CRC_POLY write of engine %0d", e), 1'b1, engine_block(e, CRC_POLY), 32'h0000_0A5A, OKAY, none,
             none);
      access($sformatf("STATUS read of engine %0d", e), 1'b0, engine_block(e, STATUS), 32'd0, OKAY, none, none);
    end
    access("microcode read above the engines", 1'b0, microcode(ENGINES, 5), 32'd0, DECERR, none, none);
    access("ENGINE_RUN write of 0", 1'b1, ENGINE_RUN, 32'd0, OKAY, none, none);
    access("LANE_MAP write", 1'b1, LANE_MAP + 16'd12, 32'h0000_0A5A, OKAY, none, none);
    access("REPLY_MAP write", 1'b1, REPLY_MAP + 16'd4 * 16'(8 * ENGINES - 1), 32'h0000_0A5A, OKAY, none, none);
    access("REPLY_MAP read", 1'b0, REPLY_MAP + 16'd4 * 16'(8 * ENGINES - 1), 32'd0, OKAY, none, none);
    access("payload read", 1'b0, PAYLOAD + 16'd24, 32'd0, OKAY, none, none);

    // each engine alone, waiting on a condition that never holds
    microwords = '{WAIT_NEVER};
    for (int e = 0; e < ENGINES; e++)
      load_program(e, microwords);
    for (int e = 0; e < ENGINES; e++) begin
      int other;
      other = (e + 1) % ENGINES;
      only(e, -1, running);
      set_run($sformatf("start of engine %0d", e), 1 << e, running, RUN_CYCLES);
      check_active($sformatf("engine %0d waiting", e), 1 << e);
      hold($sformatf("engine %0d waiting", e), RUN_CYCLES, running);
      expected = running;
      expected[other] = 3;
      access($sformatf("microcode read of engine %0d while engine %0d runs", other, e), 1'b0,
             microcode(other, 5), 32'd0, OKAY, expected, running);
      access($sformatf("microcode read of running engine %0d", e), 1'b0, microcode(e, 5), 32'd0, SLVERR, running,
             running);
      only(e, 3, expected);
      set_run($sformatf("stop of engine %0d", e), '0, expected, SETTLE_CYCLES);
      hold($sformatf("engine %0d stopped", e), IDLE_CYCLES, none);
    end

    // every engine halted
    microwords = '{HALT};
    for (int e = 0; e < ENGINES; e++)
      load_program(e, microwords);
    set_run("start of the halting engines", all_engines, every, SETTLE_CYCLES);
    check_active("engines halted", '0);
    for (int e = 0; e < ENGINES; e++)
      check_status("engines halted", e, 8, 1'b1);
    hold("engines halted", RUN_CYCLES, every);
    all(3, expected);
    set_run("stop of the halted engines", '0, expected, SETTLE_CYCLES);
    hold("halted engines stopped", IDLE_CYCLES, none);

    // each engine stopped while it holds a frame whose payload it never reads
    microwords = '{FRAME, WAIT_NEVER};
    for (int e = 0; e < ENGINES; e++)
      load_program(e, microwords);
    snapshot(start_edges);
    start_cycle = cycle;
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, e == 0 ? 0 : 4);
    tick(SETTLE_CYCLES);
    expect_edges("frames queued for stopped engines", start_edges, start_cycle, none);
    for (int e = 0; e < ENGINES; e++) begin
      read_value(engine_block(e, QUEUE), data);
      if (data[7:0] != 8'd1)
        fail($sformatf("engine %0d has %0d headers queued, expected 1", e, data[7:0]));
    end
    for (int e = 0; e < ENGINES; e++) begin
      only(e, -1, expected);
      set_run($sformatf("start of engine %0d with a frame", e), 1 << e, expected, SETTLE_CYCLES);
      check_status($sformatf("engine %0d with a frame", e), e, 11, 1'b1);
      only(e, 5, expected);
      set_run($sformatf("stop of engine %0d with a frame", e), '0, expected, SETTLE_CYCLES);
      check_status($sformatf("engine %0d stopped with a frame", e), e, 11, 1'b0);
      hold($sformatf("engine %0d stopped with a frame", e), IDLE_CYCLES, none);
    end

    // each engine stopped while it sends a payload of 64 words on 8 lanes, which reads a word every 8 cycles.
    // the engines stop 2 cycles apart in that period, so that some stop with a read outstanding.
    microwords = '{FRAME, PAYLOAD_WORDS, WAIT_NEVER};
    for (int e = 0; e < ENGINES; e++) begin
      longint seen;
      load_program(e, microwords);
      write_expect(engine_block(e, LINE), 32'h0000_0030, OKAY);
      send_frame(e, 64);
      tick(SETTLE_CYCLES);
      only(e, -1, expected);
      set_run($sformatf("start of engine %0d with a payload", e), 1 << e, expected, 200 + 2 * (e % 4));
      check_status($sformatf("engine %0d sending a payload", e), e, 11, 1'b1);
      write_run('0, start_edges, start_cycle);
      tick(SETTLE_CYCLES - int'(cycle - start_cycle));
      // the rule gives no upper bound, so the count is held to 5 or more and printed
      seen = edges[e] - start_edges[e];
      payload_stop_edges = {payload_stop_edges, $sformatf(" %0d", seen)};
      only(e, seen < 5 ? 5 : seen, expected);
      expect_edges($sformatf("stop of engine %0d with a payload", e), start_edges, start_cycle, expected);
      hold($sformatf("engine %0d stopped with a payload", e), IDLE_CYCLES, none);
    end

    // scan enable opens every gate
    snapshot(start_edges);
    start_cycle = cycle;
    scan_en = 1'b1;
    tick(50);
    scan_en = 1'b0;
    expect_edges("scan_en high", start_edges, start_cycle, every);
    hold("scan_en low", IDLE_CYCLES, none);

    // core reset: every edge while the internal reset is asserted, from the second edge after the pin
    // falls to the second edge after it rises
    snapshot(start_edges);
    start_cycle = cycle;
    rst_core_n = 1'b0;
    tick(RESET_CYCLES);
    rst_core_n = 1'b1;
    tick(SETTLE_CYCLES);
    all(RESET_CYCLES, expected);
    expect_edges("core reset of idle engines", start_edges, start_cycle, expected);

    // core reset of a running engine, which passes the two edges before the reset too
    microwords = '{WAIT_NEVER};
    load_program(0, microwords);
    only(0, -1, expected);
    set_run("start of engine 0 before a core reset", 1, expected, SETTLE_CYCLES);
    snapshot(start_edges);
    start_cycle = cycle;
    rst_core_n = 1'b0;
    tick(RESET_CYCLES);
    rst_core_n = 1'b1;
    tick(SETTLE_CYCLES);
    all(RESET_CYCLES, expected);
    expected[0] = RESET_CYCLES + 2;
    expect_edges("core reset of running engine 0", start_edges, start_cycle, expected);
    check_active("after the core reset", '0);
    hold("idle after the core reset", IDLE_CYCLES, none);

    // writes of every kind, one configuration edge each
    start_cycle = cycle;
    only(2, 3, expected);
    access("START write of engine 0", 1'b1, engine_block(0, START), 32'd0, OKAY, none, none);
    access("LINE write of engine 1", 1'b1, engine_block(1, LINE), 32'd0, OKAY, none, none);
    access("VERNIER write of engine 2", 1'b1, engine_block(2, VERNIER), 32'h0000_5555, OKAY, none, none);
    access("RX_MASK write of engine 3", 1'b1, engine_block(3, RX_MASK), 32'h0000_00FF, OKAY, none, none);
    access("LANE_MAP write", 1'b1, LANE_MAP + 16'd32, 32'h0000_0088, OKAY, none, none);
    access("REPLY_MAP write", 1'b1, REPLY_MAP + 16'd32, 32'(REPLY_LANE), OKAY, none, none);
    access("ENGINE_RUN write of 0 to stopped engines", 1'b1, ENGINE_RUN, 32'd0, OKAY, none, none);
    access("write of an unmapped address", 1'b1, UNMAPPED, 32'h0000_1234, DECERR, none, none);
    access("write of an engine block above the engines", 1'b1, engine_block(ENGINES, START), 32'd1, DECERR, none, none);
    access("microcode low write of engine 2", 1'b1, microcode(2, 9), 32'h1357_9BDF, OKAY, none, none);
    access("microcode high write of engine 2", 1'b1, microcode(2, 9) + 16'd4, 32'h0000_2468, OKAY, expected, none);
    access("payload write", 1'b1, PAYLOAD + 16'd8, 32'd1, SLVERR, none, none);
    access("ID write", 1'b1, ID, 32'd0, OKAY, none, none);
    access("EVENT write of engine 0", 1'b1, engine_block(0, EVENT), 32'h0000_00FF, OKAY, none, none);
    access("FRAME_ERRORS write", 1'b1, FRAME_ERRORS, 32'd0, OKAY, none, none);
    rule_gives("writes of every kind", CONFIG_GATE, start_cycle, 15);
    check_value("writes of every kind", engine_block(2, VERNIER), 32'hFFFF_FFFF, 32'h0000_5555);
    check_value("writes of every kind", LANE_MAP + 16'd32, 32'hFFFF_FFFF, 32'h0000_0088);
    check_value("microcode written to engine 2", microcode(2, 9), 32'hFFFF_FFFF, 32'h1357_9BDF);
    check_value("microcode written to engine 2", microcode(2, 9) + 16'd4, 32'hFFFF_FFFF, 32'h0000_2468);

    // payload words of two frames for stopped engines, one buffer edge each
    snapshot(start_edges);
    start_cycle = cycle;
    send_frame(2, 5);
    send_frame(3, 7);
    tick(SETTLE_CYCLES);
    expect_edges("payload words of two frames", start_edges, start_cycle, none);
    rule_gives("payload words of two frames", BUFFER_GATE, start_cycle, 12);

    // CRC table of running engine 0, then of stopped engine 2 up to its start
    microwords = '{WAIT_NEVER};
    load_program(0, microwords);
    load_program(2, microwords);
    only(0, -1, running);
    set_run("start of engine 0 for CRC writes", 1, running, SETTLE_CYCLES);
    crc_write("CRC_POLY write of a new value to running engine 0", 0, CRC_POLY, 32'h04C1_1DB7, running, 1, 0);
    crc_write("CRC_POLY write of the same value to running engine 0", 0, CRC_POLY, 32'h04C1_1DB7, running, 0, 0);
    crc_write("CRC_WIDTH write that moves the aligned polynomial of running engine 0", 0, CRC_WIDTH, 32'd16, running,
              1, 1);
    crc_write("CRC_WIDTH write of the same width to running engine 0", 0, CRC_WIDTH, 32'd16, running, 0, 0);
    only(0, 3, expected);
    set_run("stop of engine 0 after CRC writes", '0, expected, SETTLE_CYCLES);
    hold("engine 0 stopped after CRC writes", IDLE_CYCLES, none);
    crc_write("CRC_POLY write to stopped engine 2", 2, CRC_POLY, 32'h0000_8005, none, 0, 0);
    hold("engine 2 stopped with a new polynomial", IDLE_CYCLES, none);
    only(2, -1, running);
    start_cycle = cycle;
    set_run("start of engine 2 with a new polynomial", 1 << 2, running, SETTLE_CYCLES);
    rule_gives("start of engine 2 with a new polynomial", slot_of(2, TABLE_GATE), start_cycle, 1);
    rule_gives("start of engine 2 with a new polynomial", slot_of(2, WINDOW_GATE), start_cycle, 1);
    only(2, 3, expected);
    set_run("stop of engine 2 with a new polynomial", '0, expected, SETTLE_CYCLES);
    hold("engine 2 stopped after its start", IDLE_CYCLES, none);

    // engine 1 armed in match mode: a matching reply, a body captured into two words, and an invalid level
    // that ends the capture, with the words read back through the payload window
    microwords = '{MARKER, ARM_MATCH, CAPTURE_ON, WAIT_ERROR, CAPTURE_OFF, WAIT_NEVER};
    setup_monitor(1, 32'h0000_00FF, microwords);
    start_cycle = cycle;
    monitor_start("start of engine 1 with a reply", 1, 1, 2, 0, marker);
    for (int i = 7; i >= 0; i--) begin
      present(MATCH_PATTERN[i]);
      tick();
    end
    for (int i = 63; i >= 0; i--) begin
      present(BODY[i]);
      tick();
    end
    for (int i = 11; i >= 0; i--) begin
      present(BODY_TAIL[i]);
      tick();
    end
    // the flag of a sample presented in cycle P ends the WAIT, and CAPTURE 0 executes in cycle P + 4
    present(1'b0, 1'b1);
    capture_to[1] = cycle + 5;
    tick();
    present(1'b0);
    tick(SETTLE_CYCLES);
    check_value("engine 1 after the reply", engine_block(1, CAPTURE_PTR), 32'h0000_FFFF, 32'd2);
    check_value("engine 1 after the reply", engine_block(1, STATUS), 32'h0001_F000, 32'h0001_4000);
    read_payload(ring_words() + ring_words() / 2, word);
    if (word !== BODY)
      fail($sformatf("engine 1 after the reply: first capture word 0x%016h, expected 0x%016h", word, BODY));
    read_payload(ring_words() + ring_words() / 2 + 1, word);
    if (word !== {BODY_TAIL, 52'd0})
      fail($sformatf("engine 1 after the reply: second capture word 0x%016h, expected 0x%016h", word,
                     {BODY_TAIL, 52'd0}));
    only(1, 3, expected);
    set_run("stop of engine 1 after the reply", '0, expected, SETTLE_CYCLES);
    hold("engine 1 stopped after the reply", IDLE_CYCLES, none);
    check_gates("engine 1 with a reply, from its start", start_cycle);

    // engine 2 turns capture on and off with no window open
    microwords = '{MARKER, CAPTURE_ON, CAPTURE_OFF, WAIT_NEVER};
    setup_monitor(2, 32'h0000_00FF, microwords);
    start_cycle = cycle;
    monitor_start("start of engine 2 with capture on and off", 2, 0, 1, 2, marker);
    only(2, 3, expected);
    set_run("stop of engine 2 after capture on and off", '0, expected, SETTLE_CYCLES);
    check_gates("engine 2 with capture on and off, from its start", start_cycle);
    rule_gives("engine 2 with capture on and off", slot_of(2, CAPTURE_GATE), start_cycle, 1);
    rule_gives("engine 2 with capture on and off", slot_of(2, WINDOW_GATE), start_cycle, 1);
    hold("engine 2 stopped after capture on and off", IDLE_CYCLES, none);

    // engine 3 armed with capture on and no match, up to its stop
    microwords = '{MARKER, ARM_MATCH, CAPTURE_ON, WAIT_NEVER};
    setup_monitor(3, 32'h0000_00FF, microwords);
    start_cycle = cycle;
    monitor_start("start of engine 3 armed with capture on", 3, 1, 2, 0, marker);
    only(3, -1, running);
    hold("engine 3 armed with capture on", RUN_CYCLES, running);
    check_value("engine 3 armed with capture on", engine_block(3, STATUS), 32'h0001_F000, 32'd0);
    only(3, 3, expected);
    set_run("stop of engine 3 armed with capture on", '0, expected, SETTLE_CYCLES);
    check_value("engine 3 stopped", engine_block(3, CAPTURE_PTR), 32'h0000_FFFF, 32'd0);
    check_gates("engine 3 armed with capture on, from its start", start_cycle);
    hold("engine 3 stopped", IDLE_CYCLES, none);

    hold("idle at the end", IDLE_CYCLES, none);
    check_gates("whole run", POWER_ON_EDGE);

    // one line for each gate and each microcode SRAM
    for (int slot = 0; slot < GATES; slot++) begin
      if (!gate_found[slot])
        $display("%s: missing, no instance dut.%s", gate_name(slot), gate_path(slot));
      else if (engine_gate(slot))
        $display("%s: %0d edges, in %0d windows, %0d wrong", gate_name(slot), seen_edges(slot, POWER_ON_EDGE, cycle),
                 gate_windows[slot], gate_wrong[slot]);
      else
        $display("%s: %0d edges, %0d as the rule gives, in %0d windows, %0d wrong, %0d unknown", gate_name(slot),
                 seen_edges(slot, POWER_ON_EDGE, cycle), wanted_edges(slot, POWER_ON_EDGE, cycle), gate_windows[slot],
                 gate_wrong[slot], unknown_edges[slot]);
      if (!gate_found[slot] || gate_wrong[slot] != 0 || unknown_edges[slot] != 0)
        gates_text = {gates_text, " ", gate_path(slot)};
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!sram_found[e])
        $display("microcode SRAM of engine %0d: missing, no instance dut.gen_engine[%0d].u_engine.u_sequencer.u_microcode.u_macro",
                 e, e);
      else
        $display("microcode SRAM of engine %0d: %0d reads, %0d writes for %0d high halves written, %0d with both enables, %0d while stopped and idle, %0d unknown",
                 e, sram_reads[e], sram_writes[e], high_writes[e], sram_both[e], sram_idle[e], sram_unknown[e]);
      if (sram_found[e] && sram_writes[e] != high_writes[e])
        $display("cycle %0d: microcode SRAM of engine %0d: %0d writes, expected %0d for the high halves written", cycle, e,
                 sram_writes[e], high_writes[e]);
      if (!sram_found[e] || sram_writes[e] != high_writes[e] || sram_both[e] != 0 || sram_idle[e] != 0 || sram_unknown[e] != 0)
        srams_text = {srams_text, $sformatf(" %0d", e)};
    end
    foreach (unlisted[i])
      $display("unlisted %s", unlisted[i]);

    if (wrong_counts == 0 && other_failures == 0 && gates_text == "" && srams_text == "" && unlisted.size() == 0)
      $display("PASS clock_gating: %0d engine gate counts and %0d counts of the other gates as the rule gives, %0d gates, %0d microcode SRAMs, %0d engines, %0d cycles, stops in a payload:%s",
               counts, gate_counts, GATES, ENGINES, ENGINES, cycle, payload_stop_edges);
    else begin
      string engines_text;
      engines_text = "";
      for (int e = 0; e < ENGINES; e++)
        if (wrong_engines[e])
          engines_text = {engines_text, $sformatf(" %0d", e)};
      $display("FAIL clock_gating: %0d of %0d edge counts wrong, engines with a wrong count:%s, %0d other failures, %0d of %0d counts of the other gates wrong, gates failed:%s, microcode SRAMs failed:%s, %0d unlisted",
               wrong_counts, counts, engines_text, other_failures, gate_wrong_counts, gate_counts, gates_text, srams_text,
               unlisted.size());
    end
    $finish;
  end

endmodule
