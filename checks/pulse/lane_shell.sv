`timescale 1ns / 1ps

module sbs_lane_shell (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] spec_in_data,
  input  logic        spec_in_frame,
  input  logic [1:0]  spec_in_walsh,
  input  logic        ctl_acc_restart,
  input  logic        ctl_acc_odd,
  input  logic        ctl_update_u,
  input  logic        ctl_update_l,
  input  logic [4:0]  ctl_step,
  output logic [31:0] spec_out_data,
  output logic        spec_out_frame,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic        coef_sideband,
  input  logic [7:0]  coef_bin,
  input  logic [31:0] coef_wdata,
  input  logic [3:0]  coef_wstrb,
  output logic        coef_done,
  output logic [31:0] coef_rdata,
  output logic        ready,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  real clock_delay = -1.0;
  real output_delay = -1.0;

  logic        lane_clock = 1'b0;
  logic [31:0] rtl_spec_out_data;
  logic        rtl_spec_out_frame;
  logic        rtl_coef_done;
  logic [31:0] rtl_coef_rdata;
  logic        rtl_ready;
  logic [1:0]  rtl_scan_out;

  initial begin
    if (!$value$plusargs("lane_clock_ns=%f", clock_delay) || !$value$plusargs("lane_output_ns=%f", output_delay)) begin
      $display("PULSE FAIL %m: no +lane_clock_ns or +lane_output_ns");
      $finish;
    end
  end

  // LANE CLOCK TREE
  // The RTL runs behind the lane's own tree and clock-to-output delay, taken
  // from the lane's timing view. Without them it would answer at the clock
  // pin, before the top's return registers are clocked, and the latency would
  // come out one cycle short.
  always @(clk_core) lane_clock <= #(clock_delay) clk_core;

  sbs_lane u_rtl (
    .clk_core        (lane_clock),
    .rst_core_n      (rst_core_n),
    .spec_in_data    (spec_in_data),
    .spec_in_frame   (spec_in_frame),
    .spec_in_walsh   (spec_in_walsh),
    .ctl_acc_restart (ctl_acc_restart),
    .ctl_acc_odd     (ctl_acc_odd),
    .ctl_update_u    (ctl_update_u),
    .ctl_update_l    (ctl_update_l),
    .ctl_step        (ctl_step),
    .spec_out_data   (rtl_spec_out_data),
    .spec_out_frame  (rtl_spec_out_frame),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_sideband   (coef_sideband),
    .coef_bin        (coef_bin),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_done       (rtl_coef_done),
    .coef_rdata      (rtl_coef_rdata),
    .ready           (rtl_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (rtl_scan_out)
  );

  // CLOCK TO OUTPUT
  always @(rtl_spec_out_data) spec_out_data <= #(output_delay) rtl_spec_out_data;
  always @(rtl_spec_out_frame) spec_out_frame <= #(output_delay) rtl_spec_out_frame;
  always @(rtl_coef_done) coef_done <= #(output_delay) rtl_coef_done;
  always @(rtl_coef_rdata) coef_rdata <= #(output_delay) rtl_coef_rdata;
  always @(rtl_ready) ready <= #(output_delay) rtl_ready;
  always @(rtl_scan_out) scan_out <= #(output_delay) rtl_scan_out;

  // INPUT MARGINS AT THE LANE CLOCK
  // The RTL samples exactly at lane_clock, so an input that changes on the
  // far side of that edge would move a whole cycle. Changes that come with
  // the asynchronous assertion of the core reset are left out.
  wire [95:0] inputs = {spec_in_data, spec_in_frame, spec_in_walsh, ctl_acc_restart, ctl_acc_odd, ctl_update_u,
                        ctl_update_l, ctl_step, coef_req, coef_write, coef_sideband, coef_bin, coef_wdata, coef_wstrb,
                        scan_en, scan_in, rst_core_n};

  real last_lane_edge = -1.0;
  real last_change = -1.0;
  real pending_hold = 1.0e9;
  real min_hold = 1.0e9;
  real min_setup = 1.0e9;
  int  edges = 0;

  always @(inputs) begin
    if (rst_core_n === 1'b1) begin
      if (last_lane_edge >= 0.0 && $realtime - last_lane_edge < pending_hold) pending_hold = $realtime - last_lane_edge;
      last_change = $realtime;
    end
  end

  always @(negedge rst_core_n) begin
    pending_hold = 1.0e9;
    last_change = -1.0;
  end

  always @(posedge lane_clock) begin
    if (rst_core_n === 1'b1) begin
      if (pending_hold < min_hold) min_hold = pending_hold;
      if (last_change > last_lane_edge && last_lane_edge >= 0.0 && $realtime - last_change < min_setup)
        min_setup = $realtime - last_change;
      edges++;
    end
    pending_hold = 1.0e9;
    last_lane_edge = $realtime;
  end

  task automatic report();
    $display("PULSE lane %m clock_ns %.4f output_ns %.4f edges %0d min_setup_ns %.4f min_hold_ns %.4f",
             clock_delay, output_delay, edges, min_setup, min_hold);
  endtask

endmodule
