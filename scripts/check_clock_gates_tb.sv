`timescale 1ns / 1ps

module check_clock_gates_tb;

  localparam real PERIOD = 7.14;
  localparam int RESET_EDGES = 4;
  localparam int RELEASE_EDGES = 2;            // the synchronised reset ends at the second edge after release
  localparam int ENGINE_TAIL = 9;              // cycles the engine gate may stay open after block_done
  localparam int INIT_TAIL = 3;
  localparam int BIST_EDGES = 6;
  localparam int SYMBOL_BEATS = 72;
  localparam int OUTPUT_BEATS = 96;
  localparam int CASE_BLOCKS = 2;
  localparam int MAX_BEATS = 1024;
  localparam int IDLE_CYCLES = 300;
  localparam int BLOCK_RESET_DELAY = 100;      // cycles from block_start to the reset in a block
  localparam int WAIT_LIMIT = 5000;
  localparam int RUN_LIMIT = 50000;
  localparam int REPORT_LIMIT = 10;

  // CLOCK AND PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic        bist_a_men = 1'b0;
  logic        bist_a_wen = 1'b0;
  logic        bist_b_men = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [31:0] bist_dout_a;
  logic [31:0] bist_dout_b;

  always #(PERIOD / 2) clk_core = ~clk_core;

  fdps dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_a_addr   (bist_addr),
    .bist_a_din    (bist_din),
    .bist_a_bm     ('1),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (1'b0),
    .bist_b_addr   (bist_addr),
    .bist_b_din    (32'd0),
    .bist_b_bm     (32'd0),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (1'b0),
    .bist_b_ren    (bist_b_ren),
    .bist_dout_a   (bist_dout_a),
    .bist_dout_b   (bist_dout_b)
  );

  // TEST VECTORS
  string       case_dir;
  logic [31:0] info [3];
  logic [71:0] stimulus [MAX_BEATS];
  int          input_beats;
  int          output_beats;
  string       phase = "power-on reset";

  task automatic stop(input string reason);
    $display("GATE FAIL %s", reason);
    $fatal(1);
  endtask

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir))
      stop("no +case=DIR given");
    foreach (info[i])
      info[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      stimulus[i] = '1;
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    input_beats = int'(info[0]);
    output_beats = int'(info[1]);
    if (info[2] != CASE_BLOCKS || input_beats <= 0 || input_beats > MAX_BEATS || output_beats != CASE_BLOCKS * OUTPUT_BEATS)
      stop($sformatf("%s is not a case of %0d blocks", case_dir, CASE_BLOCKS));
    if (stimulus[input_beats - 1][55:48] === 8'hff)
      stop($sformatf("%s has lines missing", case_dir));
  endtask

  // RULE
  // Every sample is taken just before a rising edge and describes the cycle that the edge ends, which
  // is the cycle whose enable the gate latch holds for that edge.
  int          edges = 0;
  int          release_edges = 0;
  logic        in_reset;
  logic        in_block;
  logic        block_open = 1'b0;
  logic        block_set = 1'b0;
  int          engine_tail [2];
  logic [1:0]  load_before = '0;
  logic [1:0]  drain_open = '0;
  logic        drain_oldest = 1'b0;
  int          init_tail = 0;
  logic [BIST_EDGES-1:0] bist_history = '0;    // bit k is bist_en k+1 edges back
  logic [1:0]  in_use;

  int violations = 0;
  int reset_checks = 0;
  int idle_checks = 0;
  int idle_after_block = 0;
  int block_checks = 0;
  int set_open_checks [2];
  int set_closed_checks [2];
  int bist_cycles = 0;
  int blocks_done = 0;
  int blocks_cut = 0;

  initial begin
    engine_tail[0] = 0;
    engine_tail[1] = 0;
    set_open_checks[0] = 0;
    set_open_checks[1] = 0;
    set_closed_checks[0] = 0;
    set_closed_checks[1] = 0;
  end

  task automatic expect_gate(input string gate, input logic enable, input logic wanted, input string state);
    string seen;
    if (enable !== wanted) begin
      violations++;
      seen = enable === 1'b1 ? "open" : enable === 1'b0 ? "closed" : "unknown";
      if (violations <= REPORT_LIMIT)
        $display("GATE FAIL cycle %0d (%s): %s gate %s %s", edges, phase, gate, seen, state);
    end
  endtask

  task automatic expect_known(input string gate, input logic enable);
    if ($isunknown(enable)) begin
      violations++;
      if (violations <= REPORT_LIMIT)
        $display("GATE FAIL cycle %0d (%s): %s gate enable unknown", edges, phase, gate);
    end
  endtask

  always @(posedge clk_core) begin
    in_reset = !rst_n || release_edges < RELEASE_EDGES;
    in_block = !in_reset && (dut.block_start || block_open);
    for (int s = 0; s < 2; s++)
      in_use[s] = engine_tail[s] != 0
                  || load_before[s]
                  || (|dut.load_wr_en && dut.load_wr_set == s[0])
                  || drain_open[s]
                  || (dut.drain_start && dut.drain_set == s[0])
                  || |dut.init_wr_en || init_tail != 0
                  || |bist_history;

    // CHECKS
    // The BIST pin register has no reset and holds an unknown value until the first edge, so the
    // cycle that the first edge ends is not judged.
    if (edges > 0) begin
      if (in_reset) begin
        reset_checks++;
        expect_gate("engine", dut.engine_clock_enable, 1'b0, "in reset");
        for (int s = 0; s < 2; s++) begin
          if (bist_history[0])
            expect_known($sformatf("set %0d", s), dut.set_clock_enable[s]);
          else
            expect_gate($sformatf("set %0d", s), dut.set_clock_enable[s], 1'b0, "in reset");
        end
      end else begin
        if (in_block) begin
          block_checks++;
          expect_gate("engine", dut.engine_clock_enable, 1'b1, "in a block");
        end else if (engine_tail[0] == 0 && engine_tail[1] == 0) begin
          idle_checks++;
          if (blocks_done > 0)
            idle_after_block++;
          expect_gate("engine", dut.engine_clock_enable, 1'b0, "with no block in the engine");
        end else begin
          expect_known("engine", dut.engine_clock_enable);
        end

        for (int s = 0; s < 2; s++) begin
          if (in_block && (block_open ? block_set : dut.engine_set) == s[0]) begin
            set_open_checks[s]++;
            expect_gate($sformatf("set %0d", s), dut.set_clock_enable[s], 1'b1, "in a block of the set");
          end else if (!in_use[s]) begin
            set_closed_checks[s]++;
            expect_gate($sformatf("set %0d", s), dut.set_clock_enable[s], 1'b0, "with the set not in use");
          end else begin
            expect_known($sformatf("set %0d", s), dut.set_clock_enable[s]);
          end
        end
      end
    end

    // WINDOWS
    if (in_reset) begin
      if (block_open)
        blocks_cut++;
      block_open = 1'b0;
      engine_tail[0] = 0;
      engine_tail[1] = 0;
      load_before = '0;
      drain_open = '0;
      init_tail = 0;
    end else begin
      for (int s = 0; s < 2; s++)
        if (engine_tail[s] != 0)
          engine_tail[s]--;
      if (dut.block_start) begin
        block_open = 1'b1;
        block_set = dut.engine_set;
      end
      if (dut.block_done && in_block) begin
        block_open = 1'b0;
        engine_tail[block_set] = ENGINE_TAIL;
        blocks_done++;
      end

      for (int s = 0; s < 2; s++)
        load_before[s] = |dut.load_wr_en && dut.load_wr_set == s[0];

      if (dut.drain_done && drain_open != 0) begin
        drain_open[drain_oldest] = 1'b0;
        drain_oldest = !drain_oldest;
      end
      if (dut.drain_start) begin
        if (drain_open == 0)
          drain_oldest = dut.drain_set;
        drain_open[dut.drain_set] = 1'b1;
      end

      if (|dut.init_wr_en)
        init_tail = INIT_TAIL;
      else if (init_tail != 0)
        init_tail--;
    end

    if (bist_en)
      bist_cycles++;
    bist_history = {bist_history[BIST_EDGES-2:0], bist_en};
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < RELEASE_EDGES)
      release_edges++;
    edges++;
  end

  // OUTPUT STREAM
  // Icarus evaluates the twiddle table, a constant function, to other values than its run-time result,
  // so the output data differ from the model. Only the framing is checked here.
  int out_index = 0;
  int out_blocks = 0;
  int framing_errors = 0;

  always @(posedge clk_core) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_index >= output_beats || m_axis_tlast !== (out_index % OUTPUT_BEATS == OUTPUT_BEATS - 1)) begin
        framing_errors++;
        if (framing_errors <= REPORT_LIMIT)
          $display("GATE FAIL output beat %0d of %0d with m_axis_tlast %b", out_index, output_beats, m_axis_tlast);
      end else if (m_axis_tlast) begin
        out_blocks++;
      end
      out_index++;
    end
  end

  // STIMULUS
  // Inputs change at falling edges, and handshakes are sampled at rising edges.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic reset(input int edge_count);
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (edge_count) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT)
        stop($sformatf("s_axis_tready stayed low after %0d cycles (%s)", WAIT_LIMIT, phase));
    end
  endtask

  task automatic send(input logic [71:0] beat);
    int cycles;
    @(negedge clk_core);
    s_axis_tdata = beat[47:0];
    s_axis_tlast = beat[48];
    s_axis_tuser = beat[52];
    s_axis_tvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT)
        stop($sformatf("input beat not accepted after %0d cycles (%s)", WAIT_LIMIT, phase));
    end while (s_axis_tready !== 1'b1);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic bist_command(input logic [2:0] macro, input logic write, input logic read);
    @(negedge clk_core);
    bist_sel = macro;
    bist_addr = 8'd200;
    bist_din = {5'd0, macro, 24'h5a5a5a};
    bist_a_men = write;
    bist_a_wen = write;
    bist_b_men = read;
    bist_b_ren = read;
  endtask

  // SEQUENCE
  initial begin
    #(RUN_LIMIT * PERIOD);
    stop($sformatf("still running after %0d cycles (%s)", RUN_LIMIT, phase));
  end

  initial begin
    int cycles;
    int symbol_beats;

    load_case();

    #1 rst_n = 1'b0;
    repeat (RESET_EDGES + 2) @(negedge clk_core);
    rst_n = 1'b1;
    phase = "initialisation";
    wait_ready();
    phase = "idle";
    idle(IDLE_CYCLES);

    // BIST IN IDLE
    phase = "BIST";
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_command(3'd0, 1'b1, 1'b0);
    bist_command(3'd0, 1'b0, 1'b1);
    bist_command(3'd4, 1'b1, 1'b0);
    bist_command(3'd4, 1'b0, 1'b1);
    bist_command(3'd4, 1'b0, 1'b0);
    idle(8);
    bist_en = 1'b0;
    phase = "idle after BIST";
    idle(IDLE_CYCLES);

    // RESET ACROSS BIST
    // BIST locks the block until a reset. Here bist_en rises inside the reset and falls after the
    // release, so that the set gates may follow the BIST pin register through the reset.
    phase = "reset with BIST";
    @(negedge clk_core);
    rst_n = 1'b0;
    idle(2);
    bist_en = 1'b1;
    idle(RESET_EDGES);
    rst_n = 1'b1;
    idle(3);
    bist_en = 1'b0;
    phase = "initialisation after BIST";
    wait_ready();
    phase = "idle";
    idle(IDLE_CYCLES);

    // TWO BLOCKS
    // The output is ready three cycles in four, so the drains stall.
    phase = "two blocks";
    fork
      begin
        for (int i = 0; i < input_beats; i++)
          send(stimulus[i]);
      end
      begin
        cycles = 0;
        while (out_index < output_beats && cycles < WAIT_LIMIT) begin
          @(negedge clk_core);
          m_axis_tready = (edges % 4) != 0;
          cycles++;
        end
        m_axis_tready = 1'b1;
      end
    join
    if (out_index < output_beats)
      stop($sformatf("%0d of %0d output beats after %0d cycles", out_index, output_beats, cycles));
    phase = "idle after blocks";
    idle(IDLE_CYCLES);

    // RESET IN A BLOCK
    // One more block of symbols, then a reset while the engine runs it.
    phase = "third block";
    symbol_beats = 0;
    for (int i = 0; i < input_beats && symbol_beats < SYMBOL_BEATS; i++) begin
      if (!stimulus[i][52]) begin
        send(stimulus[i]);
        symbol_beats++;
      end
    end
    cycles = 0;
    while (!block_open) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT)
        stop("the third block did not start");
    end
    idle(BLOCK_RESET_DELAY);
    phase = "reset in a block";
    reset(RESET_EDGES);
    phase = "initialisation";
    wait_ready();
    phase = "idle after reset";
    idle(IDLE_CYCLES);

    // REPORT
    $display("GATE CYCLES reset %0d, block %0d, idle %0d (%0d after a block), BIST %0d", reset_checks,
             block_checks, idle_checks, idle_after_block, bist_cycles);
    $display("GATE SETS open in a block %0d and %0d, closed while not in use %0d and %0d", set_open_checks[0],
             set_open_checks[1], set_closed_checks[0], set_closed_checks[1]);
    $display("GATE BLOCKS completed %0d, cut by reset %0d, output blocks %0d", blocks_done,
             blocks_cut, out_blocks);
    if (blocks_done < CASE_BLOCKS || out_blocks < CASE_BLOCKS || blocks_cut < 1 || idle_after_block == 0
        || set_open_checks[0] == 0 || set_open_checks[1] == 0 || set_closed_checks[0] == 0
        || set_closed_checks[1] == 0 || bist_cycles == 0 || reset_checks == 0)
      stop("the sequence did not reach every point that the rule covers");
    if (violations != 0 || framing_errors != 0)
      stop($sformatf("%0d gate violations, %0d output framing errors", violations, framing_errors));
    $display("GATE PASS");
    $finish;
  end

endmodule
