// Retimer constants

package rtmr_pkg;

  // Block format
  localparam int BLOCK_WORDS = 120;
  localparam int DATA_WORDS = 112;
  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;
  localparam logic [63:0] FILL_HEADER = 64'hFFFF_FFFF_D847_2EB5;

  // Reed-Solomon (240,224) over GF(2^8)
  localparam logic [8:0] FIELD_POLY = 9'h11D;
  localparam int CODE_SYMBOLS = 240;
  localparam int PARITY_SYMBOLS = 16;
  localparam int CORRECTABLE = 8;

  // Decoder latencies, cycles from start to first output
  localparam int KES_LATENCY = 4 * (2 * CORRECTABLE + 1) + 1;
  localparam int CHIEN_LATENCY = 4;
  localparam int VERDICT_LATENCY = CHIEN_LATENCY + CODE_SYMBOLS / 2;

  // Fixed delay of the FEC domain, input word to output word. The solver
  // starts one cycle after the input register takes word 119, and the first
  // parity word leaves in the cycle of the last verdict.
  localparam int FEC_DELAY = (BLOCK_WORDS + 1) + KES_LATENCY + VERDICT_LATENCY - DATA_WORDS;

  // Transmit buffer
  localparam int LAG_DEFAULT = 12;
  localparam int LAG_MIN = 8;
  localparam int LAG_MAX = 20;
  localparam int SLIP_WINDOW = 6;

  // Scan
  localparam int SCAN_CHAINS = 32;

endpackage
