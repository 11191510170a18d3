// Frequency-domain pulse shaper partition.
module fdps
  import fdps_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,             // used once scan is inserted
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  output logic [31:0] bist_dout_a,
  output logic [31:0] bist_dout_b
);

  assign scan_out = '0;

  // CLOCKS AND RESET
  logic       rst_sync_n;
  logic       engine_clk;
  logic [1:0] set_clk;
  logic       engine_clock_enable;
  logic [1:0] set_clock_enable;

  fdps_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  fdps_clock_gate u_engine_gate (
    .clk       (clk_core),
    .enable    (engine_clock_enable),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_set_gate
    fdps_clock_gate u_set_gate (
      .clk       (clk_core),
      .enable    (set_clock_enable[s]),
      .test_mode (test_mode),
      .gated_clk (set_clk[s])
    );
  end

  // SEQUENCER
  logic  last_beat_taken;
  logic  swap_ready;
  logic  input_enable;
  logic  output_stop;
  logic  engine_set;
  logic  block_start;
  logic  block_done;
  logic  engine_active;
  logic  drain_start;
  logic  drain_set;
  logic  drain_done;
  logic [BANKS-1:0] init_wr_en;
  addr_t init_wr_addr;
  logic  bist_seen;
  logic  bist_lock;
  logic  bist_clock_enable;
  logic [1:0] load_clock_enable;
  logic [1:0] drain_clock_enable;

  fdps_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_sync_n),
    .last_beat_taken     (last_beat_taken),
    .swap_ready          (swap_ready),
    .input_enable        (input_enable),
    .output_stop         (output_stop),
    .engine_set          (engine_set),
    .block_start         (block_start),
    .block_done          (block_done),
    .engine_active       (engine_active),
    .drain_start         (drain_start),
    .drain_set           (drain_set),
    .drain_done          (drain_done),
    .init_wr_en          (init_wr_en),
    .init_wr_addr        (init_wr_addr),
    .bist_seen           (bist_seen),
    .bist_lock           (bist_lock),
    .load_clock_enable   (load_clock_enable),
    .drain_clock_enable  (drain_clock_enable),
    .bist_clock_enable   (bist_clock_enable),
    .engine_clock_enable (engine_clock_enable),
    .set_clock_enable    (set_clock_enable)
  );

  // INPUT
  logic                  copy_en;
  bank_t                 copy_bank;
  addr_t                 copy_addr;
  word_t                 copy_data;
  logic                  copy_table;
  logic [BANKS-1:0]      load_wr_en;
  addr_t [BANKS-1:0]     load_wr_addr;
  word_t [BANKS-1:0]     load_wr_data;
  logic [BANKS-1:0][1:0] load_wr_half;
  logic                  load_wr_set;

  fdps_input u_input (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .input_enable      (input_enable),
    .swap_ready        (swap_ready),
    .engine_set        (engine_set),
    .last_beat_taken   (last_beat_taken),
    .copy_en           (copy_en),
    .copy_bank         (copy_bank),
    .copy_addr         (copy_addr),
    .copy_data         (copy_data),
    .copy_table        (copy_table),
    .load_wr_en        (load_wr_en),
    .load_wr_addr      (load_wr_addr),
    .load_wr_data      (load_wr_data),
    .load_wr_half      (load_wr_half),
    .load_wr_set       (load_wr_set),
    .load_clock_enable (load_clock_enable)
  );

  // ENGINE AND CROSSBARS
  logic [3:0]        rd_lane_en;
  bank_t [3:0]       rd_lane_bank;
  addr_t [3:0]       rd_lane_addr;
  word_t [3:0]       rd_lane_data;
  logic [3:0]        wr_lane_en;
  bank_t [3:0]       wr_lane_bank;
  addr_t [3:0]       wr_lane_addr;
  word_t [3:0]       wr_lane_data;
  logic [BANKS-1:0]  bank_rd_en;
  addr_t [BANKS-1:0] bank_rd_addr;
  word_t [BANKS-1:0] bank_rd_data;
  logic [BANKS-1:0]  bank_wr_en;
  addr_t [BANKS-1:0] bank_wr_addr;
  word_t [BANKS-1:0] bank_wr_data;

  fdps_engine u_engine (
    .clk           (engine_clk),
    .rst_n         (rst_sync_n),
    .block_start   (block_start),
    .block_done    (block_done),
    .engine_active (engine_active),
    .rd_lane_en    (rd_lane_en),
    .rd_lane_bank  (rd_lane_bank),
    .rd_lane_addr  (rd_lane_addr),
    .rd_lane_data  (rd_lane_data),
    .wr_lane_en    (wr_lane_en),
    .wr_lane_bank  (wr_lane_bank),
    .wr_lane_addr  (wr_lane_addr),
    .wr_lane_data  (wr_lane_data),
    .copy_en       (copy_en),
    .copy_bank     (copy_bank),
    .copy_addr     (copy_addr),
    .copy_data     (copy_data),
    .copy_table    (copy_table)
  );

  fdps_read_xbar u_read_xbar (
    .clk          (engine_clk),
    .rst_n        (rst_sync_n),
    .rd_lane_en   (rd_lane_en),
    .rd_lane_bank (rd_lane_bank),
    .rd_lane_addr (rd_lane_addr),
    .rd_lane_data (rd_lane_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  fdps_write_xbar u_write_xbar (
    .clk          (engine_clk),
    .rst_n        (rst_sync_n),
    .wr_lane_en   (wr_lane_en),
    .wr_lane_bank (wr_lane_bank),
    .wr_lane_addr (wr_lane_addr),
    .wr_lane_data (wr_lane_data),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  // OUTPUT
  logic [BANKS-1:0]  drain_rd_en;
  addr_t [BANKS-1:0] drain_rd_addr;
  logic              drain_rd_set;
  word_t [BANKS-1:0] drain_rd_data;

  fdps_output u_output (
    .clk                (clk_core),
    .rst_n              (rst_sync_n),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .drain_start        (drain_start),
    .drain_set          (drain_set),
    .drain_done         (drain_done),
    .output_stop        (output_stop),
    .drain_rd_en        (drain_rd_en),
    .drain_rd_addr      (drain_rd_addr),
    .drain_rd_set       (drain_rd_set),
    .drain_rd_data      (drain_rd_data),
    .drain_clock_enable (drain_clock_enable)
  );

  // BIST
  logic                  macro_bist_enable;
  logic [BANKS-1:0][1:0] macro_a_men;
  logic                  macro_a_wen;
  logic                  macro_a_ren;
  addr_t                 macro_a_addr;
  word_t                 macro_a_din;
  word_t                 macro_a_bm;
  logic [BANKS-1:0][1:0] macro_b_men;
  logic                  macro_b_wen;
  logic                  macro_b_ren;
  addr_t                 macro_b_addr;
  word_t                 macro_b_din;
  word_t                 macro_b_bm;
  logic                  readback_set;
  word_t [BANKS-1:0]     readback_a;
  word_t [BANKS-1:0]     readback_b;

  fdps_bist u_bist (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_a_addr       (bist_a_addr),
    .bist_a_din        (bist_a_din),
    .bist_a_bm         (bist_a_bm),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_b_addr       (bist_b_addr),
    .bist_b_din        (bist_b_din),
    .bist_b_bm         (bist_b_bm),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_dout_a       (bist_dout_a),
    .bist_dout_b       (bist_dout_b),
    .bist_seen         (bist_seen),
    .bist_clock_enable (bist_clock_enable),
    .macro_bist_enable (macro_bist_enable),
    .macro_a_men       (macro_a_men),
    .macro_a_wen       (macro_a_wen),
    .macro_a_ren       (macro_a_ren),
    .macro_a_addr      (macro_a_addr),
    .macro_a_din       (macro_a_din),
    .macro_a_bm        (macro_a_bm),
    .macro_b_men       (macro_b_men),
    .macro_b_wen       (macro_b_wen),
    .macro_b_ren       (macro_b_ren),
    .macro_b_addr      (macro_b_addr),
    .macro_b_din       (macro_b_din),
    .macro_b_bm        (macro_b_bm),
    .readback_set      (readback_set),
    .readback_a        (readback_a),
    .readback_b        (readback_b)
  );

  // BANK PAIRS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fdps_bank_pair u_bank_pair (
      .clk               (clk_core),
      .rst_n             (rst_sync_n),
      .set_clk           (set_clk),
      .engine_set        (engine_set),
      .bist_seen         (bist_seen),
      .bist_lock         (bist_lock),
      .engine_rd_en      (bank_rd_en[b]),
      .engine_rd_addr    (bank_rd_addr[b]),
      .engine_rd_data    (bank_rd_data[b]),
      .engine_wr_en      (bank_wr_en[b]),
      .engine_wr_addr    (bank_wr_addr[b]),
      .engine_wr_data    (bank_wr_data[b]),
      .drain_rd_en       (drain_rd_en[b]),
      .drain_rd_addr     (drain_rd_addr[b]),
      .drain_rd_set      (drain_rd_set),
      .drain_rd_data     (drain_rd_data[b]),
      .load_wr_en        (load_wr_en[b]),
      .load_wr_addr      (load_wr_addr[b]),
      .load_wr_data      (load_wr_data[b]),
      .load_wr_half      (load_wr_half[b]),
      .load_wr_set       (load_wr_set),
      .init_wr_en        (init_wr_en[b]),
      .init_wr_addr      (init_wr_addr),
      .bist_enable       (macro_bist_enable),
      .bist_a_men        (macro_a_men[b]),
      .bist_a_wen        (macro_a_wen),
      .bist_a_ren        (macro_a_ren),
      .bist_a_addr       (macro_a_addr),
      .bist_a_din        (macro_a_din),
      .bist_a_bm         (macro_a_bm),
      .bist_b_men        (macro_b_men[b]),
      .bist_b_wen        (macro_b_wen),
      .bist_b_ren        (macro_b_ren),
      .bist_b_addr       (macro_b_addr),
      .bist_b_din        (macro_b_din),
      .bist_b_bm         (macro_b_bm),
      .bist_readback_set (readback_set),
      .bist_a_data       (readback_a[b]),
      .bist_b_data       (readback_b[b])
    );
  end

endmodule
