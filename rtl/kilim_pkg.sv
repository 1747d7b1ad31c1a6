// Kilim-DPU parameters
package kilim_pkg;

  // sizing
  localparam int BINS = 8;
  localparam int LANES = BINS / 2;
  localparam int ROWS = 4;
  localparam int COLUMNS = 2;
  localparam int PARTITIONS = ROWS * COLUMNS;

  // stream
  localparam int SAMPLE_BITS = 12;
  localparam int PIXEL_BITS = 9;
  localparam int FRAME_BITS = 12;
  localparam int LOCAL_PIXEL_BITS = PIXEL_BITS - 1;

  // twiddles and bins
  localparam int TWIDDLE_BITS = 32;
  localparam int TWIDDLE_BUS_BITS = BINS * TWIDDLE_BITS;
  localparam int ACC_BITS = 32;
  localparam int BIN_OUT_BITS = 32;
  localparam int ROW_BIN_BITS = BINS * BIN_OUT_BITS;
  localparam int EAST_BITS = ROWS * ROW_BIN_BITS;

  // background
  localparam int AVG_BITS = 32;

  // configuration
  localparam int BG_SHIFT_BITS = 4;
  localparam int OUT_SHIFT_BITS = 5;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

endpackage
