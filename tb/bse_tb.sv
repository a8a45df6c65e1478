`timescale 1ns / 1ps

module bse_tb;
  import bse_model_pkg::*;

  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] lane_data;
  logic [63:0] lane_enable;
  logic [127:0] lane_vernier;
  logic [63:0] reply_high;
  logic [63:0] reply_low;
  logic desc_valid;
  logic desc_first;
  logic [63:0] desc_data;
  logic desc_ready;
  logic [ENGINES-1:0] desc_room;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // a netlist has no parameters, so the default build leaves the engine count to the design
`ifdef BENCH_ENGINES
  bse #(.ENGINES(ENGINES)) dut (.*);
`else
  bse dut (.*);
`endif

  string test_name;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int failures;
  int engine_count;
  int max_reply_to_lane;
  int max_failures;
  int trace_lane;
  longint trace_from;
  longint trace_to;

  // clocks; clk_axi rises with every second clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (failures >= max_failures) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  // the next negedge at which clk_axi has the given level (0: second half of an AXI cycle)
  task automatic align_axi(int level);
    @(negedge clk_core);
    while (clk_axi !== level[0])
      @(negedge clk_core);
  endtask

  // reset synchronizers as the specification describes them, for judging the ports; test mode
  // passes the pins straight through
  bit core_sync1;
  bit core_sync2;
  bit core_reset_now;
  bit core_reset_prev;
  bit core_reset_prev2;
  bit axi_sync1;
  bit axi_sync2;
  bit axi_reset_now;
  bit axi_reset_prev;
  bit reset_acted;
  bit lanes_cleared;
  bit axi_reset_acted;
  int axi_epoch;
  int core_epoch;

  // models and shadows
  engine_model engines[ENGINES];
  port_model port;
  lane_matcher matchers[ENGINE_LANES];
  bit [7:0] lane_map_now[LANES];
  bit [7:0] lane_map_old[LANES];
  longint lane_map_until[LANES];
  bit [15:0] vernier_now[ENGINES];
  bit [15:0] vernier_old[ENGINES];
  longint vernier_until[ENGINES];
  bit [5:0] reply_map[ENGINE_LANES];
  bit [31:0] engine_regs[ENGINES][16];
  bit [15:0] engine_run;
  bit [31:0] staging_low;
  longint stop_until[ENGINES];
  longint start_until[ENGINES];
  bit [63:0] capture_shadow[int];
  int capture_count[ENGINES];

  // descriptor source
  typedef struct {
    bit first;
    bit [63:0] data;
    int gap;
  } desc_word_t;

  desc_word_t desc_queue[$];
  bit desc_offering;
  int desc_gap_count;
  longint desc_transfers;
  bit desc_transfer_seen;
  bit desc_generate;
  int desc_hold_limit;
  int desc_hold;
  bit desc_random;
  longint last_desc_cycle;
  bit desc_saturate;
  bit behind_full_header;
  bit [63:0] last_header;
  longint last_header_cycle;
  bit [ENGINES-1:0] last_header_room;
  typedef struct {
    longint at;
    int engine;
  } arrival_t;
  arrival_t header_arrivals[$];
  bit record_arrivals;
  bit [ENGINES-1:0] offer_room;
  int frame_words_min;
  int frame_words_max;
  int generated_frames[ENGINES];
  bit generate_mask[ENGINES];
  longint room_low_until[ENGINES];
  longint activity[ENGINES][$];
  bit [7:0] previous_levels[ENGINES];

  // reply device: per lane level {high, low}
  localparam bit [1:0] LEVEL_0 = 2'b01;
  localparam bit [1:0] LEVEL_1 = 2'b10;
  localparam bit [1:0] LEVEL_MID = 2'b00;
  localparam bit [1:0] LEVEL_BOTH = 2'b11;
  bit [1:0] reply_level[LANES];
  bit reply_random;
  typedef struct {
    longint at;
    int lane;
    bit [1:0] level;
  } reply_event_t;
  reply_event_t reply_script[$];

  // workload device: acknowledge level per engine follows the attempt on the lanes
  int ack_lane_of[ENGINES];
  bit ack_level_of[ENGINES];
  bit device_follow[ENGINES];

  // AXI master and monitor
  longint aw_count;
  longint w_count;
  longint ar_count;
  longint b_count;
  longint r_count;
  bit [1:0] last_bresp;
  bit [1:0] last_rresp;
  bit [31:0] last_rdata;
  bit prev_bvalid;
  bit prev_bready;
  bit [1:0] prev_bresp;
  bit prev_rvalid;
  bit prev_rready;
  bit [1:0] prev_rresp;
  bit [31:0] prev_rdata;
  longint axi_started;
  bit axi_dropped;
  longint last_aw_cycle;
  longint last_w_cycle;
  bit desc_offer_full;

  // start state of every bench variable, since a netlist run may fill them at random
  initial begin
    cycle = 0;
    failures = 0;
    engine_count = ENGINES;
    max_reply_to_lane = -1;
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 40;
    if (!$value$plusargs("trace_lane=%d", trace_lane))
      trace_lane = -1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = 0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    reply_high = 64'h0;
    reply_low = {64{1'b1}};
    desc_valid = 1'b0;
    desc_first = 1'b0;
    desc_data = 64'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b0;
    core_sync1 = 1'b1;
    core_sync2 = 1'b1;
    core_reset_now = 1'b0;
    core_reset_prev = 1'b0;
    core_reset_prev2 = 1'b0;
    axi_sync1 = 1'b1;
    axi_sync2 = 1'b1;
    axi_reset_now = 1'b0;
    axi_reset_prev = 1'b0;
    reset_acted = 1'b0;
    lanes_cleared = 1'b0;
    axi_reset_acted = 1'b0;
    axi_epoch = 0;
    core_epoch = 0;
    engine_run = 16'h0000;
    staging_low = 32'h0;
    desc_offering = 1'b0;
    desc_gap_count = 0;
    desc_transfers = 0;
    desc_transfer_seen = 1'b0;
    desc_generate = 1'b0;
    desc_hold_limit = 8;
    desc_hold = 0;
    desc_random = 1'b0;
    desc_saturate = 1'b0;
    behind_full_header = 1'b0;
    last_desc_cycle = -1;
    frame_words_min = 1;
    frame_words_max = 8;
    reply_random = 1'b0;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    b_count = 0;
    r_count = 0;
    last_bresp = 2'b00;
    last_rresp = 2'b00;
    last_rdata = 32'h0;
    prev_bvalid = 1'b0;
    prev_bready = 1'b0;
    prev_bresp = 2'b00;
    prev_rvalid = 1'b0;
    prev_rready = 1'b0;
    prev_rresp = 2'b00;
    prev_rdata = 32'h0;
    axi_started = -1;
    axi_dropped = 1'b0;
    last_aw_cycle = -1;
    last_w_cycle = -1;
    desc_offer_full = 1'b0;
    record_arrivals = 1'b0;
    port = new();
    for (int e = 0; e < ENGINES; e++) begin
      engines[e] = new(e);
      port.engines[e] = engines[e];
      vernier_now[e] = 16'h0;
      vernier_old[e] = 16'h0;
      vernier_until[e] = -1;
      stop_until[e] = -1;
      start_until[e] = -1;
      capture_count[e] = 0;
      generated_frames[e] = 0;
      generate_mask[e] = 1'b0;
      room_low_until[e] = -1;
      ack_lane_of[e] = 0;
      ack_level_of[e] = 1'b1;
      device_follow[e] = 1'b0;
      for (int r = 0; r < 16; r++)
        engine_regs[e][r] = 32'h0;
    end
    port.reset();
    for (int k = 0; k < ENGINE_LANES; k++) begin
      matchers[k] = new(engines[k / 8], k % 8);
      reply_map[k] = 6'h0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_map_now[l] = 8'h00;
      lane_map_old[l] = 8'h00;
      lane_map_until[l] = -1;
      reply_level[l] = LEVEL_0;
    end
  end

  // design probes for the clear sweep
  // They reach inside dut, which sign-off does not allow in its bench, so they are compiled only
  // with BENCH_PROBES defined. Without them the sweep judges what the ports show alone.
  typedef struct {
    longint at;
    int engine;
  } probe_event_t;

  longint loss_cycles[ENGINES][$];
  probe_event_t status_writes[$];
  bit status_write_gate_open[$];
  probe_event_t status_clears[$];
  bit status_clear_gate_open[$];
  bit status_clear_lost_after[$];
  int probe_clear_before = -1;
  longint run_fall_cycles[ENGINES][$];
  int probe_window_meets = 0;

  function automatic void forget_status_probes();
    status_writes.delete();
    status_write_gate_open.delete();
    status_clears.delete();
    status_clear_gate_open.delete();
    status_clear_lost_after.delete();
    probe_clear_before = -1;
  endfunction

`ifdef BENCH_PROBES
  localparam bit PROBES = 1'b1;
  logic [ENGINES-1:0] probe_loss;
  logic probe_status_write;
  logic [3:0] probe_write_engine;
  logic [ENGINES-1:0] probe_gate;
  logic [ENGINES-1:0] probe_run;
  logic [ENGINES-1:0] probe_run_before;
  logic [ENGINES-1:0] probe_clear;
  logic [ENGINES-1:0] probe_capture_lost;

  // engine reads held at the store, and the bank of each, for the held frame run
  logic [ENGINES-1:0] probe_read_held;
  logic [ENGINES-1:0][1:0] probe_read_bank;

  assign probe_read_held = dut.u_payload.read_held_q;
  for (genvar e = 0; e < ENGINES; e++) begin : gen_read_probe
    assign probe_read_bank[e] = dut.u_payload.read_held_addr_q[e][1:0];
  end

  // window reads as the store takes them
  logic [3:0] probe_window_select;
  bit [3:0] probe_window_before;

  assign probe_window_select = dut.u_payload.axi_select;

  // a loss as the monitor decides it, and a STATUS write in the executor's write cycle
  for (genvar e = 0; e < ENGINES; e++) begin : gen_probe
    assign probe_loss[e] = dut.gen_engine[e].u_engine.u_response_monitor.run &&
                           dut.gen_engine[e].u_engine.u_response_monitor.word_done &&
                           !dut.gen_engine[e].u_engine.u_response_monitor.store_room;
    assign probe_gate[e] = dut.gen_engine[e].u_engine.gate_enable;
    assign probe_clear[e] = dut.gen_engine[e].u_engine.u_response_monitor.capture_lost_clear;
    assign probe_capture_lost[e] = dut.gen_engine[e].u_engine.u_response_monitor.capture_lost;
  end
  assign probe_run = dut.engine_run;
  assign probe_status_write = dut.u_host.u_registers.state_q == 3'd1 && dut.u_host.u_registers.kind_q == 3'd1 &&
                              dut.u_host.u_registers.op_offset_q == 4'd11;
  assign probe_write_engine = dut.u_host.u_registers.op_engine_q;

  function automatic void probe_sample();
    for (int e = 0; e < ENGINES; e++)
      if (probe_loss[e] === 1'b1)
        loss_cycles[e].push_back(cycle);
    if (probe_status_write === 1'b1) begin
      status_writes.push_back('{cycle, int'(probe_write_engine)});
      status_write_gate_open.push_back(probe_gate[probe_write_engine] === 1'b1);
    end

    // the clear as the monitor takes it, and CAPTURE_LOST in the cycle after it
    if (probe_clear_before >= 0)
      status_clear_lost_after.push_back(probe_capture_lost[probe_clear_before] === 1'b1);
    probe_clear_before = -1;
    for (int e = 0; e < ENGINES; e++)
      if (probe_clear[e] === 1'b1) begin
        status_clears.push_back('{cycle, e});
        status_clear_gate_open.push_back(probe_gate[e] === 1'b1);
        probe_clear_before = e;
      end

    for (int e = 0; e < ENGINES; e++)
      if (probe_run_before[e] === 1'b1 && probe_run[e] === 1'b0)
        run_fall_cycles[e].push_back(cycle);
    probe_run_before = probe_run;

    // a window read at a bank, then an engine read held there in the next cycle
    for (int b = 0; b < 4; b++)
      if (probe_window_before[b]) begin
        for (int e = 0; e < ENGINES; e++)
          if (probe_read_held[e] === 1'b1 && probe_read_bank[e] === 2'(b)) begin
            probe_window_meets++;
            break;
          end
      end
    probe_window_before = probe_window_select;
  endfunction

  // other engines whose held read is at the bank of engine e's held read
  function automatic int probe_bank_meetings(int e);
    int count;
    count = 0;
    if (probe_read_held[e] !== 1'b1)
      return 0;
    for (int k = 0; k < ENGINES; k++)
      if (k != e && probe_read_held[k] === 1'b1 && probe_read_bank[k] === probe_read_bank[e])
        count++;
    return count;
  endfunction
`else
  localparam bit PROBES = 1'b0;

  function automatic void probe_sample();
  endfunction

  function automatic int probe_bank_meetings(int e);
    return 0;
  endfunction
`endif

  // core-side monitor, once per clk_core edge, on the values of the cycle that ends
  always @(posedge clk_core) begin
    bit axi_edge;
    axi_edge = clk_axi;
    monitor_core();
    if (axi_edge)
      monitor_axi();
    probe_sample();
    cycle++;
  end

  function automatic void monitor_core();
    core_reset_prev2 = core_reset_prev;
    core_reset_prev = core_reset_now;
    core_reset_now = test_mode ? !rst_core_n : !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_core_n;

    if (core_reset_now && cycle >= 2)
      reset_acted = 1'b1;
    if (core_reset_prev && core_reset_now && cycle >= 3)
      lanes_cleared = 1'b1;

    if (reset_acted && core_reset_now) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready is not low while the core reset is asserted");
      if (desc_room !== '0)
        fail("desc_room is not zero while the core reset is asserted");
    end

    // descriptor port
    for (int e = 0; e < ENGINES; e++)
      if (room_low_until[e] >= cycle && desc_room[e] !== 1'b0 && !core_reset_now)
        fail($sformatf("desc_room[%0d] high within two cycles of a header for engine %0d", e, e));
    if (desc_valid && desc_ready === 1'b1) begin
      if (desc_first && desc_data[63:60] < ENGINES && desc_data[59:52] <= MAX_WORDS && !desc_random)
        room_low_until[desc_data[63:60]] = cycle + 2;
      if (reset_acted && core_reset_now)
        fail("descriptor word taken while the core reset is asserted");
      desc_transfer_seen = 1'b1;
      desc_transfers++;
      if (!desc_random)
        port.word(desc_first, desc_data);
      if (desc_first)
        behind_full_header = desc_offer_full;
      if (desc_first) begin
        last_header = desc_data;
        last_header_cycle = cycle;
        last_header_room = offer_room;
        if (record_arrivals)
          header_arrivals.push_back('{cycle, int'(desc_data[63:60])});
      end
      last_desc_cycle = cycle;
      desc_hold = 0;
    end else if (desc_valid && !core_reset_now && reset_acted) begin
      desc_hold++;
      if (desc_hold > desc_hold_limit && !(desc_first && desc_offer_full) && !behind_full_header)
        fail($sformatf("descriptor port held for %0d cycles (first %0d, word %016h, room %b; last header %016h in cycle %0d, room then %b)",
                       desc_hold, desc_first, desc_data, desc_room, last_header, last_header_cycle, last_header_room));
    end else
      desc_hold = 0;

    if (core_reset_prev && core_reset_now)
      core_reset_models();

    if (lanes_cleared)
      check_lanes();
    device_update();
  endfunction

  // every register outside the AXI protocol logic is back at its reset value
  function automatic void core_reset_models();
    for (int e = 0; e < ENGINES; e++) begin
      engines[e].core_reset();
      for (int r = 0; r < 16; r++)
        engine_regs[e][r] = 32'h0;
      vernier_now[e] = 16'h0;
      vernier_old[e] = 16'h0;
      vernier_until[e] = -1;
      stop_until[e] = -1;
      start_until[e] = -1;
      capture_count[e] = 0;
      device_follow[e] = 1'b0;
      room_low_until[e] = -1;
    end
    port.reset();
    engine_run = 16'h0000;
    for (int k = 0; k < ENGINE_LANES; k++) begin
      matchers[k] = new(engines[k / 8], k % 8);
      reply_map[k] = 6'h0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_map_now[l] = 8'h00;
      lane_map_old[l] = 8'h00;
      lane_map_until[l] = -1;
    end
    core_epoch++;
  endfunction

  function automatic bit [1:0] lane_vernier_of(int k, bit [15:0] vernier);
    return vernier[2 * (k % 8) +: 2];
  endfunction

  // every lane, every cycle: crossbar, vernier, and the engine lane's stream
  function automatic void check_lanes();
    bit seen[ENGINE_LANES];
    bit seen_data[ENGINE_LANES];
    bit seen_enable[ENGINE_LANES];
    bit [7:0] map;
    bit [7:0] other;
    bit in_window;
    int k;
    int e;
    bit [1:0] vernier;
    bit [1:0] vernier_other;
    bit data;
    bit enable;

    for (int i = 0; i < ENGINE_LANES; i++)
      seen[i] = 1'b0;

    if (trace_lane >= 0 && cycle >= trace_from && cycle <= trace_to)
      note($sformatf("trace lane %0d data %0d enable %0d reply %0d%0d rst %0d%0d ready %0d aw %0d%0d w %0d%0d ar %0d%0d b %0d r %0d clk_axi %0d",
                     trace_lane, lane_data[trace_lane], lane_enable[trace_lane], reply_high[trace_lane],
                     reply_low[trace_lane], rst_core_n, rst_axi_n, desc_ready, s_axi_awvalid, s_axi_awready,
                     s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready, s_axi_bvalid, s_axi_rvalid, clk_axi));

    for (int l = 0; l < LANES; l++) begin
      data = lane_data[l];
      enable = lane_enable[l];
      vernier = lane_vernier[2 * l +: 2];
      map = lane_map_now[l];
      other = lane_map_old[l];
      in_window = (lane_map_until[l] >= cycle);

      if ($isunknown({data, enable, vernier})) begin
        fail($sformatf("lane %0d output is unknown", l));
        continue;
      end

      if (!map[7] || map[6:0] >= ENGINE_LANES) begin
        if (in_window && other[7] && other[6:0] < ENGINE_LANES)
          continue;
        if (data !== 1'b0 || enable !== 1'b0 || vernier !== 2'b00)
          fail($sformatf("lane %0d unmapped (map %02h) but shows data %0d enable %0d vernier %0d",
                         l, map, data, enable, vernier));
        continue;
      end
      if (in_window && other != map)
        continue;

      k = map[6:0];
      e = k / 8;
      vernier_other = lane_vernier_of(k, vernier_old[e]);
      if (vernier !== lane_vernier_of(k, vernier_now[e]) &&
          !(vernier_until[e] >= cycle && vernier === vernier_other))
        fail($sformatf("lane %0d vernier %0d, engine lane %0d has %0d", l, vernier, k,
                       lane_vernier_of(k, vernier_now[e])));

      if (seen[k]) begin
        if (data !== seen_data[k] || enable !== seen_enable[k])
          fail($sformatf("lane %0d differs from another lane of engine lane %0d", l, k));
        continue;
      end
      seen[k] = 1'b1;
      seen_data[k] = data;
      seen_enable[k] = enable;
    end

    // activity is read on the lanes of an identity map, which has none for a ninth engine
    for (int n = 0; n < ENGINES; n++) begin
      engines[n].refill(512);
      if (8 * n >= LANES)
        continue;
      if (lane_data[8 * n +: 8] !== 8'h00 && previous_levels[n] === 8'h00)
        activity[n].push_back(cycle);
      previous_levels[n] = lane_data[8 * n +: 8];
    end

    for (int i = 0; i < ENGINE_LANES; i++) begin
      e = i / 8;
      if (stop_until[e] >= 0 && stop_until[e] < cycle) begin
        if (!matchers[i].finish_stop())
          fail($sformatf("engine lane %0d: %s", i, matchers[i].message));
        if (i % 8 == 7)
          stop_until[e] = -1;
      end
      if (start_until[e] >= 0 && start_until[e] < cycle) begin
        matchers[i].restarting = 1'b0;
        if (i % 8 == 7)
          start_until[e] = -1;
      end
      if (i == trace_lane && cycle >= trace_from && cycle <= trace_to)
        foreach (matchers[i].states[j])
          note($sformatf("  state pos %0d base %0d half %0d last %0d en %0d idle %0d stopped %0d seen %0d@%0d",
                         matchers[i].states[j].pos, engines[e].base[i % 8], matchers[i].states[j].half,
                         matchers[i].states[j].last_bit, matchers[i].states[j].enable, matchers[i].states[j].idle,
                         matchers[i].states[j].stopped, matchers[i].states[j].seen_mark,
                         matchers[i].states[j].seen_cycle));
      if (seen[i]) begin
        if (!matchers[i].observe(seen_data[i], seen_enable[i], cycle))
          fail($sformatf("engine lane %0d: %s", i, matchers[i].message));
      end else if (!matchers[i].skip(cycle))
        fail($sformatf("engine lane %0d: %s", i, matchers[i].message));
      if (engines[e].error != "") begin
        fail(engines[e].error);
        engines[e].error = "";
      end
    end
  endfunction

  function automatic longint bits_sent();
    longint total;
    total = 0;
    for (int i = 0; i < ENGINE_LANES; i++)
      total += matchers[i].bits_done;
    return total;
  endfunction

  // AXI side, once per clk_axi edge
  function automatic void monitor_axi();
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;

    axi_reset_prev = axi_reset_now;
    axi_reset_now = test_mode ? !rst_axi_n : !axi_sync2;
    axi_sync2 = axi_sync1;
    axi_sync1 = rst_axi_n;

    aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
    w_hs = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
    b_hs = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_hs = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (axi_reset_now)
      axi_reset_acted = 1'b1;
    if (!reset_acted || !axi_reset_acted)
      return;

    if (axi_reset_now) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI ready is high while the AXI reset is asserted");
      if (axi_reset_prev && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("bvalid or rvalid high after the AXI reset acted");
    end
    if (core_reset_now && core_reset_prev && core_reset_prev2 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("an AXI ready is high two cycles after the core reset asserted");

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("an AXI control output is unknown");

    // a held response keeps its value until it is taken
    if (!axi_reset_prev && !axi_reset_now) begin
      if (prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
        fail("B response changed or withdrawn before bready");
      if (prev_rvalid && !prev_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata))
        fail("R response changed or withdrawn before rready");
    end

    if (axi_reset_now && axi_reset_prev) begin
      if (aw_count != 0 || w_count != 0 || ar_count != 0 || b_count != 0 || r_count != 0 || !axi_dropped) begin
        aw_count = 0;
        w_count = 0;
        ar_count = 0;
        b_count = 0;
        r_count = 0;
        axi_epoch++;
      end
      axi_dropped = 1'b1;
    end else begin
      axi_dropped = 1'b0;
      if (b_hs) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("B response without an outstanding write");
        b_count++;
        last_bresp = s_axi_bresp;
      end
      if (r_hs) begin
        if (r_count >= ar_count)
          fail("R response without an outstanding read");
        r_count++;
        last_rresp = s_axi_rresp;
        last_rdata = s_axi_rdata;
      end
      if (aw_hs) begin
        aw_count++;
        last_aw_cycle = cycle;
      end
      if (w_hs) begin
        w_count++;
        last_w_cycle = cycle;
      end
      if (ar_hs)
        ar_count++;
    end

    prev_bvalid = (s_axi_bvalid === 1'b1);
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = (s_axi_rvalid === 1'b1);
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
  endfunction

  // drives at every negedge: descriptor source and reply device
  always @(negedge clk_core) begin
    drive_descriptor();
    drive_replies();
  end

  function automatic void next_generated_frame();
    int best;
    int best_count;
    int e;
    frame_t f;
    best = -1;
    best_count = 0;
    for (int n = 0; n < ENGINES; n++) begin
      e = (generated_frames[0] + n) % ENGINES;
      if (!generate_mask[e] || (desc_room[e] !== 1'b1 && !desc_saturate))
        continue;
      if (best < 0 || engines[e].frames.size() < best_count) begin
        best = e;
        best_count = engines[e].frames.size();
      end
    end
    if (best < 0)
      return;
    e = best;
    f = new();
    f.engine = e;
    f.words = frame_words_min + int'($urandom_range(frame_words_max - frame_words_min));
    f.tag = 16'($urandom);
    f.value = $urandom;
    desc_queue.push_back('{1'b1, f.header(), 0});
    for (int i = 0; i < f.words; i++)
      desc_queue.push_back('{1'b0, {$urandom, $urandom}, 0});
    generated_frames[e]++;
  endfunction

  function automatic void drive_descriptor();
    if (desc_random) begin
      desc_valid = 1'($urandom);
      desc_first = 1'($urandom);
      desc_data = {$urandom, $urandom};
      return;
    end
    if (desc_transfer_seen) begin
      desc_transfer_seen = 1'b0;
      desc_offering = 1'b0;
      desc_valid = 1'b0;
      void'(desc_queue.pop_front());
    end
    if (desc_offering)
      return;
    if (desc_queue.size() == 0 && desc_generate)
      next_generated_frame();
    if (desc_queue.size() == 0)
      return;
    if (desc_gap_count < desc_queue[0].gap) begin
      desc_gap_count++;
      return;
    end
    desc_gap_count = 0;
    desc_offering = 1'b1;
    desc_valid = 1'b1;
    desc_first = desc_queue[0].first;
    desc_data = desc_queue[0].data;
    offer_room = desc_room;
    desc_offer_full = desc_first && desc_data[63:60] < ENGINES && desc_data[59:52] <= MAX_WORDS &&
                      desc_room[desc_data[63:60]] !== 1'b1;
  endfunction

  function automatic void drive_replies();
    bit [1:0] level;
    while (reply_script.size() != 0 && reply_script[0].at <= cycle) begin
      reply_level[reply_script[0].lane] = reply_script[0].level;
      void'(reply_script.pop_front());
    end
    for (int l = 0; l < LANES; l++) begin
      level = reply_random ? 2'($urandom) : reply_level[l];
      reply_high[l] = level[1];
      reply_low[l] = level[0];
    end
  endfunction

  // workload device: answers each attempt on its engine's acknowledge lane once the attempt shows
  function automatic void device_update();
    int mark;
    outcome_t outcome;
    for (int e = 0; e < ENGINES; e++) begin
      if (!device_follow[e])
        continue;
      while (engines[e].mark_outcome.first(mark) && lane_matcher::mark_cycle.exists(mark)) begin
        outcome = engines[e].mark_outcome[mark];
        reply_level[8 * e + ack_lane_of[e]] = (outcome.ack ? ack_level_of[e] : !ack_level_of[e]) ? LEVEL_1 : LEVEL_0;
        engines[e].mark_outcome.delete(mark);
      end
    end
  endfunction

  // schedules a level on a lane at an absolute cycle
  function automatic void present(longint at, int lane, bit [1:0] level);
    reply_event_t event_entry;
    int i;
    if (at <= cycle)
      fail($sformatf("bench: reply for cycle %0d scheduled in cycle %0d", at, cycle));
    event_entry.at = at;
    event_entry.lane = lane;
    event_entry.level = level;
    i = 0;
    while (i < reply_script.size() && reply_script[i].at <= at)
      i++;
    reply_script.insert(i, event_entry);
  endfunction

  // AXI master; 0 in ok when an AXI reset dropped the transfer
  task automatic axi_write_run(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                               output bit [1:0] resp, output bit ok, input int order, input int delay,
                               input int phase, input int bready_delay);
    longint aw_start;
    longint w_start;
    longint b_start;
    int epoch;
    int waited;
    int level;
    bit aw_done;
    bit w_done;

    ok = 1'b0;
    resp = 2'b11;
    level = (phase < 0) ? int'($urandom_range(1)) : phase;
    if (level == 2)
      @(negedge clk_core);
    else
      align_axi(level == 0 ? 1 : 0);
    axi_started = cycle;
    epoch = axi_epoch;
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    aw_done = 1'b0;
    w_done = 1'b0;
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    if (bready_delay < 0)
      s_axi_bready = 1'b1;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(negedge clk_core);
      waited++;
      if (axi_epoch != epoch) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awvalid && aw_count != aw_start) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && w_count != w_start) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (order == 1 && aw_done && !w_done && !s_axi_wvalid && waited >= delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && w_done && !aw_done && !s_axi_awvalid && waited >= delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (waited > 4000) begin
        fail($sformatf("AXI write to %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (b_count == b_start) begin
      if (s_axi_bvalid === 1'b1 && !s_axi_bready) begin
        if (waited >= 2 * bready_delay)
          s_axi_bready = 1'b1;
      end
      @(negedge clk_core);
      waited++;
      if (axi_epoch != epoch) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("no B response for the write to %04h", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    resp = last_bresp;
    ok = 1'b1;
  endtask

  task automatic axi_read_run(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp,
                              output bit ok, input int phase, input int rready_delay);
    longint ar_start;
    longint r_start;
    int epoch;
    int waited;
    int level;

    ok = 1'b0;
    resp = 2'b11;
    data = 32'h0;
    level = (phase < 0) ? int'($urandom_range(1)) : phase;
    if (level == 2)
      @(negedge clk_core);
    else
      align_axi(level == 0 ? 1 : 0);
    axi_started = cycle;
    epoch = axi_epoch;
    ar_start = ar_count;
    r_start = r_count;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    if (rready_delay < 0)
      s_axi_rready = 1'b1;
    waited = 0;
    while (ar_count == ar_start) begin
      @(negedge clk_core);
      waited++;
      if (axi_epoch != epoch) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("AXI read of %04h not accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (r_count == r_start) begin
      if (s_axi_rvalid === 1'b1 && !s_axi_rready && waited >= 2 * rready_delay)
        s_axi_rready = 1'b1;
      @(negedge clk_core);
      waited++;
      if (axi_epoch != epoch) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("no R response for the read of %04h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    resp = last_rresp;
    data = last_rdata;
    ok = 1'b1;
  endtask

  // one process per AXI channel pair runs the accesses, so that a call site is only a request and a wait
  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    int delay;
    int phase;
    int ready_delay;
    bit managed;
    bit compare;
    bit [31:0] expected;
    bit [31:0] mask;
    string what;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int write_issued;
  int write_finished;
  int read_issued;
  int read_finished;
  bit [1:0] write_resp[int];
  bit write_ok[int];
  bit [1:0] read_resp[int];
  bit read_ok[int];
  bit [31:0] read_data[int];

  initial begin
    axi_request_t request;
    bit [1:0] resp;
    bit ok;
    write_finished = 0;
    forever begin
      wait (write_requests.size() != 0);
      request = write_requests.pop_front();
      if (request.managed)
        managed_write(request);
      else
        axi_write_run(request.address, request.data, request.strobe, resp, ok, request.order, request.delay,
                      request.phase, request.ready_delay);
      write_resp[write_finished] = resp;
      write_ok[write_finished] = ok;
      write_finished++;
    end
  end

  initial begin
    axi_request_t request;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    read_finished = 0;
    forever begin
      wait (read_requests.size() != 0);
      request = read_requests.pop_front();
      axi_read_run(request.address, data, resp, ok, request.phase, request.ready_delay);
      if (request.managed)
        judge_read(request, data, resp, ok);
      read_data[read_finished] = data;
      read_resp[read_finished] = resp;
      read_ok[read_finished] = ok;
      read_finished++;
    end
  end

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp, output bit ok, input int order = 0, input int delay = 0,
                           input int phase = -1, input int bready_delay = 0);
    int ticket;
    ticket = write_issued++;
    write_requests.push_back('{address, data, strobe, order, delay, phase, bready_delay, 1'b0, 1'b0, 32'h0, 32'h0, ""});
    wait (write_finished > ticket);
    resp = write_resp[ticket];
    ok = write_ok[ticket];
    write_resp.delete(ticket);
    write_ok.delete(ticket);
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp,
                          output bit ok, input int phase = -1, input int rready_delay = 0);
    int ticket;
    ticket = read_issued++;
    read_requests.push_back('{address, 32'h0, 4'h0, 0, 0, phase, rready_delay, 1'b0, 1'b0, 32'h0, 32'h0, ""});
    wait (read_finished > ticket);
    data = read_data[ticket];
    resp = read_resp[ticket];
    ok = read_ok[ticket];
    read_data.delete(ticket);
    read_resp.delete(ticket);
    read_ok.delete(ticket);
  endtask

  // register shadow: the response and effect of a write
  function automatic bit [1:0] write_response(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    reg_decode_t d;
    d = decode_address(address);
    case (d.kind)
      REG_NONE: return RESP_DECERR;
      REG_MICROCODE: return engine_run[d.engine] ? RESP_SLVERR : RESP_OKAY;
      REG_PAYLOAD: return RESP_SLVERR;
      REG_ENGINE: return (d.offset == R_STATUS && clears_capture_lost(data, strobe) && !engine_run[d.engine])
                         ? RESP_SLVERR : RESP_OKAY;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic bit clears_capture_lost(bit [31:0] data, bit [3:0] strobe);
    return strobe[1] && data[10];
  endfunction

  function automatic bit [1:0] read_response(bit [15:0] address);
    reg_decode_t d;
    d = decode_address(address);
    case (d.kind)
      REG_NONE: return RESP_DECERR;
      REG_MICROCODE: return engine_run[d.engine] ? RESP_SLVERR : RESP_OKAY;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic void open_windows(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    reg_decode_t d;
    bit [31:0] mask;
    d = decode_address(address);
    mask = strobe_mask(strobe);
    if (d.kind == REG_LANE_MAP) begin
      lane_map_old[d.index] = lane_map_now[d.index];
      lane_map_now[d.index] = 8'((lane_map_now[d.index] & ~mask) | (data & mask));
      lane_map_until[d.index] = cycle + 100000;
    end
    if (d.kind == REG_ENGINE && d.offset == R_VERNIER) begin
      vernier_old[d.engine] = vernier_now[d.engine];
      vernier_now[d.engine] = 16'((vernier_now[d.engine] & ~mask) | (data & mask));
      vernier_until[d.engine] = cycle + 100000;
    end
    if (d.kind == REG_ENGINE_RUN)
      for (int e = 0; e < ENGINES; e++) begin
        bit run;
        run = mask[e] ? data[e] : engine_run[e];
        if (run && !engine_run[e]) begin
          engines[e].start();
          start_until[e] = cycle + 100000;
          for (int i = 0; i < 8; i++)
            matchers[8 * e + i].restarting = 1'b1;
        end
        if (!run && engine_run[e]) begin
          engines[e].stop();
          stop_until[e] = cycle + 100000;
          for (int i = 0; i < 8; i++)
            matchers[8 * e + i].stopping = 1'b1;
        end
        engine_run[e] = run;
      end
  endfunction

  // a window closes a few cycles after the B response
  function automatic void close_windows(bit [15:0] address);
    reg_decode_t d;
    d = decode_address(address);
    if (d.kind == REG_LANE_MAP)
      lane_map_until[d.index] = cycle + 4;
    if (d.kind == REG_ENGINE && d.offset == R_VERNIER)
      vernier_until[d.engine] = cycle + 4;
    if (d.kind == REG_ENGINE_RUN)
      for (int e = 0; e < ENGINES; e++) begin
        if (stop_until[e] > cycle + 8)
          stop_until[e] = cycle + 8;
        if (start_until[e] > cycle + 8)
          start_until[e] = cycle + 8;
      end
  endfunction

  function automatic void apply_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    reg_decode_t d;
    bit [31:0] mask;
    bit [31:0] value;
    d = decode_address(address);
    mask = strobe_mask(strobe);
    case (d.kind)
      REG_FRAME_ERRORS: port.frame_errors = 0;
      REG_ENGINE: begin
        if (d.offset == R_EVENT)
          engines[d.engine].events &= ~(data[7:0] & mask[7:0]);
        else if (d.offset == R_STATUS) begin
          // Only OKAY writes come here, and an OKAY clear found its engine running. engine_run is
          // not consulted, because a stop offered right behind the clear has already changed it.
          if (clears_capture_lost(data, strobe))
            engines[d.engine].capture_lost = 1'b0;
        end else if (engine_reg_writable(d.offset)) begin
          value = (engine_regs[d.engine][d.offset / 4] & ~mask) | (data & mask);
          value &= engine_reg_mask(d.offset);
          engine_regs[d.engine][d.offset / 4] = value;
          case (d.offset)
            R_START: engines[d.engine].start_address = value[7:0];
            R_LINE: engines[d.engine].set_line(value);
            R_CRC_POLY: engines[d.engine].crc_poly = value;
            R_CRC_INIT: engines[d.engine].crc_init = value;
            R_CRC_XOR: engines[d.engine].crc_xor = value;
            R_CRC_WIDTH: engines[d.engine].crc_width = value[4:0];
            default: ;
          endcase
        end
      end
      REG_REPLY_MAP: reply_map[d.index] = 6'((reply_map[d.index] & ~mask) | (data & mask));
      REG_MICROCODE: begin
        if (!engine_run[d.engine]) begin
          if (d.high)
            engines[d.engine].code_store[d.index] = {data[15:0], staging_low};
          else
            staging_low = data;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic managed_write(axi_request_t request);
    bit [1:0] resp;
    bit [1:0] expected;
    bit ok;
    expected = write_response(request.address, request.data, request.strobe);
    if (expected == RESP_OKAY)
      open_windows(request.address, request.data, request.strobe);
    axi_write_run(request.address, request.data, request.strobe, resp, ok, request.order, request.delay,
                  request.phase, request.ready_delay);
    if (!ok)
      return;
    if (resp !== expected)
      fail($sformatf("write %04h: response %0d, expected %0d", request.address, resp, expected));
    if (expected == RESP_OKAY) begin
      apply_write(request.address, request.data, request.strobe);
      close_windows(request.address);
    end
  endtask

  function automatic void judge_read(axi_request_t request, bit [31:0] data, bit [1:0] resp, bit ok);
    if (ok && resp !== read_response(request.address))
      fail($sformatf("read %04h: response %0d, expected %0d", request.address, resp, read_response(request.address)));
    if (ok && resp != RESP_OKAY && data !== 32'h0)
      fail($sformatf("read %04h: refused but data %08h", request.address, data));
    if (request.compare && (data & request.mask) !== (request.expected & request.mask))
      fail($sformatf("read %04h %s: %08h, expected %08h (mask %08h)", request.address, request.what, data,
                     request.expected, request.mask));
  endfunction

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input int order = 0, input int phase = -1);
    int ticket;
    ticket = write_issued++;
    write_requests.push_back('{address, data, strobe, order, $urandom_range(3), phase, int'($urandom_range(2)) - 1,
                               1'b1, 1'b0, 32'h0, 32'h0, ""});
    wait (write_finished > ticket);
    write_resp.delete(ticket);
    write_ok.delete(ticket);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    int ticket;
    ticket = read_issued++;
    read_requests.push_back('{address, 32'h0, 4'h0, 0, 0, -1, int'($urandom_range(2)) - 1, 1'b1, 1'b0, 32'h0, 32'h0, ""});
    wait (read_finished > ticket);
    data = read_data[ticket];
    read_data.delete(ticket);
    read_resp.delete(ticket);
    read_ok.delete(ticket);
  endtask

  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF,
                           input string what = "");
    int ticket;
    ticket = read_issued++;
    read_requests.push_back('{address, 32'h0, 4'h0, 0, 0, -1, int'($urandom_range(2)) - 1, 1'b1, 1'b1, expected, mask, what});
    wait (read_finished > ticket);
    read_data.delete(ticket);
    read_resp.delete(ticket);
    read_ok.delete(ticket);
  endtask

  // the expected read value of a register, where the model knows it at rest
  function automatic bit [31:0] expected_value(bit [15:0] address);
    reg_decode_t d;
    bit [31:0] value;
    d = decode_address(address);
    case (d.kind)
      REG_ID: return ID_VALUE;
      REG_ENGINE_RUN: return {16'h0, engine_run};
      REG_FRAME_ERRORS: return port.frame_errors;
      REG_ENGINE_ACTIVE: begin
        value = 0;
        for (int e = 0; e < ENGINES; e++)
          value[e] = engines[e].running && !engines[e].halted;
        return value;
      end
      REG_ENGINE: begin
        case (d.offset)
          R_STATUS: return status_of(d.engine);
          R_EVENT: return {24'h0, engines[d.engine].events};
          R_QUEUE: return queue_of(d.engine);
          R_CAPTURE_PTR: return capture_count[d.engine] & 16'hFFFF;
          default: return engine_regs[d.engine][d.offset / 4];
        endcase
      end
      REG_LANE_MAP: return {24'h0, lane_map_now[d.index]};
      REG_REPLY_MAP: return {26'h0, reply_map[d.index]};
      REG_MICROCODE: begin
        if (engine_run[d.engine])
          return 32'h0;
        return d.high ? {16'h0, engines[d.engine].code_store[d.index][47:32]}
                      : engines[d.engine].code_store[d.index][31:0];
      end
      REG_PAYLOAD: begin
        bit [63:0] word;
        word = 64'h0;
        if (port.written.exists(d.index))
          word = port.memory[d.index];
        if (capture_shadow.exists(d.index))
          word = capture_shadow[d.index];
        return d.high ? word[63:32] : word[31:0];
      end
      default: return 32'h0;
    endcase
  endfunction

  // status bits that the model knows at rest: halted, bad_op, capture lost, frame held
  function automatic bit [31:0] status_of(int e);
    bit [31:0] value;
    value = 0;
    value[8] = engines[e].halted;
    value[9] = engines[e].bad_op;
    value[10] = engines[e].capture_lost;
    value[11] = engines[e].current != null;
    return value;
  endfunction

  function automatic bit [31:0] queue_of(int e);
    int free;
    free = engines[e].queue_free_words() / 4;
    if (free > 255)
      free = 255;
    return {8'h0, 8'(free), 8'h0, 8'(engines[e].frames.size())};
  endfunction

  localparam bit [31:0] STATUS_KNOWN = 32'h0000_0B00;
  localparam bit [31:0] STATUS_CAPTURE_LOST = 32'h0000_0400;
  localparam bit [31:0] QUEUE_EMPTY = (RING_WORDS / 4 > 255 ? 255 : RING_WORDS / 4) << 16;

  // the flags are known to be clear until the first ARM after a start
  localparam bit [31:0] STATUS_FLAGS = 32'h0001_F000;

  task automatic check_status(int e, string what = "");
    reg_check(engine_reg(e, R_STATUS), status_of(e), STATUS_KNOWN | (engines[e].armed ? 32'h0 : STATUS_FLAGS) |
              (engines[e].capture_lost_known ? STATUS_CAPTURE_LOST : 32'h0),
              $sformatf("STATUS of engine %0d %s", e, what));
  endtask

  task automatic check_queue(int e, string what = "");
    reg_check(engine_reg(e, R_QUEUE), queue_of(e), 32'h00FF_00FF, $sformatf("QUEUE of engine %0d %s", e, what));
  endtask

  // configuration helpers
  task automatic load_program(int e, bit [47:0] microcode[$], int start = 0, bit verify = 1);
    bit [31:0] data;
    foreach (microcode[i]) begin
      reg_write(microcode_reg(e, start + i), microcode[i][31:0]);
      reg_write(microcode_reg(e, start + i) + 4, {16'h0, microcode[i][47:32]});
    end
    if (verify)
      foreach (microcode[i]) begin
        reg_check(microcode_reg(e, start + i), microcode[i][31:0], 32'hFFFF_FFFF, "microcode low");
        reg_check(microcode_reg(e, start + i) + 4, {16'h0, microcode[i][47:32]}, 32'hFFFF_FFFF, "microcode high");
      end
    reg_write(engine_reg(e, R_START), start);
  endtask

  task automatic set_line(int e, bit [1:0] code, int width, bit stuff = 0);
    int select;
    select = (width == 8) ? 3 : (width == 4) ? 2 : (width == 2) ? 1 : 0;
    reg_write(engine_reg(e, R_LINE), {26'h0, 2'(select), 1'b0, stuff, code});
  endtask

  task automatic set_crc(int e, bit [31:0] poly, int width, bit [31:0] init, bit [31:0] xor_value);
    reg_write(engine_reg(e, R_CRC_POLY), poly);
    reg_write(engine_reg(e, R_CRC_WIDTH), width % 32);
    reg_write(engine_reg(e, R_CRC_INIT), init);
    reg_write(engine_reg(e, R_CRC_XOR), xor_value);
  endtask

  task automatic map_lane(int l, int engine_lane, bit enable = 1);
    reg_write(lane_map_reg(l), {24'h0, enable, 7'(engine_lane)});
  endtask

  task automatic map_identity(int first_engine = 0, int last_engine = ENGINES - 1);
    for (int k = 8 * first_engine; k < 8 * (last_engine + 1); k++) begin
      map_lane(k, k);
      reg_write(reply_map_reg(k), k);
    end
  endtask

  task automatic set_run(bit [15:0] run);
    reg_write(A_ENGINE_RUN, {16'h0, run});
  endtask

  task automatic send_frame(frame_t f, int gap = 0);
    desc_queue.push_back('{1'b1, f.header(), gap});
    foreach (f.payload[i])
      desc_queue.push_back('{1'b0, f.payload[i], 0});
  endtask

  function automatic frame_t make_frame(int e, int words, int pattern = 0);
    frame_t f;
    f = new();
    f.engine = e;
    f.words = words;
    f.tag = 16'($urandom);
    f.value = $urandom;
    for (int i = 0; i < words; i++)
      case (pattern)
        1: f.payload.push_back({$urandom, $urandom} | {$urandom, $urandom});
        2: f.payload.push_back(64'hFFFF_FFFF_0000_0000 ^ {$urandom, $urandom} & 64'h0F0F_0000_F0F0_0000);
        default: f.payload.push_back({$urandom, $urandom});
      endcase
    return f;
  endfunction

  task automatic wait_desc_idle(int limit = 20000);
    int waited;
    waited = 0;
    while ((desc_queue.size() != 0 || desc_offering) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail("descriptor source did not drain");
  endtask

  // lanes of the engines in the mask have shown every expected item
  task automatic wait_lanes_done(bit [15:0] mask, int limit = 20000, string what = "");
    int waited;
    bit all_done;
    waited = 0;
    do begin
      tick();
      waited++;
      all_done = 1'b1;
      for (int e = 0; e < ENGINES; e++)
        if (mask[e])
          for (int i = 0; i < 8; i++)
            if (!matchers[8 * e + i].done())
              all_done = 1'b0;
    end while (!all_done && waited < limit);
    if (!all_done)
      for (int e = 0; e < ENGINES; e++)
        if (mask[e])
          for (int i = 0; i < 8; i++)
            if (!matchers[8 * e + i].done()) begin
              fail($sformatf("%s: engine lane %0d still expects %0d bits", what, 8 * e + i,
                             matchers[8 * e + i].pending_bits()));
              return;
            end
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at)
      tick();
  endtask

  function automatic longint mark_seen(int mark);
    if (lane_matcher::mark_cycle.exists(mark))
      return lane_matcher::mark_cycle[mark];
    return -1;
  endfunction

  task automatic wait_mark(int mark, int limit, string what);
    int waited;
    waited = 0;
    while (mark_seen(mark) < 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (mark_seen(mark) < 0)
      fail($sformatf("%s: marked bit never appeared", what));
  endtask

  function automatic void turnaround(string what, longint presented, longint shown, int expected);
    int n;
    n = int'(shown - presented);
    if (n > max_reply_to_lane)
      max_reply_to_lane = n;
    note($sformatf("turnaround %s: reply in cycle %0d, lane in cycle %0d, N = %0d", what, presented, shown, n));
    if (n > 9)
      fail($sformatf("turnaround %s is %0d cycles, over 9", what, n));
    if (expected >= 0 && n != expected)
      fail($sformatf("turnaround %s is %0d cycles, the specification gives %0d", what, n, expected));
  endfunction

  // resets
  task automatic core_reset_pulse(int length = 4);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // length counts clk_axi edges; the pin falls in either phase
  task automatic axi_reset_pulse(int length = 4, int phase = -1);
    int level;
    level = (phase < 0) ? int'($urandom_range(1)) : phase;
    align_axi(level == 0 ? 1 : 0);
    rst_axi_n = 1'b0;
    repeat (2 * length) @(negedge clk_core);
    rst_axi_n = 1'b1;
  endtask

  task automatic wait_core_released(int extra = 2);
    while (core_reset_now || !core_sync2 || rst_core_n !== 1'b1)
      tick();
    tick(extra);
  endtask

  task automatic wait_axi_released(int extra = 2);
    while (axi_reset_now || !axi_sync2 || rst_axi_n !== 1'b1)
      tick();
    tick(extra);
  endtask

  // four-state check of the control outputs, meaningful in the four-state simulator
  task automatic check_controls_known(string what);
    if ($isunknown({desc_ready, desc_room, lane_enable, s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_rvalid}))
      fail($sformatf("a control output is unknown %s", what));
  endtask

  // power-on: both pins low from the start, released together
  task automatic power_on();
    tick(6);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_core_released(1);
    wait_axi_released(1);
    for (int i = 0; i < 8; i++) begin
      check_controls_known("after reset");
      tick();
    end
    if (desc_room !== {ENGINES{1'b1}})
      fail($sformatf("desc_room %b after reset, every region is empty", desc_room));
    if (desc_ready !== 1'b1)
      fail("desc_ready low after reset with the port idle");
    begin
      bit [31:0] id;
      reg_read(A_ID, id);
      if (id !== ID_VALUE)
        fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
      engine_count = id[15:8];
    end
  endtask

  `include "bse_tests.svh"

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %0s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, clock period %0.4f ns", test_name, period_ns));
    run_test(test_name);
    if (max_reply_to_lane >= 0)
      $display("FIGURE reply_to_lane_cycles %0d", max_reply_to_lane);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
