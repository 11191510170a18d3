// Memory BIST port registers, command staging and read-back.
module fdps_bist
  import fdps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    bist_en,
  input  logic [2:0]              bist_sel,
  input  addr_t                   bist_a_addr,
  input  word_t                   bist_a_din,
  input  word_t                   bist_a_bm,
  input  logic                    bist_a_men,
  input  logic                    bist_a_wen,
  input  logic                    bist_a_ren,
  input  addr_t                   bist_b_addr,
  input  word_t                   bist_b_din,
  input  word_t                   bist_b_bm,
  input  logic                    bist_b_men,
  input  logic                    bist_b_wen,
  input  logic                    bist_b_ren,
  output word_t                   bist_dout_a,
  output word_t                   bist_dout_b,

  output logic                    bist_seen,           // bist_en as taken at the pin
  output logic                    bist_clock_enable,

  output logic                    macro_bist_enable,
  output logic [BANKS-1:0][1:0]   macro_a_men,         // by bank, then set
  output logic                    macro_a_wen,
  output logic                    macro_a_ren,
  output addr_t                   macro_a_addr,
  output word_t                   macro_a_din,
  output word_t                   macro_a_bm,
  output logic [BANKS-1:0][1:0]   macro_b_men,
  output logic                    macro_b_wen,
  output logic                    macro_b_ren,
  output addr_t                   macro_b_addr,
  output word_t                   macro_b_din,
  output word_t                   macro_b_bm,
  output logic                    readback_set,
  input  word_t [BANKS-1:0]       readback_a,
  input  word_t [BANKS-1:0]       readback_b
);

  // PIN REGISTERS
  // These sample the pins in reset too, so the sequencer sees bist_en correctly in the
  // first cycle after release.
  typedef struct packed {
    logic  wen;
    logic  ren;
    addr_t addr;
    word_t din;
    word_t bm;
  } command_t;

  logic       pin_en;
  logic [2:0] pin_sel;
  logic       pin_a_men;
  logic       pin_b_men;
  command_t   pin_a;
  command_t   pin_b;

  always_ff @(posedge clk) begin
    pin_en <= bist_en;
    pin_sel <= bist_sel;
    pin_a_men <= bist_a_men;
    pin_b_men <= bist_b_men;
    pin_a <= {bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din, bist_a_bm};
    pin_b <= {bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din, bist_b_bm};
  end

  assign bist_seen = pin_en;

  // COMMAND STAGING
  // A command passes only if bist_en was high at the edge that took it. It is on the macro
  // pins three edges after that edge and acts at the fourth.
  logic       stage2_a_men;
  logic       stage2_b_men;
  command_t   stage2_a;
  command_t   stage2_b;
  logic [2:0] stage2_sel;
  logic       stage3_a_men;
  logic       stage3_b_men;
  command_t   stage3_a;
  command_t   stage3_b;
  logic [2:0] stage3_sel;
  logic [2*BANKS-1:0] macro_select;

  // bist_sel has the set in bit 2, but the enables are indexed by bank first
  assign macro_select = (2*BANKS)'(1) << {stage3_sel[1:0], stage3_sel[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_a_men <= 1'b0;
      stage2_b_men <= 1'b0;
      stage3_a_men <= 1'b0;
      stage3_b_men <= 1'b0;
      macro_a_men <= '0;
      macro_b_men <= '0;
    end else begin
      stage2_a_men <= pin_a_men && pin_en;
      stage2_b_men <= pin_b_men && pin_en;
      stage3_a_men <= stage2_a_men;
      stage3_b_men <= stage2_b_men;
      macro_a_men <= stage3_a_men ? macro_select : '0;
      macro_b_men <= stage3_b_men ? macro_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage2_a <= pin_a;
    stage2_b <= pin_b;
    stage2_sel <= pin_sel;
    stage3_a <= stage2_a;
    stage3_b <= stage2_b;
    stage3_sel <= stage2_sel;
    {macro_a_wen, macro_a_ren, macro_a_addr, macro_a_din, macro_a_bm} <= stage3_a;
    {macro_b_wen, macro_b_ren, macro_b_addr, macro_b_din, macro_b_bm} <= stage3_b;
  end

  // BIST_EN
  // The macros see BIST_EN high from the edge before the first command can act, and low
  // from the second edge after the last one. That covers the pin edges two to four back.
  logic [5:1] en_history;                  // bit k is pin_en k edges back

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_history <= '0;
      macro_bist_enable <= 1'b0;
    end else begin
      en_history <= {en_history[4:1], pin_en};
      macro_bist_enable <= |en_history[3:1];
    end
  end

  assign bist_clock_enable = pin_en || (|en_history);

  // READ-BACK
  localparam int SEL_STAGES = BIST_READBACK_LATENCY - 1;

  logic [2:0] sel_history [SEL_STAGES];    // entry k is pin_sel k+1 edges back

  always_ff @(posedge clk) begin
    sel_history[0] <= pin_sel;
    for (int k = 1; k < SEL_STAGES; k++) begin
      sel_history[k] <= sel_history[k-1];
    end
  end

  // The set is chosen at the bank pairs one edge before the bank is chosen here.
  assign readback_set = sel_history[SEL_STAGES-2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout_a <= '0;
      bist_dout_b <= '0;
    end else begin
      bist_dout_a <= readback_a[sel_history[SEL_STAGES-1][1:0]];
      bist_dout_b <= readback_b[sel_history[SEL_STAGES-1][1:0]];
    end
  end

endmodule
