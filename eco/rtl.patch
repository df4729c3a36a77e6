--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -34,7 +34,8 @@
   output logic        send_access,
   output logic        send_bundle,
   output logic        control_enable,
-  output logic [4:0]  control_step
+  output logic [4:0]  control_step,
+  output logic        control_swap
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -106,6 +107,7 @@
     local_rdata = '0;
     if (is_control) begin
       local_rdata[0]    = control_enable;
+      local_rdata[1]    = control_swap;
       local_rdata[12:8] = control_step;
     end else if (is_bridge_status) begin
       local_rdata[0] = core_in_reset;
@@ -248,10 +250,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       control_enable <= 1'b0;
+      control_swap   <= 1'b0;
       control_step   <= '0;
     end else if (write_control) begin
       if (axi_wstrb[0]) begin
         control_enable <= axi_wdata[0];
+        control_swap   <= axi_wdata[1];
       end
       if (axi_wstrb[1]) begin
         control_step <= axi_wdata[12:8];
--- a/rtl/bridge_axi.sv
+++ b/rtl/bridge_axi.sv
@@ -13,6 +13,7 @@
   input  logic        send_bundle,
   input  logic        control_enable,
   input  logic [4:0]  control_step,
+  input  logic        control_swap,
   output logic        axi_ready,
   output logic        core_ready,
   output logic        core_in_reset,
@@ -26,6 +27,7 @@
   output logic [31:0] held_wdata,
   output logic [3:0]  held_wstrb,
   output logic        held_enable,
+  output logic        held_swap,
   output logic [4:0]  held_step,
   // crossing from the core half
   input  logic        ack_toggle,
@@ -116,6 +118,7 @@
     end
     if (send_bundle) begin
       held_enable <= control_enable;
+      held_swap   <= control_swap;
       held_step   <= control_step;
     end
     if (send_access) begin
--- a/rtl/bridge_core.sv
+++ b/rtl/bridge_core.sv
@@ -10,6 +10,7 @@
   input  logic [31:0]      held_wdata,
   input  logic [3:0]       held_wstrb,
   input  logic             held_enable,
+  input  logic             held_swap,
   input  logic [4:0]       held_step,
   input  logic             axi_ready,
   // crossing to the AXI half
@@ -32,6 +33,7 @@
   input  logic [31:0]      resync_count,
   output logic             bundle_load,
   output logic             bundle_enable,
+  output logic             bundle_swap,
   output logic [4:0]       bundle_step,
   output logic             axi_ready_sync
 );
@@ -52,6 +54,7 @@
   logic [31:0] request_wdata;
   logic [3:0]  request_wstrb;
   logic        request_enable;
+  logic        request_swap;
   logic [4:0]  request_step;
 
   logic        take;
@@ -100,6 +103,7 @@
   assign coef_wdata    = request_wdata;
   assign coef_wstrb    = request_wstrb;
   assign bundle_enable = request_enable;
+  assign bundle_swap   = request_swap;
   assign bundle_step   = request_step;
 
   // HANDSHAKE
@@ -178,6 +182,7 @@
       request_wdata     <= held_wdata;
       request_wstrb     <= held_wstrb;
       request_enable    <= held_enable;
+      request_swap      <= held_swap;
       request_step      <= held_step;
     end
     if ((state == DECODE) && is_status) begin
--- a/rtl/sbs_top.sv
+++ b/rtl/sbs_top.sv
@@ -45,6 +45,7 @@
   logic [127:0]      in_data;
   logic              in_frame;
   logic [1:0]        in_walsh;
+  logic [1:0]        lane_walsh_source;   // Walsh states after the swap
   logic [127:0]      return_data;
   logic [3:0][31:0]  lane_in_data;
   logic [3:0]        lane_in_frame;
@@ -63,12 +64,14 @@
   logic        ctl_update_u;
   logic        ctl_update_l;
   logic [4:0]  ctl_step;
+  logic        ctl_swap;
   logic        lanes_ready;
   logic [31:0] status;
   logic [31:0] update_count;
   logic [31:0] resync_count;
   logic        bundle_load;
   logic        bundle_enable;
+  logic        bundle_swap;
   logic [4:0]  bundle_step;
 
   // LANE COEFFICIENT PORTS
@@ -98,6 +101,7 @@
   logic        send_access;
   logic        send_bundle;
   logic        control_enable;
+  logic        control_swap;
   logic [4:0]  control_step;
   logic        req_toggle;
   logic        held_is_bundle;
@@ -106,6 +110,7 @@
   logic [31:0] held_wdata;
   logic [3:0]  held_wstrb;
   logic        held_enable;
+  logic        held_swap;
   logic [4:0]  held_step;
   logic        ack_toggle;
   logic [31:0] response_data;
@@ -155,13 +160,17 @@
     .lane_out_frame (lane_out_frame)
   );
 
+  // WALSH STATE SWAP
+  assign lane_walsh_source[0] = ctl_swap ? in_walsh[1] : in_walsh[0];
+  assign lane_walsh_source[1] = ctl_swap ? in_walsh[0] : in_walsh[1];
+
   // LANE DISTRIBUTION
   lane_distribution u_lane_distribution0 (
     .clk              (clk_core),
     .rst_n            (rst_core_sync_n),
     .in_data          (in_data[31:0]),
     .in_frame         (in_frame),
-    .in_walsh         (in_walsh),
+    .in_walsh         (lane_walsh_source),
     .acc_restart      (ctl_acc_restart),
     .acc_odd          (ctl_acc_odd),
     .update_u         (ctl_update_u),
@@ -184,7 +193,7 @@
     .rst_n            (rst_core_sync_n),
     .in_data          (in_data[63:32]),
     .in_frame         (in_frame),
-    .in_walsh         (in_walsh),
+    .in_walsh         (lane_walsh_source),
     .acc_restart      (ctl_acc_restart),
     .acc_odd          (ctl_acc_odd),
     .update_u         (ctl_update_u),
@@ -207,7 +216,7 @@
     .rst_n            (rst_core_sync_n),
     .in_data          (in_data[95:64]),
     .in_frame         (in_frame),
-    .in_walsh         (in_walsh),
+    .in_walsh         (lane_walsh_source),
     .acc_restart      (ctl_acc_restart),
     .acc_odd          (ctl_acc_odd),
     .update_u         (ctl_update_u),
@@ -230,7 +239,7 @@
     .rst_n            (rst_core_sync_n),
     .in_data          (in_data[127:96]),
     .in_frame         (in_frame),
-    .in_walsh         (in_walsh),
+    .in_walsh         (lane_walsh_source),
     .acc_restart      (ctl_acc_restart),
     .acc_odd          (ctl_acc_odd),
     .update_u         (ctl_update_u),
@@ -258,12 +267,14 @@
     .axi_ready       (axi_ready_core),
     .bundle_load     (bundle_load),
     .bundle_enable   (bundle_enable),
+    .bundle_swap     (bundle_swap),
     .bundle_step     (bundle_step),
     .ctl_acc_restart (ctl_acc_restart),
     .ctl_acc_odd     (ctl_acc_odd),
     .ctl_update_u    (ctl_update_u),
     .ctl_update_l    (ctl_update_l),
     .ctl_step        (ctl_step),
+    .ctl_swap        (ctl_swap),
     .ready           (lanes_ready),
     .status          (status),
     .update_count    (update_count),
@@ -416,7 +427,8 @@
     .send_access    (send_access),
     .send_bundle    (send_bundle),
     .control_enable (control_enable),
-    .control_step   (control_step)
+    .control_step   (control_step),
+    .control_swap   (control_swap)
   );
 
   // BRIDGE
@@ -433,6 +445,7 @@
     .send_bundle    (send_bundle),
     .control_enable (control_enable),
     .control_step   (control_step),
+    .control_swap   (control_swap),
     .axi_ready      (axi_ready),
     .core_ready     (core_ready_axi),
     .core_in_reset  (core_in_reset),
@@ -445,6 +458,7 @@
     .held_wdata     (held_wdata),
     .held_wstrb     (held_wstrb),
     .held_enable    (held_enable),
+    .held_swap      (held_swap),
     .held_step      (held_step),
     .ack_toggle     (ack_toggle),
     .response_data  (response_data),
@@ -461,6 +475,7 @@
     .held_wdata     (held_wdata),
     .held_wstrb     (held_wstrb),
     .held_enable    (held_enable),
+    .held_swap      (held_swap),
     .held_step      (held_step),
     .axi_ready      (axi_ready),
     .ack_toggle     (ack_toggle),
@@ -480,6 +495,7 @@
     .resync_count   (resync_count),
     .bundle_load    (bundle_load),
     .bundle_enable  (bundle_enable),
+    .bundle_swap    (bundle_swap),
     .bundle_step    (bundle_step),
     .axi_ready_sync (axi_ready_core)
   );
--- a/rtl/walsh_sequencer.sv
+++ b/rtl/walsh_sequencer.sv
@@ -8,12 +8,14 @@
   input  logic        axi_ready,          // synchronized by the bridge
   input  logic        bundle_load,
   input  logic        bundle_enable,
+  input  logic        bundle_swap,
   input  logic [4:0]  bundle_step,
   output logic        ctl_acc_restart,    // for the bin in the input port register
   output logic        ctl_acc_odd,
   output logic        ctl_update_u,
   output logic        ctl_update_l,
   output logic [4:0]  ctl_step,
+  output logic        ctl_swap,           // for the bin in the input port register
   output logic        ready,
   output logic [31:0] status,
   output logic [31:0] update_count,
@@ -34,9 +36,11 @@
   logic       update_l_run;
   logic       parity;
   logic       pending_enable;
+  logic       pending_swap;
   logic       pending_valid;       // a bundle has arrived since the AXI side left reset
   logic [4:0] pending_step;
   logic       active_enable;
+  logic       active_swap;
   logic [4:0] active_step;
   logic       count_update;
   logic       count_resync;
@@ -54,6 +58,7 @@
   logic [3:0] spectrum_next;
   logic       update_u_next;
   logic       update_l_next;
+  logic       swap_next;
 
   // CLOCK SELECT SYNCHRONIZER
   sync_cell #(
@@ -110,6 +115,12 @@
   assign ctl_update_l    = update_l_next;
   assign ctl_step        = active_step;
 
+  // The bin in the input port register already belongs to the cycle that a
+  // cycle start opens, so its Walsh states follow the swap that active_swap
+  // takes at this edge.
+  assign swap_next = cycle_start ? pending_swap : active_swap;
+  assign ctl_swap  = swap_next;
+
   // STATE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -159,15 +170,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_enable <= 1'b0;
+      pending_swap   <= 1'b0;
       pending_valid  <= 1'b0;
       pending_step   <= '0;
       active_enable  <= 1'b0;
+      active_swap    <= 1'b0;
       active_step    <= '0;
     end else begin
       if (!axi_ready) begin
         pending_valid <= 1'b0;
       end else if (bundle_load) begin
         pending_enable <= bundle_enable;
+        pending_swap   <= bundle_swap;
         pending_valid  <= 1'b1;
         pending_step   <= bundle_step;
       end
@@ -176,6 +190,7 @@
         active_enable <= pending_enable;
         active_step   <= pending_step;
       end
+      active_swap <= swap_next;
     end
   end
 
@@ -206,6 +221,7 @@
     status[0]     = active_enable;
     status[1]     = select_sync;
     status[2]     = running;
+    status[3]     = active_swap;
     status[7:4]   = spectrum;
     status[8]     = parity;
     status[20:16] = active_step;
