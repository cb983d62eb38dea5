// Shared sizes and the register map of Pipewort-RLR.
package pipewort_pkg;

  // SIZES
  localparam int SAMPLES_PER_FILL = 16368;
  localparam int WORDS_PER_FILL = 1023;
  localparam int CODE_CHIPS = 4092;
  localparam int HALF_CHIP_PHASES = 4092;
  localparam int CHANNELS = 6;
  localparam int CORR_WIDTH = 19;           // signed correlator sum over one 4 ms epoch
  localparam int CORRS_PER_CHANNEL = 12;    // E, P, L x I, Q x E1-B, E1-C
  localparam int DUMP_WIDTH = CORR_WIDTH * CORRS_PER_CHANNEL;

  // REGISTER ADDRESSES (32-bit words)
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0001;
  localparam logic [15:0] REG_RESET         = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0004;
  localparam logic [15:0] REG_IRQ_MASK      = 16'h0005;
  localparam logic [15:0] REG_ACK_STATUS    = 16'h0006;
  localparam logic [15:0] REG_BEACON_ID_LO  = 16'h0008;
  localparam logic [15:0] REG_BEACON_ID_HI  = 16'h0009;
  localparam logic [15:0] REG_ACK_CODE      = 16'h000A;
  localparam logic [15:0] REG_ACQ_CTRL      = 16'h0010;
  localparam logic [15:0] REG_ACQ_STATUS    = 16'h0011;
  localparam logic [15:0] REG_ACQ_SAT       = 16'h0012;
  localparam logic [15:0] REG_ACQ_CARRIER   = 16'h0013;
  localparam logic [15:0] REG_ACQ_CODE_START = 16'h0014;
  localparam logic [15:0] REG_ACQ_FIRST_PASS = 16'h0015;
  localparam logic [15:0] REG_ACQ_PASS_COUNT = 16'h0016;
  localparam logic [15:0] REG_ACQ_SHIFT     = 16'h0017;
  localparam logic [15:0] REG_FILL_INTERVAL = 16'h0018;
  localparam logic [15:0] REG_FILL_DRIFT    = 16'h0019;
  localparam logic [15:0] REG_ACQ_PEAK      = 16'h001A;
  localparam logic [15:0] REG_ACQ_COLUMNS   = 16'h001B;
  localparam logic [15:0] REG_SAMPLE_COUNT  = 16'h001C;
  localparam logic [15:0] REG_LOOP_GAINS    = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS   = 16'h0030;
  localparam logic [15:0] REG_MODE          = 16'h0031;

  // per-channel blocks of 16 words
  localparam logic [15:0] BASE_CHANNEL      = 16'h0100;
  localparam logic [15:0] BASE_TEST_DUMP    = 16'h0200;
  localparam logic [15:0] BASE_TEST_SYMBOL  = 16'h0300;
  localparam logic [15:0] BASE_MESSAGE      = 16'h0310;

  // memory windows
  localparam logic [15:0] BASE_CODE         = 16'h1000;   // 2,048 words
  localparam logic [15:0] BASE_GRID         = 16'h2000;   // 2,048 words, read only
  localparam logic [15:0] BASE_SUBFRAME     = 16'h4000;   // 1,024 words, read only
  localparam logic [15:0] BASE_SAMPLE       = 16'h6000;   // 2,046 words, read only

  // SPI COMMANDS
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  localparam logic [31:0] CHIP_ID = 32'h5057_0001;

endpackage
