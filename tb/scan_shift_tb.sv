`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  bse dut (
    .clk_core(clock),
    .clk_axi(clock),
    .rst_core_n(1'b1),
    .rst_axi_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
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

  // both clock pins take the tester's shift clock, edge-aligned
  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clock = ~clock;
    end
  end

  int length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][$];

  // one 16-bit LFSR sequence per chain, each from its own seed
  function automatic void make_pattern(int chain, int bits);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'(chain + 1) * 16'h1F35);
    pattern[chain].delete();
    for (int t = 0; t < bits; t++) begin
      pattern[chain].push_back(state[0]);
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  initial begin
    int longest;
    int shifts;
    int failed;
    string name;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("FAIL scan_shift: no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      first_known[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // enough shifts to fill the longest chain and see 256 bits leave each one
    shifts = longest + 256;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, shifts);

    // scan_in changes on the falling edge, and scan_out is sampled just before it
    scan_in = '0;
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_count - 1];
      @(posedge clock);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edge_count;
          end
        end
      end
      @(negedge clock);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = first_known[chain] == length[chain] && mismatches[chain] == 0;
      $display("chain %0d: length %0d, first known bit after %0d shifts, %0d of %0d bits wrong%s",
               chain, length[chain], first_known[chain], mismatches[chain], shifts - length[chain] + 1,
               first_mismatch[chain] < 0 ? "" : $sformatf(", first after %0d shifts", first_mismatch[chain]));
      if (!good)
        failed++;
    end
    if (failed == 0)
      $display("PASS scan_shift: %0d chains shift their pattern through in exactly their length, %0d shifts", CHAINS, shifts);
    else
      $display("FAIL scan_shift: %0d of %0d chains do not shift through in exactly their length", failed, CHAINS);
    $finish;
  end

endmodule
