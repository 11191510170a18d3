`timescale 1ns / 1ps

module check_reset_tb;

  localparam real PERIOD = 7.14;
  localparam int RESET_EDGES = 4;
  localparam int CYCLES_AFTER = 200;
  localparam int REPORT_LIMIT = 20;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [7:0]  scan_out;
  logic [31:0] bist_dout_a;
  logic [31:0] bist_dout_b;

  int samples = 0;
  int misses = 0;
  int data_unknown = 0;

  // IDLE INPUTS
  fdps dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_sel      (3'd0),
    .bist_a_addr   (8'd0),
    .bist_a_din    (32'd0),
    .bist_a_bm     (32'd0),
    .bist_a_men    (1'b0),
    .bist_a_wen    (1'b0),
    .bist_a_ren    (1'b0),
    .bist_b_addr   (8'd0),
    .bist_b_din    (32'd0),
    .bist_b_bm     (32'd0),
    .bist_b_men    (1'b0),
    .bist_b_wen    (1'b0),
    .bist_b_ren    (1'b0),
    .bist_dout_a   (bist_dout_a),
    .bist_dout_b   (bist_dout_b)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  task automatic expect_known(input string phase, input int cycle, input string name, input logic [31:0] value);
    if ((^value) === 1'bx) begin
      misses++;
      if (misses <= REPORT_LIMIT)
        $display("RESET UNKNOWN %s cycle %0d %s = %b", phase, cycle, name, value);
    end
  endtask

  task automatic sample(input string phase, input int cycle);
    samples++;
    expect_known(phase, cycle, "s_axis_tready", {31'd0, s_axis_tready});
    expect_known(phase, cycle, "m_axis_tvalid", {31'd0, m_axis_tvalid});
    expect_known(phase, cycle, "m_axis_tlast", {31'd0, m_axis_tlast});
    expect_known(phase, cycle, "scan_out", {24'd0, scan_out});
    // BIST read-back is data: it is zero in reset and then follows the selected macro's unread output.
    if (phase == "reset") begin
      expect_known(phase, cycle, "bist_dout_a", bist_dout_a);
      expect_known(phase, cycle, "bist_dout_b", bist_dout_b);
    end
    if ((^m_axis_tdata) === 1'bx)
      data_unknown++;
  endtask

  // SEQUENCE
  // Reset is asserted between clock edges, and every sample is taken at a falling edge, where the
  // outputs are settled. The first sample follows the assertion before any rising edge.
  initial begin
    #1 rst_n = 1'b0;
    #1 sample("reset", 0);
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      @(negedge clk_core);
      sample("reset", edge_count);
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CYCLES_AFTER; cycle++) begin
      @(negedge clk_core);
      sample("release", cycle);
    end
    $display("RESET SAMPLES %0d, unknown control outputs %0d, m_axis_tdata unknown in %0d", samples, misses,
             data_unknown);
    if (misses == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
