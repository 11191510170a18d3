`timescale 1ns / 1ps

module check_scan_tb;

  reg         clk_core = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  reg  [31:0] pattern [0:7];
  integer     cycles;
  integer     cycle;
  integer     chain;

  fdps dut (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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
    .bist_dout_a   (),
    .bist_dout_b   ()
  );

  // 25 MHz shift clock. It starts high, so every flop is still unknown at the first line.
  always #20 clk_core = ~clk_core;

  // Each line holds the bits that enter at the next rising edge and the chain outputs before that edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    for (chain = 0; chain < 8; chain = chain + 1)
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      #1 $display("%b %b", scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
