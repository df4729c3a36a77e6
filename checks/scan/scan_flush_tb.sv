`timescale 1ns / 1ps

module scan_flush_tb;

  logic         clk_wide = 1'b0;
  logic         clk_narrow = 1'b0;
  logic         clk_axi = 1'b0;
  logic         clk_scan = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;
  wire  [127:0] spec_out_data;
  wire          spec_out_frame;
  wire          axi_awready;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;

  logic [9:0]   stimulus [0:65535];
  string        stimulus_file;
  string        response_file;
  int           cycles;
  int           response;

  // SHIFT MODE
  // Both functional sources keep running and feed only the clock selection,
  // and the resets stay released because test_mode bypasses their synchronizers.
  sbs_top dut (
    .clk_wide       (clk_wide),
    .clk_narrow     (clk_narrow),
    .clk_axi        (clk_axi),
    .clk_scan       (clk_scan),
    .clk_sel        (1'b0),
    .rst_core_n     (1'b1),
    .rst_axi_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spec_in_data   ('0),
    .spec_in_frame  (1'b0),
    .spec_in_walsh  (2'b00),
    .spec_out_data  (spec_out_data),
    .spec_out_frame (spec_out_frame),
    .axi_awaddr     ('0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_araddr     ('0),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b0)
  );

  // CLOCKS
  always #3.63635 clk_wide = ~clk_wide;

  always @(posedge clk_wide) clk_axi <= ~clk_axi;

  initial begin
    #1.3;
    forever #5.0 clk_narrow = ~clk_narrow;
  end

  always #20.0 clk_scan = ~clk_scan;

  // SHIFT
  // scan_in changes 10 ns after the rising edge of clk_scan, and scan_out is
  // sampled there before the change, so line t holds the chains after t + 1 edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FLUSH BENCH ERROR missing +stimulus, +response or +cycles");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN FLUSH BENCH ERROR cannot write %s", response_file);
      $finish;
    end
    scan_in = stimulus[0];
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk_scan);
      #10.0;
      $fdisplay(response, "%b", scan_out);
      if (t + 1 < cycles)
        scan_in = stimulus[t + 1];
    end
    $fclose(response);
    $display("SCAN FLUSH BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
