`timescale 1ns / 1ps

module tb_top;

  // LIMITS
  localparam int MAX_CUT_READS = 512;
  localparam int MAX_SWEEP = 64;
  localparam int MAX_ERRORS = 8;

  // OPERATION CODES
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE_READ = 3;
  localparam int OP_RESET_CORE = 4;
  localparam int OP_RESET_AXI = 5;
  localparam int OP_CLK_SEL = 6;
  localparam int OP_CUT_CHECK = 7;
  localparam int OP_SWEEP_CORE = 8;
  localparam int OP_SWEEP_AXI = 9;
  localparam int OP_RANDOM_RESET = 10;
  localparam int OP_POLL_READY = 11;
  localparam int OP_END = 12;
  localparam int OP_ACCESS_RESET_AXI = 13;
  localparam int OP_TEST_MODE = 14;
  localparam int OP_WRITE_SWEEP = 15;

  // BENCH CLOCK OF THE STREAM
  localparam int SOURCE_WIDE = 0;
  localparam int SOURCE_NARROW = 1;
  localparam int SOURCE_SCAN = 2;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [13:0] ADDR_CONTROL = 14'h2000;
  localparam logic [13:0] ADDR_BRIDGE_STATUS = 14'h2010;

  `include "tb/sbs_bench.svh"

  // RUN SETTINGS
  logic [31:0] alternate_value [longint];
  string  test_name;
  bit     print_figure;
  int     seed;
  int     scan_ticks;

  // BENCH STATE
  int     next_tick = -1;
  int     bench_sel = SOURCE_WIDE;
  bit     switch_pending = 1'b0;
  int     switch_at;
  bit     switch_value;
  int     errors = 0;
  int     checked_words = 0;
  int     last_out_frame = -1;
  int     last_in_frame = 0;
  int     frame_interval_max = 0;
  int     frame_interval_last = 0;
  bit     access_done = 1'b0;
  int     first_accept_cycles = 0;
  bit     bench_ended = 1'b0;
  logic [1:0]  access_resp;
  logic [31:0] access_rdata;
  int     cut_reads = 0;
  int     cut_tag [MAX_CUT_READS];
  bit     cut_new [MAX_CUT_READS];
  bit     cut_old [MAX_CUT_READS];

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %.3f ns tick %0d: %s", $realtime, tick, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // RESET VALUES
  // The response outputs and spec_out are judged once a reset has been low for a nanosecond, so that
  // a reset driven in the same time step as a sample never races with it.
  real core_reset_fall = 0.0;
  real axi_reset_fall = 0.0;

  always @(negedge rst_core_n) core_reset_fall = $realtime;
  always @(negedge rst_axi_n) axi_reset_fall = $realtime;

  function automatic bit held_in_reset(input logic level, input real fall);
    return level === 1'b0 && $realtime - fall > 1.0;
  endfunction

  // LOADING
  initial begin
    string problem;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $finish;
    end
    load_vectors({"tests/cases/", test_name}, problem);
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end
    print_figure = config_mem[6][0];
    seed = config_mem[8];
    scan_ticks = config_mem[9];
    for (int i = 0; i < alternate_count; i++)
      alternate_value[{alternate_mem[i][71:40], alternate_mem[i][39:32]}] = alternate_mem[i][31:0];
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    clk_sel = config_mem[3][0];
    bench_sel = config_mem[3][0] ? SOURCE_NARROW : SOURCE_WIDE;
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(real'(total_ticks) * 15.0 + real'(scan_ticks) * 30.0 + 20000.0);
    $display("BENCH FAIL watchdog at tick %0d of %0d", tick, total_ticks);
    $finish;
  end

  // SPECTRAL STREAM AND OUTPUT CHECK
  // Inputs change and outputs are sampled on the falling edge of the bench's source clock, away from
  // the rising edges of clk_core. The word driven at tick t comes back at tick t+10.
  task automatic check_outputs(input int t);
    logic [135:0] expected;
    logic [31:0]  got;
    logic [31:0]  want;
    expected = expect_mem[t];
    if (expected[130] && spec_out_frame !== expected[128])
      fail($sformatf("spec_out_frame %b, expected %b", spec_out_frame, expected[128]));
    if (expected[129]) begin
      for (int lane = 0; lane < 4; lane++) begin
        got = spec_out_data[32 * lane +: 32];
        want = expected[32 * lane +: 32];
        if (got !== want) begin
          longint key = {t, lane[7:0]};
          if (!(alternate_value.exists(key) && got === alternate_value[key]))
            fail($sformatf("slot %0d is %08h, expected %08h%s", lane, got, want,
                           alternate_value.exists(key) ? $sformatf(" or %08h", alternate_value[key]) : ""));
        end
      end
      checked_words++;
    end
    if (spec_out_frame === 1'b1) begin
      if (last_out_frame >= 0) begin
        frame_interval_last = t - last_out_frame;
        if (frame_interval_last > frame_interval_max) frame_interval_max = frame_interval_last;
      end
      last_out_frame = t;
    end
  endtask

  initial begin
    wait (loaded);
    forever begin
      case (bench_sel)
        SOURCE_NARROW: @(negedge clk_narrow);
        SOURCE_SCAN: @(negedge clk_scan);
        default: @(negedge clk_wide);
      endcase
      if (next_tick >= 0) begin
        tick = next_tick;
        next_tick = -1;
        last_out_frame = -1;
      end else begin
        tick = tick + 1;
      end
      if (tick < total_ticks) begin
        spec_in_data = stream_mem[tick][127:0];
        spec_in_frame = stream_mem[tick][128];
        spec_in_walsh = stream_mem[tick][130:129];
        if (stream_mem[tick][128]) last_in_frame = tick;
        check_outputs(tick);
      end
      if (held_in_reset(rst_core_n, core_reset_fall) && (spec_out_data !== '0 || spec_out_frame !== 1'b0))
        fail($sformatf("spec_out_frame %b and spec_out_data %032h during the core reset", spec_out_frame,
                       spec_out_data));
      if (tick == 2) rst_axi_n = 1'b1;
      if (tick == release_tick) rst_core_n = 1'b1;
      if (switch_pending && tick >= switch_at) begin
        bench_sel = switch_value ? SOURCE_NARROW : SOURCE_WIDE;
        switch_pending = 1'b0;
      end
      -> tick_event;
    end
  end

  task automatic check_deadline(input int deadline, input string what);
    if (deadline > 0 && tick > deadline) begin
      deadline_hit = 1'b1;
      $display("BENCH FAIL %.3f ns tick %0d: %s not finished by tick %0d", $realtime, tick, what, deadline);
      $finish;
    end
  endtask

  // AXI MONITOR
  initial begin
    wait (loaded);
    forever begin
      axi_edge();
      axi_sample();
      if (rst_axi_n === 1'b0) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail($sformatf("AXI outputs during reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (held_in_reset(rst_axi_n, axi_reset_fall) &&
          (axi_bresp !== OKAY || axi_rresp !== OKAY || axi_rdata !== 32'h0))
        fail($sformatf("AXI responses during reset: bresp %0d rresp %0d rdata %08h", axi_bresp, axi_rresp,
                       axi_rdata));
      if (axi_awready !== axi_wready)
        fail("AWREADY and WREADY differ");
      if (axi_awready && !(axi_awvalid && axi_wvalid))
        fail("AWREADY without AWVALID and WVALID");
      if (axi_bvalid && !write_open)
        fail("BVALID with no write open");
      if (axi_rvalid && !read_open)
        fail("RVALID with no read open");
    end
  end

  // WRITE AND READ PRESENTED TOGETHER
  task automatic axi_write_read(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [13:0] read_addr, input int deadline,
                                output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata);
    bit write_taken;
    bit response_taken;
    bit read_taken;
    bit seen;
    axi_edge();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_araddr = read_addr;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    write_taken = 1'b0;
    response_taken = 1'b0;
    read_taken = 1'b0;
    seen = 1'b0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    forever begin
      axi_sample();
      if (axi_arready && axi_arvalid) begin
        if (!response_taken) fail("read accepted before the write's response was taken");
        read_taken = 1'b1;
        read_open = 1'b1;
      end
      if (axi_awready && axi_awvalid && axi_wvalid) begin
        write_taken = 1'b1;
        write_open = 1'b1;
      end
      if (axi_bvalid && axi_bready) begin
        bresp = axi_bresp;
        response_taken = 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        rresp = axi_rresp;
        rdata = axi_rdata;
        seen = 1'b1;
      end
      if (trace) $display("trace %.3f tick %0d: write_read aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b", $realtime, tick,
                          axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid,
                          axi_arready, axi_rvalid, axi_rready);
      check_deadline(deadline, "write and read");
      if (deadline_hit) return;
      axi_edge();
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
      end
      if (response_taken) begin
        axi_bready = 1'b0;
        write_open = 1'b0;
      end
      if (read_taken) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
      end
      if (seen) begin
        axi_rready = 1'b0;
        read_open = 1'b0;
        break;
      end
    end
  endtask

  // BRIDGE_STATUS POLL
  task automatic poll_ready(input int deadline);
    logic [1:0] resp;
    logic [31:0] rdata;
    bit aborted;
    forever begin
      axi_read(ADDR_BRIDGE_STATUS, 0, deadline, 1'b0, resp, rdata, aborted);
      if (deadline_hit) return;
      if (resp !== OKAY) fail($sformatf("BRIDGE_STATUS answered %0d", resp));
      if (rdata === 32'h2) return;
      if (rdata !== 32'h0 && rdata !== 32'h1) fail($sformatf("BRIDGE_STATUS reads %08h", rdata));
      repeat (4) axi_edge();
    end
  endtask

  // ACCEPTANCE AFTER THE AXI RESET
  task automatic check_accept_after_axi_reset();
    int cycles;
    access_handshake = 1'b0;
    if (rst_axi_n !== 1'b0) begin
      fail("access meant for the AXI reset started after it");
      return;
    end
    @(posedge rst_axi_n);
    cycles = 0;
    while (!access_handshake && cycles < 5) begin
      axi_edge();
      cycles++;
    end
    if (!access_handshake) fail("access presented during the AXI reset not accepted within 4 cycles of its end");
  endtask

  // RESET PULSES
  task automatic pulse_core_reset(input real ns);
    fork
      begin
        rst_core_n = 1'b0;
        #(ns);
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_axi_reset(input real ns);
    fork
      begin
        rst_axi_n = 1'b0;
        #(ns);
        rst_axi_n = 1'b1;
      end
    join_none
  endtask

  // ACCESS STARTED IN THE BACKGROUND
  task automatic start_access(input bit is_write, input logic [13:0] addr, input logic [31:0] data,
                              input int deadline);
    access_seen_response = 1'b0;
    access_handshake = 1'b0;
    access_done = 1'b0;
    fork
      begin
        bit aborted;
        int cycles;
        if (is_write) begin
          axi_edge();
          axi_write(addr, data, 4'hF, 0, 0, 0, 1'b0, deadline, access_resp, aborted, cycles);
        end else begin
          axi_read(addr, 0, deadline, 1'b0, access_resp, access_rdata, aborted);
        end
        access_done = 1'b1;
      end
    join_none
  endtask

  // The point k clk_axi cycles after the handshake edge, a little after the sample point there.
  task automatic wait_cycles_after_handshake(input int k);
    wait (access_handshake);
    repeat (k + 1) axi_edge();
    axi_sample();
    #0.1;
  endtask

  // CORE RESET IN EACH CYCLE OF A TRANSFER
  task automatic sweep_core(input logic [13:0] addr, input logic [31:0] data, input bit is_write,
                            input int limit, input int deadline);
    logic [1:0]  resp;
    logic [31:0] rdata;
    bit aborted;
    bit okay_seen;
    bit finished;
    int cycles;
    int k;
    okay_seen = 1'b0;
    finished = 1'b0;
    for (k = 0; k < limit && !finished; k++) begin
      poll_ready(deadline);
      if (deadline_hit) return;
      if (!is_write) begin
        axi_edge();
        axi_write(addr, data, 4'hF, 0, 0, 0, 1'b0, deadline, resp, aborted, cycles);
        if (resp !== OKAY) fail("sweep preload write failed");
      end
      start_access(is_write, addr, data, deadline);
      wait_cycles_after_handshake(k);
      if (access_seen_response) begin
        finished = 1'b1;
      end else begin
        pulse_core_reset(50.0);
      end
      wait (access_done || deadline_hit);
      if (deadline_hit) return;
      if (finished) begin
        if (access_resp !== OKAY) fail($sformatf("sweep %0d: undisturbed access answered %0d", k, access_resp));
      end else if (k <= 1 && access_resp !== SLVERR) begin
        fail($sformatf("sweep %0d: reset %0d cycles after the handshake answered %0d", k, k, access_resp));
      end else if (access_resp !== OKAY && access_resp !== SLVERR) begin
        fail($sformatf("sweep %0d: response %0d", k, access_resp));
      end else if (okay_seen && access_resp === SLVERR) begin
        fail($sformatf("sweep %0d: SLVERR after an OKAY at an earlier reset", k));
      end
      if (access_resp === OKAY) okay_seen = 1'b1;
      if (!is_write) begin
        if (access_resp === OKAY && access_rdata !== data)
          fail($sformatf("sweep %0d: read %08h, expected %08h", k, access_rdata, data));
        if (access_resp === SLVERR && access_rdata !== 32'h0)
          fail($sformatf("sweep %0d: SLVERR with read data %08h", k, access_rdata));
      end
    end
    if (!finished) fail($sformatf("core reset sweep: transfer longer than %0d cycles", limit));
    else $display("core reset sweep (%s): transfer of %0d clk_axi cycles", is_write ? "write" : "read", k - 1);
  endtask

  // AXI RESET IN EACH CYCLE OF A TRANSFER
  task automatic sweep_axi(input logic [13:0] base, input logic [31:0] data, input int stride,
                           input int limit, input int deadline);
    logic [1:0]  resp;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [13:0] addr;
    bit aborted;
    bit finished;
    int k;
    finished = 1'b0;
    for (k = 0; k < limit && !finished; k++) begin
      addr = base + 14'(k * stride);
      new_value = data + 32'(k) * 32'h01010101;
      axi_read(addr, 0, deadline, 1'b0, resp, old_value, aborted);
      if (resp !== OKAY) fail("sweep read before the write failed");
      start_access(1'b1, addr, new_value, deadline);
      wait_cycles_after_handshake(k);
      if (access_seen_response) begin
        finished = 1'b1;
        wait (access_done || deadline_hit);
        if (access_resp !== OKAY) fail($sformatf("sweep %0d: undisturbed write answered %0d", k, access_resp));
      end else begin
        axi_abort = 1'b1;
        rst_axi_n = 1'b0;
        wait (access_done);
        axi_abort = 1'b0;
        #30.0;
        rst_axi_n = 1'b1;
      end
      if (deadline_hit) return;
      access_handshake = 1'b0;
      fork
        begin
          first_accept_cycles = 0;
          while (!access_handshake) begin
            axi_edge();
            first_accept_cycles++;
          end
        end
      join_none
      axi_read(addr, 0, deadline, 1'b1, resp, value, aborted);
      if (resp !== OKAY) fail($sformatf("sweep %0d: read after the AXI reset answered %0d", k, resp));
      if (k == 0 && first_accept_cycles > 4)
        fail($sformatf("read in the first cycle after the AXI reset accepted %0d cycles late", first_accept_cycles));
      if (value !== old_value && value !== new_value)
        fail($sformatf("sweep %0d: coefficient %04h is %08h, neither %08h nor %08h", k, addr, value,
                       old_value, new_value));
    end
    if (!finished) fail($sformatf("AXI reset sweep: transfer longer than %0d cycles", limit));
    else $display("AXI reset sweep: transfer of %0d clk_axi cycles", k - 1);
  endtask

  // RANDOM START STATE, THEN BOTH RESETS
  task automatic random_reset(input int start, input int span, input int post);
    int extra;
    int flip_at;
    int access_at;
    int kind;
    bit flip;
    real skew;
    extra = $urandom_range(span - 1);
    flip = $urandom_range(1);
    flip_at = start + $urandom_range(extra);
    access_at = start + $urandom_range(extra);
    kind = $urandom_range(3);
    skew = real'($urandom_range(2000)) / 1000.0;
    $display("random start: reset %0d ticks into the window, clk_sel flip %0s at %0d, access kind %0d, skew %.3f ns",
             extra, flip ? "yes" : "no", flip_at - start, kind, skew);
    access_done = 1'b1;
    fork
      begin
        wait_tick(access_at);
        if (kind != 0 && tick < start + extra) begin
          logic [13:0] addr;
          addr = (kind == 3) ? ADDR_CONTROL : 14'($urandom_range(16'h1FFF) & 16'h1FFC);
          start_access(kind != 2, addr, $urandom, 0);
        end
      end
    join_none
    if (flip && flip_at < start + extra) begin
      wait_tick(flip_at);
      clk_sel = ~clk_sel;
      switch_at = tick + 4;
      switch_value = clk_sel;
      switch_pending = 1'b1;
    end
    wait_tick(start + extra);
    #0.5;
    axi_abort = 1'b1;
    rst_axi_n = 1'b0;
    #(skew);
    rst_core_n = 1'b0;
    next_tick = post;
    switch_pending = 1'b0;
    bench_sel = clk_sel ? SOURCE_NARROW : SOURCE_WIDE;
    wait (access_done);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    axi_abort = 1'b0;
    fork
      begin
        #(30.0 - skew);
        rst_axi_n = 1'b1;
        #20.0;
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  // AXI RESET WHILE AN ACCESS IS OPEN
  task automatic access_reset_axi(input bit is_write, input logic [13:0] addr, input logic [31:0] data,
                                  input int reset_tick, input real ns);
    start_access(is_write, addr, data, 0);
    wait_tick(reset_tick);
    if (access_seen_response || access_done) fail($sformatf("access to %04h answered before the AXI reset", addr));
    axi_abort = 1'b1;
    rst_axi_n = 1'b0;
    wait (access_done);
    axi_abort = 1'b0;
    #(ns);
    rst_axi_n = 1'b1;
  endtask

  // TEST MODE WITH SCAN_EN LOW
  // Both resets are asserted first, so the switch of clk_core and of the AXI clock to clk_scan meets
  // flops held in reset. With test_mode high the resets follow the pins without their synchronizers,
  // and scan_en and scan_in stay 0.
  task automatic enter_test_mode(input int axi_release, input int core_release);
    rst_axi_n = 1'b0;
    rst_core_n = 1'b0;
    switch_pending = 1'b0;
    #100.0;
    test_mode = 1'b1;
    bench_sel = SOURCE_SCAN;
    wait_tick(axi_release);
    rst_axi_n = 1'b1;
    wait_tick(core_release);
    rst_core_n = 1'b1;
  endtask

  // CUT CHECK
  task automatic cut_check(input int lo, input int hi);
    int best;
    int count;
    count = 0;
    best = -1;
    for (int c = lo; c <= hi + 1; c++) begin
      bit good;
      good = 1'b1;
      for (int i = 0; i < cut_reads; i++) begin
        if (cut_tag[i] < c && !cut_new[i]) good = 1'b0;
        if (cut_tag[i] >= c && !cut_old[i]) good = 1'b0;
      end
      if (good) begin
        count++;
        if (best < 0) best = c;
      end
    end
    if (best < 0) begin
      fail($sformatf("no single cut between lane bins %0d and %0d fits the readback", lo, hi + 1));
      for (int i = 0; i < cut_reads; i++)
        $display("  bin %0d new %b old %b", cut_tag[i], cut_new[i], cut_old[i]);
    end else begin
      $display("cut at lane bin %0d (%0d positions fit) from %0d reads", best, count, cut_reads);
    end
    cut_reads = 0;
  endtask

  // WRITE LATENCY AGAINST PORT A
  // A coefficient write waits one clk_core cycle when port A samples its bin in the cycle of the write.
  // Zero goes to the bin lo to hi cycles ahead of the one now driven, so exactly one write of the sweep
  // meets port A, and it must answer exactly one AXI cycle after all the others. The wait shows at the
  // AXI port only while clk_axi is clk_core, so the vectors run the sweeps in test mode. In wide mode
  // every write answers after the same number of clk_axi cycles.
  task automatic write_sweep(input logic [13:0] base, input int lo, input int hi, input int deadline);
    int answer [MAX_SWEEP];
    int shortest;
    int met;
    int late;
    int met_at;
    int lane_bin;
    logic [13:0] addr;
    logic [1:0] resp;
    bit aborted;
    if (hi - lo + 1 > MAX_SWEEP || hi < lo) begin
      fail($sformatf("write sweep %0d to %0d out of range", lo, hi));
      return;
    end
    for (int distance = lo; distance <= hi; distance++) begin
      axi_edge();
      lane_bin = (tick - last_in_frame + distance) % 256;
      addr = base + 14'(16 * lane_bin);
      axi_write(addr, 32'h0, 4'hF, 0, 0, 0, 1'b0, deadline, resp, aborted, answer[distance - lo]);
      if (deadline_hit) return;
      if (resp !== OKAY) fail($sformatf("sweep write %04h answered %0d", addr, resp));
    end
    shortest = answer[0];
    for (int i = 1; i <= hi - lo; i++)
      if (answer[i] < shortest) shortest = answer[i];
    met = 0;
    late = 0;
    met_at = -1;
    for (int i = 0; i <= hi - lo; i++) begin
      if (answer[i] == shortest + 1) begin
        met++;
        met_at = lo + i;
      end else if (answer[i] != shortest) begin
        late++;
      end
    end
    if (met != 1 || late != 0) begin
      fail($sformatf("write sweep from %04h: %0d writes one cycle late and %0d later, expected exactly one late",
                     base, met, late));
      for (int i = 0; i <= hi - lo; i++)
        $display("  distance %0d answered after %0d cycles", lo + i, answer[i]);
    end else begin
      $display("write sweep from %04h: distance %0d met port A, %0d cycles against %0d", base, met_at, shortest + 1,
               shortest);
    end
  endtask

  // OPERATIONS
  initial begin : operations
    operation_t  op;
    logic [1:0]  resp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [1:0]  want_resp;
    bit aborted;
    int cycles;

    wait (loaded);
    for (int i = 0; i < op_count; i++) begin
      op = op_mem[i];
      want_resp = op.flags[1:0];
      wait_tick(op.tick);
      deadline_hit = 1'b0;
      case (op.code)
        OP_WRITE: begin
          if (op.flags[21]) @(posedge rst_core_n);
          else axi_edge();
          axi_write(op.addr, op.wdata, op.strb, op.flags[15:12], op.flags[19:16], op.flags[11:8], op.flags[20],
                    op.deadline, resp, aborted, cycles);
          if (!deadline_hit && resp !== want_resp && !(op.flags[2] && (resp === OKAY || resp === SLVERR)))
            fail($sformatf("write %04h answered %0d, expected %0d", op.addr, resp, want_resp));
        end
        OP_READ: begin
          if (op.flags[21]) @(posedge rst_core_n);
          if (op.flags[26]) fork check_accept_after_axi_reset(); join_none
          axi_read(op.addr, op.flags[11:8], op.deadline, op.flags[21], resp, rdata, aborted);
          if (op.flags[22]) op.expected[1] = clk_sel;
          if (!deadline_hit) begin
            if (op.flags[2] && resp === SLVERR) begin
              if (rdata !== 32'h0) fail($sformatf("read %04h SLVERR with data %08h", op.addr, rdata));
            end else if (resp !== want_resp) begin
              fail($sformatf("read %04h answered %0d, expected %0d", op.addr, resp, want_resp));
            end else if (op.flags[4]) begin
              cut_tag[cut_reads] = op.param;
              cut_new[cut_reads] = (rdata === op.expected);
              cut_old[cut_reads] = (rdata === op.alternate);
              if (rdata !== op.expected && rdata !== op.alternate)
                fail($sformatf("read %04h is %08h, neither updated %08h nor old %08h", op.addr, rdata, op.expected,
                               op.alternate));
              cut_reads++;
            end else if (rdata !== op.expected && !(op.flags[3] && rdata === op.alternate)) begin
              fail($sformatf("read %04h is %08h, expected %08h", op.addr, rdata, op.expected));
            end
          end
        end
        OP_WRITE_READ: begin
          axi_write_read(op.addr, op.wdata, op.strb, op.addr2, op.deadline, resp, rresp, rdata);
          if (!deadline_hit) begin
            if (resp !== OKAY || rresp !== OKAY) fail($sformatf("write and read answered %0d and %0d", resp, rresp));
            if (rdata !== op.expected)
              fail($sformatf("read with a write in the same cycle is %08h, expected %08h", rdata, op.expected));
          end
        end
        OP_RESET_CORE: pulse_core_reset(real'(op.param) / 1000.0);
        OP_RESET_AXI: pulse_axi_reset(real'(op.param) / 1000.0);
        OP_CLK_SEL: begin
          clk_sel = op.param[0];
          switch_at = tick + op.param2;
          switch_value = op.param[0];
          switch_pending = 1'b1;
        end
        OP_CUT_CHECK: cut_check(op.param, op.param2);
        OP_SWEEP_CORE: sweep_core(op.addr, op.wdata, op.param[0], op.param2, op.deadline);
        OP_SWEEP_AXI: sweep_axi(op.addr, op.wdata, op.param, op.param2, op.deadline);
        OP_RANDOM_RESET: random_reset(op.tick, op.param, op.param2);
        OP_POLL_READY: poll_ready(op.deadline);
        OP_ACCESS_RESET_AXI: access_reset_axi(op.flags[27], op.addr, op.wdata, op.param2, real'(op.param) / 1000.0);
        OP_TEST_MODE: enter_test_mode(op.param, op.param2);
        OP_WRITE_SWEEP: write_sweep(op.addr, op.param, op.param2, op.deadline);
        OP_END: begin
          wait_tick(total_ticks - 1);
          if (print_figure) $display("FIGURE spectrum_cycles %0d", frame_interval_max);
          $display("%0d output words checked, %0d operations", checked_words, op_count);
          if (errors == 0 && checked_words > 0) $display("BENCH PASS");
          else $display("BENCH FAIL %0d errors", errors);
          bench_ended = 1'b1;
          $finish;
        end
        default: fail($sformatf("unknown operation %0d", op.code));
      endcase
      if (bench_ended) break;
    end
    if (!bench_ended) begin
      $display("BENCH FAIL operations ended without END");
      $finish;
    end
  end

endmodule
