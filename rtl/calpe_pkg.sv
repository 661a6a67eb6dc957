// Calpe-FDC sizes and the frame schedule
package calpe_pkg;

  localparam int FRAME = 128;
  localparam int SOLVER_BINS = 16;
  localparam int SOLVER_INTERVAL = FRAME / SOLVER_BINS;
  localparam int SOLVER_LANES = SOLVER_BINS / 16;

  // schedule offsets in cycles, see the specification's frame schedule
  localparam int LAT_FFT = 152;
  localparam int LAT_COMBINER = 4;
  localparam int LAT_STORE_WRITE = 5;
  localparam int LAT_STATS = 6;
  localparam int LAT_SOLVER = 64;
  localparam int LAT_OUTPUT = 2;
  localparam int INIT_CYCLES = 128;
  localparam int START_LEVEL = 48;

  // error-return latency range guaranteed by the demapper
  localparam int ERR_LATENCY_MIN = 72;
  localparam int ERR_LATENCY_MAX = 199;

endpackage
