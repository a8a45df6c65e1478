diff --git a/doc/interface.rst b/doc/interface.rst
index dca425e..1feb6fb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -251,12 +251,12 @@ Header queue and dispatch
    eligible engine with the lowest number above the engine picked last or, when there is
    none, the eligible engine with the lowest number. After a core reset, engine 0 counts as
    picked last. A header that is picked in cycle ``c`` is in the head register from cycle
-   ``c + 6``, where ``FRAME_READY`` reads it. An eligible engine is therefore picked within
+   ``c + 5``, where ``FRAME_READY`` reads it. An eligible engine is therefore picked within
    ``ENGINES - 1`` picks of other engines.
 
    For example, after a core reset, headers with ``words`` = 0 for engines 3, 1 and 2 that
    are transferred in cycles ``t``, ``t + 1`` and ``t + 2`` reach the head registers of
-   engine 3 in cycle ``t + 9``, engine 1 in cycle ``t + 11`` and engine 2 in cycle ``t + 13``.
+   engine 3 in cycle ``t + 8``, engine 1 in cycle ``t + 10`` and engine 2 in cycle ``t + 12``.
 
 Payload store
 -------------
@@ -444,8 +444,8 @@ Sequencer timing
      - ``FRAME_READY``
      - a header waits in the engine's head register. After a ``FRAME`` takes one, the next is
        fetched from the header store, which serves one engine every two cycles. The condition
-       can therefore read false for up to ``6 + 2*(ENGINES - 1)`` cycles while the region still
-       holds headers (6 for an engine that is served at once)
+       can therefore read false for up to ``5 + 2*(ENGINES - 1)`` cycles while the region still
+       holds headers (5 for an engine that is served at once)
    * - 9
      - ``TX_IDLE``
      - no stream word is queued and every lane has sent its last bit
diff --git a/rtl/descriptor_queue.sv b/rtl/descriptor_queue.sv
index f6b87bb..74249b9 100644
--- a/rtl/descriptor_queue.sv
+++ b/rtl/descriptor_queue.sv
@@ -366,7 +366,7 @@ module descriptor_queue #(
   end
 
   // dispatch: round-robin over engines whose head register is empty or being taken. The choice is
-  // registered and issued in the next cycle, which the read port would spend idle anyway.
+  // registered and drives the store's read port in the next cycle.
   always_comb begin
     logic found;
     for (int e = 0; e < ENGINES; e++) begin
@@ -456,11 +456,13 @@ module descriptor_queue #(
   end
 
   // fetch tags, aligned with the store's read data
+  // the line starts from the pick, one cycle ahead of the read, since a pick is always read in the
+  // next cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fetch_tag_q <= '0;
     end else begin
-      fetch_tag_q <= {fetch_tag_q[2:0], fetch_engine_q};
+      fetch_tag_q <= {fetch_tag_q[2:0], fetch_choice};
     end
   end
 
@@ -557,6 +559,6 @@ module descriptor_queue #(
 
   halves_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_read_valid[0] == store_read_valid[1]);
 
-  header_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(store_write && store_read && store_write_address == store_read_address));
+  header_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_read |-> !($past(store_write) && $past(store_write_address) == store_read_address));
 
 endmodule
diff --git a/rtl/sram_2p_512x32.sv b/rtl/sram_2p_512x32.sv
index 789eab9..7e75182 100644
--- a/rtl/sram_2p_512x32.sv
+++ b/rtl/sram_2p_512x32.sv
@@ -15,13 +15,12 @@ module sram_2p_512x32 (
   logic [8:0] write_address_q;
   logic [31:0] write_data_q;
   logic read_q;
-  logic [8:0] read_address_q;
-  logic read_sampled_q;
   logic read_capture_q;
   logic [31:0] macro_data;
   logic [31:0] unused_data;
 
-  // command registers at the macro pins, port A writes and port B reads
+  // port A writes from its command registers. Port B reads from the request directly, since the
+  // requester registers its choice already.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_q <= 1'b0;
@@ -35,7 +34,6 @@ module sram_2p_512x32 (
   always_ff @(posedge clk) begin
     write_address_q <= write_address;
     write_data_q <= write_data;
-    read_address_q <= read_address;
   end
 
   // the read port stays idle in the cycle after a read
@@ -43,12 +41,10 @@ module sram_2p_512x32 (
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      read_sampled_q <= 1'b0;
       read_capture_q <= 1'b0;
       read_valid <= 1'b0;
     end else begin
-      read_sampled_q <= read_q;
-      read_capture_q <= read_sampled_q;
+      read_capture_q <= read_q;
       read_valid <= read_capture_q;
     end
   end
@@ -80,10 +76,10 @@ module sram_2p_512x32 (
     .A_BIST_DIN(32'd0),
     .A_BIST_BM(32'd0),
     .B_CLK(clk),
-    .B_MEN(read_q),
+    .B_MEN(read_request),
     .B_WEN(1'b0),
-    .B_REN(read_q),
-    .B_ADDR(read_address_q),
+    .B_REN(read_request),
+    .B_ADDR(read_address),
     .B_DIN(32'd0),
     .B_DLY(1'b1),
     .B_DOUT(macro_data),
@@ -100,6 +96,6 @@ module sram_2p_512x32 (
 
   idle_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_q |=> !read_q);
 
-  no_address_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_q && read_q && write_address_q == read_address_q));
+  no_address_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_q && read_request && write_address_q == read_address));
 
 endmodule
diff --git a/tb/bse_tests.svh b/tb/bse_tests.svh
index 40711a7..47d2ccb 100644
--- a/tb/bse_tests.svh
+++ b/tb/bse_tests.svh
@@ -1854,9 +1854,9 @@
         if (pick >= 0) begin
           stored[pick]--;
           left--;
-          dispatch_fills[pick].push_back(at + 6);
+          dispatch_fills[pick].push_back(at + 5);
           // FRAME executes two cycles after the fill, and the engine is eligible in the cycle after it
-          ready_from[pick] = at + 9;
+          ready_from[pick] = at + 8;
           last = pick;
           issuing = 1'b1;
         end
@@ -1868,7 +1868,9 @@
   // Every engine waits for FRAME_READY and marks it with a one-cycle pulse on its lanes, four
   // cycles after the header reaches the head register. Headers of random rounds arrive in
   // consecutive cycles, so engines become eligible while a fetch is being issued. The engines are
-  // left running, because a stop cannot tell the model whether the last FRAME was reached.
+  // left running, because a stop cannot tell the model whether the last FRAME was reached. The
+  // rounds end after the first one that differs, so that the failure limit still lets the run
+  // measure and print its FRAME_READY gap.
   task automatic dispatch_order(int rounds);
     bit [47:0] m[$];
     arrival_t arrivals[$];
@@ -1878,6 +1880,7 @@
     longint last_fill;
     int last;
     int headers;
+    bit missed;
 
     m.push_back(i_drive(8'hFF, 8'h00));
     m.push_back(i_wait(C_FRAME_READY));
@@ -1894,7 +1897,8 @@
 
     // a core reset leaves engine 0 as the last pick
     last = 0;
-    for (int round = 0; round < rounds; round++) begin
+    missed = 1'b0;
+    for (int round = 0; round < rounds && !missed; round++) begin
       from = cycle;
       header_arrivals.delete();
       record_arrivals = 1'b1;
@@ -1925,9 +1929,11 @@
             shown.push_back(activity[e][i]);
         foreach (dispatch_fills[e][i])
           expected.push_back(dispatch_fills[e][i] + 4);
-        if (shown != expected)
+        if (shown != expected) begin
           fail($sformatf("dispatch round %0d: engine %0d marked its headers in cycles %s, the dispatch order gives %s",
                          round, e, cycle_list(shown), cycle_list(expected)));
+          missed = 1'b1;
+        end
       end
       if (round == 0)
         note($sformatf("dispatch after reset: headers for engines %0d, 1, 2 arrive in cycles %0d to %0d and fill the head registers in cycles %0d, %0d, %0d",
@@ -1939,7 +1945,7 @@
 
   // headers queued in every region, taken as fast as each engine can
   // The loop tries a FRAME every four cycles, and each FRAME's tag shows on the lanes in one cycle.
-  // FRAME_READY may read false for 6 + 2 * (ENGINES - 1) cycles after a take, so two tags are at
+  // FRAME_READY may read false for 5 + 2 * (ENGINES - 1) cycles after a take, so two tags are at
   // most one cycle more than that apart.
   task automatic test_dispatch();
     bit [47:0] m[$];
@@ -1950,10 +1956,11 @@
     int bound;
     int gap;
     int widest;
+    int longest_false;
     longint after;
 
     headers = 12;
-    bound = 1 + 6 + 2 * (ENGINES - 1);
+    bound = 1 + 5 + 2 * (ENGINES - 1);
     power_on();
     map_identity();
     dispatch_order(40);
@@ -1979,6 +1986,7 @@
     start = cycle;
     set_run(8'hFF);
     wait_lanes_done(8'hFF, 4000, "dispatch");
+    longest_false = -1;
     for (int e = 0; e < ENGINES; e++) begin
       shown.delete();
       foreach (activity[e][i])
@@ -1997,10 +2005,14 @@
         end
       end
       note($sformatf("engine %0d: frames at most %0d cycles apart", e, widest));
+      if (widest - 1 > longest_false)
+        longest_false = widest - 1;
       if (widest > bound)
         fail($sformatf("engine %0d: tags in cycles %0d and %0d, so FRAME_READY read false for %0d cycles after a take with headers queued; the bound is %0d",
                        e, after, after + widest, widest - 1, bound - 1));
     end
+    if (longest_false >= 0)
+      $display("FIGURE frame_ready_gap_cycles %0d", longest_false);
   endtask
 
   task automatic poll_queue_empty(int e, int limit);
