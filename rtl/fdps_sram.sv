// One RM_IHPSG13_2P_256x32_c2_bm_bist macro with its datasheet rules asserted.
module fdps_sram (
  input  logic        rst_n,               // for the assertions only
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        a_bist_clk,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,
  input  logic        b_bist_clk,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (b_bist_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // ASSERTIONS
  // Both checks run on the macro's own clock pins, so a stopped clock checks nothing and
  // a change of BIST_EN while the clock is stopped is judged at the next edge.

  logic       a_read;
  logic [7:0] a_read_addr;
  logic       b_write;
  logic [7:0] b_write_addr;
  logic       any_enable;

  assign a_read = a_bist_en ? (a_bist_men && a_bist_ren) : (a_men && a_ren);
  assign a_read_addr = a_bist_en ? a_bist_addr : a_addr;
  assign b_write = b_bist_en ? (b_bist_men && b_bist_wen) : (b_men && b_wen);
  assign b_write_addr = b_bist_en ? b_bist_addr : b_addr;
  assign any_enable = a_men || a_bist_men || b_men || b_bist_men;

  // Read against write
  always_ff @(posedge a_clk) begin
    if (!a_bist_en) begin
      read_meets_write: assert (!(a_read && b_write && a_read_addr == b_write_addr));
    end
  end

  always_ff @(posedge a_bist_clk) begin
    if (a_bist_en) begin
      bist_read_meets_write: assert (!(a_read && b_write && a_read_addr == b_write_addr));
    end
  end

  // BIST_EN change
  // A reset ends BIST at once and drops BIST_EN without the quiet cycles (Interface
  // specification, section BIST), so neither check applies at an edge in reset or at the
  // first edge after the release.
  logic a_bist_en_before;
  logic a_enable_before;
  logic a_out_of_reset;
  logic b_bist_en_before;
  logic b_enable_before;
  logic b_out_of_reset;

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_out_of_reset <= 1'b0;
    end else begin
      a_out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_out_of_reset <= 1'b0;
    end else begin
      b_out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge a_clk) begin
    a_bist_en_before <= a_bist_en;
    a_enable_before <= any_enable;
    if (a_out_of_reset && a_bist_en != a_bist_en_before) begin
      a_bist_en_quiet: assert (!a_enable_before && !any_enable);
    end
  end

  always_ff @(posedge b_clk) begin
    b_bist_en_before <= b_bist_en;
    b_enable_before <= any_enable;
    if (b_out_of_reset && b_bist_en != b_bist_en_before) begin
      b_bist_en_quiet: assert (!b_enable_before && !any_enable);
    end
  end

endmodule
