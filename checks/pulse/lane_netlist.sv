`timescale 1ns / 1ps
`include "lane_reference.svh"

module sbs_lane_gates (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [31:0] spec_in_data,
  input  wire        spec_in_frame,
  input  wire [1:0]  spec_in_walsh,
  input  wire        ctl_acc_restart,
  input  wire        ctl_acc_odd,
  input  wire        ctl_update_u,
  input  wire        ctl_update_l,
  input  wire [4:0]  ctl_step,
  output wire [31:0] spec_out_data,
  output wire        spec_out_frame,
  input  wire        coef_req,
  input  wire        coef_write,
  input  wire        coef_sideband,
  input  wire [7:0]  coef_bin,
  input  wire [31:0] coef_wdata,
  input  wire [3:0]  coef_wstrb,
  output wire        coef_done,
  output wire [31:0] coef_rdata,
  output wire        ready,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  sbs_lane_netlist u_netlist (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .spec_in_data    (spec_in_data),
    .spec_in_frame   (spec_in_frame),
    .spec_in_walsh   (spec_in_walsh),
    .ctl_acc_restart (ctl_acc_restart),
    .ctl_acc_odd     (ctl_acc_odd),
    .ctl_update_u    (ctl_update_u),
    .ctl_update_l    (ctl_update_l),
    .ctl_step        (ctl_step),
    .spec_out_data   (spec_out_data),
    .spec_out_frame  (spec_out_frame),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_sideband   (coef_sideband),
    .coef_bin        (coef_bin),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .ready           (ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK AT THE REFERENCE REGISTER
  // The delay from the lane's clock pin to its reference register is compared
  // with the lane's STA, which shows that the lane's tree carries its delays.
  // The phases there are recorded as well, since the lane's tree can narrow
  // them further than the probe shows.
  wire reference_clock = `PULSE_LANE_REFERENCE;

  real last_pin_rise = -1.0;
  real last_pin_fall = -1.0;
  real last_edge = -1.0;
  real rise_min = 1.0e9;
  real rise_max = -1.0e9;
  real fall_min = 1.0e9;
  real fall_max = -1.0e9;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  int  edges = 0;
  int  unknowns = 0;

  always @(posedge clk_core) last_pin_rise = $realtime;
  always @(negedge clk_core) last_pin_fall = $realtime;

  always @(reference_clock) begin
    if (reference_clock === 1'b1 && last_pin_rise >= 0.0) begin
      if ($realtime - last_pin_rise < rise_min) rise_min = $realtime - last_pin_rise;
      if ($realtime - last_pin_rise > rise_max) rise_max = $realtime - last_pin_rise;
      if (last_edge >= 0.0 && $realtime - last_edge < min_low) min_low = $realtime - last_edge;
      edges++;
      last_edge = $realtime;
    end else if (reference_clock === 1'b0 && last_pin_fall >= 0.0) begin
      if ($realtime - last_pin_fall < fall_min) fall_min = $realtime - last_pin_fall;
      if ($realtime - last_pin_fall > fall_max) fall_max = $realtime - last_pin_fall;
      if (last_edge >= 0.0 && $realtime - last_edge < min_high) min_high = $realtime - last_edge;
      last_edge = $realtime;
    end else if (reference_clock !== 1'b0 && reference_clock !== 1'b1 && last_edge >= 0.0) begin
      unknowns++;
      last_edge = -1.0;
    end
  end

  task automatic report();
    $display("PULSE lane %m edges %0d rise_ns %.4f %.4f fall_ns %.4f %.4f min_high_ns %.4f min_low_ns %.4f unknown %0d",
             edges, rise_min, rise_max, fall_min, fall_max, min_high, min_low, unknowns);
  endtask

endmodule
