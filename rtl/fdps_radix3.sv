// Radix-3 step of pass X with the pass scaling, three register stages.
module fdps_radix3 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    load,      // last stage takes a new group
  input  logic signed [WIDTH-1:0] a_re [3],
  input  logic signed [WIDTH-1:0] a_im [3],
  output logic signed [WIDTH-1:0] bin_re [3],
  output logic signed [WIDTH-1:0] bin_im [3]
);

  localparam int PRODUCT_WIDTH = WIDTH + 16;
  localparam int SUM_WIDTH = WIDTH + 18;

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
  logic signed [WIDTH+2:0] bin0_re_offset;
  logic signed [WIDTH+2:0] bin0_im_offset;
  logic signed [WIDTH+2:0] centre_re;
  logic signed [WIDTH+2:0] centre_im;
  logic signed [PRODUCT_WIDTH-1:0] rotation_re;    // K * q.re
  logic signed [PRODUCT_WIDTH-1:0] rotation_im;    // K * q.im

  assign q7_re_wide = PRODUCT_WIDTH'(q7_re);
  assign q7_im_wide = PRODUCT_WIDTH'(q7_im);

  always_ff @(posedge clk) begin
    bin0_re_offset <= (WIDTH+3)'(a0_re) + (WIDTH+3)'(p_re) + (WIDTH+3)'(2);
    bin0_im_offset <= (WIDTH+3)'(a0_im) + (WIDTH+3)'(p_im) + (WIDTH+3)'(2);
    centre_re <= ((WIDTH+3)'(a0_re) <<< 1) - (WIDTH+3)'(p_re);
    centre_im <= ((WIDTH+3)'(a0_im) <<< 1) - (WIDTH+3)'(p_im);
    rotation_re <= (q7_re_wide <<< 11) - (q7_re_wide <<< 4) - (q7_re_wide <<< 2) - q7_re_wide;
    rotation_im <= (q7_im_wide <<< 11) - (q7_im_wide <<< 4) - (q7_im_wide <<< 2) - q7_im_wide;
  end

  // OUTPUT BINS
  // A1 = mid + (K q.im, -K q.re) and A2 = mid - (K q.im, -K q.re), with mid = 8192 * centre
  logic signed [SUM_WIDTH-1:0] mid_re;
  logic signed [SUM_WIDTH-1:0] mid_im;
  logic signed [SUM_WIDTH-1:0] bin1_re_offset;
  logic signed [SUM_WIDTH-1:0] bin1_im_offset;
  logic signed [SUM_WIDTH-1:0] bin2_re_offset;
  logic signed [SUM_WIDTH-1:0] bin2_im_offset;
  logic signed [WIDTH-1:0] bin_re_next [3];
  logic signed [WIDTH-1:0] bin_im_next [3];

  assign mid_re = (SUM_WIDTH'(centre_re) <<< 13) + SUM_WIDTH'(1 << 15);
  assign mid_im = (SUM_WIDTH'(centre_im) <<< 13) + SUM_WIDTH'(1 << 15);
  assign bin1_re_offset = mid_re + SUM_WIDTH'(rotation_im);
  assign bin1_im_offset = mid_im - SUM_WIDTH'(rotation_re);
  assign bin2_re_offset = mid_re - SUM_WIDTH'(rotation_im);
  assign bin2_im_offset = mid_im + SUM_WIDTH'(rotation_re);

  fdps_round #(.IN_WIDTH(WIDTH+3), .SHIFT(2), .OUT_WIDTH(WIDTH)) u_round_bin0_re (
    .value  (bin0_re_offset),
    .result (bin_re_next[0])
  );

  fdps_round #(.IN_WIDTH(WIDTH+3), .SHIFT(2), .OUT_WIDTH(WIDTH)) u_round_bin0_im (
    .value  (bin0_im_offset),
    .result (bin_im_next[0])
  );

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(16), .OUT_WIDTH(WIDTH)) u_round_bin1_re (
    .value  (bin1_re_offset),
    .result (bin_re_next[1])
  );

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(16), .OUT_WIDTH(WIDTH)) u_round_bin1_im (
    .value  (bin1_im_offset),
    .result (bin_im_next[1])
  );

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(16), .OUT_WIDTH(WIDTH)) u_round_bin2_re (
    .value  (bin2_re_offset),
    .result (bin_re_next[2])
  );

  fdps_round #(.IN_WIDTH(SUM_WIDTH), .SHIFT(16), .OUT_WIDTH(WIDTH)) u_round_bin2_im (
    .value  (bin2_im_offset),
    .result (bin_im_next[2])
  );

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 3; i++) begin
        bin_re[i] <= bin_re_next[i];
        bin_im[i] <= bin_im_next[i];
      end
    end
  end

endmodule
