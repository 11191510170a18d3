// Sum of signed products in carry-save form from radix-4 Booth rows and a 3:2 compressor tree.
module fdps_booth_sum #(
  parameter int X_WIDTH = 18,                   // signed multiplicand
  parameter int Y_WIDTH = 14,                   // signed multiplier, even, Booth recoded
  parameter int TERMS = 2,
  parameter int SUM_WIDTH = 34,
  parameter longint OFFSET = 0                  // constant added to the sum
) (
  input  logic                       clk,
  input  logic signed [X_WIDTH-1:0]  x [TERMS],
  input  logic signed [Y_WIDTH-1:0]  y [TERMS],
  input  logic [TERMS-1:0]           negate,    // term t is subtracted when bit t is set
  output logic [SUM_WIDTH-1:0]       sum_row,   // sum_row + carry_row is the result modulo 2**SUM_WIDTH
  output logic [SUM_WIDTH-1:0]       carry_row
);

  localparam int DIGITS = Y_WIDTH / 2;
  localparam int ROW_WIDTH = X_WIDTH + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  // Rows are sign extended by the usual trick: the sign bit of every row is inverted and one
  // constant row subtracts 2**(ROW_WIDTH-1) at each row position again.
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(OFFSET);
    for (int t = 0; t < TERMS; t++) begin
      for (int i = 0; i < DIGITS; i++) begin
        value = value - (SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * i));
      end
    end
    return value;
  endfunction

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [SUM_WIDTH-1:0] leaf [ROWS];

  // BOOTH ROWS
  // The +1 of a negative row sits in the free low bits of the next row of its term, and the one of
  // the last row in a row of its own.
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [Y_WIDTH:0] y_extended;
    logic negative [DIGITS];
    logic [ROW_WIDTH-1:0] row [DIGITS];

    assign y_extended = {y[t], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0] bits;
      logic single;
      logic double;
      logic [ROW_WIDTH-1:0] magnitude;

      assign bits = y_extended[2*i +: 3];
      assign single = bits[1] ^ bits[0];
      assign double = (bits == 3'b100) || (bits == 3'b011);
      assign negative[i] = bits[2] ^ negate[t];

      always_comb begin
        if (single) begin
          magnitude = ROW_WIDTH'(x[t]);
        end else if (double) begin
          magnitude = {x[t], 1'b0};
        end else begin
          magnitude = '0;
        end
        row[i] = magnitude ^ {ROW_WIDTH{negative[i]}};
        row[i][ROW_WIDTH-1] = ~row[i][ROW_WIDTH-1];
      end

      if (i == 0) begin : g_first
        assign leaf[t*(DIGITS+1) + i] = SUM_WIDTH'(row[i]);
      end else begin : g_next
        assign leaf[t*(DIGITS+1) + i] = (SUM_WIDTH'(row[i]) << (2 * i)) | (SUM_WIDTH'(negative[i-1]) << (2 * i - 2));
      end
    end

    assign leaf[t*(DIGITS+1) + DIGITS] = SUM_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign leaf[ROWS-1] = constant_row();

  // COMPRESSOR TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [SUM_WIDTH-1:0] rows [COUNT];

    if (l == 0) begin : g_leaf
      assign rows = leaf;
    end else begin : g_reduce
      localparam int GROUPS = rows_at(l - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a = g_level[l-1].rows[3*g];
        assign b = g_level[l-1].rows[3*g+1];
        assign c = g_level[l-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < rows_at(l - 1) % 3; r++) begin : g_pass
        assign rows[2*GROUPS + r] = g_level[l-1].rows[3*GROUPS + r];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
  end

endmodule
