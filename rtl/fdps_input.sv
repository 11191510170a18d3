// Input stream, symbol and configuration parser, and the write port of the loading set.
module fdps_input
  import fdps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [47:0]             s_axis_tdata,
  input  logic                    s_axis_tuser,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  input  logic                    input_enable,
  input  logic                    swap_ready,
  input  logic                    engine_set,
  output logic                    last_beat_taken,

  input  logic                    copy_en,
  input  bank_t                   copy_bank,
  input  addr_t                   copy_addr,
  input  word_t                   copy_data,
  input  logic                    copy_table,

  output logic [BANKS-1:0]        load_wr_en,
  output addr_t [BANKS-1:0]       load_wr_addr,
  output word_t [BANKS-1:0]       load_wr_data,
  output logic [BANKS-1:0][1:0]   load_wr_half,
  output logic                    load_wr_set,
  output logic [1:0]              load_clock_enable
);

  localparam int LAST_BEAT = NEW_SYMBOLS / 2 - 1;

  typedef struct packed {
    logic        user;
    logic        last;
    logic        final_symbols;   // completes the block
    logic [47:0] data;
  } beat_t;

  // PORT AND SKID BUFFER
  beat_t      head;
  beat_t      skid;
  beat_t      incoming;
  logic       head_valid;
  logic       skid_valid;
  logic       head_free;
  logic       skid_valid_next;
  logic       take;
  logic       consume;
  logic [6:0] port_count;                  // symbol beats taken in this block
  logic [6:0] port_count_next;
  logic       final_pending_next;
  logic       config_next;

  assign take = s_axis_tvalid && s_axis_tready;
  assign incoming = {s_axis_tuser, s_axis_tlast, !s_axis_tuser && port_count == 7'(LAST_BEAT), s_axis_tdata};
  assign head_free = !head_valid || consume;
  assign skid_valid_next = !head_free && (skid_valid || take);

  always_comb begin
    port_count_next = port_count;
    if (take && !s_axis_tuser) begin
      port_count_next = (port_count == 7'(LAST_BEAT)) ? '0 : port_count + 7'd1;
    end
  end

  // While the next symbol beat would complete a block that cannot start its transform,
  // ready rises only for a configuration beat that waits at the port: AXI4-Stream holds
  // that beat unchanged, so its kind is known before it is taken.
  assign final_pending_next = (port_count_next == 7'(LAST_BEAT));
  assign config_next = s_axis_tvalid && s_axis_tuser && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_count <= '0;
    end else begin
      s_axis_tready <= input_enable && !skid_valid_next && (!final_pending_next || swap_ready || config_next);
      port_count <= port_count_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid || take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : incoming;
    end
    if (!head_free && take) begin
      skid <= incoming;
    end
  end

  // SYMBOL POSITIONS
  // Digits of the even position 48*d1 + 12*d2 + 3*d3 + d4 of the head beat. Banks and
  // addresses of both symbols are kept in registers, so the arbiter starts from flops.
  typedef struct packed {
    logic [1:0] digit1;
    logic [1:0] digit2;
    logic [1:0] digit3;
    logic [1:0] digit4;
  } position_t;

  localparam position_t FIRST_POSITION = {2'd1, 2'd0, 2'd0, 2'd0};   // position 48

  position_t  position;
  position_t  next_position;
  bank_t      symbol_bank [2];
  addr_t      symbol_addr [2];
  word_t      symbol_word [2];

  function automatic bank_t even_bank(input position_t at);
    return at.digit1 + at.digit2 + at.digit3 + at.digit4;
  endfunction

  // An even position never has d3 = 3 and d4 = 2, so the odd one never carries into d2.
  function automatic bank_t odd_bank(input position_t at);
    return (at.digit4 == 2'd2) ? even_bank(at) - 2'd1 : even_bank(at) + 2'd1;
  endfunction

  // Address 16*d1 + 4*d2 + d3 of the even symbol, then of the odd one
  function automatic logic [15:0] addresses(input position_t at);
    return {2'b00, at.digit1, at.digit2, (at.digit4 == 2'd2) ? at.digit3 + 2'd1 : at.digit3,
            2'b00, at.digit1, at.digit2, at.digit3};
  endfunction

  // Two symbols on: d4 steps by 2 modulo 3 and carries into d3, d2 and d1
  always_comb begin
    next_position = position;
    next_position.digit4 = (position.digit4 == 2'd0) ? 2'd2 : position.digit4 - 2'd1;
    if (position.digit4 != 2'd0) begin
      next_position.digit3 = position.digit3 + 2'd1;
      if (position.digit3 == 2'd3) begin
        next_position.digit2 = position.digit2 + 2'd1;
        if (position.digit2 == 2'd3) begin
          next_position.digit1 = position.digit1 + 2'd1;
        end
      end
    end
    if (head.final_symbols) begin
      next_position = FIRST_POSITION;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= FIRST_POSITION;
      symbol_bank[0] <= even_bank(FIRST_POSITION);
      symbol_bank[1] <= odd_bank(FIRST_POSITION);
      {symbol_addr[1], symbol_addr[0]} <= addresses(FIRST_POSITION);
    end else if (consume && !head.user) begin
      position <= next_position;
      symbol_bank[0] <= even_bank(next_position);
      symbol_bank[1] <= odd_bank(next_position);
      {symbol_addr[1], symbol_addr[0]} <= addresses(next_position);
    end
  end

  // A 12-bit component is left-aligned in the internal width and sign-extended to 16 bits.
  function automatic logic [15:0] component(input logic [11:0] value);
    logic [SAMPLE_WIDTH-1:0] aligned;
    aligned = {value, {(SAMPLE_WIDTH - INPUT_WIDTH){1'b0}}};
    return 16'($signed(aligned));
  endfunction

  assign symbol_word[0] = {component(head.data[23:12]), component(head.data[11:0])};
  assign symbol_word[1] = {component(head.data[47:36]), component(head.data[35:24])};

  // WEIGHT POSITIONS
  // Beat k carries bins 2k and 2k+1. They differ only in k1, so they share the address and
  // half-word and lie in neighbouring banks.
  logic [7:0] packet_count;                // 128 and above are ignored
  logic [7:0] next_packet_count;
  bank_t      weight_bank_even;
  bank_t      weight_bank_odd;
  addr_t      weight_addr;
  logic       weight_half;
  word_t      weight_word [2];

  function automatic bank_t weight_bank_of(input logic [4:0] count);
    return {count[0], 1'b0} + count[2:1] + count[4:3] + 2'd3;
  endfunction

  assign weight_bank_odd = weight_bank_even + 2'd1;
  assign weight_addr = {3'b100, packet_count[6], packet_count[4:1]};
  assign weight_half = packet_count[5];
  assign weight_word[0] = weight_half ? {2'b00, head.data[13:0], 16'b0} : {16'b0, 2'b00, head.data[13:0]};
  assign weight_word[1] = weight_half ? {2'b00, head.data[37:24], 16'b0} : {16'b0, 2'b00, head.data[37:24]};

  always_comb begin
    next_packet_count = packet_count;
    if (head.last) begin
      next_packet_count = '0;
    end else if (!packet_count[7]) begin
      next_packet_count = packet_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
      weight_bank_even <= weight_bank_of('0);
    end else if (consume && head.user) begin
      packet_count <= next_packet_count;
      weight_bank_even <= weight_bank_of(next_packet_count[4:0]);
    end
  end

  // COPY REQUESTS
  logic  copy_valid;
  bank_t copy_bank_q;
  addr_t copy_addr_q;
  word_t copy_data_q;
  logic  copy_table_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= copy_en;
    end
  end

  always_ff @(posedge clk) begin
    copy_bank_q <= copy_bank;
    copy_addr_q <= copy_addr;
    copy_data_q <= copy_data;
    copy_table_q <= copy_table;
  end

  // WEIGHT FLAGS
  // One flag a bin of the loading set, indexed by bank, table address and half-word.
  logic [255:0] weight_flag;
  logic [1:0]   copy_flag;

  assign copy_flag[0] = weight_flag[{copy_bank_q, copy_addr_q[4:0], 1'b0}];
  assign copy_flag[1] = weight_flag[{copy_bank_q, copy_addr_q[4:0], 1'b1}];

  // ARBITER
  // A copy takes its bank first, and a beat that needs the same bank waits until the copies
  // have left it.
  logic  beat_writes;
  bank_t beat_bank [2];
  addr_t beat_addr [2];
  word_t beat_word [2];
  logic  beat_half;
  logic  copy_conflict;
  logic  final_wait;

  assign beat_writes = !head.user || !packet_count[7];
  assign beat_bank[0] = head.user ? weight_bank_even : symbol_bank[0];
  assign beat_bank[1] = head.user ? weight_bank_odd : symbol_bank[1];
  assign beat_addr[0] = head.user ? weight_addr : symbol_addr[0];
  assign beat_addr[1] = head.user ? weight_addr : symbol_addr[1];
  assign beat_word[0] = head.user ? weight_word[0] : symbol_word[0];
  assign beat_word[1] = head.user ? weight_word[1] : symbol_word[1];
  assign beat_half = head.user && weight_half;
  assign copy_conflict = copy_valid && beat_writes && (copy_bank_q == beat_bank[0] || copy_bank_q == beat_bank[1]);
  assign final_wait = head.final_symbols && !swap_ready;
  assign consume = head_valid && !copy_conflict && !final_wait;
  assign last_beat_taken = consume && head.final_symbols;

  // The flags clear one cycle after the swap, to keep the swap off the 256 flags. A weight
  // taken in that cycle already belongs to the new loading set, so its flag is kept.
  logic flag_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_clear <= 1'b0;
    end else begin
      flag_clear <= last_beat_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_flag <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (consume && head.user && !packet_count[7]
            && (i[7:6] == beat_bank[0] || i[7:6] == beat_bank[1]) && i[5:0] == {weight_addr[4:0], weight_half}) begin
          weight_flag[i] <= 1'b1;
        end else if (flag_clear) begin
          weight_flag[i] <= 1'b0;
        end
      end
    end
  end

  // WRITE REGISTERS
  logic       write_beat;
  logic [1:0] beat_mask;
  logic       load_any;
  logic       load_any_before;
  logic       load_set_before;

  assign write_beat = consume && beat_writes;
  assign beat_mask = !head.user ? 2'b11 : (beat_half ? 2'b10 : 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wr_en <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        load_wr_en[b] <= (copy_valid && copy_bank_q == b[1:0])
                         || (write_beat && (beat_bank[0] == b[1:0] || beat_bank[1] == b[1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    load_wr_set <= !engine_set;
    for (int b = 0; b < BANKS; b++) begin
      if (copy_valid && copy_bank_q == b[1:0]) begin
        load_wr_addr[b] <= copy_addr_q;
        load_wr_data[b] <= copy_data_q;
        load_wr_half[b] <= copy_table_q ? ~copy_flag : 2'b11;
      end else if (beat_bank[0] == b[1:0]) begin
        load_wr_addr[b] <= beat_addr[0];
        load_wr_data[b] <= beat_word[0];
        load_wr_half[b] <= beat_mask;
      end else begin
        load_wr_addr[b] <= beat_addr[1];
        load_wr_data[b] <= beat_word[1];
        load_wr_half[b] <= beat_mask;
      end
    end
  end

  // SET CLOCK REQUEST
  // A write needs the edge that takes it at the macro pins and the edge that performs it.
  assign load_any = |load_wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_any_before <= 1'b0;
      load_set_before <= 1'b0;
    end else begin
      load_any_before <= load_any;
      load_set_before <= load_wr_set;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_clock_enable[s] = (load_any && load_wr_set == s[0]) || (load_any_before && load_set_before == s[0]);
    end
  end

endmodule
