// Twiddle product with pass scaling, tw(y, e) = sat(rhe(y * (c - js), 14)), in three register stages.
module fdps_complex_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH+1:0] data_re,
  input  logic signed [WIDTH+1:0] data_im,
  input  logic signed [13:0]      cos_value,
  input  logic signed [13:0]      sin_value,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  localparam int SUM_WIDTH = WIDTH + 18;

  // CARRY-SAVE PRODUCTS
  // Real part re*c + im*s and imaginary part im*c - re*s, both with the rounding offset 2**13.
  logic [SUM_WIDTH-1:0] real_sum;
  logic [SUM_WIDTH-1:0] real_carry;
  logic [SUM_WIDTH-1:0] imag_sum;
  logic [SUM_WIDTH-1:0] imag_carry;

  fdps_booth_sum #(
    .X_WIDTH   (WIDTH + 2),
    .Y_WIDTH   (14),
    .TERMS     (2),
    .NEGATE    (2'b00),
    .SUM_WIDTH (SUM_WIDTH),
    .OFFSET    (64'd8192)
  ) u_real (
    .clk       (clk),
    .x         ('{data_re, data_im}),
    .y         ('{cos_value, sin_value}),
    .sum_row   (real_sum),
    .carry_row (real_carry)
  );

  fdps_booth_sum #(
    .X_WIDTH   (WIDTH + 2),
    .Y_WIDTH   (14),
    .TERMS     (2),
    .NEGATE    (2'b10),
    .SUM_WIDTH (SUM_WIDTH),
    .OFFSET    (64'd8192)
  ) u_imag (
    .clk       (clk),
    .x         ('{data_im, data_re}),
    .y         ('{cos_value, sin_value}),
    .sum_row   (imag_sum),
    .carry_row (imag_carry)
  );

  // CARRY PROPAGATION
  logic signed [SUM_WIDTH-1:0] real_value;
  logic signed [SUM_WIDTH-1:0] imag_value;

  always_ff @(posedge clk) begin
    real_value <= real_sum + real_carry;
    imag_value <= imag_sum + imag_carry;
  end

  // ROUNDING
  logic signed [WIDTH-1:0] real_rounded;
  logic signed [WIDTH-1:0] imag_rounded;

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(14), .OUT_WIDTH(WIDTH)) u_round_re (
    .value  (real_value),
    .result (real_rounded)
  );

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(14), .OUT_WIDTH(WIDTH)) u_round_im (
    .value  (imag_value),
    .result (imag_rounded)
  );

  always_ff @(posedge clk) begin
    result_re <= real_rounded;
    result_im <= imag_rounded;
  end

endmodule
