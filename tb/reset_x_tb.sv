`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int ENGINES = 8
);

  localparam real PERIOD_NS = 7.8125;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  wire [7:0] scan_out;
  wire [63:0] lane_data;
  wire [63:0] lane_enable;
  wire [127:0] lane_vernier;
  wire desc_ready;
  wire [ENGINES-1:0] desc_room;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .lane_data(lane_data),
    .lane_enable(lane_enable),
    .lane_vernier(lane_vernier),
    .reply_high(64'd0),
    .reply_low(64'd0),
    .desc_valid(1'b0),
    .desc_first(1'b0),
    .desc_data(64'd0),
    .desc_ready(desc_ready),
    .desc_room(desc_room),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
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

  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void note(string name, bit unknown, int cycle);
    if (!unknown)
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_cycles[name]++;
  endfunction

  // both resets at their minimum length (8 core cycles covers 4 clk_axi cycles), from a start
  // in which every register is unknown, then idle inputs with the clocks running
  initial begin
    int checked;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    checked = 0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk_core);
      #(PERIOD_NS / 4.0);
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      // the outputs are judged from the last cycle of the reset pulse on
      if (cycle >= RESET_CYCLES) begin
        note("desc_ready", $isunknown(desc_ready), cycle);
        note("desc_room", $isunknown(desc_room), cycle);
        note("lane_enable", $isunknown(lane_enable), cycle);
        note("s_axi_awready", $isunknown(s_axi_awready), cycle);
        note("s_axi_wready", $isunknown(s_axi_wready), cycle);
        note("s_axi_bvalid", $isunknown(s_axi_bvalid), cycle);
        note("s_axi_arready", $isunknown(s_axi_arready), cycle);
        note("s_axi_rvalid", $isunknown(s_axi_rvalid), cycle);
        checked++;
      end
    end

    foreach (unknown_cycles[name])
      $display("%s is unknown in %0d of %0d cycles, first in cycle %0d", name, unknown_cycles[name], checked,
               first_unknown[name]);
    if (unknown_cycles.size() == 0)
      $display("PASS reset_x: 8 control outputs known in each of %0d cycles from the end of reset, %0d engines", checked,
               ENGINES);
    else
      $display("FAIL reset_x: %0d of 8 control outputs unknown after reset", unknown_cycles.size());
    $finish;
  end

endmodule
