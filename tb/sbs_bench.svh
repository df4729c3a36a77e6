// VECTOR LIMITS
localparam int MAX_TICKS = 65536;
localparam int MAX_OPS = 512;
localparam int MAX_ALTERNATES = 4096;
localparam int CONFIG_WORDS = 10;

localparam real NARROW_PERIOD = 10.0;
localparam real SCAN_PERIOD = 40.0;

// PINS
logic         clk_wide = 1'b0;
logic         clk_narrow = 1'b0;
logic         clk_axi = 1'b0;
logic         clk_scan = 1'b0;
logic         clk_sel = 1'b0;
logic         rst_core_n = 1'b0;
logic         rst_axi_n = 1'b0;
logic         test_mode = 1'b0;
logic         scan_en = 1'b0;
logic [9:0]   scan_in = '0;
logic [9:0]   scan_out;
logic [127:0] spec_in_data = '0;
logic         spec_in_frame = 1'b0;
logic [1:0]   spec_in_walsh = '0;
logic [127:0] spec_out_data;
logic         spec_out_frame;
logic [13:0]  axi_awaddr = '0;
logic         axi_awvalid = 1'b0;
logic         axi_awready;
logic [31:0]  axi_wdata = '0;
logic [3:0]   axi_wstrb = '0;
logic         axi_wvalid = 1'b0;
logic         axi_wready;
logic [1:0]   axi_bresp;
logic         axi_bvalid;
logic         axi_bready = 1'b0;
logic [13:0]  axi_araddr = '0;
logic         axi_arvalid = 1'b0;
logic         axi_arready;
logic [31:0]  axi_rdata;
logic [1:0]   axi_rresp;
logic         axi_rvalid;
logic         axi_rready = 1'b0;

sbs_top dut (
  .clk_wide       (clk_wide),
  .clk_narrow     (clk_narrow),
  .clk_axi        (clk_axi),
  .clk_scan       (clk_scan),
  .clk_sel        (clk_sel),
  .rst_core_n     (rst_core_n),
  .rst_axi_n      (rst_axi_n),
  .test_mode      (test_mode),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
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
// clk_axi is clk_wide divided by two, or free-running at the same period for
// the runs whose vectors ask for an asynchronous AXI clock.
real wide_period = 7.2727;
real axi_quarter;
bit  axi_free;
bit  loaded = 1'b0;

initial begin
  if (!$value$plusargs("period_ns=%f", wide_period)) wide_period = 7.2727;
  axi_quarter = wide_period / 2.0;
  wait (loaded);
  forever begin
    #(wide_period / 2.0);
    clk_wide = ~clk_wide;
    if (!axi_free && clk_wide) clk_axi = ~clk_axi;
  end
end

initial begin
  wait (loaded);
  if (axi_free) begin
    #2.9;
    forever #(wide_period) clk_axi = ~clk_axi;
  end
end

initial begin
  #1.3;
  forever #(NARROW_PERIOD / 2.0) clk_narrow = ~clk_narrow;
end

initial forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

// VECTORS
// An operation record is twelve 32-bit words, of which the addresses and the
// strobes use only their low bits.
typedef struct packed {
  logic [31:0] code;
  logic [31:0] flags;
  logic [31:0] tick;
  logic [31:0] deadline;
  logic [17:0] addr_unused;
  logic [13:0] addr;
  logic [17:0] addr2_unused;
  logic [13:0] addr2;
  logic [31:0] wdata;
  logic [27:0] strb_unused;
  logic [3:0]  strb;
  logic [31:0] expected;
  logic [31:0] alternate;
  logic [31:0] param;
  logic [31:0] param2;
} operation_t;

logic [135:0] stream_mem [MAX_TICKS];
logic [135:0] expect_mem [MAX_TICKS];
logic [71:0]  alternate_mem [MAX_ALTERNATES];
logic [383:0] op_mem [MAX_OPS];
logic [31:0]  config_mem [CONFIG_WORDS];
int           total_ticks;
int           op_count;
int           alternate_count;
int           release_tick;

task automatic load_vectors(input string directory, output string problem);
  problem = "";
  $readmemh({directory, "/config.hex"}, config_mem, 0, CONFIG_WORDS - 1);
  total_ticks = config_mem[0];
  op_count = config_mem[1];
  alternate_count = config_mem[2];
  axi_free = config_mem[4][0];
  release_tick = config_mem[7];
  if (total_ticks == 0 || total_ticks > MAX_TICKS || op_count > MAX_OPS || alternate_count > MAX_ALTERNATES) begin
    problem = $sformatf("vectors in %s missing or too large", directory);
    return;
  end
  if (config_mem[5] != sbs_pkg::UPDATE_MULTIPLIERS) begin
    problem = $sformatf("vectors made for UPDATE_MULTIPLIERS = %0d, package has %0d", config_mem[5],
                        sbs_pkg::UPDATE_MULTIPLIERS);
    return;
  end
  $readmemh({directory, "/stream.hex"}, stream_mem, 0, total_ticks - 1);
  $readmemh({directory, "/expect.hex"}, expect_mem, 0, total_ticks - 1);
  $readmemh({directory, "/ops.hex"}, op_mem, 0, op_count - 1);
  if (alternate_count > 0) $readmemh({directory, "/alternate.hex"}, alternate_mem, 0, alternate_count - 1);
endtask

// TICKS
int   tick = -1;
event tick_event;

task automatic wait_tick(input int t);
  while (tick < t) @(tick_event);
endtask

// AXI TIMING
// Inputs change on the falling edge of the AXI clock, and outputs are sampled
// a quarter period of clk_wide later, still before the rising edge that takes
// the handshake. In test mode the AXI side runs on clk_scan.
wire axi_bench_clock = test_mode ? clk_scan : clk_axi;

bit  axi_abort = 1'b0;
bit  write_open = 1'b0;
bit  read_open = 1'b0;
bit  access_handshake = 1'b0;
bit  access_seen_response = 1'b0;
bit  deadline_hit = 1'b0;
bit  trace = 1'b0;

task automatic axi_edge();
  @(negedge axi_bench_clock);
endtask

task automatic axi_sample();
  #(axi_quarter);
endtask

// AXI WRITE
// response_cycles counts the AXI cycles from the handshake to the first BVALID.
task automatic axi_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input int aw_lead, input int w_lead, input int ready_delay, input bit quick,
                         input int deadline, output logic [1:0] resp, output bit aborted,
                         output int response_cycles);
  int cycle;
  int since;
  bit seen;
  aborted = 1'b0;
  resp = 2'bxx;
  response_cycles = -1;
  axi_awaddr = addr;
  axi_wdata = data;
  axi_wstrb = strb;
  axi_awvalid = (w_lead == 0);
  axi_wvalid = (aw_lead == 0);
  cycle = 0;
  forever begin
    axi_sample();
    if (axi_abort) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      aborted = 1'b1;
      return;
    end
    if (axi_awvalid && axi_wvalid && axi_awready && axi_wready) break;
    check_deadline(deadline, "write handshake");
    if (deadline_hit) return;
    axi_edge();
    cycle++;
    if (cycle >= aw_lead) axi_wvalid = 1'b1;
    if (cycle >= w_lead) axi_awvalid = 1'b1;
  end
  write_open = 1'b1;
  access_handshake = 1'b1;
  if (trace) $display("trace %.3f tick %0d: write %04h accepted", $realtime, tick, addr);
  axi_edge();
  axi_awvalid = 1'b0;
  axi_wvalid = 1'b0;
  axi_bready = (ready_delay == 0);
  seen = 1'b0;
  since = 0;
  cycle = 0;
  forever begin
    axi_sample();
    if (axi_abort) begin
      axi_bready = 1'b0;
      write_open = 1'b0;
      aborted = 1'b1;
      return;
    end
    if (axi_bvalid === 1'b1) begin
      if (!seen) begin
        seen = 1'b1;
        resp = axi_bresp;
        response_cycles = cycle;
        access_seen_response = 1'b1;
        if (quick && cycle > 3) fail($sformatf("CONTROL write answered after %0d cycles", cycle));
      end else if (axi_bresp !== resp) begin
        fail("BRESP changed while BVALID was high");
      end
      if (axi_bready) begin
        if (trace) $display("trace %.3f tick %0d: write %04h answered %0d", $realtime, tick, addr, resp);
        break;
      end
    end else if (seen) begin
      fail("BVALID fell before BREADY");
    end
    check_deadline(deadline, "write response");
    if (deadline_hit) return;
    axi_edge();
    cycle++;
    if (seen) begin
      since++;
      if (since >= ready_delay) axi_bready = 1'b1;
    end
  end
  axi_edge();
  axi_bready = 1'b0;
  write_open = 1'b0;
endtask

// AXI READ
task automatic axi_read(input logic [13:0] addr, input int ready_delay, input int deadline,
                        input bit present_now, output logic [1:0] resp, output logic [31:0] rdata,
                        output bit aborted);
  int since;
  bit seen;
  aborted = 1'b0;
  resp = 2'bxx;
  rdata = 'x;
  if (!present_now) axi_edge();
  axi_araddr = addr;
  axi_arvalid = 1'b1;
  forever begin
    axi_sample();
    if (axi_abort) begin
      axi_arvalid = 1'b0;
      aborted = 1'b1;
      return;
    end
    if (axi_arready === 1'b1) break;
    check_deadline(deadline, "read handshake");
    if (deadline_hit) return;
    axi_edge();
  end
  read_open = 1'b1;
  access_handshake = 1'b1;
  if (trace) $display("trace %.3f tick %0d: read %04h accepted", $realtime, tick, addr);
  axi_edge();
  axi_arvalid = 1'b0;
  axi_rready = (ready_delay == 0);
  seen = 1'b0;
  since = 0;
  forever begin
    axi_sample();
    if (axi_abort) begin
      axi_rready = 1'b0;
      read_open = 1'b0;
      aborted = 1'b1;
      return;
    end
    if (axi_rvalid === 1'b1) begin
      if (!seen) begin
        seen = 1'b1;
        resp = axi_rresp;
        rdata = axi_rdata;
        access_seen_response = 1'b1;
      end else if (axi_rresp !== resp || axi_rdata !== rdata) begin
        fail("RDATA or RRESP changed while RVALID was high");
      end
      if (axi_rready) begin
        if (trace) $display("trace %.3f tick %0d: read %04h answered %0d %08h", $realtime, tick, addr, resp, rdata);
        break;
      end
    end else if (seen) begin
      fail("RVALID fell before RREADY");
    end
    check_deadline(deadline, "read response");
    if (deadline_hit) return;
    axi_edge();
    if (seen) begin
      since++;
      if (since >= ready_delay) axi_rready = 1'b1;
    end
  end
  axi_edge();
  axi_rready = 1'b0;
  read_open = 1'b0;
endtask
