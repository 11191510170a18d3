// Engine write crossbar from the four lanes to the four banks.
module fdps_write_xbar
  import fdps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              wr_lane_en,
  input  bank_t [3:0]             wr_lane_bank,
  input  addr_t [3:0]             wr_lane_addr,
  input  word_t [3:0]             wr_lane_data,

  output logic [BANKS-1:0]        bank_wr_en,
  output addr_t [BANKS-1:0]       bank_wr_addr,
  output word_t [BANKS-1:0]       bank_wr_data
);

  logic [BANKS-1:0]  bank_hit;
  addr_t [BANKS-1:0] bank_addr;
  word_t [BANKS-1:0] bank_data;

  // The lanes of one cycle use distinct banks, so an OR of the selected lanes is the multiplexer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hit[b] = 1'b0;
      bank_addr[b] = '0;
      bank_data[b] = '0;
      for (int l = 0; l < 4; l++) begin
        if (wr_lane_en[l] && wr_lane_bank[l] == b[1:0]) begin
          bank_hit[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | wr_lane_addr[l];
          bank_data[b] = bank_data[b] | wr_lane_data[l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= bank_hit;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_addr <= bank_addr;
    bank_wr_data <= bank_data;
  end

endmodule
