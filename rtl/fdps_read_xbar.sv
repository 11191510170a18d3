// Engine read crossbar between the four lanes and the four banks.
module fdps_read_xbar
  import fdps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              rd_lane_en,
  input  bank_t [3:0]             rd_lane_bank,
  input  addr_t [3:0]             rd_lane_addr,
  output word_t [3:0]             rd_lane_data,

  output logic [BANKS-1:0]        bank_rd_en,
  output addr_t [BANKS-1:0]       bank_rd_addr,
  input  word_t [BANKS-1:0]       bank_rd_data
);

  // Lane to bank, edge t+1 after the engine request
  localparam int RETURN_STAGES = ENGINE_READ_LATENCY - 1;

  logic [BANKS-1:0]  bank_hit;
  addr_t [BANKS-1:0] bank_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hit[b] = 1'b0;
      bank_addr[b] = '0;
      for (int l = 0; l < 4; l++) begin
        if (rd_lane_en[l] && rd_lane_bank[l] == b[1:0]) begin
          bank_hit[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | rd_lane_addr[l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= bank_hit;
    end
  end

  always_ff @(posedge clk) begin
    bank_rd_addr <= bank_addr;
  end

  // Bank to lane, edges t+6 and t+7
  bank_t [3:0] lane_bank_pipe [RETURN_STAGES];
  word_t [BANKS-1:0] bank_data_q;

  always_ff @(posedge clk) begin
    lane_bank_pipe[0] <= rd_lane_bank;
    for (int k = 1; k < RETURN_STAGES; k++) begin
      lane_bank_pipe[k] <= lane_bank_pipe[k-1];
    end
    bank_data_q <= bank_rd_data;
    for (int l = 0; l < 4; l++) begin
      rd_lane_data[l] <= bank_data_q[lane_bank_pipe[RETURN_STAGES-1][l]];
    end
  end

endmodule
