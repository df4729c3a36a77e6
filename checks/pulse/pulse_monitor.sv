`timescale 1ns / 1ps

module pulse_monitor (
  input wire clock
);

  real limit = 3.6;
  real last_edge = 0.0;
  real width;
  bit  started = 1'b0;
  bit  level;

  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_high_at = 0.0;
  real min_low_at = 0.0;
  int  highs = 0;
  int  lows = 0;
  int  rises = 0;
  int  shorts = 0;
  int  unknowns = 0;

  initial void'($value$plusargs("pulse_limit_ns=%f", limit));

  // HIGH AND LOW PHASES
  // A phase counts from one known edge to the next. Once the clock has been
  // known, an unknown value is an error of its own, and counting starts again
  // at the next known edge.
  always @(clock) begin
    if (clock === 1'b0 || clock === 1'b1) begin
      if (started && clock !== level) begin
        width = $realtime - last_edge;
        if (level) begin
          highs++;
          if (width < min_high) begin
            min_high = width;
            min_high_at = $realtime;
          end
        end else begin
          lows++;
          if (width < min_low) begin
            min_low = width;
            min_low_at = $realtime;
          end
        end
        if (width < limit) begin
          shorts++;
          if (shorts <= 10)
            $display("PULSE short %s phase of %.4f ns ending at %.4f ns", level ? "high" : "low", width, $realtime);
        end
      end
      if (clock === 1'b1) rises++;
      started = 1'b1;
      level = clock;
      last_edge = $realtime;
    end else if (started) begin
      unknowns++;
      if (unknowns <= 10) $display("PULSE unknown clock value %b at %.4f ns", clock, $realtime);
      started = 1'b0;
    end
  end

  task automatic report();
    $display("PULSE pulses high %0d low %0d min_high_ns %.4f at %.3f min_low_ns %.4f at %.3f short %0d unknown %0d limit_ns %.4f",
             highs, lows, min_high, min_high_at, min_low, min_low_at, shorts, unknowns, limit);
  endtask

endmodule
