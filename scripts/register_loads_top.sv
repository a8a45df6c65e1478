`timescale 1ns / 1ps

package register_loads_pkg;
  bit counting;
endpackage

// one register variable, all its bits together
module register_load #(
  parameter int BITS = 1,
  parameter string NAME = ""
) (
  input logic clk,
  input logic [BITS-1:0] value
);

  logic [BITS-1:0] held;
  bit pending;
  longint edges;
  longint changes;
  longint flips;

  // The value is taken at the rising edge and compared at the falling one, after the update has
  // settled, so an edge inside the window is judged even where the window closes at that falling edge.
  always @(posedge clk) begin
    if (register_loads_pkg::counting) begin
      edges++;
      held = value;
      pending = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (pending) begin
      if (value !== held)
        changes++;
      flips += $countones(value ^ held);
      pending = 1'b0;
    end
  end

  final
    $display("REGISTER_LOAD %m %s %0d %0d %0d %0d", NAME, BITS, edges, changes, flips);

endmodule

// clock edges in the window, and those at which a condition holds in the cycle that ends
module register_load_level #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic level
);

  longint edges;
  longint high;

  always @(posedge clk) begin
    if (register_loads_pkg::counting) begin
      edges++;
      if (level === 1'b1)
        high++;
    end
  end

  final
    $display("REGISTER_LEVEL %m %s %0d %0d", NAME, edges, high);

endmodule

module register_loads_top;

  bse_tb tb ();

  // The throughput window of the workload test: the test writes ENGINE_RUN with descriptor
  // generation on, waits 1500 core cycles and then counts lane bits for the window length.
  localparam int LEAD_CYCLES = 1500;

  int window;
  int finished;
  longint start_cycle;
  longint start_bits;

  initial begin
    if (!$value$plusargs("window=%d", window))
      window = 6000;
    wait (tb.desc_generate);
    finished = tb.write_finished;
    wait (tb.write_finished > finished);
    repeat (LEAD_CYCLES)
      @(negedge tb.clk_core);
    start_cycle = tb.cycle;
    start_bits = tb.bits_sent();
    register_loads_pkg::counting = 1'b1;
    $display("REGISTER_WINDOW open cycle %0d time %0.3f ns", start_cycle, $realtime);
    repeat (window)
      @(negedge tb.clk_core);
    register_loads_pkg::counting = 1'b0;
    $display("REGISTER_WINDOW close cycle %0d time %0.3f ns cycles %0d lane_bits %0d", tb.cycle, $realtime,
             tb.cycle - start_cycle, tb.bits_sent() - start_bits);
  end

endmodule

// conditions counted beside the registers
bind bse register_load_level #(.NAME("clk_core")) register_level_core (.clk(clk_core), .level(1'b1));
bind bse register_load_level #(.NAME("clk_axi")) register_level_axi (.clk(clk_axi), .level(1'b1));
bind bse register_load_level #(.NAME("capture_valid_any")) register_level_capture (.clk(clk_core), .level(|capture_valid));
bind register_file register_load_level #(.NAME("state_q_write")) register_level_write (.clk(clk), .level(state_q == WRITE));
bind register_file register_load_level #(.NAME("axi_read_req")) register_level_axi_read (.clk(clk), .level(axi_read_req));
bind payload_store register_load_level #(.NAME("buffer_push_any")) register_level_push (.clk(clk), .level(|buffer_push));
bind engine register_load_level #(.NAME("gated_clk")) register_level_gated (.clk(gated_clk), .level(1'b1));
bind engine register_load_level #(.NAME("capture_valid")) register_level_capture (.clk(clk), .level(capture_valid));
bind response_monitor register_load_level #(.NAME("armed")) register_level_armed (.clk(clk), .level(armed));
bind response_monitor register_load_level #(.NAME("capture_on")) register_level_capture_on (.clk(clk), .level(capture_on));
bind response_monitor register_load_level #(.NAME("stored_valid_0")) register_level_stored (.clk(clk), .level(stored_valid[0]));
