`timescale 1ns / 1ps

module reset_x_tb;

  localparam real WIDE_PERIOD   = 7.2727;
  localparam real NARROW_PERIOD = 10.0;
  localparam real AXI_PERIOD    = 14.5454;
  localparam real CORE_RESET_NS = 50.0;
  localparam real AXI_RESET_NS  = 30.0;
  localparam int  WAIT_LIMIT    = 2000;

  logic         clk_wide = 1'b0;
  logic         clk_narrow = 1'b0;
  logic         clk_axi = 1'b0;
  logic         clk_scan = 1'b0;
  logic         clk_sel = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic [127:0] spec_in_data = '0;
  logic         spec_in_frame = 1'b0;
  logic [1:0]   spec_in_walsh = '0;
  logic [13:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_bready = 1'b1;
  logic [13:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready = 1'b1;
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

  string mode;
  bit    narrow;
  int    errors = 0;
  int    seed = 1;
  int    stream_cycle = 0;
  logic  core_armed = 1'b0;
  logic  axi_armed = 1'b0;
  logic  [1:0] last_response;
  logic  [31:0] last_rdata;

  sbs_top dut (
    .clk_wide       (clk_wide),
    .clk_narrow     (clk_narrow),
    .clk_axi        (clk_axi),
    .clk_scan       (clk_scan),
    .clk_sel        (clk_sel),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .spec_in_data   (spec_in_data),
    .spec_in_frame  (spec_in_frame),
    .spec_in_walsh  (spec_in_walsh),
    .spec_out_data  (spec_out_data),
    .spec_out_frame (spec_out_frame),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // CLOCKS
  // In wide mode clk_axi is clk_wide divided by two in phase, in narrow mode it runs free.
  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "wide";
    narrow = (mode == "narrow");
    clk_sel = narrow;
  end

  always #(WIDE_PERIOD / 2.0) clk_wide = ~clk_wide;

  always @(posedge clk_wide) if (!narrow) clk_axi <= ~clk_axi;

  initial begin
    #2.9;
    forever begin
      #(AXI_PERIOD / 2.0);
      if (narrow) clk_axi = ~clk_axi;
    end
  end

  initial begin
    #1.3;
    forever #(NARROW_PERIOD / 2.0) clk_narrow = ~clk_narrow;
  end

  always #20.0 clk_scan = ~clk_scan;

  wire source_clock = narrow ? clk_narrow : clk_wide;

  // OUTPUT WATCHES
  // Core outputs are sampled at the falling edge of the selected source and AXI
  // outputs at the falling edge of clk_axi, from the first release of their reset.
  wire core_sample = ~source_clock;
  wire axi_sample = ~clk_axi;
  wire both_armed = core_armed & axi_armed;

  reset_x_watch #(.WIDTH(1),  .NAME("axi_awready"))    watch_awready   (axi_sample, axi_armed, axi_awready);
  reset_x_watch #(.WIDTH(1),  .NAME("axi_wready"))     watch_wready    (axi_sample, axi_armed, axi_wready);
  reset_x_watch #(.WIDTH(1),  .NAME("axi_bvalid"))     watch_bvalid    (axi_sample, axi_armed, axi_bvalid);
  reset_x_watch #(.WIDTH(2),  .NAME("axi_bresp"))      watch_bresp     (axi_sample, axi_armed, axi_bresp);
  reset_x_watch #(.WIDTH(1),  .NAME("axi_arready"))    watch_arready   (axi_sample, axi_armed, axi_arready);
  reset_x_watch #(.WIDTH(1),  .NAME("axi_rvalid"))     watch_rvalid    (axi_sample, axi_armed, axi_rvalid);
  reset_x_watch #(.WIDTH(2),  .NAME("axi_rresp"))      watch_rresp     (axi_sample, axi_armed, axi_rresp);
  reset_x_watch #(.WIDTH(1),  .NAME("spec_out_frame")) watch_frame     (core_sample, core_armed, spec_out_frame);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[0]"))    watch_scan_0    (core_sample, both_armed, scan_out[0]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[1]"))    watch_scan_1    (core_sample, both_armed, scan_out[1]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[2]"))    watch_scan_2    (core_sample, both_armed, scan_out[2]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[3]"))    watch_scan_3    (core_sample, both_armed, scan_out[3]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[4]"))    watch_scan_4    (core_sample, both_armed, scan_out[4]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[5]"))    watch_scan_5    (core_sample, both_armed, scan_out[5]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[6]"))    watch_scan_6    (core_sample, both_armed, scan_out[6]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[7]"))    watch_scan_7    (core_sample, both_armed, scan_out[7]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[8]"))    watch_scan_8    (core_sample, both_armed, scan_out[8]);
  reset_x_watch #(.WIDTH(1),  .NAME("scan_out[9]"))    watch_scan_9    (axi_sample, both_armed, scan_out[9]);
  reset_x_watch #(.WIDTH(128),.NAME("data:spec_out_data")) watch_data  (core_sample, core_armed, spec_out_data);
  reset_x_watch #(.WIDTH(32), .NAME("data:axi_rdata")) watch_rdata     (axi_sample, axi_armed, axi_rdata);

  // SPECTRAL STREAM
  always @(negedge source_clock) begin
    spec_in_frame <= (stream_cycle % 256) == 17;
    spec_in_data  <= {$random(seed), $random(seed), $random(seed), $random(seed)};
    if ((stream_cycle % 256) == 17)
      spec_in_walsh <= $random(seed);
    stream_cycle <= stream_cycle + 1;
  end

  // AXI TRANSFERS
  // Inputs change at the falling edge of clk_axi, and a ready or valid seen
  // there completes its handshake at the next rising edge.
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int count;
    @(negedge clk_axi);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    count = 0;
    while (axi_awready !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge clk_axi);
      count++;
    end
    @(negedge clk_axi);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (axi_bvalid !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge clk_axi);
      count++;
    end
    last_response = axi_bresp;
    if (count >= WAIT_LIMIT) begin
      errors++;
      $display("RESETX ERROR write of 0x%04h not answered in %0d clk_axi cycles at %.1f ns", address, WAIT_LIMIT, $realtime);
    end else
      $display("RESETX write 0x%04h bresp %b at %.1f ns", address, axi_bresp, $realtime);
    @(negedge clk_axi);
  endtask

  task automatic axi_read(input logic [13:0] address);
    int count;
    @(negedge clk_axi);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    count = 0;
    while (axi_arready !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge clk_axi);
      count++;
    end
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge clk_axi);
      count++;
    end
    last_response = axi_rresp;
    last_rdata = axi_rdata;
    if (count >= WAIT_LIMIT) begin
      errors++;
      $display("RESETX ERROR read of 0x%04h not answered in %0d clk_axi cycles at %.1f ns", address, WAIT_LIMIT, $realtime);
    end else
      $display("RESETX read 0x%04h rresp %b rdata %h at %.1f ns", address, axi_rresp, axi_rdata, $realtime);
    @(negedge clk_axi);
  endtask

  task automatic source_cycles(input int count);
    repeat (count) @(posedge source_clock);
  endtask

  // SEQUENCE
  // Every register starts unknown. Both resets are asserted together at their
  // minimum lengths, then the core reset alone and the AXI reset alone.
  initial begin
    #20.0;
    $display("RESETX both resets asserted at %.1f ns, mode %s", $realtime, mode);
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    #(AXI_RESET_NS);
    rst_axi_n = 1'b1;
    axi_armed = 1'b1;
    #(CORE_RESET_NS - AXI_RESET_NS);
    rst_core_n = 1'b1;
    core_armed = 1'b1;
    $display("RESETX both resets released at %.1f ns", $realtime);

    axi_read(14'h2010);
    axi_write(14'h2000, 32'h0000_0401);
    axi_read(14'h2000);
    axi_read(14'h0008);
    axi_read(14'h2004);
    axi_write(14'h1010, 32'h0001_0002);
    axi_read(14'h1010);
    source_cycles(300);

    fork
      axi_read(14'h0004);
      begin
        repeat (3) @(posedge clk_axi);
        #1.0;
        $display("RESETX core reset alone at %.1f ns", $realtime);
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    axi_read(14'h2010);
    source_cycles(300);
    axi_read(14'h000C);

    $display("RESETX AXI reset alone at %.1f ns", $realtime);
    #1.0;
    rst_axi_n = 1'b0;
    #(AXI_RESET_NS);
    rst_axi_n = 1'b1;
    axi_read(14'h2010);
    axi_read(14'h0010);
    source_cycles(150);

    watch_awready.report();
    watch_wready.report();
    watch_bvalid.report();
    watch_bresp.report();
    watch_arready.report();
    watch_rvalid.report();
    watch_rresp.report();
    watch_frame.report();
    watch_scan_0.report();
    watch_scan_1.report();
    watch_scan_2.report();
    watch_scan_3.report();
    watch_scan_4.report();
    watch_scan_5.report();
    watch_scan_6.report();
    watch_scan_7.report();
    watch_scan_8.report();
    watch_scan_9.report();
    watch_data.report();
    watch_rdata.report();
    $display("RESETX DONE mode %s at %.1f ns, %0d source cycles, %0d errors", mode, $realtime, stream_cycle, errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("RESETX ERROR run did not finish by %.1f ns", $realtime);
    $finish;
  end

endmodule
