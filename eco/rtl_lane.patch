--- a/rtl/coefficient_port.sv
+++ b/rtl/coefficient_port.sv
@@ -21,6 +21,8 @@
   input  logic [3:0]  coef_wstrb,
   output logic        coef_done,
   output logic [31:0] coef_rdata,
+  output logic        upper_read_off,      // port A of coef_u stays off for a write of its address
+  output logic        lower_read_off,
   // port B of coef_u
   output logic        upper_enable,
   output logic        upper_write,
@@ -43,6 +45,9 @@
   logic [7:0]  access_bin;
   logic [31:0] access_data;
   logic [31:0] access_mask;
+  logic        access_meets_read;
+  logic        access_waited;
+  logic        read_held;
   logic        access_collision;
   logic        access_issue;
   logic        upper_issue;
@@ -70,13 +75,33 @@
   end
 
   // ISSUE
-  // The macro has no collision handling, so a write waits while port A
-  // samples the same address in this cycle. Accesses also wait out the
-  // clear and every update write of the last spectrum.
-  assign access_collision = access_write & (access_bin == read_address);
+  // The macro has no collision handling, so a write waits one cycle while
+  // port A samples the same address. If port A samples it again in the next
+  // cycle, as it does under frame starts in consecutive cycles, the write goes
+  // and port A of that macro stays off for the cycle. The macro then holds
+  // the word that port A read in the cycle before, which is the old word of
+  // the same address. Accesses also wait out the clear and every update
+  // write of the last spectrum.
+  assign access_meets_read = access_write & (access_bin == read_address);
+  assign access_collision = access_meets_read & ~access_waited;
   assign access_issue = access_pending & ready & ~update_window & ~access_collision;
   assign upper_issue = access_issue & ~access_sideband & ~update_write_upper & ~clear_write;
   assign lower_issue = access_issue & access_sideband & ~update_write_lower & ~clear_write;
+  assign upper_read_off = upper_issue & access_meets_read;
+  assign lower_read_off = lower_issue & access_meets_read;
+
+  // Set only after a cycle in which port A read the access's address from
+  // its macro, with no update write to that macro beside it.
+  assign read_held = access_pending & access_collision & ready &
+                     ~(access_sideband ? update_write_lower : update_write_upper);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_waited <= 1'b0;
+    end else begin
+      access_waited <= read_held;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/sbs_lane.sv
+++ b/rtl/sbs_lane.sv
@@ -63,6 +63,8 @@
   logic        coef_l_read_enable;
   logic        update_meets_upper;
   logic        update_meets_lower;
+  logic        access_meets_upper;
+  logic        access_meets_lower;
   logic [4:3]  forward_upper_delay;
   logic [4:3]  forward_lower_delay;
   logic [31:0] forward_upper_data [3:4];
@@ -194,8 +196,8 @@
   // port A stays off in that cycle and the write data is forwarded instead.
   assign update_meets_upper = update_write_upper & (update_address == bin_count);
   assign update_meets_lower = update_write_lower & (update_address == bin_count);
-  assign coef_u_read_enable = ready & ~update_meets_upper;
-  assign coef_l_read_enable = ready & ~update_meets_lower;
+  assign coef_u_read_enable = ready & ~update_meets_upper & ~access_meets_upper;
+  assign coef_l_read_enable = ready & ~update_meets_lower & ~access_meets_lower;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -381,6 +383,8 @@
     .coef_wstrb         (coef_wstrb),
     .coef_done          (coef_done),
     .coef_rdata         (coef_rdata),
+    .upper_read_off     (access_meets_upper),
+    .lower_read_off     (access_meets_lower),
     .upper_enable       (coef_u_enable),
     .upper_write        (coef_u_write),
     .upper_address      (coef_u_address),
