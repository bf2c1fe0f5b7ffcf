// Arzamas-ESNO shared types
package esno_pkg;

  localparam int CARRIERS_PER_LANE = 64;
  localparam int LOOP_LATENCY = 12;
  localparam int MIN_BLOCK_SPACING = 16;

  // context SRAM words 0 to 2
  typedef struct packed {
    logic [23:0] hist0;
    logic [23:0] hist1;
    logic [23:0] hist2;
    logic [15:0] eta;
    logic [16:0] step;
    logic        half;
    logic [13:0] prev_on_i;
    logic [13:0] prev_on_q;
    logic [13:0] prev_mid_i;
    logic [13:0] prev_mid_q;
  } timing_state_t;

  // context SRAM word 3
  typedef struct packed {
    logic [15:0] phase;
    logic [15:0] freq;
    logic [15:0] level;
    logic [15:0] lock_metric;
  } carrier_state_t;

  // moment SRAM words 0 to 2
  typedef struct packed {
    logic [39:0] m2;
    logic [47:0] m4;
    logic [47:0] m6;
    logic [16:0] count;
    logic        unlocked;
  } moment_state_t;

  // moment SRAM word 3, bits 19:0
  typedef struct packed {
    logic [2:0] constellation;
    logic [4:0] log2_len;
    logic [2:0] tkp;
    logic [2:0] tki;
    logic [2:0] ckp;
    logic [2:0] cki;
  } carrier_mode_t;

  // one constellation entry
  typedef struct packed {
    logic [1:0]  rings;
    logic [4:0]  points0;
    logic [4:0]  points1;
    logic [4:0]  points2;
    logic [15:0] offset0;
    logic [15:0] offset1;
    logic [15:0] offset2;
    logic [15:0] ratio0;
    logic [15:0] ratio1;
    logic [15:0] lock_limit;
    logic [2:0]  lock_shift;
    logic [15:0] weight_a;
    logic [15:0] weight_b;
    logic [15:0] offset_c;
  } constellation_t;

  // lane to estimator
  typedef struct packed {
    logic [2:0]  lane;
    logic [5:0]  carrier;
    logic [2:0]  constellation;
    logic [4:0]  log2_len;
    logic        unlocked;
    logic [15:0] required;
    logic [39:0] m2;
    logic [47:0] m4;
    logic [47:0] m6;
  } record_t;

  // result FIFO entry: a result, or a report request marker
  typedef struct packed {
    logic        marker;
    logic [8:0]  carrier;
    logic [15:0] esno;
    logic [15:0] margin;
    logic [15:0] dropped_results;
    logic [15:0] dropped_config;
    logic [7:0]  malformed;
  } result_t;

  localparam logic [15:0] NO_ESTIMATE = 16'h8000;
  localparam logic [16:0] STEP_RESET = 17'h0F9C1;
  localparam logic [15:0] LOCK_METRIC_RESET = 16'h4000;

endpackage
