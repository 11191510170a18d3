// Butterfly engine that runs the seven passes of one block on the engine memory set.
module fdps_engine
  import fdps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block_start,
  output logic             block_done,
  output logic             engine_active,
  output logic [3:0]       rd_lane_en,
  output bank_t [3:0]      rd_lane_bank,
  output addr_t [3:0]      rd_lane_addr,
  input  word_t [3:0]      rd_lane_data,
  output logic [3:0]       wr_lane_en,
  output bank_t [3:0]      wr_lane_bank,
  output addr_t [3:0]      wr_lane_addr,
  output word_t [3:0]      wr_lane_data,
  output logic             copy_en,
  output bank_t            copy_bank,
  output addr_t            copy_addr,
  output word_t            copy_data,
  output logic             copy_table
);

  localparam int W = SAMPLE_WIDTH;

  // PIPELINE OFFSETS
  // Offsets are pass cycles. Read index i is on the rd_lane outputs at pass cycle i + 1.
  localparam int TWIDDLE_LATENCY = 4;
  localparam int RADIX3_LATENCY = 3;
  localparam int WEIGHT_LATENCY = 4;
  localparam int MULTIPLIER_LATENCY = 3;
  localparam int BUTTERFLY_LATENCY = 2;
  localparam int CAPTURE_OFFSET = ENGINE_READ_LATENCY + 2;
  localparam int BUTTERFLY_OFFSET = CAPTURE_OFFSET + BUTTERFLY_LATENCY;
  localparam int X_BUTTERFLY_OFFSET = CAPTURE_OFFSET + RADIX3_LATENCY + WEIGHT_LATENCY + BUTTERFLY_LATENCY;
  localparam int COPY_OFFSET = CAPTURE_OFFSET - 1;
  localparam int TWIDDLE_OFFSET = BUTTERFLY_OFFSET - TWIDDLE_LATENCY - 1;
  localparam int X_TWIDDLE_OFFSET = X_BUTTERFLY_OFFSET - TWIDDLE_LATENCY - 1;
  localparam int WRITE_OFFSET = BUTTERFLY_OFFSET + MULTIPLIER_LATENCY - 1;
  localparam int X_WRITE_OFFSET = X_BUTTERFLY_OFFSET + MULTIPLIER_LATENCY - 1;
  localparam int RADIX3_LOAD_PARITY = (CAPTURE_OFFSET + RADIX3_LATENCY - 1) % 2;
  localparam int WEIGHT_FIRST_PARITY = (CAPTURE_OFFSET + RADIX3_LATENCY) % 2;
  localparam int TAIL_CYCLES = ENGINE_READ_LATENCY + ENGINE_MEMORY_DELAY + 1;

  typedef enum logic [2:0] {
    PASS_F1,
    PASS_F2,
    PASS_F3,
    PASS_X,
    PASS_I2,
    PASS_I3,
    PASS_I4
  } pass_t;

  // LOCATIONS
  // A location is {bank, address}.
  function automatic logic [9:0] fft_location(logic [1:0] d1, logic [1:0] d2, logic [1:0] d3, logic [1:0] d4);
    return {2'(d1 + d2 + d3 + d4), 2'b00, d1, d2, d3};
  endfunction

  function automatic logic [9:0] ifft_location(logic [1:0] e1, logic [1:0] e2, logic [1:0] e3, logic [1:0] e4);
    return {2'(e1 + e2 + e3 + e4), 2'b01, e1, e2, e3};
  endfunction

  // Butterfly index bits [5:4], [3:2] and [1:0] give the three digits that a radix-4 pass does not
  // run over. The radix-3 digit d4 takes bits [5:4] in the FFT passes, so 48 indices cover it.
  function automatic logic [9:0] butterfly_location(pass_t pass, logic [5:0] index, logic [1:0] lane);
    case (pass)
      PASS_F1: return fft_location(lane, index[3:2], index[1:0], index[5:4]);
      PASS_F2: return fft_location(index[3:2], lane, index[1:0], index[5:4]);
      PASS_F3: return fft_location(index[3:2], index[1:0], lane, index[5:4]);
      PASS_I2: return ifft_location(index[5:4], lane, index[3:2], index[1:0]);
      PASS_I3: return ifft_location(index[5:4], index[3:2], lane, index[1:0]);
      default: return ifft_location(index[5:4], index[3:2], index[1:0], lane);
    endcase
  endfunction

  // Pass X takes group b = index[6:1] over two cycles. Lanes 0 to 2 read the radix-3 inputs and
  // lane 3 reads table word index[0] from the one bank that those three reads leave free.
  function automatic logic [9:0] x_read_location(logic [6:0] index, logic [1:0] lane);
    if (lane == 2'd3) begin
      return {2'(index[2:1] + index[4:3] + index[6:5] + 2'd3), 3'b100, index[0], index[6:5], index[4:3]};
    end
    return fft_location(index[2:1], index[4:3], index[6:5], lane);
  endfunction

  function automatic logic [9:0] x_write_location(logic [5:0] group, logic [1:0] lane);
    return ifft_location(lane, group[5:4], group[3:2], group[1:0]);
  endfunction

  function automatic logic [9:0] negate_step(logic [9:0] step);
    if (step == '0) begin
      return '0;
    end
    return 10'd768 - step;
  endfunction

  function automatic logic [9:0] twiddle_step(pass_t pass, logic [6:0] index);
    case (pass)
      PASS_F1: return 10'(48 * index[3:2] + 12 * index[1:0] + 4 * index[5:4]);
      PASS_F2: return 10'(48 * index[1:0] + 16 * index[5:4]);
      PASS_F3: return 10'(64 * index[5:4]);
      PASS_X: return negate_step(10'(3 * index[6:1]));
      PASS_I2: return negate_step(10'(48 * index[3:2] + 12 * index[1:0]));
      PASS_I3: return negate_step(10'(48 * index[1:0]));
      default: return '0;
    endcase
  endfunction

  function automatic logic [7:0] pass_reads(pass_t pass);
    case (pass)
      PASS_F1, PASS_F2, PASS_F3: return 8'd48;
      PASS_X: return 8'd128;
      default: return 8'd64;
    endcase
  endfunction

  // PASS CONTROL
  pass_t pass;
  logic [7:0] pass_cycle;
  logic [7:0] pass_last_cycle;
  logic busy;
  logic finish;
  logic finish_delayed;
  logic [3:0] tail_count;
  logic is_pass_x;
  logic is_inverse;
  logic [3:0] pass_x_select;     // one copy a lane for the wide datapath multiplexers
  logic inverse_select;

  assign is_pass_x = (pass == PASS_X);
  assign is_inverse = (pass == PASS_I2) || (pass == PASS_I3) || (pass == PASS_I4);
  assign pass_last_cycle = is_pass_x ? 8'(X_WRITE_OFFSET + 126) : 8'(WRITE_OFFSET - 1) + pass_reads(pass);
  assign finish = busy && (pass == PASS_I4) && (pass_cycle == pass_last_cycle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= PASS_F1;
      pass_cycle <= '0;
    end else if (block_start && !busy) begin
      busy <= 1'b1;
      pass <= PASS_F1;
      pass_cycle <= '0;
    end else if (busy) begin
      if (pass_cycle == pass_last_cycle) begin
        pass_cycle <= '0;
        if (pass == PASS_I4) begin
          busy <= 1'b0;
        end else begin
          pass <= pass_t'(pass + 3'd1);
        end
      end else begin
        pass_cycle <= pass_cycle + 8'd1;
      end
    end
  end

  // The registered selects lag the pass by one cycle, which is harmless because no pass reaches its
  // capture or butterfly stage before its ninth cycle.
  always_ff @(posedge clk) begin
    inverse_select <= is_inverse;
  end

  // Synthesis would merge the lane copies back into one flop with a fanout of 128.
  for (genvar lane = 0; lane < 4; lane++) begin : g_pass_x_select
    (* keep *)
    always_ff @(posedge clk) begin
      pass_x_select[lane] <= is_pass_x;
    end
  end

  // The clock gate must stay open until the last write has passed the crossbar registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delayed <= 1'b0;
      block_done <= 1'b0;
      tail_count <= '0;
      engine_active <= 1'b0;
    end else begin
      finish_delayed <= finish;
      block_done <= finish_delayed;
      if (finish) begin
        tail_count <= 4'(TAIL_CYCLES);
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 4'd1;
      end
      engine_active <= block_start || busy || (tail_count > 4'd1);
    end
  end

  // READ REQUESTS
  logic [7:0] read_index;
  logic read_valid;

  assign read_index = pass_cycle;
  assign read_valid = busy && (read_index < pass_reads(pass));

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_lane_en[lane] <= 1'b0;
      end else begin
        rd_lane_en[lane] <= read_valid && (!is_pass_x || !read_index[0] || lane == 3);
      end
    end

    always_ff @(posedge clk) begin
      if (is_pass_x) begin
        {rd_lane_bank[lane], rd_lane_addr[lane]} <= x_read_location(read_index[6:0], 2'(lane));
      end else begin
        {rd_lane_bank[lane], rd_lane_addr[lane]} <= butterfly_location(pass, read_index[5:0], 2'(lane));
      end
    end
  end

  // CAPTURE
  // Lanes 1 and 3 swap in the inverse passes, which turns the forward butterfly into the inverse one.
  logic signed [W-1:0] capture_re [4];
  logic signed [W-1:0] capture_im [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    localparam int MIRROR = (lane % 2 == 1) ? 4 - lane : lane;

    word_t word;

    assign word = inverse_select ? rd_lane_data[MIRROR] : rd_lane_data[lane];

    always_ff @(posedge clk) begin
      capture_re[lane] <= $signed(word[16 +: W]);
      capture_im[lane] <= $signed(word[0 +: W]);
    end
  end

  // COPIES
  // Lane 3 of pass F1 reads the last 48 inputs, which are the overlap of the next block. Every table
  // word that pass X reads goes to the same place in the other set.
  logic [7:0] copy_index;
  logic copy_valid;
  logic [9:0] copy_location;

  assign copy_index = pass_cycle - 8'(COPY_OFFSET);
  assign copy_valid = busy && (pass_cycle >= 8'(COPY_OFFSET)) && (copy_index < pass_reads(pass)) && (pass == PASS_F1 || is_pass_x);
  assign copy_location = is_pass_x ? x_read_location(copy_index[6:0], 2'd3) : fft_location(2'd0, copy_index[3:2], copy_index[1:0], copy_index[5:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_en <= 1'b0;
      copy_table <= 1'b0;
    end else begin
      copy_en <= copy_valid;
      copy_table <= copy_valid && is_pass_x;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      {copy_bank, copy_addr} <= copy_location;
      copy_data <= rd_lane_data[3];
    end
  end

  // TWIDDLES
  logic [6:0] twiddle_index;
  logic [9:0] step;
  logic [12:0] cos_magnitude [3];
  logic cos_negative [3];
  logic [12:0] real_factor_magnitude [3];
  logic real_factor_negative [3];
  logic [12:0] imag_factor_magnitude [3];
  logic imag_factor_negative [3];

  assign twiddle_index = 7'(pass_cycle - 8'(is_pass_x ? X_TWIDDLE_OFFSET : TWIDDLE_OFFSET));

  always_ff @(posedge clk) begin
    step <= twiddle_step(pass, twiddle_index);
  end

  fdps_twiddle u_twiddle (
    .clk                   (clk),
    .step                  (step),
    .cos_magnitude         (cos_magnitude),
    .cos_negative          (cos_negative),
    .real_factor_magnitude (real_factor_magnitude),
    .real_factor_negative  (real_factor_negative),
    .imag_factor_magnitude (imag_factor_magnitude),
    .imag_factor_negative  (imag_factor_negative)
  );

  // RADIX-3, EXTENSION AND WEIGHTS
  logic signed [W-1:0] radix3_re [3];
  logic signed [W-1:0] radix3_im [3];
  logic signed [W-1:0] pair_re [2];
  logic signed [W-1:0] pair_im [2];
  logic [27:0] weight_delay [RADIX3_LATENCY];
  logic signed [W-1:0] extended_re [4];
  logic signed [W-1:0] extended_im [4];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      radix3_re[lane] = capture_re[lane];
      radix3_im[lane] = capture_im[lane];
    end
  end

  fdps_radix3 #(.WIDTH(W)) u_radix3 (
    .clk     (clk),
    .load    (pass_cycle[0] == 1'(RADIX3_LOAD_PARITY)),
    .a_re    (radix3_re),
    .a_im    (radix3_im),
    .pair_re (pair_re),
    .pair_im (pair_im)
  );

  // Table word bits [29:16] and [13:0] sit in the low bits of the captured lane 3 sample.
  always_ff @(posedge clk) begin
    weight_delay[0] <= {capture_re[3][13:0], capture_im[3][13:0]};
    for (int i = 1; i < RADIX3_LATENCY; i++) begin
      weight_delay[i] <= weight_delay[i-1];
    end
  end

  fdps_extend_weight #(.WIDTH(W)) u_extend_weight (
    .clk          (clk),
    .second_cycle (pass_cycle[0] != 1'(WEIGHT_FIRST_PARITY)),
    .pair_re      (pair_re),
    .pair_im      (pair_im),
    .weight_low   (weight_delay[RADIX3_LATENCY-1][13:0]),
    .weight_high  (weight_delay[RADIX3_LATENCY-1][27:14]),
    .x_re         (extended_re),
    .x_im         (extended_im)
  );

  // RADIX-4 BUTTERFLY
  // Pass X feeds the butterfly with lanes 1 and 3 swapped, as the inverse passes do.
  logic signed [W-1:0] butterfly_re [4];
  logic signed [W-1:0] butterfly_im [4];
  logic signed [W+1:0] z_re [4];
  logic signed [W+1:0] z_im [4];
  logic signed [W+2:0] z_sum [1:3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_butterfly
    localparam int MIRROR = (lane % 2 == 1) ? 4 - lane : lane;

    assign butterfly_re[lane] = pass_x_select[lane] ? extended_re[MIRROR] : capture_re[lane];
    assign butterfly_im[lane] = pass_x_select[lane] ? extended_im[MIRROR] : capture_im[lane];
  end

  fdps_radix4 #(.WIDTH(W)) u_radix4 (
    .clk   (clk),
    .x_re  (butterfly_re),
    .x_im  (butterfly_im),
    .z_re  (z_re),
    .z_im  (z_im),
    .z_sum (z_sum)
  );

  // TWIDDLE PRODUCTS
  logic signed [W-1:0] result_re [4];
  logic signed [W-1:0] result_im [4];

  for (genvar k = 1; k < 4; k++) begin : g_multiplier
    fdps_complex_multiplier #(.WIDTH(W)) u_multiplier (
      .clk                   (clk),
      .data_re               (z_re[k]),
      .data_im               (z_im[k]),
      .data_sum              (z_sum[k]),
      .cos_magnitude         (cos_magnitude[k-1]),
      .cos_negative          (cos_negative[k-1]),
      .real_factor_magnitude (real_factor_magnitude[k-1]),
      .real_factor_negative  (real_factor_negative[k-1]),
      .imag_factor_magnitude (imag_factor_magnitude[k-1]),
      .imag_factor_negative  (imag_factor_negative[k-1]),
      .result_re             (result_re[k]),
      .result_im             (result_im[k])
    );
  end

  // Output 0 has the trivial twiddle and only needs the scaling, matched to the multiplier latency.
  logic signed [W+2:0] z0_re_offset;
  logic signed [W+2:0] z0_im_offset;
  logic signed [W-1:0] z0_re_rounded;
  logic signed [W-1:0] z0_im_rounded;
  logic signed [W-1:0] z0_re_delayed [MULTIPLIER_LATENCY-1];
  logic signed [W-1:0] z0_im_delayed [MULTIPLIER_LATENCY-1];

  assign z0_re_offset = (W+3)'(z_re[0]) + (W+3)'(2);
  assign z0_im_offset = (W+3)'(z_im[0]) + (W+3)'(2);

  fdps_round #(.IN_WIDTH(W+3), .SHIFT(2), .OUT_WIDTH(W)) u_round_z0_re (
    .value  (z0_re_offset),
    .result (z0_re_rounded)
  );

  fdps_round #(.IN_WIDTH(W+3), .SHIFT(2), .OUT_WIDTH(W)) u_round_z0_im (
    .value  (z0_im_offset),
    .result (z0_im_rounded)
  );

  always_ff @(posedge clk) begin
    z0_re_delayed[0] <= z0_re_rounded;
    z0_im_delayed[0] <= z0_im_rounded;
    for (int i = 1; i < MULTIPLIER_LATENCY - 1; i++) begin
      z0_re_delayed[i] <= z0_re_delayed[i-1];
      z0_im_delayed[i] <= z0_im_delayed[i-1];
    end
    result_re[0] <= z0_re_delayed[MULTIPLIER_LATENCY-2];
    result_im[0] <= z0_im_delayed[MULTIPLIER_LATENCY-2];
  end

  // WRITE REQUESTS
  logic [7:0] write_index;
  logic write_valid;

  assign write_index = pass_cycle - 8'(is_pass_x ? X_WRITE_OFFSET : WRITE_OFFSET);
  assign write_valid = busy && (pass_cycle >= 8'(is_pass_x ? X_WRITE_OFFSET : WRITE_OFFSET)) && (write_index < pass_reads(pass)) && (!is_pass_x || !write_index[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_lane_en <= '0;
    end else begin
      wr_lane_en <= {4{write_valid}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    always_ff @(posedge clk) begin
      if (is_pass_x) begin
        {wr_lane_bank[lane], wr_lane_addr[lane]} <= x_write_location(write_index[6:1], 2'(lane));
      end else begin
        {wr_lane_bank[lane], wr_lane_addr[lane]} <= butterfly_location(pass, write_index[5:0], 2'(lane));
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_write_data
    assign wr_lane_data[lane] = {16'(result_re[lane]), 16'(result_im[lane])};
  end

endmodule
