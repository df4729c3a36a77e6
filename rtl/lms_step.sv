// LMS coefficient step in the last spectrum of a Walsh cycle.
module lms_step #(
  parameter int UPDATE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_upper,        // with the coefficient read data
  input  logic        update_lower,
  input  logic [31:0] coefficient_upper,   // cu as read for the sideband
  input  logic [31:0] coefficient_lower,   // cl as read for the sideband
  input  logic [95:0] record,              // final sums, four stages later
  input  logic [7:0]  address,             // with the final sums
  input  logic [4:0]  step,
  output logic        write_upper,
  output logic        write_lower,
  output logic [7:0]  write_address,
  output logic [31:0] write_data_upper,
  output logic [31:0] write_data_lower,
  output logic        busy
);

  localparam int PATHS = UPDATE_MULTIPLIERS;
  localparam int SUM_WIDTH = 25;

  // Stage k of these registers holds the bin k cycles after its coefficient
  // read data. The final sums arrive at stage 4 and the write is at stage 8.
  logic [8:1]  upper_delay;
  logic [8:1]  lower_delay;
  logic [7:0]  address_delay [3];

  logic [23:0] reference_upper;
  logic [23:0] residue_lower;
  logic [23:0] reference_lower;
  logic [23:0] residue_upper;

  logic [31:0] coefficient_entry [PATHS];
  logic [23:0] residue_entry [PATHS];
  logic [23:0] reference_entry [PATHS];
  logic [31:0] result [PATHS];

  assign reference_upper = record[23:0];
  assign residue_lower = record[47:24];
  assign reference_lower = record[71:48];
  assign residue_upper = record[95:72];

  // PATH SELECTION
  if (UPDATE_MULTIPLIERS == 2) begin : g_two
    assign coefficient_entry[0] = coefficient_upper;
    assign residue_entry[0] = residue_upper;
    assign reference_entry[0] = reference_lower;
    assign coefficient_entry[1] = coefficient_lower;
    assign residue_entry[1] = residue_lower;
    assign reference_entry[1] = reference_upper;
    assign write_data_upper = result[0];
    assign write_data_lower = result[1];
  end else begin : g_one
    // One multiplier serves whichever flag is set. The sequencer never
    // raises both in one cycle.
    assign coefficient_entry[0] = update_upper ? coefficient_upper : coefficient_lower;
    assign residue_entry[0] = upper_delay[4] ? residue_upper : residue_lower;
    assign reference_entry[0] = upper_delay[4] ? reference_lower : reference_upper;
    assign write_data_upper = result[0];
    assign write_data_lower = result[0];
  end

  // FLAGS AND ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_delay <= 8'd0;
      lower_delay <= 8'd0;
    end else begin
      upper_delay <= {upper_delay[7:1], update_upper};
      lower_delay <= {lower_delay[7:1], update_lower};
    end
  end

  always_ff @(posedge clk) begin
    address_delay[0] <= address;
    address_delay[1] <= address_delay[0];
    address_delay[2] <= address_delay[1];
    write_address <= address_delay[2];
  end

  assign write_upper = upper_delay[8];
  assign write_lower = lower_delay[8];
  assign busy = (|upper_delay) | (|lower_delay);

  // ROUNDING SHIFT
  // round(value >> shift) is (value >>> shift) plus the last bit shifted out.
  // That bit is kept apart and enters the subtraction as its carry.
  function automatic logic signed [SUM_WIDTH-1:0] shift_right(input logic signed [SUM_WIDTH-1:0] value, input logic [4:0] shift);
    return value >>> shift;
  endfunction

  function automatic logic round_bit(input logic signed [SUM_WIDTH-1:0] value, input logic [4:0] shift);
    logic [SUM_WIDTH:0] extended;
    extended = {value, 1'b0};
    return (shift > 5'(SUM_WIDTH)) ? value[SUM_WIDTH-1] : extended[shift];
  endfunction

  // SUBTRACT AND SATURATE
  // coefficient - (shifted + round) = coefficient + ~shifted + ~round
  function automatic logic [15:0] subtract_saturate(
    input logic signed [15:0]          coefficient,
    input logic signed [SUM_WIDTH-1:0] shifted,
    input logic                        round
  );
    logic signed [SUM_WIDTH:0] difference;
    difference = (SUM_WIDTH + 1)'(coefficient) + ~(SUM_WIDTH + 1)'(shifted) + (SUM_WIDTH + 1)'({1'b0, ~round});
    if (difference > (SUM_WIDTH + 1)'(32767)) begin
      return 16'h7fff;
    end
    if (difference < -(SUM_WIDTH + 1)'(32768)) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic [31:0]                 coefficient_delay [7];
    logic signed [SUM_WIDTH-1:0] product_real;
    logic signed [SUM_WIDTH-1:0] product_imag;
    logic signed [SUM_WIDTH-1:0] shifted_real;
    logic signed [SUM_WIDTH-1:0] shifted_imag;
    logic                        round_real;
    logic                        round_imag;

    // OLD COEFFICIENT
    always_ff @(posedge clk) begin
      coefficient_delay[0] <= coefficient_entry[path];
      for (int stage = 1; stage < 7; stage++) begin
        coefficient_delay[stage] <= coefficient_delay[stage - 1];
      end
    end

    // CORRELATION, residue times conj(reference)
    complex_multiplier #(
      .A_WIDTH     (12),
      .B_WIDTH     (12),
      .B_LOW_WIDTH (6),
      .CONJUGATE_B (1'b1)
    ) u_product (
      .clk          (clk),
      .a_real       (residue_entry[path][11:0]),
      .a_imag       (residue_entry[path][23:12]),
      .b_real       (reference_entry[path][11:0]),
      .b_imag       (reference_entry[path][23:12]),
      .product_real (product_real),
      .product_imag (product_imag)
    );

    always_ff @(posedge clk) begin
      shifted_real <= shift_right(product_real, step);
      shifted_imag <= shift_right(product_imag, step);
      round_real <= round_bit(product_real, step);
      round_imag <= round_bit(product_imag, step);
    end

    // NEW COEFFICIENT
    always_ff @(posedge clk) begin
      result[path][15:0] <= subtract_saturate(coefficient_delay[6][15:0], shifted_real, round_real);
      result[path][31:16] <= subtract_saturate(coefficient_delay[6][31:16], shifted_imag, round_imag);
    end
  end

endmodule
