// Twiddles of exponents t, 2t and 3t from one octant table of the 768th roots of unity.
module fdps_twiddle (
  input  logic               clk,
  input  logic [9:0]         step,                      // t modulo 768
  output logic [12:0]        cos_magnitude [3],         // c(k*t) for k = 1, 2, 3
  output logic               cos_negative [3],
  output logic [12:0]        real_factor_magnitude [3], // s(k*t) - c(k*t)
  output logic               real_factor_negative [3],
  output logic [12:0]        imag_factor_magnitude [3], // -(c(k*t) + s(k*t))
  output logic               imag_factor_negative [3]
);

  // OCTANT TABLE
  // Entry r holds round(4096*cos) and round(4096*sin) of 2*pi*r/768 for r = 0 to 96. It is built at
  // elaboration from Taylor series in 60-bit fixed point, which stays far inside the smallest distance
  // of any table value from a rounding tie.
  localparam int OCTANT = 96;
  localparam int FRACTION = 60;
  localparam logic signed [127:0] TWO_PI_SCALED = 128'sh6487ED5110B4611A;   // 2*pi * 2**60

  typedef logic [25*(OCTANT+1)-1:0] octant_table_t;

  function automatic octant_table_t build_octant_table();
    octant_table_t table_value;
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] cosine;
    logic signed [127:0] sine;
    logic [12:0] cos_bits;
    logic [11:0] sin_bits;
    table_value = '0;
    for (int r = OCTANT; r >= 0; r--) begin
      angle = (TWO_PI_SCALED * r) / 768;
      square = (angle * angle) >>> FRACTION;
      term = 128'sd1 <<< FRACTION;
      cosine = term;
      for (int n = 1; n <= 12; n++) begin
        term = -(((term * square) >>> FRACTION) / ((2 * n - 1) * (2 * n)));
        cosine = cosine + term;
      end
      term = angle;
      sine = angle;
      for (int n = 1; n <= 12; n++) begin
        term = -(((term * square) >>> FRACTION) / ((2 * n) * (2 * n + 1)));
        sine = sine + term;
      end
      cos_bits = 13'(((cosine <<< 12) + (128'sd1 <<< (FRACTION - 1))) >>> FRACTION);
      sin_bits = 12'(((sine <<< 12) + (128'sd1 <<< (FRACTION - 1))) >>> FRACTION);
      table_value = {table_value[25*OCTANT-1:0], cos_bits, sin_bits};
    end
    return table_value;
  endfunction

  localparam octant_table_t OCTANT_TABLE = build_octant_table();

  // EXPONENTS
  logic [10:0] double_step;
  logic [11:0] triple_step;
  logic [9:0] exponent [3];

  assign double_step = {step, 1'b0};
  assign triple_step = {1'b0, double_step} + 12'(step);

  always_ff @(posedge clk) begin
    exponent[0] <= step;
    if (double_step >= 11'd768) begin
      exponent[1] <= 10'(double_step - 11'd768);
    end else begin
      exponent[1] <= double_step[9:0];
    end
    if (triple_step >= 12'd1536) begin
      exponent[2] <= 10'(triple_step - 12'd1536);
    end else if (triple_step >= 12'd768) begin
      exponent[2] <= 10'(triple_step - 12'd768);
    end else begin
      exponent[2] <= triple_step[9:0];
    end
  end

  // OCTANT REDUCTION
  logic [1:0] quadrant [3];
  logic [6:0] octant_index [3];
  logic swap [3];

  for (genvar k = 0; k < 3; k++) begin : g_reduce
    logic [1:0] quadrant_next;
    logic [7:0] remainder;

    always_comb begin
      if (exponent[k] >= 10'd576) begin
        quadrant_next = 2'd3;
      end else if (exponent[k] >= 10'd384) begin
        quadrant_next = 2'd2;
      end else if (exponent[k] >= 10'd192) begin
        quadrant_next = 2'd1;
      end else begin
        quadrant_next = 2'd0;
      end
      remainder = 8'(exponent[k] - 10'(quadrant_next) * 10'd192);
    end

    always_ff @(posedge clk) begin
      quadrant[k] <= quadrant_next;
      swap[k] <= (remainder > 8'(OCTANT));
      if (remainder > 8'(OCTANT)) begin
        octant_index[k] <= 7'(8'd192 - remainder);
      end else begin
        octant_index[k] <= remainder[6:0];
      end
    end
  end

  // LOOKUP
  logic [12:0] entry_cos [3];
  logic [11:0] entry_sin [3];
  logic entry_swap [3];
  logic [1:0] entry_quadrant [3];

  for (genvar k = 0; k < 3; k++) begin : g_lookup
    always_ff @(posedge clk) begin
      {entry_cos[k], entry_sin[k]} <= OCTANT_TABLE[25 * octant_index[k] +: 25];
      entry_swap[k] <= swap[k];
      entry_quadrant[k] <= quadrant[k];
    end
  end

  // SIGN AND MAGNITUDE
  // The multipliers take every factor as a magnitude and a sign. Within the octant cos >= sin, so
  // each factor is cos, sin, cos + sin or cos - sin, all of them positive.
  for (genvar k = 0; k < 3; k++) begin : g_factor
    logic [12:0] sum;
    logic [12:0] difference;
    logic [1:0] quadrant_value;
    logic swapped;

    assign sum = entry_cos[k] + 13'(entry_sin[k]);
    assign difference = entry_cos[k] - 13'(entry_sin[k]);
    assign quadrant_value = entry_quadrant[k];
    assign swapped = entry_swap[k];

    always_ff @(posedge clk) begin
      cos_magnitude[k] <= (quadrant_value[0] ^ swapped) ? 13'(entry_sin[k]) : entry_cos[k];
      cos_negative[k] <= quadrant_value[0] ^ quadrant_value[1];
      case (quadrant_value)
        2'd0: begin
          real_factor_magnitude[k] <= difference;
          real_factor_negative[k] <= !swapped;
          imag_factor_magnitude[k] <= sum;
          imag_factor_negative[k] <= 1'b1;
        end
        2'd1: begin
          real_factor_magnitude[k] <= sum;
          real_factor_negative[k] <= 1'b0;
          imag_factor_magnitude[k] <= difference;
          imag_factor_negative[k] <= !swapped;
        end
        2'd2: begin
          real_factor_magnitude[k] <= difference;
          real_factor_negative[k] <= swapped;
          imag_factor_magnitude[k] <= sum;
          imag_factor_negative[k] <= 1'b0;
        end
        default: begin
          real_factor_magnitude[k] <= sum;
          real_factor_negative[k] <= 1'b1;
          imag_factor_magnitude[k] <= difference;
          imag_factor_negative[k] <= swapped;
        end
      endcase
    end
  end

endmodule
