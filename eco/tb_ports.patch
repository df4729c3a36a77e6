--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -23,6 +23,8 @@
   localparam int OP_ACCESS_RESET_AXI = 13;
   localparam int OP_TEST_MODE = 14;
   localparam int OP_WRITE_SWEEP = 15;
+  localparam int OP_HANDSHAKE_RESET_AXI = 16;
+  localparam int OP_PAIR_CHECK = 17;
 
   // BENCH CLOCK OF THE STREAM
   localparam int SOURCE_WIDE = 0;
@@ -38,6 +40,7 @@
 
   // RUN SETTINGS
   logic [31:0] alternate_value [longint];
+  bit     alternate_taken [longint];
   string  test_name;
   bit     print_figure;
   int     seed;
@@ -61,6 +64,8 @@
   logic [1:0]  access_resp;
   logic [31:0] access_rdata;
   int     cut_reads = 0;
+  logic [31:0] kept_rdata = 'x;
+  bit     kept_valid = 1'b0;
   int     cut_tag [MAX_CUT_READS];
   bit     cut_new [MAX_CUT_READS];
   bit     cut_old [MAX_CUT_READS];
@@ -148,7 +153,9 @@
         want = expected[32 * lane +: 32];
         if (got !== want) begin
           longint key = {t, lane[7:0]};
-          if (!(alternate_value.exists(key) && got === alternate_value[key]))
+          if (alternate_value.exists(key) && got === alternate_value[key])
+            alternate_taken[key] = 1'b1;
+          else
             fail($sformatf("slot %0d is %08h, expected %08h%s", lane, got, want,
                            alternate_value.exists(key) ? $sformatf(" or %08h", alternate_value[key]) : ""));
         end
@@ -565,6 +572,23 @@
     rst_axi_n = 1'b1;
   endtask
 
+  // AXI RESET A FEW CYCLES AFTER A HANDSHAKE
+  // The reset follows the handshake of the access by a fixed number of clk_axi cycles rather than by a
+  // tick, so that it meets the access at the same point of its transfer whatever the port's latency.
+  task automatic handshake_reset_axi(input bit is_write, input logic [13:0] addr, input logic [31:0] data,
+                                     input int cycles, input real ns, input int deadline);
+    start_access(is_write, addr, data, deadline);
+    wait_cycles_after_handshake(cycles);
+    if (access_seen_response || access_done)
+      fail($sformatf("access to %04h answered within %0d cycles of its handshake", addr, cycles));
+    axi_abort = 1'b1;
+    rst_axi_n = 1'b0;
+    wait (access_done);
+    axi_abort = 1'b0;
+    #(ns);
+    rst_axi_n = 1'b1;
+  endtask
+
   // TEST MODE WITH SCAN_EN LOW
   // Both resets are asserted first, so the switch of clk_core and of the AXI clock to clk_scan meets
   // flops held in reset. With test_mode high the resets follow the pins without their synchronizers,
@@ -663,6 +687,18 @@
     end
   endtask
 
+  // OUTPUT PAIRS
+  // Words first to last of a lane, taken in pairs every period ticks, must match both the expected value
+  // or both the alternate.
+  task automatic pair_check(input logic [1:0] lane, input int first, input int last, input int period);
+    for (int t = first; t < last; t += period) begin
+      longint key = {t, 6'd0, lane};
+      longint next = {t + 1, 6'd0, lane};
+      if (alternate_taken.exists(key) != alternate_taken.exists(next))
+        fail($sformatf("slot %0d at ticks %0d and %0d formed with different coefficients", lane, t, t + 1));
+    end
+  endtask
+
   // OPERATIONS
   initial begin : operations
     operation_t  op;
@@ -687,6 +723,13 @@
                     op.deadline, resp, aborted, cycles);
           if (!deadline_hit && resp !== want_resp && !(op.flags[2] && (resp === OKAY || resp === SLVERR)))
             fail($sformatf("write %04h answered %0d, expected %0d", op.addr, resp, want_resp));
+          // A nonzero param bounds the clk_axi cycles from the handshake to BVALID.
+          if (!deadline_hit && op.param != 0) begin
+            if (cycles < 0 || cycles > int'(op.param))
+              fail($sformatf("write %04h answered after %0d clk_axi cycles, bound %0d", op.addr, cycles, op.param));
+            else
+              $display("write %04h answered after %0d clk_axi cycles, bound %0d", op.addr, cycles, op.param);
+          end
         end
         OP_READ: begin
           if (op.flags[21]) @(posedge rst_core_n);
@@ -709,6 +752,14 @@
             end else if (rdata !== op.expected && !(op.flags[3] && rdata === op.alternate)) begin
               fail($sformatf("read %04h is %08h, expected %08h", op.addr, rdata, op.expected));
             end
+            // Flag 5 keeps the word read, and flag 6 asks for the same word again, so that a write that may
+            // land or not shows one outcome throughout.
+            if (op.flags[6] && !(kept_valid && rdata === kept_rdata))
+              fail($sformatf("read %04h is %08h, earlier %08h", op.addr, rdata, kept_rdata));
+            if (op.flags[5]) begin
+              kept_rdata = rdata;
+              kept_valid = 1'b1;
+            end
           end
         end
         OP_WRITE_READ: begin
@@ -735,6 +786,9 @@
         OP_ACCESS_RESET_AXI: access_reset_axi(op.flags[27], op.addr, op.wdata, op.param2, real'(op.param) / 1000.0);
         OP_TEST_MODE: enter_test_mode(op.param, op.param2);
         OP_WRITE_SWEEP: write_sweep(op.addr, op.param, op.param2, op.deadline);
+        OP_HANDSHAKE_RESET_AXI: handshake_reset_axi(op.flags[27], op.addr, op.wdata, op.param2,
+                                                    real'(op.param) / 1000.0, op.deadline);
+        OP_PAIR_CHECK: pair_check(op.addr[1:0], op.param, op.param2, op.wdata);
         OP_END: begin
           wait_tick(total_ticks - 1);
           if (print_figure) $display("FIGURE spectrum_cycles %0d", frame_interval_max);
