// Corydon-NLE shared constants

package nle_pkg;

  // Function sizes
  localparam int TERMS = 256;
  localparam int HIST_DEPTH = 64;
  localparam int MAX_BEATS = 256;

  // Word widths
  localparam int DEC_W = 8;
  localparam int ERR_W = 8;
  localparam int COEF_W = 10;
  localparam int FRAC_BITS = 8;
  localparam int TRIPLET_W = 8;
  localparam int LANE_EST_W = 24;
  localparam int EST_W = 8;
  localparam int RES_W = 9;
  localparam int QPROD_W = 12;
  localparam int ACC_W = 22;
  localparam int POWER_W = 40;
  localparam int OFFSET_W = 7;
  localparam int PAIR_W = 2 * OFFSET_W;
  localparam int SYM_W = 11;
  localparam int PERIOD_W = 11;
  localparam int SLOT_W = 6;
  localparam int ENTRY_W = 6;
  localparam int ACC_ADDR_W = 7;
  localparam int ACC_WORD_W = 64;

  // Accumulator macro word {A_im, A_re, C_im, C_re}
  localparam int C_RE_LSB = 0;
  localparam int C_IM_LSB = 10;
  localparam int A_RE_LSB = 20;
  localparam int A_IM_LSB = 42;

  // Pipeline contract between sequencer, lanes and sum unit
  localparam int SCHED_LATENCY = 2;
  localparam int HIST_READ_OFFSET = 4;
  localparam int ERR_LOAD_CYCLE = 32;
  localparam int DRAIN_CYCLES = 32;

  // History read ports of one lane
  localparam int PORTS_PER_LANE = 6;

endpackage
