// Clock gate with test enable, built on the kit's latch-based gating cell.
module fdps_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_mode)
  );

endmodule
