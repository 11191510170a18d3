// Shared sizes and pipeline delays of the pulse shaper.
package fdps_pkg;

  // SAMPLE FORMAT
  localparam int SAMPLE_WIDTH = 14;            // internal width W of I and Q, 14 to 16
  localparam int INPUT_WIDTH = 12;
  localparam int OUTPUT_WIDTH = 16;
  localparam int TWIDDLE_WIDTH = 14;           // 12 fraction bits
  localparam int WEIGHT_WIDTH = 14;            // unsigned, 12 fraction bits
  localparam int OUTPUT_SHIFT = 24 - SAMPLE_WIDTH;

  // MEMORY
  localparam int BANKS = 4;
  localparam int ADDR_WIDTH = 8;
  localparam int WORD_WIDTH = 32;
  localparam int TABLE_BASE = 128;

  // BLOCK
  localparam int BLOCK_SYMBOLS = 192;
  localparam int NEW_SYMBOLS = 144;
  localparam int OVERLAP_SYMBOLS = 48;
  localparam int OUTPUT_BEATS = 96;

  // Engine request registers to macro pins, for reads and writes alike
  localparam int ENGINE_MEMORY_DELAY = 3;
  // Engine read request to rd_lane_data
  localparam int ENGINE_READ_LATENCY = 7;

  // Drain request register to the formatted beat register in fdps_output
  localparam int DRAIN_READ_LATENCY = 5;

  // Edges from the edge that takes a BIST read to the edge that puts its word on bist_dout_*
  localparam int BIST_READBACK_LATENCY = 7;

  // INITIALISATION
  localparam int BIST_QUIET_EDGES = 8;         // quiet count: with bist_en high after the release, initialisation
                                                // starts after nine edges of bist_en low at the pin

  typedef logic [WORD_WIDTH-1:0] word_t;
  typedef logic [ADDR_WIDTH-1:0] addr_t;
  typedef logic [1:0] bank_t;

endpackage
