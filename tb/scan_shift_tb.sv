`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int STATE_CHECKS = 16;

  `include "scan_chains.svh"

  logic clock;
  logic core_running;
  logic axi_running;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire core_clock = clock & core_running;
  wire axi_clock = clock & axi_running;

  bse dut (
    .clk_core(core_clock),
    .clk_axi(axi_clock),
    .rst_core_n(1'b1),
    .rst_axi_n(1'b1),
    .scan_en(SHIFT_SCAN_EN),
    .test_mode(SHIFT_TEST_MODE),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_data(),
    .lane_enable(),
    .lane_vernier(),
    .reply_high(64'd0),
    .reply_low(64'd0),
    .desc_valid(1'b0),
    .desc_first(1'b0),
    .desc_data(64'd0),
    .desc_ready(),
    .desc_room(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

  // both clock pins take the tester's shift clock, edge-aligned. Either can be held low for one cycle,
  // and the hold starts and ends while the clock is low.
  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clock = ~clock;
    end
  end

  int first_known [CHAINS];
  int wrong_bits [CHAINS];
  int first_wrong_bit [CHAINS];
  int first_cell [CHAINS];
  bit cell_wrong [CELLS];
  bit cell_clock_wrong [CELLS];
  bit latch_wrong [LATCH_SLOTS];
  bit pattern [CHAINS][$];

  // a 16-bit LFSR sequence from a seed of each chain, then alternating bits, so that every cell holds the
  // opposite of its neighbours before the clocks are tried one at a time
  function automatic void make_pattern(int chain, int random_bits, int bits);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'(chain + 1) * 16'h1F35);
    pattern[chain].delete();
    for (int t = 0; t < bits; t++) begin
      if (t < random_bits)
        pattern[chain].push_back(state[0]);
      else
        pattern[chain].push_back(t[0]);
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // the bit that entered at scan_in, as each cell and latch holds it
  function automatic logic cell_bit(int index);
    return cell_state[index] ^ CELL_INVERTED[index];
  endfunction

  function automatic logic latch_bit(int latch);
    return latch_state[latch] ^ LATCH_INVERTED[latch];
  endfunction

  // after a number of shifts the cell at position p holds the bit driven p shifts before, and a lockup
  // latch the bit of the cell after it
  task automatic check_states(int shifts);
    for (int index = 0; index < CELLS; index++)
      if (cell_bit(index) !== pattern[CELL_CHAIN[index]][shifts - CELL_POSITION[index]])
        cell_wrong[index] = 1'b1;
    for (int latch = 0; latch < LATCHES; latch++)
      if (latch_bit(latch) !== pattern[LATCH_CHAIN[latch]][shifts - LATCH_POSITION[latch] - 1])
        latch_wrong[latch] = 1'b1;
  endtask

  // one cycle with one clock pin held low. The cells of the other clock take the bit of the cell before
  // them and the rest keep theirs. A latch of the running clock holds the old bit of the cell before it,
  // and a latch of the held clock stays open on that cell's new bit.
  task automatic single_clock_cycle(bit axi_alone);
    logic old_bit [CELLS];
    logic first_bit [CHAINS];
    for (int index = 0; index < CELLS; index++)
      old_bit[index] = cell_bit(index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bit[chain] = ~old_bit[first_cell[chain]];
      scan_in[CHAIN_IN[chain]] = first_bit[chain];
    end
    core_running = ~axi_alone;
    axi_running = axi_alone;
    @(posedge clock);
    #(PERIOD_NS / 2.0 - 1.0);
    for (int index = 0; index < CELLS; index++) begin
      logic expected;
      if (CELL_ON_AXI[index] != axi_alone)
        expected = old_bit[index];
      else if (CELL_PREVIOUS[index] < 0)
        expected = first_bit[CELL_CHAIN[index]];
      else
        expected = old_bit[CELL_PREVIOUS[index]];
      if (cell_bit(index) !== expected)
        cell_clock_wrong[index] = 1'b1;
    end
    for (int latch = 0; latch < LATCHES; latch++) begin
      logic expected;
      expected = LATCH_ON_AXI[latch] == axi_alone ? old_bit[LATCH_PREVIOUS[latch]] : cell_bit(LATCH_PREVIOUS[latch]);
      if (latch_bit(latch) !== expected)
        latch_wrong[latch] = 1'b1;
    end
    @(negedge clock);
    core_running = 1'b1;
    axi_running = 1'b1;
  endtask

  initial begin
    int longest;
    int random_bits;
    int shifts;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      first_known[chain] = -1;
      wrong_bits[chain] = 0;
      first_wrong_bit[chain] = -1;
    end
    for (int index = 0; index < CELLS; index++)
      if (CELL_PREVIOUS[index] < 0)
        first_cell[CELL_CHAIN[index]] = index;

    // enough random shifts to fill the longest chain and see 256 bits leave each one, then enough
    // alternating shifts to fill it again
    random_bits = longest + 256;
    shifts = random_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, random_bits, shifts);

    // scan_in changes on the falling edge, and scan_out and the cells are sampled just before it
    core_running = 1'b1;
    axi_running = 1'b1;
    scan_in = '0;
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_IN[chain]] = pattern[chain][edge_count - 1];
      @(posedge clock);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[CHAIN_OUT[chain]]))
          first_known[chain] = edge_count;
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          if (scan_out[CHAIN_OUT[chain]] !== expected) begin
            wrong_bits[chain]++;
            if (first_wrong_bit[chain] < 0)
              first_wrong_bit[chain] = edge_count;
          end
        end
      end
      if (edge_count > random_bits - STATE_CHECKS && edge_count <= random_bits)
        check_states(edge_count);
      @(negedge clock);
    end

    single_clock_cycle(1'b0);
    single_clock_cycle(1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int cells;
      int wrong_cells;
      int wrong_clocks;
      int latches;
      int wrong_latches;
      string first_name;
      bit good;
      cells = 0;
      wrong_cells = 0;
      wrong_clocks = 0;
      first_name = "";
      for (int index = 0; index < CELLS; index++) begin
        if (CELL_CHAIN[index] != chain)
          continue;
        cells++;
        wrong_cells += cell_wrong[index];
        wrong_clocks += cell_clock_wrong[index];
        if (first_name == "" && (cell_wrong[index] || cell_clock_wrong[index]))
          first_name = CELL_NAME[index];
      end
      latches = 0;
      wrong_latches = 0;
      for (int latch = 0; latch < LATCHES; latch++) begin
        if (LATCH_CHAIN[latch] != chain)
          continue;
        latches++;
        wrong_latches += latch_wrong[latch];
        if (first_name == "" && latch_wrong[latch])
          first_name = LATCH_NAME[latch];
      end
      good = first_known[chain] == CHAIN_LENGTH[chain] && wrong_bits[chain] == 0 && wrong_cells == 0
             && wrong_clocks == 0 && wrong_latches == 0;
      $display("chain %0d: length %0d, first known bit after %0d shifts, %0d of %0d bits wrong%s, %0d of %0d cells hold a wrong bit, %0d of %0d cells shift on a wrong clock, %0d of %0d lockup latches wrong%s",
               chain, CHAIN_LENGTH[chain], first_known[chain], wrong_bits[chain], shifts - CHAIN_LENGTH[chain] + 1,
               first_wrong_bit[chain] < 0 ? "" : $sformatf(" (first after %0d shifts)", first_wrong_bit[chain]),
               wrong_cells, cells, wrong_clocks, cells, wrong_latches, latches,
               first_name == "" ? "" : $sformatf(", first %s", first_name));
      if (!good)
        failed++;
    end
    if (failed == 0)
      $display("PASS scan_shift: %0d chains shift as defined, %0d cells and %0d lockup %s in order and on their clocks, %0d shifts",
               CHAINS, CELLS, LATCHES, LATCHES == 1 ? "latch" : "latches", shifts + 2);
    else
      $display("FAIL scan_shift: %0d of %0d chains differ from the definition", failed, CHAINS);
    $finish;
  end

endmodule
