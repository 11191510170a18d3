// Radix-3 step of pass X with the pass scaling, three register stages.
module fdps_radix3 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    load,         // last stage takes a new group
  input  logic signed [WIDTH-1:0] a_re [3],
  input  logic signed [WIDTH-1:0] a_im [3],
  output logic signed [WIDTH-1:0] pair_re [2],  // A0 and A1 after a load, then A1 and A2
  output logic signed [WIDTH-1:0] pair_im [2]
);

  localparam int PRODUCT_WIDTH = WIDTH + 15;

  // SUM AND DIFFERENCE
  logic signed [WIDTH-1:0] a0_re;
  logic signed [WIDTH-1:0] a0_im;
  logic signed [WIDTH:0] p_re;
  logic signed [WIDTH:0] p_im;
  logic signed [WIDTH+3:0] q7_re;       // 7 * (a1 - a2)
  logic signed [WIDTH+3:0] q7_im;

  always_ff @(posedge clk) begin
    a0_re <= a_re[0];
    a0_im <= a_im[0];
    p_re <= a_re[1] + a_re[2];
    p_im <= a_im[1] + a_im[2];
    q7_re <= ((WIDTH+4)'(a_re[1]) <<< 3) - (WIDTH+4)'(a_re[1]) - ((WIDTH+4)'(a_re[2]) <<< 3) + (WIDTH+4)'(a_re[2]);
    q7_im <= ((WIDTH+4)'(a_im[1]) <<< 3) - (WIDTH+4)'(a_im[1]) - ((WIDTH+4)'(a_im[2]) <<< 3) + (WIDTH+4)'(a_im[2]);
  end

  // CENTRE AND ROTATION
  // K = 14189 = 7 * 2027 is applied in two steps, 7 in the stage above and 2027 = 2^11 - 2^4 - 2^2 - 1
  // here, to keep each adder short.
  logic signed [PRODUCT_WIDTH-1:0] q7_re_wide;
  logic signed [PRODUCT_WIDTH-1:0] q7_im_wide;
  logic signed [PRODUCT_WIDTH-1:0] product_re;      // K * q.re
  logic signed [PRODUCT_WIDTH-1:0] product_im;      // K * q.im
  logic signed [WIDTH+2:0] bin0_re_offset;
  logic signed [WIDTH+2:0] bin0_im_offset;
  logic signed [WIDTH-1:0] bin0_re_next;
  logic signed [WIDTH-1:0] bin0_im_next;
  logic signed [WIDTH-1:0] bin0_re;
  logic signed [WIDTH-1:0] bin0_im;
  logic signed [WIDTH+3:0] centre_re;                // 4*a0 - 2*p plus the rounding offset 8
  logic signed [WIDTH+3:0] centre_im;
  logic signed [WIDTH+2:0] rotation_re;
  logic signed [WIDTH+2:0] rotation_im;

  assign q7_re_wide = PRODUCT_WIDTH'(q7_re);
  assign q7_im_wide = PRODUCT_WIDTH'(q7_im);
  assign product_re = (q7_re_wide <<< 11) - (q7_re_wide <<< 4) - (q7_re_wide <<< 2) - q7_re_wide;
  assign product_im = (q7_im_wide <<< 11) - (q7_im_wide <<< 4) - (q7_im_wide <<< 2) - q7_im_wide;
  assign bin0_re_offset = (WIDTH+3)'(a0_re) + (WIDTH+3)'(p_re) + (WIDTH+3)'(2);
  assign bin0_im_offset = (WIDTH+3)'(a0_im) + (WIDTH+3)'(p_im) + (WIDTH+3)'(2);

  fdps_round #(.IN_WIDTH(WIDTH+3), .SHIFT(2), .OUT_WIDTH(WIDTH)) u_round_bin0_re (
    .value  (bin0_re_offset),
    .result (bin0_re_next)
  );

  fdps_round #(.IN_WIDTH(WIDTH+3), .SHIFT(2), .OUT_WIDTH(WIDTH)) u_round_bin0_im (
    .value  (bin0_im_offset),
    .result (bin0_im_next)
  );

  // The product is kept in units of 2**12 with a sticky bit for the 13 bits below. The middle
  // term 8192 * (2*a0 - p) has no bits there, so every rounding of A1 and A2 stays exact.
  always_ff @(posedge clk) begin
    bin0_re <= bin0_re_next;
    bin0_im <= bin0_im_next;
    centre_re <= ((WIDTH+4)'(a0_re) <<< 2) - ((WIDTH+4)'(p_re) <<< 1) + (WIDTH+4)'(8);
    centre_im <= ((WIDTH+4)'(a0_im) <<< 2) - ((WIDTH+4)'(p_im) <<< 1) + (WIDTH+4)'(8);
    rotation_re <= {product_re[PRODUCT_WIDTH-1:13], |product_re[12:0]};
    rotation_im <= {product_im[PRODUCT_WIDTH-1:13], |product_im[12:0]};
  end

  // OUTPUT BINS
  // A1 = mid + (K q.im, -K q.re) and A2 = mid - (K q.im, -K q.re)
  logic signed [WIDTH+4:0] bin1_re_offset;
  logic signed [WIDTH+4:0] bin1_im_offset;
  logic signed [WIDTH+4:0] bin2_re_offset;
  logic signed [WIDTH+4:0] bin2_im_offset;
  logic signed [WIDTH-1:0] bin_re_next [3];
  logic signed [WIDTH-1:0] bin_im_next [3];

  assign bin1_re_offset = (WIDTH+5)'(centre_re) + (WIDTH+5)'(rotation_im);
  assign bin1_im_offset = (WIDTH+5)'(centre_im) - (WIDTH+5)'(rotation_re);
  assign bin2_re_offset = (WIDTH+5)'(centre_re) - (WIDTH+5)'(rotation_im);
  assign bin2_im_offset = (WIDTH+5)'(centre_im) + (WIDTH+5)'(rotation_re);
  assign bin_re_next[0] = bin0_re;
  assign bin_im_next[0] = bin0_im;

  fdps_round #(.IN_WIDTH(WIDTH+5), .SHIFT(4), .OUT_WIDTH(WIDTH)) u_round_bin1_re (
    .value  (bin1_re_offset),
    .result (bin_re_next[1])
  );

  fdps_round #(.IN_WIDTH(WIDTH+5), .SHIFT(4), .OUT_WIDTH(WIDTH)) u_round_bin1_im (
    .value  (bin1_im_offset),
    .result (bin_im_next[1])
  );

  fdps_round #(.IN_WIDTH(WIDTH+5), .SHIFT(4), .OUT_WIDTH(WIDTH)) u_round_bin2_re (
    .value  (bin2_re_offset),
    .result (bin_re_next[2])
  );

  fdps_round #(.IN_WIDTH(WIDTH+5), .SHIFT(4), .OUT_WIDTH(WIDTH)) u_round_bin2_im (
    .value  (bin2_im_offset),
    .result (bin_im_next[2])
  );

  // OUTPUT PAIRS
  // Presenting A1 twice is the extension of three bins to four.
  logic signed [WIDTH-1:0] held_re;
  logic signed [WIDTH-1:0] held_im;

  always_ff @(posedge clk) begin
    if (load) begin
      pair_re[0] <= bin_re_next[0];
      pair_im[0] <= bin_im_next[0];
      pair_re[1] <= bin_re_next[1];
      pair_im[1] <= bin_im_next[1];
      held_re <= bin_re_next[2];
      held_im <= bin_im_next[2];
    end else begin
      pair_re[0] <= pair_re[1];
      pair_im[0] <= pair_im[1];
      pair_re[1] <= held_re;
      pair_im[1] <= held_im;
    end
  end

endmodule
