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

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] ENGINE_RUN = 16'h0004;
  localparam logic [15:0] ENGINE_ACTIVE = 16'h000C;
  localparam logic [15:0] LANE_MAP = 16'h0400;
  localparam logic [15:0] REPLY_MAP = 16'h0600;
  localparam logic [15:0] PAYLOAD = 16'h8000;
  localparam logic [5:0] LINE = 6'h04;
  localparam logic [5:0] CRC_POLY = 6'h08;
  localparam logic [5:0] STATUS = 6'h2C;
  localparam logic [5:0] QUEUE = 6'h34;

  // microwords
  localparam logic [47:0] WAIT_NEVER = {4'd1, 4'd15, 8'd0, 32'd0};
  localparam logic [47:0] FRAME = {4'd6, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] PAYLOAD_WORDS = {4'd3, 4'd0, 8'd0, 32'd0};
  localparam logic [47:0] HALT = {4'd14, 4'd0, 8'd0, 32'd0};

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
    .lane_data(),
    .lane_enable(),
    .lane_vernier(),
    .reply_high(64'd0),
    .reply_low(64'd0),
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
      if (seen != wanted) begin
        wrong_counts++;
        wrong_engines[e] = 1'b1;
        $display("cycle %0d: %s: engine %0d had %0d of %0d edges, expected %0d", cycle, state, e, seen, window, wanted);
      end
    end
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
    axi_cycle();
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
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_cycle();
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
    axi_cycle();
  endtask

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
      desc_first = 1'b0;
    end
    desc_valid = 1'b0;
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

    all_engines = '1;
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
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    tick(8);
    read_value(ID, data);
    if (data[15:8] != 8'(ENGINES))
      stop_run($sformatf("ID reads 0x%08h", data));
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

    if (wrong_counts == 0 && other_failures == 0)
      $display("PASS clock_gating: %0d edge counts as the rule gives, %0d engines, %0d cycles, stops in a payload:%s",
               counts, ENGINES, cycle, payload_stop_edges);
    else begin
      string engines_text;
      engines_text = "";
      for (int e = 0; e < ENGINES; e++)
        if (wrong_engines[e])
          engines_text = {engines_text, $sformatf(" %0d", e)};
      $display("FAIL clock_gating: %0d of %0d edge counts wrong, engines with a wrong count:%s, %0d other failures",
               wrong_counts, counts, engines_text, other_failures);
    end
    $finish;
  end

endmodule
