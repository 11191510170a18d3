// Weighting of the four IFFT inputs of pass X, four real multipliers over two cycles.
module fdps_extend_weight #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    second_cycle,   // 0 takes A0 * w[b] and A1 * w[b+64], 1 takes A1 * w[b+128] and A2 * w[b+192]
  input  logic signed [WIDTH-1:0] pair_re [2],
  input  logic signed [WIDTH-1:0] pair_im [2],
  input  logic [13:0]             weight_low,
  input  logic [13:0]             weight_high,
  output logic signed [WIDTH-1:0] x_re [4],
  output logic signed [WIDTH-1:0] x_im [4]
);

  // A product stays below 2**(WIDTH+13) in magnitude.
  localparam int SUM_WIDTH = WIDTH + 14;
  localparam int QUOTIENT_WIDTH = SUM_WIDTH - 12;

  // OPERANDS
  logic signed [WIDTH-1:0] operand [4];
  logic [13:0] weight [4];

  assign operand[0] = pair_re[0];
  assign operand[1] = pair_im[0];
  assign operand[2] = pair_re[1];
  assign operand[3] = pair_im[1];
  assign weight[0] = weight_low;
  assign weight[1] = weight_low;
  assign weight[2] = weight_high;
  assign weight[3] = weight_high;

  // CARRY-SAVE PRODUCTS
  // Weights are unsigned, so they enter the Booth recoding with two zero bits on top.
  logic [SUM_WIDTH-1:0] product_sum [4];
  logic [SUM_WIDTH-1:0] product_carry [4];
  logic second_products;

  for (genvar i = 0; i < 4; i++) begin : g_product
    fdps_booth_sum #(
      .X_WIDTH   (WIDTH),
      .Y_WIDTH   (16),
      .TERMS     (1),
      .SUM_WIDTH (SUM_WIDTH),
      .OFFSET    (64'd2048)
    ) u_product (
      .clk       (clk),
      .x         ('{operand[i]}),
      .y         ('{{2'b00, weight[i]}}),
      .negate    (1'b0),
      .sum_row   (product_sum[i]),
      .carry_row (product_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    second_products <= second_cycle;
  end

  // CARRY PROPAGATION
  // The remainder is kept as a nonzero flag below the quotient, which is all that round half to
  // even needs.
  logic [SUM_WIDTH-1:0] product_value [4];
  logic signed [QUOTIENT_WIDTH:0] product_reduced [4];
  logic second_values;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product_value[i] = product_sum[i] + product_carry[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_reduced[i] <= {product_value[i][SUM_WIDTH-1:12], |product_value[i][11:0]};
    end
    second_values <= second_products;
  end

  // ROUNDING
  logic signed [WIDTH-1:0] product_rounded [4];
  logic signed [WIDTH-1:0] weighted [4];
  logic second_weighted;

  for (genvar i = 0; i < 4; i++) begin : g_round
    fdps_round #(.IN_WIDTH(QUOTIENT_WIDTH + 1), .SHIFT(1), .OUT_WIDTH(WIDTH)) u_round (
      .value  (product_reduced[i]),
      .result (product_rounded[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      weighted[i] <= product_rounded[i];
    end
    second_weighted <= second_values;
  end

  // ALIGNMENT OF THE FIRST PAIR
  logic signed [WIDTH-1:0] first_pair [4];

  always_ff @(posedge clk) begin
    if (!second_weighted) begin
      for (int i = 0; i < 4; i++) begin
        first_pair[i] <= weighted[i];
      end
    end
  end

  assign x_re[0] = first_pair[0];
  assign x_im[0] = first_pair[1];
  assign x_re[1] = first_pair[2];
  assign x_im[1] = first_pair[3];
  assign x_re[2] = weighted[0];
  assign x_im[2] = weighted[1];
  assign x_re[3] = weighted[2];
  assign x_im[3] = weighted[3];

endmodule
