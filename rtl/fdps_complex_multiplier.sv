// Twiddle product with pass scaling, tw(y, e) = sat(rhe(y * (c - js), 14)), from three real products.
module fdps_complex_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH+1:0] data_re,
  input  logic signed [WIDTH+1:0] data_im,
  input  logic signed [WIDTH+2:0] data_sum,                // data_re + data_im
  input  logic [12:0]             cos_magnitude,
  input  logic                    cos_negative,
  input  logic [12:0]             real_factor_magnitude,   // s - c
  input  logic                    real_factor_negative,
  input  logic [12:0]             imag_factor_magnitude,   // -(c + s)
  input  logic                    imag_factor_negative,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  // Both parts stay below 2**(WIDTH+14) in magnitude, so sums modulo 2**(WIDTH+15) are exact.
  localparam int SUM_WIDTH = WIDTH + 15;
  localparam int HIGH_WIDTH = SUM_WIDTH - 14;

  // CARRY-SAVE PRODUCTS
  // re*c + im*s = c*(re + im) + (s - c)*im and im*c - re*s = c*(re + im) - (c + s)*re. The shared
  // product carries the rounding offset 2**13 for both parts.
  logic [SUM_WIDTH-1:0] shared_sum;
  logic [SUM_WIDTH-1:0] shared_carry;
  logic [SUM_WIDTH-1:0] real_sum;
  logic [SUM_WIDTH-1:0] real_carry;
  logic [SUM_WIDTH-1:0] imag_sum;
  logic [SUM_WIDTH-1:0] imag_carry;

  fdps_booth_sum #(
    .X_WIDTH   (WIDTH + 3),
    .Y_WIDTH   (14),
    .TERMS     (1),
    .SUM_WIDTH (SUM_WIDTH),
    .OFFSET    (64'd8192)
  ) u_shared (
    .clk       (clk),
    .x         ('{data_sum}),
    .y         ('{14'(cos_magnitude)}),
    .negate    (cos_negative),
    .sum_row   (shared_sum),
    .carry_row (shared_carry)
  );

  fdps_booth_sum #(
    .X_WIDTH   (WIDTH + 2),
    .Y_WIDTH   (14),
    .TERMS     (1),
    .SUM_WIDTH (SUM_WIDTH),
    .OFFSET    (64'd0)
  ) u_real (
    .clk       (clk),
    .x         ('{data_im}),
    .y         ('{14'(real_factor_magnitude)}),
    .negate    (real_factor_negative),
    .sum_row   (real_sum),
    .carry_row (real_carry)
  );

  fdps_booth_sum #(
    .X_WIDTH   (WIDTH + 2),
    .Y_WIDTH   (14),
    .TERMS     (1),
    .SUM_WIDTH (SUM_WIDTH),
    .OFFSET    (64'd0)
  ) u_imag (
    .clk       (clk),
    .x         ('{data_re}),
    .y         ('{14'(imag_factor_magnitude)}),
    .negate    (imag_factor_negative),
    .sum_row   (imag_sum),
    .carry_row (imag_carry)
  );

  // CARRY PROPAGATION
  // Four rows are compressed to two, then added as a low part that gives only its carry and a flag
  // for a nonzero remainder, and a high part computed for both carries. The carry select keeps the
  // stage short. The quotient and the flag are all that round half to even needs.
  logic [SUM_WIDTH-1:0] own_sum [2];
  logic [SUM_WIDTH-1:0] own_carry [2];
  logic signed [HIGH_WIDTH:0] reduced_next [2];
  logic signed [HIGH_WIDTH:0] reduced [2];       // real part, imaginary part

  assign own_sum[0] = real_sum;
  assign own_carry[0] = real_carry;
  assign own_sum[1] = imag_sum;
  assign own_carry[1] = imag_carry;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [SUM_WIDTH-1:0] first_sum;
    logic [SUM_WIDTH-1:0] first_carry;
    logic [SUM_WIDTH-1:0] row_a;
    logic [SUM_WIDTH-1:0] row_b;
    logic [14:0] low;
    logic [HIGH_WIDTH-1:0] high_without_carry;
    logic [HIGH_WIDTH-1:0] high_with_carry;

    assign first_sum = shared_sum ^ shared_carry ^ own_sum[part];
    assign first_carry = ((shared_sum & shared_carry) | (shared_sum & own_sum[part]) | (shared_carry & own_sum[part])) << 1;
    assign row_a = first_sum ^ first_carry ^ own_carry[part];
    assign row_b = ((first_sum & first_carry) | (first_sum & own_carry[part]) | (first_carry & own_carry[part])) << 1;

    assign low = 15'(row_a[13:0]) + 15'(row_b[13:0]);
    assign high_without_carry = row_a[SUM_WIDTH-1:14] + row_b[SUM_WIDTH-1:14];
    assign high_with_carry = row_a[SUM_WIDTH-1:14] + row_b[SUM_WIDTH-1:14] + HIGH_WIDTH'(1);
    assign reduced_next[part] = {low[14] ? high_with_carry : high_without_carry, |low[13:0]};
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      reduced[part] <= reduced_next[part];
    end
  end

  // ROUNDING
  logic signed [WIDTH-1:0] real_rounded;
  logic signed [WIDTH-1:0] imag_rounded;

  fdps_round #(.IN_WIDTH(HIGH_WIDTH + 1), .SHIFT(1), .OUT_WIDTH(WIDTH)) u_round_re (
    .value  (reduced[0]),
    .result (real_rounded)
  );

  fdps_round #(.IN_WIDTH(HIGH_WIDTH + 1), .SHIFT(1), .OUT_WIDTH(WIDTH)) u_round_im (
    .value  (reduced[1]),
    .result (imag_rounded)
  );

  always_ff @(posedge clk) begin
    result_re <= real_rounded;
    result_im <= imag_rounded;
  end

endmodule
