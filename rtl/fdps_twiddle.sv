// Twiddles of exponents t, 2t and 3t from one octant table of the 768th roots of unity.
module fdps_twiddle (
  input  logic               clk,
  input  logic [9:0]         step,          // t modulo 768
  output logic signed [13:0] cos_value [3], // c(k*t) for k = 1, 2, 3
  output logic signed [13:0] sin_value [3]  // s(k*t)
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

  // LOOKUP AND QUADRANT
  for (genvar k = 0; k < 3; k++) begin : g_lookup
    logic [24:0] entry;
    logic signed [13:0] cos_octant;
    logic signed [13:0] sin_octant;

    always_comb begin
      entry = OCTANT_TABLE[25 * octant_index[k] +: 25];
      if (swap[k]) begin
        cos_octant = 14'(entry[11:0]);
        sin_octant = 14'(entry[24:12]);
      end else begin
        cos_octant = 14'(entry[24:12]);
        sin_octant = 14'(entry[11:0]);
      end
    end

    always_ff @(posedge clk) begin
      case (quadrant[k])
        2'd0: begin
          cos_value[k] <= cos_octant;
          sin_value[k] <= sin_octant;
        end
        2'd1: begin
          cos_value[k] <= -sin_octant;
          sin_value[k] <= cos_octant;
        end
        2'd2: begin
          cos_value[k] <= -cos_octant;
          sin_value[k] <= -sin_octant;
        end
        default: begin
          cos_value[k] <= sin_octant;
          sin_value[k] <= -cos_octant;
        end
      endcase
    end
  end

endmodule
