module reset_x_watch #(
  parameter WIDTH = 1,
  parameter NAME  = "output"
) (
  input logic             sample,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  int  samples = 0;
  int  unknown = 0;
  real first_unknown = -1.0;
  real last_unknown = -1.0;
  real first_known = -1.0;

  always @(posedge sample) begin
    if (first_known < 0.0 && !$isunknown(value))
      first_known = $realtime;
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (first_unknown < 0.0)
          first_unknown = $realtime;
        last_unknown = $realtime;
      end
    end
  end

  task report;
    $display("RESETX %s width=%0d samples=%0d unknown=%0d first_unknown=%.3f last_unknown=%.3f first_known=%.3f end=%b",
             NAME, WIDTH, samples, unknown, first_unknown, last_unknown, first_known, value);
  endtask

endmodule
