// Output drain, gain and saturation, and the output stream.
module fdps_output
  import fdps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic [63:0]             m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  input  logic                    drain_start,
  input  logic                    drain_set,
  output logic                    drain_done,
  input  logic                    output_stop,

  output logic [BANKS-1:0]        drain_rd_en,
  output addr_t [BANKS-1:0]       drain_rd_addr,
  output logic                    drain_rd_set,
  input  word_t [BANKS-1:0]       drain_rd_data,
  output logic [1:0]              drain_clock_enable
);

  // READ ISSUE
  // Beat j carries samples n = 32 + 2j and n + 1. IFFT position 64*k1 + 16*k2 + 4*k3 + k4
  // holds n = k1 + 4*k2 + 16*k3 + 64*k4, so the digits are bit fields of n.
  logic       draining;
  logic [6:0] issue_beat;
  logic [6:0] expected_beat;
  logic       issue;
  logic [6:0] half_n;                      // n / 2
  logic [1:0] k1;
  logic [1:0] k2;
  logic [1:0] k3;
  logic [1:0] k4;
  bank_t      even_bank;
  bank_t      odd_bank;
  logic       rewind;
  logic       rewind_pending;
  logic [6:0] rewind_beat;
  logic       accept;
  logic       arriving_valid;
  logic [6:0] arriving_beat;
  logic       arriving_last;

  assign issue = draining && (issue_beat != 7'(OUTPUT_BEATS)) && !output_stop;
  assign half_n = issue_beat + 7'd16;
  assign k1 = {half_n[0], 1'b0};
  assign k2 = half_n[2:1];
  assign k3 = half_n[4:3];
  assign k4 = half_n[6:5];
  assign even_bank = k1 + k2 + k3 + k4;
  assign odd_bank = even_bank + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_rd_set <= 1'b0;
      issue_beat <= '0;
      expected_beat <= '0;
      drain_done <= 1'b0;
      rewind_pending <= 1'b0;
    end else begin
      drain_done <= accept && arriving_last;
      rewind_pending <= rewind && !drain_start;
      if (drain_start) begin
        draining <= 1'b1;
        drain_rd_set <= drain_set;
        issue_beat <= '0;
        expected_beat <= '0;
      end else begin
        if (accept) begin
          expected_beat <= expected_beat + 7'd1;
          if (arriving_last) begin
            draining <= 1'b0;
          end
        end
        if (rewind_pending) begin
          issue_beat <= rewind_beat;
        end else if (issue) begin
          issue_beat <= issue_beat + 7'd1;
        end
      end
    end
  end

  // The restart point is registered to keep the output handshake off the read address.
  always_ff @(posedge clk) begin
    rewind_beat <= expected_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rd_en <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        drain_rd_en[b] <= issue && (even_bank == b[1:0] || odd_bank == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      drain_rd_addr[b] <= {2'b01, (even_bank == b[1:0]) ? k1 : k1 + 2'd1, k2, k3};
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drain_clock_enable[s] = draining && drain_rd_set == s[0];
    end
  end

  // READ TAGS
  // Entry k belongs to the request made k cycles earlier, entry 0 to the request register.
  logic       tag_valid [DRAIN_READ_LATENCY+1];
  logic [6:0] tag_beat [DRAIN_READ_LATENCY+1];
  bank_t      tag_bank [DRAIN_READ_LATENCY+1];   // bank of the even sample

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= DRAIN_READ_LATENCY; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      for (int k = 1; k <= DRAIN_READ_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_beat[0] <= issue_beat;
    tag_bank[0] <= even_bank;
    for (int k = 1; k <= DRAIN_READ_LATENCY; k++) begin
      tag_beat[k] <= tag_beat[k-1];
      tag_bank[k] <= tag_bank[k-1];
    end
  end

  assign arriving_valid = tag_valid[DRAIN_READ_LATENCY];
  assign arriving_beat = tag_beat[DRAIN_READ_LATENCY];
  assign arriving_last = (arriving_beat == 7'(OUTPUT_BEATS - 1));

  // GAIN AND SATURATION
  function automatic logic [15:0] scale(input logic [15:0] value);
    logic signed [23:0] shifted;
    shifted = 24'($signed(value[SAMPLE_WIDTH-1:0])) <<< OUTPUT_SHIFT;
    if (shifted > 24'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  word_t       even_word;
  word_t       odd_word;
  logic [63:0] beat_data;

  assign even_word = drain_rd_data[tag_bank[DRAIN_READ_LATENCY-1]];
  assign odd_word = drain_rd_data[tag_bank[DRAIN_READ_LATENCY-1] + 2'd1];

  always_ff @(posedge clk) begin
    beat_data <= {scale(odd_word[31:16]), scale(odd_word[15:0]), scale(even_word[31:16]), scale(even_word[15:0])};
  end

  // OUTPUT REGISTER AND SKID
  // Reads are issued without waiting for room. A beat that finds no room is dropped, and
  // the reads restart from it, so the buffer needs only two entries at full rate.
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        pop;
  logic        output_free;
  logic        arrive;
  logic        move_skid;

  assign pop = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || pop;
  assign arrive = arriving_valid && (arriving_beat == expected_beat);
  assign accept = arrive && (!skid_valid || pop) && !output_stop;
  assign rewind = arrive && !accept;
  assign move_skid = output_free && skid_valid && !output_stop;

  // tlast is a control output, so it has a known value from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= move_skid || accept;
      end
      if (move_skid) begin
        m_axis_tlast <= skid_last;
      end else if (output_free && accept) begin
        m_axis_tlast <= arriving_last;
      end
      if (move_skid) begin
        skid_valid <= accept;
      end else if (!output_free && accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_skid) begin
      m_axis_tdata <= skid_data;
    end else if (output_free && accept) begin
      m_axis_tdata <= beat_data;
    end
    if (accept && (move_skid || !output_free)) begin
      skid_data <= beat_data;
      skid_last <= arriving_last;
    end
  end

endmodule
