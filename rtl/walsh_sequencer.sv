// Walsh cycle and update sequencer for the four lanes.
module walsh_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_sel,            // asynchronous pin
  input  logic        frame,              // from the input port register
  input  logic [3:0]  lane_ready,
  input  logic        axi_ready,          // synchronized by the bridge
  input  logic        bundle_load,
  input  logic        bundle_enable,
  input  logic [4:0]  bundle_step,
  output logic        ctl_acc_restart,    // for the bin in the input port register
  output logic        ctl_acc_odd,
  output logic        ctl_update_u,
  output logic        ctl_update_l,
  output logic [4:0]  ctl_step,
  output logic        ready,
  output logic [31:0] status,
  output logic [31:0] update_count,
  output logic [31:0] resync_count
);

  localparam int UPDATE_MULTIPLIERS = sbs_pkg::UPDATE_MULTIPLIERS;

  logic       select_sync;
  logic       select_last;
  logic       expecting;           // a frame start has been seen
  logic       overdue;             // the expected frame start did not come
  logic [7:0] bin_count;
  logic       bin_last;            // bin_count is 255
  logic       running;
  logic [3:0] spectrum;
  logic       update_u_run;
  logic       update_l_run;
  logic       parity;
  logic       pending_enable;
  logic       pending_valid;       // a bundle has arrived since the AXI side left reset
  logic [4:0] pending_step;
  logic       active_enable;
  logic [4:0] active_step;
  logic       count_update;
  logic       count_resync;

  logic       expected_cycle;
  logic       frame_start;
  logic       frame_resync;
  logic       frame_missing;
  logic       select_change;
  logic       resync;
  logic       cycle_start;
  logic       last_start;
  logic       update_run;
  logic       running_next;
  logic [3:0] spectrum_next;
  logic       update_u_next;
  logic       update_l_next;

  // CLOCK SELECT SYNCHRONIZER
  sync_cell #(
    .STAGES (2)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_sel),
    .q     (select_sync)
  );

  // FRAME CHECK AND RESYNC EVENTS
  assign expected_cycle = expecting & ~overdue & bin_last;
  assign frame_start    = ready & frame;
  assign frame_resync   = frame_start & expecting & ~expected_cycle;
  assign frame_missing  = ready & expected_cycle & ~frame;
  assign select_change  = ready & (select_sync ^ select_last);
  assign resync         = frame_resync | frame_missing | select_change;

  // WALSH CYCLE
  assign cycle_start  = frame_start & (resync | ~running | (spectrum == 4'd15));
  assign last_start   = frame_start & ~cycle_start & (spectrum == 4'd14);
  assign running_next = frame_start | (running & ~resync);

  always_comb begin
    spectrum_next = spectrum;
    if (cycle_start || !running_next) begin
      spectrum_next = 4'd0;
    end else if (frame_start) begin
      spectrum_next = spectrum + 4'd1;
    end
  end

  // UPDATE FLAGS
  // The parity term uses the value before the toggle at this frame start.
  assign update_run = active_enable & pending_enable & pending_valid;

  always_comb begin
    update_u_next = update_u_run;
    update_l_next = update_l_run;
    if (last_start) begin
      update_u_next = update_run & ((UPDATE_MULTIPLIERS == 2) | ~parity);
      update_l_next = update_run & ((UPDATE_MULTIPLIERS == 2) | parity);
    end else if (frame_start || resync) begin
      update_u_next = 1'b0;
      update_l_next = 1'b0;
    end
  end

  // PER-BIN CONTROLS
  assign ctl_acc_restart = (spectrum_next == 4'd0);
  assign ctl_acc_odd     = spectrum_next[0];
  assign ctl_update_u    = update_u_next;
  assign ctl_update_l    = update_l_next;
  assign ctl_step        = active_step;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      select_last  <= 1'b0;
      expecting    <= 1'b0;
      overdue      <= 1'b0;
      bin_count    <= '0;
      bin_last     <= 1'b0;
      running      <= 1'b0;
      spectrum     <= '0;
      update_u_run <= 1'b0;
      update_l_run <= 1'b0;
      parity       <= 1'b0;
    end else begin
      ready        <= &lane_ready;
      select_last  <= select_sync;
      running      <= running_next;
      spectrum     <= spectrum_next;
      update_u_run <= update_u_next;
      update_l_run <= update_l_next;

      if (frame_start) begin
        expecting <= 1'b1;
        overdue   <= 1'b0;
        bin_count <= '0;
        bin_last  <= 1'b0;
      end else begin
        bin_count <= bin_count + 8'd1;
        bin_last  <= (bin_count == 8'd254);
        if (frame_missing) begin
          overdue <= 1'b1;
        end
      end

      // Only an update that runs moves the parity, so cycles without one
      // never leave a sideband uncalibrated.
      if (last_start && update_run) begin
        parity <= ~parity;
      end
    end
  end

  // CONTROL BUNDLE
  // While the AXI side is in reset, and until its first bundle arrives, the
  // pending enable counts as 0, so no update runs on a stale bundle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enable <= 1'b0;
      pending_valid  <= 1'b0;
      pending_step   <= '0;
      active_enable  <= 1'b0;
      active_step    <= '0;
    end else begin
      if (!axi_ready) begin
        pending_valid <= 1'b0;
      end else if (bundle_load) begin
        pending_enable <= bundle_enable;
        pending_valid  <= 1'b1;
        pending_step   <= bundle_step;
      end

      if (cycle_start) begin
        active_enable <= pending_enable;
        active_step   <= pending_step;
      end
    end
  end

  // COUNTERS
  // The events are registered first, so the counters count one cycle after
  // the event and the carry chains stay off the frame check path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_update <= 1'b0;
      count_resync <= 1'b0;
      update_count <= '0;
      resync_count <= '0;
    end else begin
      count_update <= last_start & update_run;
      count_resync <= resync;
      if (count_update) begin
        update_count <= update_count + 32'd1;
      end
      if (count_resync) begin
        resync_count <= resync_count + 32'd1;
      end
    end
  end

  // STATUS
  always_comb begin
    status        = '0;
    status[0]     = active_enable;
    status[1]     = select_sync;
    status[2]     = running;
    status[7:4]   = spectrum;
    status[8]     = parity;
    status[20:16] = active_step;
    status[24]    = ready;
  end

endmodule
