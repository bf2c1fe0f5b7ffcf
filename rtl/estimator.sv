// Es/No estimator
module estimator #(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LANES-1:0]                    rec_valid,
  input  esno_pkg::record_t [LANES-1:0]       rec,
  output logic [LANES-1:0]                    rec_ready,
  input  logic [7:0][15:0]                    weight_a,
  input  logic [7:0][15:0]                    weight_b,
  input  logic [7:0][15:0]                    offset_c,
  output logic                                result_valid,
  output esno_pkg::result_t                   result
);

  import esno_pkg::*;

  localparam int DEPTH = 24;
  localparam int SLOTS = DEPTH / 2;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [8:0]  carrier;
    logic [15:0] required;
  } side_t;

  // Grant one record queue every other cycle, round robin. The grant looks
  // at rec_valid of the cycle before, which is exact because a queue only
  // empties through a grant and no grant follows a grant.
  logic [LANES-1:0]     waiting;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] chosen_lane;
  logic                 found;
  logic                 granted_last;
  logic                 take;

  logic [LANE_BITS:0] candidate;

  always_comb begin
    found = 1'b0;
    chosen_lane = last_lane;
    candidate = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = {1'b0, last_lane} + (LANE_BITS + 1)'(offset);
      if (candidate >= (LANE_BITS + 1)'(LANES)) begin
        candidate = candidate - (LANE_BITS + 1)'(LANES);
      end
      if (!found && waiting[candidate[LANE_BITS-1:0]]) begin
        found = 1'b1;
        chosen_lane = candidate[LANE_BITS-1:0];
      end
    end
  end

  assign take = found && !granted_last;

  always_comb begin
    rec_ready = '0;
    rec_ready[chosen_lane] = take;
  end

  logic [DEPTH:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      last_lane <= '0;
      granted_last <= 1'b0;
      valid <= '0;
    end else begin
      waiting <= rec_valid;
      granted_last <= take;
      if (take) begin
        last_lane <= chosen_lane;
      end
      valid <= {valid[DEPTH-1:1], take};
    end
  end

  // Gate the datapath clock while the pipeline is empty
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (take || (|valid)),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Register the granted record
  record_t selected;

  assign selected = rec[chosen_lane];

  logic [39:0] m2_s1;
  logic [47:0] m4_s1;
  logic [47:0] m6_s1;
  logic [4:0]  log2_len_s1;

  always_ff @(posedge datapath_clk) begin
    m2_s1 <= selected.m2;
    m4_s1 <= selected.m4;
    m6_s1 <= selected.m6;
    log2_len_s1 <= selected.log2_len;
  end

  // Normalize to block floating point
  logic        m2_zero_s4;
  logic [16:0] m2n_s4;
  logic [20:0] m4n_s4;
  logic [23:0] m6n_s4;

  normalizer u_normalizer (
    .clk      (datapath_clk),
    .m2       (m2_s1),
    .m4       (m4_s1),
    .m6       (m6_s1),
    .log2_len (log2_len_s1),
    .m2_zero  (m2_zero_s4),
    .m2n      (m2n_s4),
    .m4n      (m4n_s4),
    .m6n      (m6n_s4)
  );

  // Park carrier and requirement until the record leaves. At most one
  // record enters every other cycle, so DEPTH / 2 slots cover the pipeline.
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  side_t                slot [SLOTS];
  side_t                parked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (take) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (valid[DEPTH-1]) begin
        read_slot <= (read_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic  slot_clk;
    side_t held;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take && write_slot == SLOT_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held.carrier <= {selected.lane, selected.carrier};
      held.required <= selected.required;
    end

    assign slot[index] = held;
  end

  always_comb begin
    parked = slot[0];
    for (int index = 1; index < SLOTS; index++) begin
      if (read_slot == SLOT_BITS'(index)) begin
        parked = slot[index];
      end
    end
  end

  // Carry the constellation, the no-estimate flag and m2n down the pipeline
  logic [2:0]  constellation [1:13];
  logic [DEPTH-1:1] no_estimate;
  logic [16:0] m2n_pipe [5:17];
  logic        c4_bad_s8;

  always_ff @(posedge datapath_clk) begin
    constellation[1] <= selected.constellation;
    for (int stage = 2; stage <= 13; stage++) begin
      constellation[stage] <= constellation[stage-1];
    end
    no_estimate <= {no_estimate[DEPTH-2:1], selected.unlocked};
    no_estimate[5] <= no_estimate[4] || m2_zero_s4;
    no_estimate[9] <= no_estimate[8] || c4_bad_s8;
    m2n_pipe[5] <= m2n_s4;
    for (int stage = 6; stage <= 17; stage++) begin
      m2n_pipe[stage] <= m2n_pipe[stage-1];
    end
  end

  // Form p2 and r42 over two cycles, split on m2n
  logic [25:0] p2_low_s5;
  logic [24:0] p2_high_s5;
  logic [29:0] r42_low_s5;
  logic [28:0] r42_high_s5;
  logic [20:0] m4n_s5;
  logic [23:0] m6n_s5;

  always_ff @(posedge datapath_clk) begin
    p2_low_s5 <= m2n_s4 * m2n_s4[8:0];
    p2_high_s5 <= m2n_s4 * m2n_s4[16:9];
    r42_low_s5 <= m4n_s4 * m2n_s4[8:0];
    r42_high_s5 <= m4n_s4 * m2n_s4[16:9];
    m4n_s5 <= m4n_s4;
    m6n_s5 <= m6n_s4;
  end

  logic [33:0] p2_sum;
  logic [38:0] r42_sum;

  assign p2_sum = 34'(p2_low_s5) + {p2_high_s5, 9'd0} + 34'(1 << 14);
  assign r42_sum = 39'(r42_low_s5) + {r42_high_s5, 9'd0} + 39'(1 << 14);

  logic [17:0] p2_s6;
  logic [22:0] r42_s6;
  logic [20:0] m4n_s6;
  logic [23:0] m6n_s6;

  always_ff @(posedge datapath_clk) begin
    p2_s6 <= p2_sum[32:15];
    r42_s6 <= r42_sum[37:15];
    m4n_s6 <= m4n_s5;
    m6n_s6 <= m6n_s5;
  end

  // Form p3 and c4
  logic [26:0] p3_low_s7;
  logic [25:0] p3_high_s7;
  logic signed [22:0] c4_s7;
  logic [22:0] r42_s7;
  logic [23:0] m6n_s7;

  always_ff @(posedge datapath_clk) begin
    p3_low_s7 <= p2_s6 * m2n_pipe[6][8:0];
    p3_high_s7 <= p2_s6 * m2n_pipe[6][16:9];
    c4_s7 <= signed'({4'd0, p2_s6, 1'b0}) - signed'({2'd0, m4n_s6});
    r42_s7 <= r42_s6;
    m6n_s7 <= m6n_s6;
  end

  logic [35:0] p3_sum;

  assign p3_sum = 36'(p3_low_s7) + {p3_high_s7, 9'd0} + 36'(1 << 14);

  logic [18:0] p3_s8;
  logic signed [22:0] c4_s8;
  logic [22:0] r42_s8;
  logic [23:0] m6n_s8;

  always_ff @(posedge datapath_clk) begin
    p3_s8 <= p3_sum[33:15];
    c4_s8 <= c4_s7;
    r42_s8 <= r42_s7;
    m6n_s8 <= m6n_s7;
  end

  assign c4_bad_s8 = (c4_s8 <= 0);

  // Form c6, at least 1
  logic signed [26:0] c6;
  logic [24:0]        c6_s9;

  assign c6 = signed'({3'd0, m6n_s8}) - signed'({1'b0, r42_s8, 3'd0}) - signed'({4'd0, r42_s8})
            + signed'({5'd0, p3_s8, 3'd0}) + signed'({6'd0, p3_s8, 2'd0});

  always_ff @(posedge datapath_clk) begin
    c6_s9 <= (c6 <= 0) ? 25'd1 : c6[24:0];
  end

  // Share one log unit between c4 and c6, one cycle apart. Records enter at
  // least two cycles apart, so the two operands never meet.
  logic [24:0]        log_operand;
  logic signed [18:0] log_result;

  assign log_operand = valid[9] ? c6_s9 : 25'(unsigned'(c4_s8[18:0]));

  log2_unit #(.WIDTH(25)) u_log_moments (
    .clk    (datapath_clk),
    .value  (log_operand),
    .result (log_result)
  );

  // Share one multiplier between A lg(c4) and B lg(c6) the same way
  logic signed [15:0] weight;
  logic signed [25:0] weighted_low;
  logic signed [24:0] weighted_high;
  logic signed [34:0] weighted_sum;
  logic signed [20:0] weighted;

  assign weight = valid[11] ? signed'(weight_b[constellation[11]])
                            : signed'(weight_a[constellation[10]]);

  always_ff @(posedge datapath_clk) begin
    weighted_low <= weight * signed'({1'b0, log_result[9:0]});
    weighted_high <= weight * signed'(log_result[18:10]);
  end

  assign weighted_sum = 35'(weighted_low) + 35'(signed'({weighted_high, 10'd0})) + 35'sd8192;
  assign weighted = weighted_sum[34:14];

  logic signed [20:0] term_a_s12;
  logic signed [20:0] term_a_s13;
  logic signed [20:0] term_b_s13;

  always_ff @(posedge datapath_clk) begin
    term_a_s12 <= weighted;
    term_a_s13 <= term_a_s12;
    term_b_s13 <= weighted;
  end

  // Sum the weighted logs and C
  logic signed [21:0] lgs_pipe [14:20];

  always_ff @(posedge datapath_clk) begin
    lgs_pipe[14] <= 22'(term_a_s13) + 22'(term_b_s13) + 22'(signed'(offset_c[constellation[13]]));
    for (int stage = 15; stage <= 20; stage++) begin
      lgs_pipe[stage] <= lgs_pipe[stage-1];
    end
  end

  // Split lgS and look up EXP
  logic signed [9:0] power_s15;
  logic [8:0]        fraction_s15;
  logic signed [9:0] power;
  logic [14:0]       exp_low;
  logic [15:0]       exp_s16;
  logic              signal_large_s16;
  logic [4:0]        right_s16;

  always_ff @(posedge datapath_clk) begin
    power_s15 <= lgs_pipe[14][21:12];
    fraction_s15 <= {1'b0, lgs_pipe[14][11:4]} + 9'(lgs_pipe[14][3]);
  end

  exp2_table u_exp_table (
    .index (fraction_s15[7:0]),
    .value (exp_low)
  );

  assign power = power_s15 + signed'({9'd0, fraction_s15[8]});

  // S = EXP shifted by the power. S reaches m2n for any power above 0, and
  // every shift right of 17 or more gives 0.
  always_ff @(posedge datapath_clk) begin
    exp_s16 <= {1'b1, exp_low};
    signal_large_s16 <= (power > 0);
    right_s16 <= (power < -10'sd17) ? 5'd17 : 5'(unsigned'(-power));
  end

  // Shift EXP into S
  logic [16:0] scaled;
  logic        signal_large_s17;
  logic [15:0] signal_s17;
  logic        signal_round_s17;

  assign scaled = {exp_s16, 1'b0} >> right_s16;

  always_ff @(posedge datapath_clk) begin
    signal_large_s17 <= signal_large_s16;
    signal_s17 <= scaled[16:1];
    signal_round_s17 <= scaled[0];
  end

  // Form N = m2n - S, at least 1. The round bit of S enters as the carry of
  // the subtraction, so that S needs no adder of its own.
  logic signed [17:0] noise;
  logic [16:0]        noise_s18;

  assign noise = signed'({1'b0, m2n_pipe[17]}) + signed'({2'b11, ~signal_s17}) + 18'(!signal_round_s17);

  always_ff @(posedge datapath_clk) begin
    noise_s18 <= (signal_large_s17 || noise <= 0) ? 17'd1 : noise[16:0];
  end

  // Take lg(N)
  logic signed [18:0] lgn_s20;

  log2_unit #(.WIDTH(17)) u_log_noise (
    .clk    (datapath_clk),
    .value  (noise_s18),
    .result (lgn_s20)
  );

  // Scale to dB by shift and add (12330 = 2^13 + 2^12 + 2^5 + 2^3 + 2^1)
  logic signed [21:0] difference_s21;
  logic signed [37:0] scaled_db;
  logic signed [21:0] esno_raw_s22;
  logic signed [15:0] esno_s23;
  logic signed [16:0] margin;

  always_ff @(posedge datapath_clk) begin
    difference_s21 <= lgs_pipe[20] - 22'(lgn_s20);
  end

  assign scaled_db = (38'(difference_s21) <<< 13) + (38'(difference_s21) <<< 12)
                   + (38'(difference_s21) <<< 5) + (38'(difference_s21) <<< 3)
                   + (38'(difference_s21) <<< 1) + 38'sd32768;

  always_ff @(posedge datapath_clk) begin
    esno_raw_s22 <= scaled_db[37:16];
    if (esno_raw_s22 > 22'sd32767) begin
      esno_s23 <= 16'sd32767;
    end else if (esno_raw_s22 < -22'sd32767) begin
      esno_s23 <= -16'sd32767;
    end else begin
      esno_s23 <= esno_raw_s22[15:0];
    end
  end

  // Form the margin and the result
  assign margin = 17'(esno_s23) - 17'(signed'(parked.required));

  logic [8:0]  carrier_s24;
  logic [15:0] esno_s24;
  logic [15:0] margin_s24;

  always_ff @(posedge datapath_clk) begin
    carrier_s24 <= parked.carrier;
    if (no_estimate[DEPTH-1]) begin
      esno_s24 <= NO_ESTIMATE;
      margin_s24 <= NO_ESTIMATE;
    end else begin
      esno_s24 <= esno_s23;
      if (margin > 17'sd32767) begin
        margin_s24 <= 16'h7FFF;
      end else if (margin < -17'sd32767) begin
        margin_s24 <= 16'h8001;
      end else begin
        margin_s24 <= margin[15:0];
      end
    end
  end

  always_comb begin
    result = '0;
    result.carrier = carrier_s24;
    result.esno = esno_s24;
    result.margin = margin_s24;
  end

  assign result_valid = valid[DEPTH];

endmodule
