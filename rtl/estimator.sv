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

  localparam int DEPTH = 28;
  localparam int SLOTS = DEPTH / 2;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // The lock state is the top bit, so that the other bits keep their places.
  typedef struct packed {
    logic        unlocked;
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
  logic [21:0] m2n_s4;
  logic [25:0] m4n_s4;
  logic [28:0] m6n_s4;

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

  // Park carrier, lock state and requirement until the record leaves. At most one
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
      held.unlocked <= selected.unlocked;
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

  // Carry the constellation, the no-estimate flag and m2n down the pipeline.
  // The lock state does not decide validity: the flag starts with an empty m2.
  logic [2:0]  constellation [1:15];
  logic [DEPTH-1:5] no_estimate;
  logic [21:0] m2n_pipe [5:19];
  logic        c4_bad_s8;
  logic        signal_large_s19;
  logic signed [22:0] noise;

  always_ff @(posedge datapath_clk) begin
    constellation[1] <= selected.constellation;
    for (int stage = 2; stage <= 15; stage++) begin
      constellation[stage] <= constellation[stage-1];
    end
    no_estimate <= {no_estimate[DEPTH-2:5], m2_zero_s4};
    no_estimate[9] <= no_estimate[8] || c4_bad_s8;
    no_estimate[20] <= no_estimate[19] || signal_large_s19 || noise <= 0;
    m2n_pipe[5] <= m2n_s4;
    for (int stage = 6; stage <= 19; stage++) begin
      m2n_pipe[stage] <= m2n_pipe[stage-1];
    end
  end

  // Form p2 and r42 over two cycles, split on m2n
  logic [29:0] p2_low_s5;
  logic [29:0] p2_middle_s5;
  logic [27:0] p2_high_s5;
  logic [33:0] r42_low_s5;
  logic [33:0] r42_middle_s5;
  logic [31:0] r42_high_s5;
  logic [25:0] m4n_s5;
  logic [28:0] m6n_s5;

  always_ff @(posedge datapath_clk) begin
    p2_low_s5 <= m2n_s4 * m2n_s4[7:0];
    p2_middle_s5 <= m2n_s4 * m2n_s4[15:8];
    p2_high_s5 <= m2n_s4 * m2n_s4[21:16];
    r42_low_s5 <= m4n_s4 * m2n_s4[7:0];
    r42_middle_s5 <= m4n_s4 * m2n_s4[15:8];
    r42_high_s5 <= m4n_s4 * m2n_s4[21:16];
    m4n_s5 <= m4n_s4;
    m6n_s5 <= m6n_s4;
  end

  logic [44:0] p2_sum;
  logic [47:0] r42_sum;

  assign p2_sum = 45'(p2_low_s5) + {p2_middle_s5, 8'd0} + {p2_high_s5, 16'd0} + 45'(1 << 19);
  assign r42_sum = 48'(r42_low_s5) + {r42_middle_s5, 8'd0} + {r42_high_s5, 16'd0} + 48'(1 << 19);

  logic [22:0] p2_s6;
  logic [26:0] r42_s6;
  logic [25:0] m4n_s6;
  logic [28:0] m6n_s6;

  always_ff @(posedge datapath_clk) begin
    p2_s6 <= p2_sum[42:20];
    r42_s6 <= r42_sum[46:20];
    m4n_s6 <= m4n_s5;
    m6n_s6 <= m6n_s5;
  end

  // Form p3 and c4
  logic [30:0] p3_low_s7;
  logic [30:0] p3_middle_s7;
  logic [28:0] p3_high_s7;
  logic signed [26:0] c4_s7;
  logic [26:0] r42_s7;
  logic [28:0] m6n_s7;

  always_ff @(posedge datapath_clk) begin
    p3_low_s7 <= p2_s6 * m2n_pipe[6][7:0];
    p3_middle_s7 <= p2_s6 * m2n_pipe[6][15:8];
    p3_high_s7 <= p2_s6 * m2n_pipe[6][21:16];
    c4_s7 <= signed'({3'd0, p2_s6, 1'b0}) - signed'({1'b0, m4n_s6});
    r42_s7 <= r42_s6;
    m6n_s7 <= m6n_s6;
  end

  logic [45:0] p3_sum;

  assign p3_sum = 46'(p3_low_s7) + {p3_middle_s7, 8'd0} + {p3_high_s7, 16'd0} + 46'(1 << 19);

  logic [23:0] p3_s8;
  logic signed [26:0] c4_s8;
  logic [26:0] r42_s8;
  logic [28:0] m6n_s8;

  always_ff @(posedge datapath_clk) begin
    p3_s8 <= p3_sum[43:20];
    c4_s8 <= c4_s7;
    r42_s8 <= r42_s7;
    m6n_s8 <= m6n_s7;
  end

  assign c4_bad_s8 = (c4_s8 <= 0);

  // Form c6, at least 1
  logic signed [31:0] c6;
  logic [30:0]        c6_s9;

  assign c6 = signed'({3'd0, m6n_s8}) - signed'({2'd0, r42_s8, 3'd0}) - signed'({5'd0, r42_s8})
            + signed'({5'd0, p3_s8, 3'd0}) + signed'({6'd0, p3_s8, 2'd0});

  always_ff @(posedge datapath_clk) begin
    c6_s9 <= (c6 <= 0) ? 31'd1 : c6[30:0];
  end

  // Share one log unit between c4 and c6, one cycle apart. Records enter at
  // least two cycles apart, so the two operands never meet.
  logic [30:0]        log_operand;
  logic signed [23:0] log_result;

  assign log_operand = valid[9] ? c6_s9 : 31'(unsigned'(c4_s8[23:0]));

  log2_unit #(.WIDTH(31)) u_log_moments (
    .clk    (datapath_clk),
    .value  (log_operand),
    .result (log_result)
  );

  // Share one multiplier between A lg(c4) and B lg(c6) the same way
  logic signed [15:0] weight;
  logic signed [24:0] weighted_low;
  logic signed [24:0] weighted_middle;
  logic signed [23:0] weighted_high;
  logic signed [39:0] weighted_sum;
  logic signed [25:0] weighted;

  assign weight = valid[13] ? signed'(weight_b[constellation[13]])
                            : signed'(weight_a[constellation[12]]);

  always_ff @(posedge datapath_clk) begin
    weighted_low <= weight * signed'({1'b0, log_result[7:0]});
    weighted_middle <= weight * signed'({1'b0, log_result[15:8]});
    weighted_high <= weight * signed'(log_result[23:16]);
  end

  assign weighted_sum = 40'(weighted_low) + 40'(signed'({weighted_middle, 8'd0}))
                      + 40'(signed'({weighted_high, 16'd0})) + 40'sd8192;
  assign weighted = weighted_sum[39:14];

  logic signed [25:0] term_a_s14;
  logic signed [25:0] term_a_s15;
  logic signed [25:0] term_b_s15;

  always_ff @(posedge datapath_clk) begin
    term_a_s14 <= weighted;
    term_a_s15 <= term_a_s14;
    term_b_s15 <= weighted;
  end

  // Sum the weighted logs and C, which is Q2.14 against the Q6.18 logs
  logic signed [26:0] lgs_pipe [16:24];

  always_ff @(posedge datapath_clk) begin
    lgs_pipe[16] <= 27'(term_a_s15) + 27'(term_b_s15) + 27'(signed'({offset_c[constellation[15]], 4'd0}));
    for (int stage = 17; stage <= 24; stage++) begin
      lgs_pipe[stage] <= lgs_pipe[stage-1];
    end
  end

  // Split lgS and look up EXP at its top eight fraction bits
  logic [19:0]       exp_base;
  logic [12:0]       exp_slope;
  logic signed [8:0] power_s17;
  logic [19:0]       exp_base_s17;
  logic [12:0]       exp_slope_s17;
  logic [9:0]        exp_fraction_s17;

  exp2_table u_exp_table (
    .index (lgs_pipe[16][17:10]),
    .value (exp_base),
    .slope (exp_slope)
  );

  always_ff @(posedge datapath_clk) begin
    power_s17 <= lgs_pipe[16][26:18];
    exp_base_s17 <= exp_base;
    exp_slope_s17 <= exp_slope;
    exp_fraction_s17 <= lgs_pipe[16][9:0];
  end

  // Interpolate between the entries. S reaches m2n for any power above 0,
  // and every shift right of 23 or more gives 0.
  logic [22:0] exp_step_s18;
  logic [19:0] exp_base_s18;
  logic        signal_large_s18;
  logic [4:0]  right_s18;

  always_ff @(posedge datapath_clk) begin
    exp_step_s18 <= exp_slope_s17 * exp_fraction_s17;
    exp_base_s18 <= exp_base_s17;
    signal_large_s18 <= (power_s17 > 0);
    right_s18 <= (power_s17 < -9'sd23) ? 5'd23 : 5'(unsigned'(-power_s17));
  end

  // Add the rounded step to EXP and shift it into S
  logic [21:0] exp_value;
  logic [22:0] scaled;
  logic [21:0] signal_s19;
  logic        signal_round_s19;

  assign exp_value = {2'b01, exp_base_s18} + 22'(exp_step_s18[22:10]) + 22'(exp_step_s18[9]);
  assign scaled = {exp_value, 1'b0} >> right_s18;

  always_ff @(posedge datapath_clk) begin
    signal_large_s19 <= signal_large_s18;
    signal_s19 <= scaled[22:1];
    signal_round_s19 <= scaled[0];
  end

  // Form N = m2n - S, at least 1. The round bit of S enters as the carry of
  // the subtraction, so that S needs no adder of its own. A record whose N
  // comes out at or below zero gives no estimate.
  logic [21:0]        noise_s20;

  assign noise = signed'({1'b0, m2n_pipe[19]}) + signed'({1'b1, ~signal_s19}) + 23'(!signal_round_s19);

  always_ff @(posedge datapath_clk) begin
    noise_s20 <= (signal_large_s19 || noise <= 0) ? 22'd1 : noise[21:0];
  end

  // Take lg(N)
  logic signed [23:0] lgn_s24;

  log2_unit #(.WIDTH(22)) u_log_noise (
    .clk    (datapath_clk),
    .value  (noise_s20),
    .result (lgn_s24)
  );

  // Scale to dB by shift and add (12330 = 2^13 + 2^12 + 2^5 + 2^3 + 2^1)
  logic signed [27:0] difference_s25;
  logic signed [41:0] scaled_db;
  logic signed [19:0] esno_raw_s26;
  logic signed [15:0] esno_s27;
  logic signed [16:0] margin;

  always_ff @(posedge datapath_clk) begin
    difference_s25 <= 28'(lgs_pipe[24]) - 28'(lgn_s24);
  end

  assign scaled_db = (42'(difference_s25) <<< 13) + (42'(difference_s25) <<< 12)
                   + (42'(difference_s25) <<< 5) + (42'(difference_s25) <<< 3)
                   + (42'(difference_s25) <<< 1) + 42'sd2097152;

  always_ff @(posedge datapath_clk) begin
    esno_raw_s26 <= scaled_db[41:22];
    if (esno_raw_s26 > 20'sd32767) begin
      esno_s27 <= 16'sd32767;
    end else if (esno_raw_s26 < -20'sd32767) begin
      esno_s27 <= -16'sd32767;
    end else begin
      esno_s27 <= esno_raw_s26[15:0];
    end
  end

  // Form the margin and the result. A valid margin holds the margin rounded
  // half-up to 1/128 dB in bits 15:1 and the record's lock state in bit 0
  // (1: every symbol locked). It saturates at 0x8002 and 0x7FFE before the
  // lock bit goes in, so that no valid margin reads as 0x8000.
  logic signed [17:0] margin_up;
  logic signed [16:0] margin_half;

  assign margin = 17'(esno_s27) - 17'(signed'(parked.required));
  assign margin_up = 18'(margin) + 18'sd1;
  assign margin_half = margin_up[17:1];

  logic [8:0]  carrier_s28;
  logic [15:0] esno_s28;
  logic [15:0] margin_s28;

  always_ff @(posedge datapath_clk) begin
    carrier_s28 <= parked.carrier;
    if (no_estimate[DEPTH-1]) begin
      esno_s28 <= NO_ESTIMATE;
      margin_s28 <= NO_ESTIMATE;
    end else begin
      esno_s28 <= esno_s27;
      if (margin_half > 17'sd16383) begin
        margin_s28 <= {15'h3FFF, !parked.unlocked};
      end else if (margin_half < -17'sd16383) begin
        margin_s28 <= {15'h4001, !parked.unlocked};
      end else begin
        margin_s28 <= {margin_half[14:0], !parked.unlocked};
      end
    end
  end

  always_comb begin
    result = '0;
    result.carrier = carrier_s28;
    result.esno = esno_s28;
    result.margin = margin_s28;
  end

  assign result_valid = valid[DEPTH];

endmodule
