// Round half to even and signed saturation of a value that already carries its half-step offset.
module fdps_round #(
  parameter int IN_WIDTH = 32,
  parameter int SHIFT = 14,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,   // exact result plus 2**(SHIFT-1)
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int QUOTIENT_WIDTH = IN_WIDTH - SHIFT;

  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic tie;
  logic overflow;

  // A remainder of zero after the offset marks an exact half, which goes to the even neighbour
  always_comb begin
    tie = (value[SHIFT-1:0] == '0);
    quotient = value[IN_WIDTH-1:SHIFT];
    quotient[0] = quotient[0] & ~tie;
  end

  // SATURATION
  always_comb begin
    overflow = (quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1] != '0) && (quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1] != '1);
    if (!overflow) begin
      result = quotient[OUT_WIDTH-1:0];
    end else if (quotient[QUOTIENT_WIDTH-1]) begin
      result = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    end else begin
      result = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    end
  end

endmodule
