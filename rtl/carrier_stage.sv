// Carrier recovery stage
module carrier_stage
  import esno_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 blk_start,
  input  logic                 blk_tag,
  input  logic                 load,
  input  logic                 load_relock,
  input  carrier_state_t       load_state,
  input  logic [2:0]           load_ckp,
  input  logic [2:0]           load_cki,
  input  constellation_t       load_table,
  input  logic                 sym_valid,
  input  logic                 sym_tag,
  input  logic [13:0]          sym_i,
  input  logic [13:0]          sym_q,
  output carrier_state_t       bank0_state,
  output carrier_state_t       bank1_state,
  output logic                 mag_valid,
  output logic                 mag_tag,
  output logic                 mag_locked,
  output logic [17:0]          mag,
  output logic                 mom_start,
  output logic                 mom_tag
);

  localparam int DETECT_DELAY = 8;
  localparam int MAG_DELAY = 10;
  localparam int ERROR_DELAY = 11;

  // Constellation fields of the lock state
  typedef struct packed {
    logic [15:0] lock_limit;
    logic [2:0]  lock_shift;
  } lock_table_t;

  // Constellation fields of the ring decision
  typedef struct packed {
    logic [1:0]  rings;
    logic [15:0] ratio0;
    logic [15:0] ratio1;
  } detect_table_t;

  // Constellation fields of the fold
  typedef struct packed {
    logic [4:0]  points0;
    logic [4:0]  points1;
    logic [4:0]  points2;
    logic [15:0] offset0;
    logic [15:0] offset1;
    logic [15:0] offset2;
  } fold_table_t;

  carrier_state_t bank_state [0:1];
  logic [2:0]     bank_ckp   [0:1];
  logic [2:0]     bank_cki   [0:1];
  lock_table_t    bank_lock  [0:1];
  lock_table_t    load_lock;
  detect_table_t  load_detect;
  fold_table_t    load_fold;
  detect_table_t  block_detect;
  fold_table_t    block_fold;

  logic           symbol_opens;
  carrier_state_t symbol_state;
  logic [15:0]    symbol_limit;
  logic [15:0]    symbol_metric;
  logic           symbol_locked;

  logic                derotated_valid;
  logic                derotated_tag;
  logic signed [14:0]  derotated_i;
  logic signed [14:0]  derotated_q;

  logic signed [18:0]  mag8;
  logic                cordic_valid;
  logic                cordic_tag;
  logic                detect_valid;
  logic                detect_tag;
  detect_table_t       detect_table;
  fold_table_t         fold_table;
  logic [15:0]         theta;

  logic                level_write;
  logic                level_tag;
  logic [15:0]         level_next;
  logic                error_valid;
  logic                error_tag;
  logic signed [15:0]  error;
  logic                error_counts;
  logic [15:0]         phase_correction;
  logic                phase_round;
  logic [15:0]         freq_correction;
  logic                freq_round;
  logic                error_sign;
  logic [16:0]         error_magnitude;

  logic [MAG_DELAY-1:0] locked_delay;
  logic [MAG_DELAY-1:0] start_delay;
  logic [MAG_DELAY-1:0] start_tag_delay;

  assign load_lock = '{
    lock_limit: load_table.lock_limit,
    lock_shift: load_table.lock_shift
  };

  assign load_detect = '{
    rings:  load_table.rings,
    ratio0: load_table.ratio0,
    ratio1: load_table.ratio1
  };

  assign load_fold = '{
    points0: load_table.points0,
    points1: load_table.points1,
    points2: load_table.points2,
    offset0: load_table.offset0,
    offset1: load_table.offset1,
    offset2: load_table.offset2
  };

  // Read the symbol's bank, bypassing a load or a relock in the switch cycle
  assign symbol_opens = blk_start && blk_tag == sym_tag;
  assign symbol_state = (symbol_opens && load) ? load_state : bank_state[sym_tag];
  assign symbol_limit = symbol_opens ? load_lock.lock_limit : bank_lock[sym_tag].lock_limit;
  assign symbol_metric = (symbol_opens && load_relock) ? LOCK_METRIC_RESET : symbol_state.lock_metric;
  assign symbol_locked = symbol_metric < symbol_limit;

  derotator derotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sym_valid),
    .in_tag    (sym_tag),
    .in_i      (sym_i),
    .in_q      (sym_q),
    .phase     (symbol_state.phase),
    .out_valid (derotated_valid),
    .out_tag   (derotated_tag),
    .out_i     (derotated_i),
    .out_q     (derotated_q)
  );

  cordic_vectoring vector (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (derotated_valid),
    .in_tag     (derotated_tag),
    .in_i       (derotated_i),
    .in_q       (derotated_q),
    .mag8_valid (detect_valid),
    .mag8_tag   (detect_tag),
    .mag8       (mag8),
    .out_valid  (cordic_valid),
    .out_tag    (cordic_tag),
    .mag        (mag),
    .theta      (theta)
  );

  // Stage the latest block's ring and fold fields to the cycles where its first
  // symbol reaches the ring decision and the fold. They can't stay in the bank,
  // because a carrier that fills consecutive blocks keeps its bank and switches
  // it while the previous block's last symbols are still in flight. Blocks start
  // at least 16 cycles apart, so one copy a stage is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_detect <= '0;
      block_fold <= '0;
      detect_table <= '0;
      fold_table <= '0;
    end else begin
      if (blk_start) begin
        block_detect <= load_detect;
        block_fold <= load_fold;
      end
      if (start_delay[DETECT_DELAY-2]) begin
        detect_table <= block_detect;
      end
      if (start_delay[MAG_DELAY-2]) begin
        fold_table <= block_fold;
      end
    end
  end

  ring_detector detect (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (detect_valid),
    .in_tag           (detect_tag),
    .mag8             (mag8),
    .level            (bank_state[detect_tag].level),
    .rings            (detect_table.rings),
    .ratio0           (detect_table.ratio0),
    .ratio1           (detect_table.ratio1),
    .level_write      (level_write),
    .level_tag        (level_tag),
    .level_next       (level_next),
    .theta            (theta),
    .points0          (fold_table.points0),
    .points1          (fold_table.points1),
    .points2          (fold_table.points2),
    .offset0          (fold_table.offset0),
    .offset1          (fold_table.offset1),
    .offset2          (fold_table.offset2),
    .ckp              (bank_ckp[cordic_tag]),
    .cki              (bank_cki[cordic_tag]),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .error            (error),
    .error_counts     (error_counts),
    .phase_correction (phase_correction),
    .phase_round      (phase_round),
    .freq_correction  (freq_correction),
    .freq_round       (freq_round)
  );

  // Take |e_c|, which is 32768 for e_c = -32768
  assign error_sign = error[15];
  assign error_magnitude = 17'(error ^ {16{error_sign}}) + 17'(error_sign);

  // Update each bank
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic           switching;
    logic           loading;
    logic           relocking;
    logic [3:0]     lock_shift;
    logic [16:0]    error_biased;
    logic [15:0]    error_high;
    logic [9:0]     error_low;
    logic [15:0]    metric_high;
    logic [9:0]     metric_low;
    logic [9:0]     low_mask;
    logic           advancing;
    logic           correcting;
    carrier_state_t base;
    logic [15:0]    phase_step;
    logic [15:0]    phase_adjust;
    logic           phase_adjust_round;
    logic           lock_borrow;
    logic [15:0]    lock_next;
    carrier_state_t next;

    assign switching = blk_start && blk_tag == bank;
    assign loading = switching && load;
    assign relocking = switching && load_relock;
    assign advancing = sym_valid && sym_tag == bank;
    assign correcting = error_valid && error_tag == bank;
    assign base = loading ? load_state : bank_state[bank];

    assign phase_step = advancing ? base.freq : 16'd0;
    assign phase_adjust = correcting ? phase_correction : 16'd0;
    assign phase_adjust_round = correcting && phase_round;

    // Take lock_metric + rhu(|e_c| - lock_metric, shift) apart like the level,
    // with the shift of the bank's entry (5 to 10). A correction never lands in
    // a bank that is loading, so the bank feeds it directly and the load select
    // stays off this path.
    assign lock_shift = 4'd5 + ((bank_lock[bank].lock_shift > 3'd5) ? 4'd5 : 4'(bank_lock[bank].lock_shift));
    assign error_biased = error_magnitude + (17'd1 << (lock_shift - 4'd1));
    assign low_mask = 10'((11'd1 << lock_shift) - 11'd1);
    assign error_high = 16'(error_biased >> lock_shift);
    assign error_low = error_biased[9:0] & low_mask;
    assign metric_high = bank_state[bank].lock_metric >> lock_shift;
    assign metric_low = bank_state[bank].lock_metric[9:0] & low_mask;
    assign lock_borrow = error_low < metric_low;
    assign lock_next = bank_state[bank].lock_metric - metric_high + error_high - 16'(lock_borrow);

    always_comb begin
      next = base;
      next.phase = base.phase + phase_step + phase_adjust + 16'(phase_adjust_round);
      if (correcting) begin
        next.freq = bank_state[bank].freq + freq_correction + 16'(freq_round);
      end
      if (relocking) begin
        next.lock_metric = LOCK_METRIC_RESET;
      end else if (correcting && error_counts) begin
        next.lock_metric = lock_next;
      end
      if (level_write && level_tag == bank) begin
        next.level = level_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_state[bank] <= '{phase: 16'd0, freq: 16'd0, level: 16'd0, lock_metric: LOCK_METRIC_RESET};
        bank_ckp[bank] <= 3'd0;
        bank_cki[bank] <= 3'd0;
        bank_lock[bank] <= '0;
      end else begin
        bank_state[bank] <= next;
        if (switching) begin
          bank_ckp[bank] <= load_ckp;
          bank_cki[bank] <= load_cki;
          bank_lock[bank] <= load_lock;
        end
      end
    end
  end

  assign bank0_state = bank_state[0];
  assign bank1_state = bank_state[1];

  // Delay the lock flag and the block start to cycle 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_delay <= '0;
      start_delay <= '0;
      start_tag_delay <= '0;
    end else begin
      locked_delay <= {locked_delay[MAG_DELAY-2:0], symbol_locked};
      start_delay <= {start_delay[MAG_DELAY-2:0], blk_start};
      start_tag_delay <= {start_tag_delay[MAG_DELAY-2:0], blk_tag};
    end
  end

  assign mag_valid = cordic_valid;
  assign mag_tag = cordic_tag;
  assign mag_locked = locked_delay[MAG_DELAY-1];
  assign mom_start = start_delay[MAG_DELAY-1];
  assign mom_tag = start_tag_delay[MAG_DELAY-1];

`ifndef SYNTHESIS
  // Keep the symbol history for the latency check in flops that the reset
  // clears. The gated clock stops during a reset, so $past would still hold
  // the symbols that the reset dropped.
  logic [ERROR_DELAY-1:0] symbol_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_history <= '0;
    end else begin
      symbol_history <= {symbol_history[ERROR_DELAY-2:0], sym_valid};
    end
  end

  // Check that every error lands exactly 11 cycles after its symbol
  loop_latency: assert property (@(posedge clk) disable iff (!rst_n)
    error_valid == symbol_history[ERROR_DELAY-1]);
`endif

  loop_latency_tag: assert property (@(posedge clk) disable iff (!rst_n)
    error_valid |-> error_tag == $past(sym_tag, ERROR_DELAY));

  // Check that the staged fields are read before the next block replaces them
  staged_tables: assert property (@(posedge clk) disable iff (!rst_n)
    blk_start |-> !(|start_delay[MAG_DELAY-2:0]));

  // Check that a loaded bank has settled
  settled_load: assert property (@(posedge clk) disable iff (!rst_n)
    !(blk_start && load && ((error_valid && error_tag == blk_tag) || (level_write && level_tag == blk_tag))));

endmodule
