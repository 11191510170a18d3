// Bank k of both memory sets, with the set multiplexers and the registers at the macro pins.
module fdps_bank_pair
  import fdps_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] set_clk,              // gated clocks of set 0 and set 1
  input  logic       engine_set,
  input  logic       bist_seen,
  input  logic       bist_lock,

  input  logic       engine_rd_en,
  input  addr_t      engine_rd_addr,
  output word_t      engine_rd_data,

  input  logic       engine_wr_en,
  input  addr_t      engine_wr_addr,
  input  word_t      engine_wr_data,

  input  logic       drain_rd_en,
  input  addr_t      drain_rd_addr,
  input  logic       drain_rd_set,
  output word_t      drain_rd_data,

  input  logic       load_wr_en,
  input  addr_t      load_wr_addr,
  input  word_t      load_wr_data,
  input  logic [1:0] load_wr_half,         // write enables of bits 15:0 and 31:16
  input  logic       load_wr_set,

  input  logic       init_wr_en,
  input  addr_t      init_wr_addr,

  input  logic       bist_enable,
  input  logic [1:0] bist_a_men,           // indexed by set
  input  logic       bist_a_wen,
  input  logic       bist_a_ren,
  input  addr_t      bist_a_addr,
  input  word_t      bist_a_din,
  input  word_t      bist_a_bm,
  input  logic [1:0] bist_b_men,
  input  logic       bist_b_wen,
  input  logic       bist_b_ren,
  input  addr_t      bist_b_addr,
  input  word_t      bist_b_din,
  input  word_t      bist_b_bm,
  input  logic       bist_readback_set,
  output word_t      bist_a_data,
  output word_t      bist_b_data
);

  logic  engine_set_local;
  logic  memory_block;
  logic  drain_set_request;
  logic  drain_set_macro;
  logic  drain_set_dout;
  word_t a_dout_held [2];
  word_t b_dout_held [2];

  // Functional enables stay low from the edge that sees bist_en until reset, so no
  // functional access meets a change of BIST_EN.
  assign memory_block = bist_seen || bist_lock;

  // Every bank pair keeps its own copy, which sits in its channel. Synthesis would otherwise merge the
  // four copies into one flop that drives both macro columns.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_set_local <= 1'b0;
    end else begin
      engine_set_local <= engine_set;
    end
  end

  // MACROS
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       drain_hit;
    logic       engine_read_hit;
    logic       engine_write_hit;
    logic       load_hit;
    logic       a_men_q;
    addr_t      a_addr_q;
    logic       b_men_q;
    addr_t      b_addr_q;
    word_t      b_din_q;
    logic [1:0] b_half_q;
    word_t      a_dout;
    word_t      b_dout;
    word_t      a_dout_q;
    word_t      b_dout_q;

    assign drain_hit = drain_rd_en && (drain_rd_set == s[0]);
    assign engine_read_hit = engine_rd_en && (engine_set_local == s[0]);
    assign engine_write_hit = engine_wr_en && (engine_set_local == s[0]);
    assign load_hit = load_wr_en && (load_wr_set == s[0]);

    // Port A request register
    always_ff @(posedge set_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        a_men_q <= 1'b0;
      end else begin
        a_men_q <= (drain_hit || engine_read_hit) && !memory_block;
      end
    end

    always_ff @(posedge set_clk[s]) begin
      a_addr_q <= drain_hit ? drain_rd_addr : engine_rd_addr;
    end

    // Port B request register
    always_ff @(posedge set_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        b_men_q <= 1'b0;
      end else begin
        b_men_q <= (init_wr_en || engine_write_hit || load_hit) && !memory_block;
      end
    end

    always_ff @(posedge set_clk[s]) begin
      if (init_wr_en) begin
        b_addr_q <= init_wr_addr;
        b_din_q <= '0;
        b_half_q <= 2'b11;
      end else if (engine_write_hit) begin
        b_addr_q <= engine_wr_addr;
        b_din_q <= engine_wr_data;
        b_half_q <= 2'b11;
      end else begin
        b_addr_q <= load_wr_addr;
        b_din_q <= load_wr_data;
        b_half_q <= load_wr_half;
      end
    end

    fdps_sram u_sram (
      .rst_n       (rst_n),
      .a_clk       (set_clk[s]),
      .a_men       (a_men_q),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (a_addr_q),
      .a_din       ('0),
      .a_bm        ('0),
      .a_dout      (a_dout),
      .a_bist_clk  (set_clk[s]),
      .a_bist_en   (bist_enable),
      .a_bist_men  (bist_a_men[s]),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .a_bist_bm   (bist_a_bm),
      .b_clk       (set_clk[s]),
      .b_men       (b_men_q),
      .b_wen       (1'b1),
      .b_ren       (1'b0),
      .b_addr      (b_addr_q),
      .b_din       (b_din_q),
      .b_bm        ({{16{b_half_q[1]}}, {16{b_half_q[0]}}}),
      .b_dout      (b_dout),
      .b_bist_clk  (set_clk[s]),
      .b_bist_en   (bist_enable),
      .b_bist_men  (bist_b_men[s]),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din),
      .b_bist_bm   (bist_b_bm)
    );

    // Output registers at the macro pins
    always_ff @(posedge set_clk[s]) begin
      a_dout_q <= a_dout;
      b_dout_q <= b_dout;
    end

    assign a_dout_held[s] = a_dout_q;
    assign b_dout_held[s] = b_dout_q;
  end

  // SET MULTIPLEXERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_set_request <= 1'b0;
      drain_set_macro <= 1'b0;
      drain_set_dout <= 1'b0;
    end else begin
      drain_set_request <= drain_rd_set;
      drain_set_macro <= drain_set_request;
      drain_set_dout <= drain_set_macro;
    end
  end

  always_ff @(posedge clk) begin
    engine_rd_data <= a_dout_held[engine_set_local];
    drain_rd_data <= a_dout_held[drain_set_dout];
    bist_a_data <= a_dout_held[bist_readback_set];
    bist_b_data <= b_dout_held[bist_readback_set];
  end

endmodule
