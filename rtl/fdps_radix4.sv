// Forward radix-4 butterfly with exact sums and two register stages.
module fdps_radix4 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_re [4],
  input  logic signed [WIDTH-1:0] x_im [4],
  output logic signed [WIDTH+1:0] z_re [4],
  output logic signed [WIDTH+1:0] z_im [4],
  output logic signed [WIDTH+2:0] z_sum [1:3]    // z_re + z_im for the twiddle multipliers
);

  logic signed [WIDTH:0] sum02_re;
  logic signed [WIDTH:0] sum02_im;
  logic signed [WIDTH:0] sum13_re;
  logic signed [WIDTH:0] sum13_im;
  logic signed [WIDTH:0] diff02_re;
  logic signed [WIDTH:0] diff02_im;
  logic signed [WIDTH:0] diff13_re;
  logic signed [WIDTH:0] diff13_im;

  always_ff @(posedge clk) begin
    sum02_re <= (WIDTH+1)'(x_re[0]) + (WIDTH+1)'(x_re[2]);
    sum02_im <= (WIDTH+1)'(x_im[0]) + (WIDTH+1)'(x_im[2]);
    sum13_re <= (WIDTH+1)'(x_re[1]) + (WIDTH+1)'(x_re[3]);
    sum13_im <= (WIDTH+1)'(x_im[1]) + (WIDTH+1)'(x_im[3]);
    diff02_re <= (WIDTH+1)'(x_re[0]) - (WIDTH+1)'(x_re[2]);
    diff02_im <= (WIDTH+1)'(x_im[0]) - (WIDTH+1)'(x_im[2]);
    diff13_re <= (WIDTH+1)'(x_re[1]) - (WIDTH+1)'(x_re[3]);
    diff13_im <= (WIDTH+1)'(x_im[1]) - (WIDTH+1)'(x_im[3]);
  end

  // z1 = (x0 - x2) - j(x1 - x3) and z3 = (x0 - x2) + j(x1 - x3)
  logic signed [WIDTH+1:0] z_re_next [4];
  logic signed [WIDTH+1:0] z_im_next [4];

  assign z_re_next[0] = (WIDTH+2)'(sum02_re) + (WIDTH+2)'(sum13_re);
  assign z_im_next[0] = (WIDTH+2)'(sum02_im) + (WIDTH+2)'(sum13_im);
  assign z_re_next[1] = (WIDTH+2)'(diff02_re) + (WIDTH+2)'(diff13_im);
  assign z_im_next[1] = (WIDTH+2)'(diff02_im) - (WIDTH+2)'(diff13_re);
  assign z_re_next[2] = (WIDTH+2)'(sum02_re) - (WIDTH+2)'(sum13_re);
  assign z_im_next[2] = (WIDTH+2)'(sum02_im) - (WIDTH+2)'(sum13_im);
  assign z_re_next[3] = (WIDTH+2)'(diff02_re) - (WIDTH+2)'(diff13_im);
  assign z_im_next[3] = (WIDTH+2)'(diff02_im) + (WIDTH+2)'(diff13_re);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      z_re[k] <= z_re_next[k];
      z_im[k] <= z_im_next[k];
    end
    for (int k = 1; k < 4; k++) begin
      z_sum[k] <= (WIDTH+3)'(z_re_next[k]) + (WIDTH+3)'(z_im_next[k]);
    end
  end

endmodule
