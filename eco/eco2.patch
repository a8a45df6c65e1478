diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=reset_bridge",
       "+test=collisions",
       "+test=reset_traffic",
-      "+test=dispatch"
+      "+test=dispatch",
+      "+test=capture_clear"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -633,7 +633,8 @@
 One write and one read are handled at a time. The address and data of a write may
 arrive in either order or together. The response is OKAY (0), SLVERR (2) for a refused
 access, or DECERR (3) for an unmapped address, whose reads return 0. Writes to read-only
-registers are ignored and answered OKAY. Byte strobes apply to registers; microcode
+registers are ignored and answered OKAY, except the ``CAPTURE_LOST`` clear of a stopped engine
+(Access rules). Byte strobes apply to registers; microcode
 writes take whole words.
 
 Every register lives in the core domain. Each request crosses the bridge once, at the
@@ -656,8 +657,8 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4253_0n01
-     - ``[15:8]`` = ``ENGINES``, ``[7:0]`` = revision 1, ``[31:16]`` = 0x4253
+     - 0x4253_0n02
+     - ``[15:8]`` = ``ENGINES``, ``[7:0]`` = revision 2, ``[31:16]`` = 0x4253
    * - 0x0004
      - ``ENGINE_RUN``
      - RW
@@ -765,10 +766,11 @@
      - ``[2i+1:2i]`` vernier of engine lane ``i``
    * - 0x2C
      - ``STATUS``
-     - RO
+     - RO, bit 10 W1C
      - 0
      - ``[7:0]`` program counter, ``[8]`` halted, ``[9]`` bad_op, ``[10]`` capture_lost,
-       ``[11]`` current frame held, ``[16:12]`` flags ACK, NAK, ERROR, TIMEOUT, MATCH
+       ``[11]`` current frame held, ``[16:12]`` flags ACK, NAK, ERROR, TIMEOUT, MATCH;
+       writing 1 to bit 10 clears capture_lost (see Access rules)
    * - 0x30
      - ``EVENT``
      - W1C
@@ -786,7 +788,7 @@
      - 0
      - Capture words written since start, 16 bits, wrapping
 
-The ``ID`` revision field reads 0x01 and ``[15:8]`` the engine count (``n`` in the table).
+The ``ID`` revision field reads 0x02 and ``[15:8]`` the engine count (``n`` in the table).
 
 Access rules
    * Microcode of a running engine (its ``ENGINE_RUN`` bit is 1) can be neither written
@@ -795,6 +797,21 @@
      write to +0 of any microcode word, held in one staging register.
    * Configuration registers of a running engine may be written. The new value is used
      within three cycles of the write, also in the middle of a frame.
+   * A write to an engine's ``STATUS`` with ``s_axi_wstrb[1]`` = 1 and ``s_axi_wdata[10]`` = 1
+     clears the engine's ``CAPTURE_LOST`` and is answered OKAY if the engine runs (its
+     ``ENGINE_RUN`` bit is 1) in the core cycle in which the write is performed. If the engine
+     is stopped, also while it drains after ``ENGINE_RUN`` fell, the write is answered SLVERR
+     and changes nothing, because the engine's clock is stopped. A write with either bit 0
+     changes nothing and is answered OKAY. The other bits of ``STATUS`` ignore every write.
+   * A capture word is lost in the engine cycle in which it completes while both finished
+     words of the engine wait for the store. The clear takes effect in the core cycle after the
+     one in which the write is performed, and ``CAPTURE_LOST`` reads 0 from the cycle after that.
+     A word lost in the cycle in which the clear takes effect, or later, leaves ``CAPTURE_LOST``
+     set, so no loss is hidden by a clear. A read whose address is accepted after the B response
+     of a clear returns bit 10 as 0 unless a word was lost in or after the clear's cycle. A loss
+     between a ``STATUS`` read and a later clear is cleared with the rest, so software should
+     clear the bit only after a read that returned it as 1, and count that read as the report of
+     every loss up to the clear.
    * The payload window can only be read. A write there is answered SLVERR. A read competes
      with the engines at the lowest priority and waits for a free bank cycle, with no upper
      bound while the bank is fully loaded.
diff -ruN a/rtl/bse.sv b/rtl/bse.sv
--- a/rtl/bse.sv
+++ b/rtl/bse.sv
@@ -69,6 +69,7 @@
   logic [ENGINES-1:0] status_halted;
   logic [ENGINES-1:0] status_bad_op;
   logic [ENGINES-1:0] status_capture_lost;
+  logic [ENGINES-1:0] status_clear;
   logic [ENGINES-1:0] status_frame_held;
   logic [ENGINES-1:0][4:0] status_flags;
   logic [ENGINES-1:0][7:0] event_set;
@@ -189,6 +190,7 @@
     .status_halted(status_halted),
     .status_bad_op(status_bad_op),
     .status_capture_lost(status_capture_lost),
+    .status_clear(status_clear),
     .status_frame_held(status_frame_held),
     .status_flags(status_flags),
     .event_set(event_set),
@@ -294,6 +296,7 @@
       .status_halted(status_halted[e]),
       .status_bad_op(status_bad_op[e]),
       .status_capture_lost(status_capture_lost[e]),
+      .status_clear(status_clear[e]),
       .status_frame_held(status_frame_held[e]),
       .status_flags(status_flags[e]),
       .event_set(event_set[e]),
diff -ruN a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -24,6 +24,7 @@
   output logic status_halted,
   output logic status_bad_op,
   output logic status_capture_lost,
+  input  logic status_clear,
   output logic status_frame_held,
   output logic [4:0] status_flags,
   output logic [7:0] event_set,
@@ -125,6 +126,8 @@
     .gated_clk(gated_clk)
   );
 
+  clear_meets_open_gate: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) status_clear |-> gate_enable);
+
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       run_q <= 1'b0;
@@ -335,7 +338,8 @@
     .capture_data(capture_data),
     .capture_grant(capture_grant),
     .capture_count(capture_count),
-    .capture_lost(status_capture_lost)
+    .capture_lost(status_capture_lost),
+    .capture_lost_clear(status_clear)
   );
 
   // VERNIER passes straight from its configuration register, so it follows writes while
diff -ruN a/rtl/host_interface.sv b/rtl/host_interface.sv
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -43,6 +43,7 @@
   input  logic [ENGINES-1:0] status_halted,
   input  logic [ENGINES-1:0] status_bad_op,
   input  logic [ENGINES-1:0] status_capture_lost,
+  output logic [ENGINES-1:0] status_clear,
   input  logic [ENGINES-1:0] status_frame_held,
   input  logic [ENGINES-1:0][4:0] status_flags,
   input  logic [ENGINES-1:0][7:0] event_set,
@@ -158,6 +159,7 @@
     .status_halted(status_halted),
     .status_bad_op(status_bad_op),
     .status_capture_lost(status_capture_lost),
+    .status_clear(status_clear),
     .status_frame_held(status_frame_held),
     .status_flags(status_flags),
     .event_set(event_set),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -37,6 +37,7 @@
   input  logic [ENGINES-1:0] status_halted,
   input  logic [ENGINES-1:0] status_bad_op,
   input  logic [ENGINES-1:0] status_capture_lost,
+  output logic [ENGINES-1:0] status_clear,
   input  logic [ENGINES-1:0] status_frame_held,
   input  logic [ENGINES-1:0][4:0] status_flags,
   input  logic [ENGINES-1:0][7:0] event_set,
@@ -139,6 +140,7 @@
   logic [1:0] finish_status;
   logic [31:0] finish_data;
   logic engine_running;
+  logic clear_requested;
   logic [31:0] strobe_mask;
   logic [31:0] ucode_stage_q;
 
@@ -296,6 +298,18 @@
     end
   end
 
+  // capture-lost clear: bit 10 with byte strobe 1, refused while the engine is stopped
+  // The clear is registered, so that its run to the engines starts at a register. It reaches the
+  // monitor in the cycle after the write, while the engine still runs, since the executor is idle then.
+  assign clear_requested = op_offset_q == REG_STATUS && write_strobe_q[1] && write_data_q[10];
+
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < ENGINES; e++) begin
+      status_clear[e] <= rst_n && state_q == WRITE && kind_q == KIND_ENGINE && op_engine_q == 4'(e) && clear_requested
+                         && engine_run[e];
+    end
+  end
+
   for (genvar i = 0; i < 4; i++) begin : gen_strobe
     assign strobe_mask[8*i +: 8] = {8{write_strobe_q[i]}};
   end
@@ -325,6 +339,12 @@
             finish_status = DECERR;
             write_finish = 1'b1;
           end
+          KIND_ENGINE: begin
+            if (clear_requested && !engine_running) begin
+              finish_status = SLVERR;
+            end
+            write_finish = 1'b1;
+          end
           default: begin
             write_finish = 1'b1;
           end
@@ -625,7 +645,7 @@
         end
       end
       case (op_offset_q[1:0])
-        2'd0: global_word_q <= {16'h4253, 8'(ENGINES), 8'h01};
+        2'd0: global_word_q <= {16'h4253, 8'(ENGINES), 8'h02};
         2'd1: global_word_q <= 32'(engine_run);
         2'd2: global_word_q <= {16'd0, frame_errors};
         default: global_word_q <= 32'(engine_active);
diff -ruN a/rtl/response_monitor.sv b/rtl/response_monitor.sv
--- a/rtl/response_monitor.sv
+++ b/rtl/response_monitor.sv
@@ -36,7 +36,8 @@
   output logic [63:0] capture_data,
   input  logic capture_grant,
   output logic [15:0] capture_count,
-  output logic capture_lost
+  output logic capture_lost,
+  input  logic capture_lost_clear
 );
 
   localparam int ADDRESS_BITS = $clog2(RING_WORDS);
@@ -284,6 +285,8 @@
       end
       if (run && word_done && !store_room) begin
         capture_lost <= 1'b1;
+      end else if (capture_lost_clear) begin
+        capture_lost <= 1'b0;
       end
     end
   end
diff -ruN a/tb/bse_model.sv b/tb/bse_model.sv
--- a/tb/bse_model.sv
+++ b/tb/bse_model.sv
@@ -82,7 +82,7 @@
   localparam int R_QUEUE = 'h34;
   localparam int R_CAPTURE_PTR = 'h38;
 
-  localparam bit [31:0] ID_VALUE = 32'h4253_0001 | (ENGINES << 8);
+  localparam bit [31:0] ID_VALUE = 32'h4253_0002 | (ENGINES << 8);
 
   function automatic bit [15:0] engine_reg(int e, int offset);
     return 16'h0100 + 16'(e * 'h40) + 16'(offset);
@@ -453,6 +453,11 @@
     bit [7:0] events;
     bit capture_on;
     bit armed;
+
+    // CAPTURE_LOST: the model cannot tell when the store leaves a word waiting, so a run that
+    // provokes a loss marks the bit unknown until it has read it back
+    bit capture_lost;
+    bit capture_lost_known;
     int executed;
     string error;
 
@@ -504,6 +509,8 @@
       running = 0;
       events = 0;
       ring_used = 0;
+      capture_lost = 0;
+      capture_lost_known = 1;
       error = "";
     endfunction
 
@@ -528,6 +535,8 @@
     function void core_reset();
       running = 0;
       armed = 0;
+      capture_lost = 0;
+      capture_lost_known = 1;
       halted = 0;
       bad_op = 0;
       current = null;
@@ -610,6 +619,8 @@
       flags = OUT_NONE;
       frame_released = 0;
       capture_on = 0;
+      capture_lost = 0;
+      capture_lost_known = 1;
       armed = 0;
       current = null;
       attempt = 0;
diff -ruN a/tb/bse_tb.sv b/tb/bse_tb.sv
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -322,6 +322,89 @@
     end
   end
 
+  // design probes for the clear sweep
+  // They reach inside dut, which sign-off does not allow in its bench, so they are compiled only
+  // with BENCH_PROBES defined. Without them the sweep judges what the ports show alone.
+  typedef struct {
+    longint at;
+    int engine;
+  } probe_event_t;
+
+  longint loss_cycles[ENGINES][$];
+  probe_event_t status_writes[$];
+  bit status_write_gate_open[$];
+  probe_event_t status_clears[$];
+  bit status_clear_gate_open[$];
+  bit status_clear_lost_after[$];
+  int probe_clear_before = -1;
+  longint run_fall_cycles[ENGINES][$];
+
+  function automatic void forget_status_probes();
+    status_writes.delete();
+    status_write_gate_open.delete();
+    status_clears.delete();
+    status_clear_gate_open.delete();
+    status_clear_lost_after.delete();
+    probe_clear_before = -1;
+  endfunction
+
+`ifdef BENCH_PROBES
+  localparam bit PROBES = 1'b1;
+  logic [ENGINES-1:0] probe_loss;
+  logic probe_status_write;
+  logic [3:0] probe_write_engine;
+  logic [ENGINES-1:0] probe_gate;
+  logic [ENGINES-1:0] probe_run;
+  logic [ENGINES-1:0] probe_run_before;
+  logic [ENGINES-1:0] probe_clear;
+  logic [ENGINES-1:0] probe_capture_lost;
+
+  // a loss as the monitor decides it, and a STATUS write in the executor's write cycle
+  for (genvar e = 0; e < ENGINES; e++) begin : gen_probe
+    assign probe_loss[e] = dut.gen_engine[e].u_engine.u_response_monitor.run &&
+                           dut.gen_engine[e].u_engine.u_response_monitor.word_done &&
+                           !dut.gen_engine[e].u_engine.u_response_monitor.store_room;
+    assign probe_gate[e] = dut.gen_engine[e].u_engine.gate_enable;
+    assign probe_clear[e] = dut.gen_engine[e].u_engine.u_response_monitor.capture_lost_clear;
+    assign probe_capture_lost[e] = dut.gen_engine[e].u_engine.u_response_monitor.capture_lost;
+  end
+  assign probe_run = dut.engine_run;
+  assign probe_status_write = dut.u_host.u_registers.state_q == 3'd1 && dut.u_host.u_registers.kind_q == 3'd1 &&
+                              dut.u_host.u_registers.op_offset_q == 4'd11;
+  assign probe_write_engine = dut.u_host.u_registers.op_engine_q;
+
+  function automatic void probe_sample();
+    for (int e = 0; e < ENGINES; e++)
+      if (probe_loss[e] === 1'b1)
+        loss_cycles[e].push_back(cycle);
+    if (probe_status_write === 1'b1) begin
+      status_writes.push_back('{cycle, int'(probe_write_engine)});
+      status_write_gate_open.push_back(probe_gate[probe_write_engine] === 1'b1);
+    end
+
+    // the clear as the monitor takes it, and CAPTURE_LOST in the cycle after it
+    if (probe_clear_before >= 0)
+      status_clear_lost_after.push_back(probe_capture_lost[probe_clear_before] === 1'b1);
+    probe_clear_before = -1;
+    for (int e = 0; e < ENGINES; e++)
+      if (probe_clear[e] === 1'b1) begin
+        status_clears.push_back('{cycle, e});
+        status_clear_gate_open.push_back(probe_gate[e] === 1'b1);
+        probe_clear_before = e;
+      end
+
+    for (int e = 0; e < ENGINES; e++)
+      if (probe_run_before[e] === 1'b1 && probe_run[e] === 1'b0)
+        run_fall_cycles[e].push_back(cycle);
+    probe_run_before = probe_run;
+  endfunction
+`else
+  localparam bit PROBES = 1'b0;
+
+  function automatic void probe_sample();
+  endfunction
+`endif
+
   // core-side monitor, once per clk_core edge, on the values of the cycle that ends
   always @(posedge clk_core) begin
     bit axi_edge;
@@ -329,6 +412,7 @@
     monitor_core();
     if (axi_edge)
       monitor_axi();
+    probe_sample();
     cycle++;
   end
 
@@ -992,17 +1076,23 @@
   endtask
 
   // register shadow: the response and effect of a write
-  function automatic bit [1:0] write_response(bit [15:0] address);
+  function automatic bit [1:0] write_response(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
     reg_decode_t d;
     d = decode_address(address);
     case (d.kind)
       REG_NONE: return RESP_DECERR;
       REG_MICROCODE: return engine_run[d.engine] ? RESP_SLVERR : RESP_OKAY;
       REG_PAYLOAD: return RESP_SLVERR;
+      REG_ENGINE: return (d.offset == R_STATUS && clears_capture_lost(data, strobe) && !engine_run[d.engine])
+                         ? RESP_SLVERR : RESP_OKAY;
       default: return RESP_OKAY;
     endcase
   endfunction
 
+  function automatic bit clears_capture_lost(bit [31:0] data, bit [3:0] strobe);
+    return strobe[1] && data[10];
+  endfunction
+
   function automatic bit [1:0] read_response(bit [15:0] address);
     reg_decode_t d;
     d = decode_address(address);
@@ -1076,7 +1166,12 @@
       REG_ENGINE: begin
         if (d.offset == R_EVENT)
           engines[d.engine].events &= ~(data[7:0] & mask[7:0]);
-        else if (engine_reg_writable(d.offset)) begin
+        else if (d.offset == R_STATUS) begin
+          // Only OKAY writes come here, and an OKAY clear found its engine running. engine_run is
+          // not consulted, because a stop offered right behind the clear has already changed it.
+          if (clears_capture_lost(data, strobe))
+            engines[d.engine].capture_lost = 1'b0;
+        end else if (engine_reg_writable(d.offset)) begin
           value = (engine_regs[d.engine][d.offset / 4] & ~mask) | (data & mask);
           value &= engine_reg_mask(d.offset);
           engine_regs[d.engine][d.offset / 4] = value;
@@ -1108,7 +1203,7 @@
     bit [1:0] resp;
     bit [1:0] expected;
     bit ok;
-    expected = write_response(request.address);
+    expected = write_response(request.address, request.data, request.strobe);
     if (expected == RESP_OKAY)
       open_windows(request.address, request.data, request.strobe);
     axi_write_run(request.address, request.data, request.strobe, resp, ok, request.order, request.delay,
@@ -1211,12 +1306,13 @@
     endcase
   endfunction
 
-  // status bits that the model knows at rest: halted, bad_op, frame held
+  // status bits that the model knows at rest: halted, bad_op, capture lost, frame held
   function automatic bit [31:0] status_of(int e);
     bit [31:0] value;
     value = 0;
     value[8] = engines[e].halted;
     value[9] = engines[e].bad_op;
+    value[10] = engines[e].capture_lost;
     value[11] = engines[e].current != null;
     return value;
   endfunction
@@ -1230,13 +1326,15 @@
   endfunction
 
   localparam bit [31:0] STATUS_KNOWN = 32'h0000_0B00;
+  localparam bit [31:0] STATUS_CAPTURE_LOST = 32'h0000_0400;
   localparam bit [31:0] QUEUE_EMPTY = (RING_WORDS / 4 > 255 ? 255 : RING_WORDS / 4) << 16;
 
   // the flags are known to be clear until the first ARM after a start
   localparam bit [31:0] STATUS_FLAGS = 32'h0001_F000;
 
   task automatic check_status(int e, string what = "");
-    reg_check(engine_reg(e, R_STATUS), status_of(e), STATUS_KNOWN | (engines[e].armed ? 32'h0 : STATUS_FLAGS),
+    reg_check(engine_reg(e, R_STATUS), status_of(e), STATUS_KNOWN | (engines[e].armed ? 32'h0 : STATUS_FLAGS) |
+              (engines[e].capture_lost_known ? STATUS_CAPTURE_LOST : 32'h0),
               $sformatf("STATUS of engine %0d %s", e, what));
   endtask
 
diff -ruN a/tb/bse_tests.svh b/tb/bse_tests.svh
--- a/tb/bse_tests.svh
+++ b/tb/bse_tests.svh
@@ -900,6 +900,18 @@
       fail($sformatf("refused read of %04h returned %08h", address, data));
   endtask
 
+  task automatic expect_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                              input bit [1:0] expected, input string what);
+    bit [1:0] resp;
+    bit ok;
+    axi_write(address, data, strobe, resp, ok, $urandom_range(2), 1, -1, 0);
+    if (!ok)
+      fail($sformatf("%s: write to %04h dropped", what, address));
+    else if (resp !== expected)
+      fail($sformatf("%s: write %08h strobe %h to %04h answered %0d, expected %0d", what, data, strobe, address,
+                     resp, expected));
+  endtask
+
   task automatic test_axi();
     bit [15:0] unmapped[$];
     bit [15:0] address;
@@ -970,7 +982,8 @@
 
     // read-only registers ignore writes
     for (int e = 0; e < ENGINES; e += 3) begin
-      expect_response(engine_reg(e, R_STATUS), 1, RESP_OKAY);
+      expect_write(engine_reg(e, R_STATUS), $urandom & ~32'h400, 4'hF, RESP_OKAY, "STATUS of a stopped engine");
+      expect_write(engine_reg(e, R_STATUS), $urandom | 32'h400, 4'hF, RESP_SLVERR, "clear of a stopped engine");
       expect_response(engine_reg(e, R_QUEUE), 1, RESP_OKAY);
       expect_response(engine_reg(e, R_CAPTURE_PTR), 1, RESP_OKAY);
       reg_check(engine_reg(e, R_STATUS), 0, 32'hFFFF_FFFF, "STATUS after a write");
@@ -2346,6 +2359,647 @@
     wait_lanes_done(8'((1 << count) - 1), 20000, "traffic after the resets");
   endtask
 
+  // capture bursts
+  // After each ARM and match, capture is switched on and off in turn, so that every second cycle
+  // completes a one-sample word. Engines that run this in step offer their words to the same bank
+  // in the same cycle, faster than the store takes them, and so lose words.
+  function automatic void burst_program(ref bit [47:0] m[$], input int pairs, input bit frames);
+    m.delete();
+    m.push_back(i_drive(8'hFF, 8'h00));
+    m.push_back(i_arm(0, 0, 0));
+    m.push_back(i_wait(C_MATCH));
+    for (int i = 0; i < 8; i++)
+      m.push_back(i_capture(1));
+    for (int i = 0; i < pairs; i++) begin
+      m.push_back(i_capture(1));
+      m.push_back(i_capture(0));
+    end
+    m.push_back(i_signal(8'h01));
+    if (frames) begin
+      m.push_back(i_frame());
+      m.push_back(i_field(16, 0, SRC_TAG));
+      m.push_back(i_payload());
+    end
+    m.push_back(i_jump(C_ALWAYS, 8'd1));
+    m.push_back(i_nop());
+  endfunction
+
+  task automatic load_bursts(bit [7:0] mask, int pairs, bit frames = 0);
+    bit [47:0] m[$];
+    burst_program(m, pairs, frames);
+    for (int e = 0; e < ENGINES; e++)
+      if (mask[e]) begin
+        for (int i = 0; i < 8; i++)
+          reg_write(reply_map_reg(8 * e + i), 8 * e + i);
+        set_line(e, CODE_NRZ, 8);
+        reg_write(engine_reg(e, R_RX_PATTERN), MATCH_PATTERN);
+        reg_write(engine_reg(e, R_RX_MASK), 32'hFFFF_FFFF);
+        load_program(e, m, 0, 0);
+      end
+  endtask
+
+  // the match for every engine of the mask, its last group presented in cycle last
+  // The model holds at the WAIT once its ARM found no outcome, and then takes the match at once.
+  function automatic void trigger_bursts(bit [7:0] mask, longint last);
+    for (int e = 0; e < ENGINES; e++)
+      if (mask[e]) begin
+        present_pattern(e, 8, MATCH_PATTERN, last);
+        if (engines[e].pc == 2 && engines[e].flags == OUT_NONE)
+          engines[e].flags = OUT_MATCH;
+        else
+          engines[e].arm_outcomes.push_back(OUT_MATCH);
+        engines[e].capture_lost_known = 1'b0;
+      end
+  endfunction
+
+  // the SIGNAL that ends a burst
+  task automatic clear_burst_events(bit [7:0] mask);
+    for (int e = 0; e < ENGINES; e++)
+      if (mask[e])
+        reg_write(engine_reg(e, R_EVENT), 32'h1);
+  endtask
+
+  task automatic wait_bursts(bit [7:0] mask);
+    bit [31:0] value;
+    for (int e = 0; e < ENGINES; e++)
+      if (mask[e]) begin
+        wait_event(e, 8'h01, 200, "capture burst", value);
+        engines[e].events = 8'h00;
+      end
+  endtask
+
+  // a burst in which engine 3 loses a word, after a start of every engine, so that each burst
+  // starts from the same state; the four capture rings must line up for the store to fall behind
+  task automatic lose_on_engine3(string what);
+    set_run(8'h00);
+    tick(8);
+    set_run(8'h0F);
+    clear_burst_events(8'h08);
+    trigger_bursts(8'h0F, cycle + 40);
+    wait_bursts(8'h08);
+    tick(20);
+    reg_check(engine_reg(3, R_STATUS), STATUS_CAPTURE_LOST, STATUS_CAPTURE_LOST, {"CAPTURE_LOST after a lost word ", what});
+    engines[3].capture_lost = 1'b1;
+    engines[3].capture_lost_known = 1'b1;
+  endtask
+
+  // reads the bits that the model could not predict, so that later checks judge every bit
+  task automatic learn_capture_lost(bit [7:0] mask);
+    bit [31:0] value;
+    for (int e = 0; e < ENGINES; e++)
+      if (mask[e]) begin
+        reg_read(engine_reg(e, R_STATUS), value);
+        engines[e].capture_lost = value[10];
+        engines[e].capture_lost_known = 1'b1;
+      end
+  endtask
+
+  task automatic status_read(int e, output bit [31:0] value);
+    reg_read(engine_reg(e, R_STATUS), value);
+  endtask
+
+  // two writes, the second offered as soon as the first one's address and data are taken
+  task automatic write_pair(input bit [15:0] address[2], input bit [31:0] data[2], input bit [3:0] strobe[2],
+                            input string what);
+    bit [1:0] expected[2];
+    bit [1:0] resp[2];
+    longint aw_start;
+    longint w_start;
+    longint b_start;
+    int answers;
+    int waited;
+
+    align_axi(1);
+    b_start = b_count;
+    answers = 0;
+    s_axi_bready = 1'b1;
+    for (int i = 0; i < 2; i++) begin
+      expected[i] = write_response(address[i], data[i], strobe[i]);
+      if (expected[i] == RESP_OKAY)
+        open_windows(address[i], data[i], strobe[i]);
+      aw_start = aw_count;
+      w_start = w_count;
+      s_axi_awvalid = 1'b1;
+      s_axi_awaddr = address[i];
+      s_axi_wvalid = 1'b1;
+      s_axi_wdata = data[i];
+      s_axi_wstrb = strobe[i];
+      waited = 0;
+      while ((s_axi_awvalid || s_axi_wvalid) && waited < 400) begin
+        @(negedge clk_core);
+        waited++;
+        if (aw_count != aw_start)
+          s_axi_awvalid = 1'b0;
+        if (w_count != w_start)
+          s_axi_wvalid = 1'b0;
+        if (b_count > b_start + answers)
+          resp[answers++] = last_bresp;
+      end
+    end
+    waited = 0;
+    while (answers < 2 && waited < 400) begin
+      @(negedge clk_core);
+      waited++;
+      if (b_count > b_start + answers)
+        resp[answers++] = last_bresp;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    if (answers < 2) begin
+      fail($sformatf("%s: %0d B responses for two writes", what, answers));
+      return;
+    end
+    for (int i = 0; i < 2; i++) begin
+      if (resp[i] !== expected[i])
+        fail($sformatf("%s: write %0d to %04h answered %0d, expected %0d", what, i, address[i], resp[i], expected[i]));
+      if (expected[i] == RESP_OKAY) begin
+        apply_write(address[i], data[i], strobe[i]);
+        close_windows(address[i]);
+      end
+    end
+  endtask
+
+  task automatic test_id_revision();
+    bit [31:0] value;
+    power_on();
+    reg_read(A_ID, value);
+    if (value[7:0] !== 8'h02)
+      fail($sformatf("ID revision %02h, expected 02", value[7:0]));
+    if (value[15:8] !== 8'(ENGINES) || value[31:16] !== 16'h4253)
+      fail($sformatf("ID %08h, expected engine count %0d and 4253 above it", value, ENGINES));
+    expect_write(A_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "write to ID");
+    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
+  endtask
+
+  // writes that do not clear, and the all-ones write to a running and to a stopped engine
+  task automatic test_clear_writes();
+    bit [31:0] earlier;
+    bit [31:0] later;
+    power_on();
+    load_bursts(8'h0F, 24);
+    lose_on_engine3("before the writes");
+    status_read(3, earlier);
+
+    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'hD, RESP_OKAY, "bit 10 with strobes 1101");
+    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'h0, RESP_OKAY, "all ones without strobes");
+    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FBFF, 4'hF, RESP_OKAY, "every bit but bit 10");
+    status_read(3, later);
+    if (later !== earlier)
+      fail($sformatf("STATUS %08h after writes that do not clear, %08h before", later, earlier));
+
+    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "all ones to a running engine");
+    engines[3].capture_lost = 1'b0;
+    status_read(3, later);
+    if (later !== (earlier & ~STATUS_CAPTURE_LOST))
+      fail($sformatf("STATUS %08h after all ones to a running engine, %08h before", later, earlier));
+    check_status(3, "after all ones");
+
+    lose_on_engine3("before the stop");
+    set_run(8'h07);
+    tick(20);
+    status_read(3, earlier);
+    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "all ones to a stopped engine");
+    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'hD, RESP_OKAY, "bit 10 with strobes 1101, stopped");
+    expect_write(engine_reg(3, R_STATUS), 32'hFFFF_FBFF, 4'hF, RESP_OKAY, "every bit but bit 10, stopped");
+    status_read(3, later);
+    if (later !== earlier)
+      fail($sformatf("STATUS %08h of a stopped engine after writes, %08h before", later, earlier));
+    check_status(3, "stopped");
+  endtask
+
+  // refused clears of a stopped engine, the first right behind the stop, then a start
+  task automatic test_clear_stopped();
+    bit [15:0] address[2];
+    bit [31:0] data[2];
+    bit [3:0] strobe[2];
+    power_on();
+    load_bursts(8'h0F, 24);
+    lose_on_engine3("before the stop");
+    forget_status_probes();
+    run_fall_cycles[3].delete();
+    address = '{A_ENGINE_RUN, engine_reg(3, R_STATUS)};
+    data = '{32'h0000_0007, 32'h0000_0400};
+    strobe = '{4'hF, 4'h2};
+    write_pair(address, data, strobe, "stop and clear");
+    if (PROBES) begin
+      if (status_writes.size() != 1 || run_fall_cycles[3].size() != 1)
+        fail("probe: the stop or the clear was not seen");
+      else
+        note($sformatf("probe: clear performed %0d cycles after ENGINE_RUN fell, engine gate %s",
+                       status_writes[0].at - run_fall_cycles[3][0], status_write_gate_open[0] ? "open" : "shut"));
+      if (status_clears.size() != 0)
+        fail($sformatf("probe: refused clear reached the monitor in cycle %0d", status_clears[0].at));
+    end
+    check_status(3, "after a clear right behind the stop");
+    tick(20);
+    forget_status_probes();
+    expect_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, RESP_SLVERR, "clear of a drained engine");
+    if (PROBES && status_clears.size() != 0)
+      fail($sformatf("probe: clear of a drained engine reached the monitor in cycle %0d", status_clears[0].at));
+    check_status(3, "after a refused clear");
+    set_run(8'h0F);
+    check_status(3, "after the start");
+
+    // The clear takes effect in the cycle after its write, so a stop offered right behind it
+    // must still find the engine's gate open in that cycle.
+    lose_on_engine3("before the clear and stop");
+    forget_status_probes();
+    run_fall_cycles[3].delete();
+    address = '{engine_reg(3, R_STATUS), A_ENGINE_RUN};
+    data = '{32'h0000_0400, 32'h0000_0007};
+    strobe = '{4'h2, 4'hF};
+    write_pair(address, data, strobe, "clear and stop");
+    if (PROBES) begin
+      if (status_writes.size() != 1 || status_clears.size() != 1)
+        fail($sformatf("probe: clear and stop saw %0d writes and %0d clears", status_writes.size(),
+                       status_clears.size()));
+      else begin
+        if (status_clears[0].at != status_writes[0].at + 1)
+          fail($sformatf("probe: clear took effect %0d cycles after its write", status_clears[0].at - status_writes[0].at));
+        if (!status_clear_gate_open[0])
+          fail("probe: clear reached the monitor with the engine gate shut");
+        note($sformatf("probe: clear written in cycle %0d, taken in cycle %0d with the engine gate %s, ENGINE_RUN fell in cycle %0d",
+                       status_writes[0].at, status_clears[0].at, status_clear_gate_open[0] ? "open" : "shut",
+                       run_fall_cycles[3].size() != 0 ? run_fall_cycles[3][0] : -1));
+      end
+    end
+    check_status(3, "after a clear right before the stop");
+  endtask
+
+  // back-to-back clears of different engines
+  // Only engine 3 can be made to lose: its word is the youngest when the four engines offer
+  // theirs together, and a lone engine or one out of step never falls behind the store.
+  task automatic test_clear_engines();
+    bit [15:0] address[2];
+    bit [31:0] data[2];
+    bit [3:0] strobe[2];
+    power_on();
+    load_bursts(8'h0F, 24);
+    lose_on_engine3("before the clears");
+    learn_capture_lost(8'h07);
+    for (int e = 0; e < 3; e += 2) begin
+      address = '{engine_reg(e, R_STATUS), engine_reg(e + 1, R_STATUS)};
+      data = '{32'h0000_0400, 32'h0000_0400};
+      strobe = '{4'h2, 4'h2};
+      if (e + 1 == 3)
+        strobe[1] = 4'h1;
+      write_pair(address, data, strobe, "clears of two engines");
+      for (int n = 0; n < ENGINES; n++)
+        check_status(n, $sformatf("after clears of engines %0d and %0d", e, e + 1));
+    end
+    lose_on_engine3("before the second clears");
+    learn_capture_lost(8'h07);
+    address = '{engine_reg(3, R_STATUS), engine_reg(0, R_STATUS)};
+    data = '{32'h0000_0400, 32'h0000_0400};
+    strobe = '{4'h2, 4'h2};
+    write_pair(address, data, strobe, "clears of engines 3 and 0");
+    for (int n = 0; n < ENGINES; n++)
+      check_status(n, "after clears of engines 3 and 0");
+  endtask
+
+  // loss, clear and loss again on a running engine while frames go out
+  task automatic test_clear_traffic();
+    power_on();
+    map_identity();
+    load_bursts(8'h0F, 24, 1);
+    frame_words_min = 4;
+    frame_words_max = 12;
+    for (int e = 0; e < ENGINES; e++)
+      generate_mask[e] = 1'b1;
+    desc_generate = 1'b1;
+    set_run(8'h0F);
+    tick(300);
+    for (int round = 0; round < 3; round++) begin
+      clear_burst_events(8'h08);
+      trigger_bursts(8'h0F, cycle + 60);
+      wait_bursts(8'h08);
+      reg_check(engine_reg(3, R_STATUS), STATUS_CAPTURE_LOST, STATUS_CAPTURE_LOST,
+                $sformatf("CAPTURE_LOST after burst %0d", round));
+      engines[3].capture_lost = 1'b1;
+      engines[3].capture_lost_known = 1'b1;
+      reg_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2);
+      reg_check(engine_reg(3, R_STATUS), 32'h0, STATUS_CAPTURE_LOST, $sformatf("CAPTURE_LOST after clear %0d", round));
+
+      // Engine 3 lost one word of 25, so a start of the others lines their rings up with its own.
+      set_run(8'h08);
+      tick(8);
+      set_run(8'h0F);
+    end
+    desc_generate = 1'b0;
+    for (int e = 0; e < ENGINES; e++)
+      generate_mask[e] = 1'b0;
+    wait_desc_idle();
+    wait_lanes_done(8'h0F, 20000, "frames between the bursts");
+    reg_check(engine_reg(3, R_STATUS), 32'h0, STATUS_CAPTURE_LOST, "CAPTURE_LOST at the end");
+  endtask
+
+  // clears in the first cycle after each reset, and an AXI reset between the clear and its response
+  task automatic test_clear_resets();
+    bit [1:0] resp;
+    bit ok;
+    bit [31:0] value;
+    int dropped_after_clear;
+    longint reset_at;
+
+    power_on();
+    load_bursts(8'h0F, 24);
+    lose_on_engine3("before the core reset");
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (8) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    forget_status_probes();
+    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
+    if (!ok || resp !== RESP_SLVERR)
+      fail($sformatf("clear right after the core reset: ok %0d response %0d, expected SLVERR", ok, resp));
+    if (PROBES && status_clears.size() != 0)
+      fail($sformatf("probe: clear right after the core reset reached the monitor in cycle %0d", status_clears[0].at));
+    check_status(3, "after the core reset");
+
+    load_bursts(8'h0F, 24);
+    lose_on_engine3("before the AXI reset");
+    @(negedge clk_core);
+    rst_axi_n = 1'b0;
+    repeat (8) @(negedge clk_core);
+    rst_axi_n = 1'b1;
+    forget_status_probes();
+    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
+    if (!ok || resp !== RESP_OKAY)
+      fail($sformatf("clear right after the AXI reset: ok %0d response %0d, expected OKAY", ok, resp));
+    if (PROBES && (status_writes.size() != 1 || status_clears.size() != 1 || status_clears[0].at != status_writes[0].at + 1))
+      fail($sformatf("probe: clear right after the AXI reset saw %0d writes and %0d clears, not one clear a cycle after the write",
+                     status_writes.size(), status_clears.size()));
+    engines[3].capture_lost = 1'b0;
+    check_status(3, "after a clear right after the AXI reset");
+
+    // the AXI reset pin falls a given number of cycles after the clear starts
+    dropped_after_clear = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      lose_on_engine3($sformatf("before the AXI reset at %0d", offset));
+      forget_status_probes();
+      axi_started = -1;
+      reset_at = -1;
+      fork
+        axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, offset % 2, -1);
+        begin
+          while (axi_started < 0)
+            @(negedge clk_core);
+          repeat (offset) @(negedge clk_core);
+          rst_axi_n = 1'b0;
+          while (!axi_reset_now)
+            @(negedge clk_core);
+          reset_at = cycle;
+          repeat (6) @(negedge clk_core);
+          rst_axi_n = 1'b1;
+        end
+      join
+      wait_axi_released(2);
+      status_read(3, value);
+      if (ok && (resp !== RESP_OKAY || value[10] !== 1'b0))
+        fail($sformatf("AXI reset at %0d: answered clear %0d, then STATUS %08h", offset, resp, value));
+      if (!ok && value[10] === 1'b0)
+        dropped_after_clear++;
+      if (PROBES && status_writes.size() != 0 &&
+          (status_clears.size() != 1 || status_clears[0].at != status_writes[0].at + 1))
+        fail($sformatf("AXI reset at %0d: clear performed in cycle %0d, %0d clears reached the monitor, first in cycle %0d",
+                       offset, status_writes[0].at, status_clears.size(),
+                       status_clears.size() != 0 ? status_clears[0].at : -1));
+      if (PROBES && !ok) begin
+        if (status_writes.size() != 0 && value[10] !== 1'b0)
+          fail($sformatf("AXI reset at %0d: clear performed in cycle %0d but STATUS %08h", offset,
+                         status_writes[0].at, value));
+        if (status_writes.size() == 0 && value[10] !== 1'b1)
+          fail($sformatf("AXI reset at %0d: no clear performed but STATUS %08h", offset, value));
+        if (status_writes.size() != 0)
+          note($sformatf("probe: AXI reset at %0d asserted in cycle %0d, clear performed in cycle %0d, response dropped",
+                         offset, reset_at, status_writes[0].at));
+      end
+      engines[3].capture_lost = value[10];
+    end
+    if (dropped_after_clear == 0)
+      fail("no AXI reset fell between a performed clear and its response");
+  endtask
+
+  // clear sweep around a lost word
+  // The clear starts in a fixed cycle and the match moves one cycle at a time. The step of
+  // CAPTURE_LOST is found by bisection, and the seven placements around it must read 0,0,0,1,1,1,1
+  // for a loss 3 cycles before to 3 cycles after the cycle in which the clear takes effect, which
+  // is the one after the write. Only the probes can show where the step lies, so with BENCH_PROBES
+  // every distance is read from dut and must be exact, and offset 0 must be a loss in the effect cycle.
+  int sweep_bursts;
+
+  task automatic sweep_point(int shift, output bit lost, output longint distance);
+    bit [1:0] resp;
+    bit ok;
+    bit [31:0] value;
+    longint start;
+    sweep_bursts++;
+    set_run(8'h00);
+    tick(8);
+    set_run(8'h0F);
+    clear_burst_events(8'h08);
+    for (int e = 0; e < ENGINES; e++)
+      loss_cycles[e].delete();
+    forget_status_probes();
+    align_axi(1);
+    start = cycle;
+    trigger_bursts(8'h0F, start + 120 + shift);
+    wait_cycle(start + 100);
+    axi_write(engine_reg(3, R_STATUS), 32'h0000_0400, 4'h2, resp, ok, 0, 0, 2, -1);
+    if (!ok || resp !== RESP_OKAY)
+      fail($sformatf("sweep %0d: clear answered %0d", shift, resp));
+    wait_bursts(8'h08);
+    tick(20);
+    status_read(3, value);
+    lost = value[10];
+    engines[3].capture_lost = lost;
+    engines[3].capture_lost_known = 1'b1;
+    distance = 0;
+    if (PROBES) begin
+      if (loss_cycles[3].size() == 0 || status_writes.size() != 1 || status_clears.size() != 1 ||
+          status_clear_lost_after.size() != 1)
+        fail($sformatf("probe: sweep %0d saw %0d losses, %0d writes and %0d clears", shift, loss_cycles[3].size(),
+                       status_writes.size(), status_clears.size()));
+      else begin
+        if (status_clears[0].engine != 3 || status_clears[0].at != status_writes[0].at + 1)
+          fail($sformatf("probe: sweep %0d: clear of engine %0d took effect %0d cycles after its write", shift,
+                         status_clears[0].engine, status_clears[0].at - status_writes[0].at));
+        distance = loss_cycles[3][$] - status_clears[0].at;
+
+        // the bit in the cycle after the effect holds only a loss in the effect cycle
+        if (status_clear_lost_after[0] !== (distance == 0))
+          fail($sformatf("probe: sweep %0d: CAPTURE_LOST %0d in the cycle after the clear, loss %0d cycles after it",
+                         shift, status_clear_lost_after[0], distance));
+      end
+    end
+  endtask
+
+  task automatic test_clear_sweep();
+    bit lost;
+    longint distance;
+    int low;
+    int high;
+    int middle;
+    bit seen[int];
+    power_on();
+    load_bursts(8'h0F, 24);
+    sweep_bursts = 0;
+
+    // bounds: a match 90 cycles before the clear loses its word well before, one 10 cycles after well after
+    low = -90;
+    high = 10;
+    sweep_point(low, lost, distance);
+    if (lost)
+      fail("sweep: CAPTURE_LOST set after a clear long after the loss");
+    sweep_point(high, lost, distance);
+    if (!lost)
+      fail("sweep: CAPTURE_LOST clear after a loss long after the clear");
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      sweep_point(middle, lost, distance);
+      if (lost)
+        high = middle;
+      else
+        low = middle;
+    end
+
+    for (int step = -3; step <= 3; step++) begin
+      sweep_point(high + step, lost, distance);
+      note($sformatf("sweep: match shift %0d, CAPTURE_LOST %0d%s", high + step, lost,
+                     PROBES ? $sformatf(", loss %0d cycles after the clear took effect", distance) : ""));
+      if (lost !== (step >= 0))
+        fail($sformatf("sweep: step %0d reads CAPTURE_LOST %0d", step, lost));
+      if (PROBES) begin
+        if (distance != step)
+          fail($sformatf("probe: step %0d put the loss %0d cycles after the clear took effect", step, distance));
+        if (lost !== (distance >= 0))
+          fail($sformatf("probe: loss %0d cycles after the clear took effect leaves CAPTURE_LOST %0d", distance, lost));
+        seen[int'(distance)] = 1'b1;
+      end
+    end
+    if (PROBES && !seen.exists(0))
+      fail("probe: no loss fell in the cycle in which the clear took effect");
+    note($sformatf("sweep: %0d bursts, %s", sweep_bursts, PROBES ? "distances read by probe" : "ports alone"));
+  endtask
+
+  // the ECO 2 runs in one simulation, each after both resets
+  task automatic reset_both();
+    desc_generate = 1'b0;
+    for (int e = 0; e < ENGINES; e++) begin
+      generate_mask[e] = 1'b0;
+      device_follow[e] = 1'b0;
+    end
+    wait_desc_idle();
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    rst_axi_n = 1'b0;
+  endtask
+
+  // the ECO 2 runs, one of them or all in one simulation with both resets between them
+  // Each part runs in a process of its own, because Verilator inlines every task into its caller
+  // and one process holding all of them takes its compiler many times longer.
+  localparam int CLEAR_PARTS = 7;
+  bit [CLEAR_PARTS-1:0] part_start;
+  bit [CLEAR_PARTS-1:0] part_done;
+
+  // start state; each part first waits for a clock edge, since a netlist run may fill these at random
+  initial begin
+    part_start = '0;
+    part_done = '0;
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[0]);
+      test_id_revision();
+      part_done[0] = 1'b1;
+      wait (!part_start[0]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[1]);
+      test_clear_writes();
+      part_done[1] = 1'b1;
+      wait (!part_start[1]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[2]);
+      test_clear_stopped();
+      part_done[2] = 1'b1;
+      wait (!part_start[2]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[3]);
+      test_clear_engines();
+      part_done[3] = 1'b1;
+      wait (!part_start[3]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[4]);
+      test_clear_traffic();
+      part_done[4] = 1'b1;
+      wait (!part_start[4]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[5]);
+      test_clear_resets();
+      part_done[5] = 1'b1;
+      wait (!part_start[5]);
+    end
+  end
+
+  initial begin
+    @(negedge clk_core);
+    forever begin
+      wait (part_start[6]);
+      test_clear_sweep();
+      part_done[6] = 1'b1;
+      wait (!part_start[6]);
+    end
+  end
+
+  task automatic test_capture_clear(string only);
+    string parts[CLEAR_PARTS];
+    bit started;
+    parts = '{"id_revision", "clear_writes", "clear_stopped", "clear_engines", "clear_traffic", "clear_resets",
+              "clear_sweep"};
+    started = 1'b0;
+    for (int i = 0; i < CLEAR_PARTS; i++) begin
+      if (only != "" && only != parts[i])
+        continue;
+      if (started)
+        reset_both();
+      started = 1'b1;
+      part_done[i] = 1'b0;
+      part_start[i] = 1'b1;
+      wait (part_done[i]);
+      part_start[i] = 1'b0;
+    end
+    if (!started)
+      fail($sformatf("unknown test %s", only));
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2359,8 +3013,6 @@
       "reset_traffic": test_reset_traffic();
       "reset_bridge": test_reset_bridge();
       "dispatch": test_dispatch();
-      default: begin
-        fail($sformatf("unknown test %s", name));
-      end
+      default: test_capture_clear(name == "capture_clear" ? "" : name);
     endcase
   endtask
