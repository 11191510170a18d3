// Set roles, block start, drain order, initialisation and BIST lock-out.
module fdps_sequencer
  import fdps_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       last_beat_taken,
  output logic       swap_ready,
  output logic       input_enable,
  output logic       output_stop,

  output logic       engine_set,
  output logic       block_start,
  input  logic       block_done,
  input  logic       engine_active,

  output logic       drain_start,
  output logic       drain_set,
  input  logic       drain_done,

  output logic [BANKS-1:0] init_wr_en,     // one copy a bank pair
  output addr_t      init_wr_addr,

  input  logic       bist_seen,
  output logic       bist_lock,

  input  logic [1:0] load_clock_enable,
  input  logic [1:0] drain_clock_enable,
  input  logic       bist_clock_enable,
  output logic       engine_clock_enable,
  output logic [1:0] set_clock_enable
);

  // INITIALISATION
  typedef enum logic [1:0] {
    WAIT_QUIET,
    CLEARING,
    SETTLING,
    RUNNING
  } init_state_t;

  init_state_t init_state;
  logic [3:0]  quiet_count;
  logic [1:0]  settle_count;
  logic        init_start;
  logic        init_end;

  // The quiet count starts full, so initialisation starts at edge 3 after the release
  // unless bist_en is high at edge 2 (edge 1 being the first rising edge with rst_n high).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 4'(BIST_QUIET_EDGES);
    end else if (bist_seen) begin
      quiet_count <= '0;
    end else if (quiet_count != 4'(BIST_QUIET_EDGES)) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign init_start = (init_state == WAIT_QUIET) && (quiet_count == 4'(BIST_QUIET_EDGES)) && !bist_seen;
  assign init_end = (init_state == CLEARING) && (init_wr_addr == 8'(TABLE_BASE + 31));

  // Overlap addresses 0 to 15, then table addresses 128 to 159, in both sets at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= WAIT_QUIET;
      init_wr_addr <= '0;
      settle_count <= '0;
    end else begin
      case (init_state)
        WAIT_QUIET: begin
          if (init_start) begin
            init_state <= CLEARING;
          end
        end
        CLEARING: begin
          if (init_end) begin
            init_state <= SETTLING;
          end else if (init_wr_addr == 8'd15) begin
            init_wr_addr <= 8'(TABLE_BASE);
          end else begin
            init_wr_addr <= init_wr_addr + 8'd1;
          end
        end
        SETTLING: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            init_state <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Each bank pair gets its own copy of the write enable, which sits in that pair's channel. Synthesis would
  // otherwise merge the copies into one flop that drives all four pairs across the macro field.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_wr_en <= '0;
    end else if (init_start) begin
      init_wr_en <= '1;
    end else if (init_end) begin
      init_wr_en <= '0;
    end
  end

  // BIST LOCK-OUT
  logic init_started;

  assign init_started = (init_state != WAIT_QUIET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_lock <= 1'b0;
    end else if (bist_seen && init_started) begin
      bist_lock <= 1'b1;
    end
  end

  assign input_enable = (init_state == RUNNING) && !bist_lock && !bist_seen;
  assign output_stop = bist_lock || bist_seen;

  // SWAP
  logic       engine_busy;
  logic [1:0] drain_pending;                // a finished block waits in this set
  logic       drain_busy;
  logic       drain_head;
  logic       engine_busy_next;
  logic       engine_set_next;
  logic [1:0] drain_pending_next;
  logic       drain_now;

  assign engine_set_next = engine_set ^ last_beat_taken;
  assign engine_busy_next = (engine_busy || last_beat_taken) && !block_done;

  always_comb begin
    drain_pending_next = drain_pending;
    if (block_done) begin
      drain_pending_next[engine_set] = 1'b1;
    end
    if (drain_done) begin
      drain_pending_next[drain_head] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_set <= 1'b0;
      block_start <= 1'b0;
      engine_busy <= 1'b0;
      drain_pending <= '0;
      swap_ready <= 1'b0;
    end else begin
      engine_set <= engine_set_next;
      block_start <= last_beat_taken;
      engine_busy <= engine_busy_next;
      drain_pending <= drain_pending_next;
      swap_ready <= (init_state == RUNNING) && !bist_lock && !last_beat_taken && !engine_busy_next
                    && !drain_pending_next[!engine_set_next];
    end
  end

  // DRAIN ORDER
  // Blocks alternate between the sets, so the next block to drain is always in the other set.
  assign drain_now = !drain_busy && drain_pending[drain_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_start <= 1'b0;
      drain_head <= 1'b1;
    end else begin
      drain_busy <= (drain_busy || drain_now) && !drain_done;
      drain_start <= drain_now;
      drain_head <= drain_head ^ drain_done;
    end
  end

  assign drain_set = drain_head;

  // CLOCK ENABLES
  // A gate passes the edge after the cycle in which its enable is high.
  logic engine_running;
  logic init_clocks;

  assign engine_running = engine_active || block_start;
  assign init_clocks = (init_state == CLEARING) || (init_state == SETTLING);
  assign engine_clock_enable = engine_running;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_clock_enable[s] = (engine_running && engine_set == s[0]) || load_clock_enable[s]
                            || drain_clock_enable[s] || init_clocks || bist_clock_enable;
    end
  end

endmodule
