// APSK ring detector and folded phase error
module ring_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [18:0] mag8,
  input  logic        [15:0] level,
  input  logic        [1:0]  rings,
  input  logic        [15:0] ratio0,
  input  logic        [15:0] ratio1,
  output logic               level_write,
  output logic               level_tag,
  output logic        [15:0] level_next,
  input  logic        [15:0] theta,
  input  logic        [4:0]  points0,
  input  logic        [4:0]  points1,
  input  logic        [4:0]  points2,
  input  logic        [15:0] offset0,
  input  logic        [15:0] offset1,
  input  logic        [15:0] offset2,
  input  logic        [2:0]  ckp,
  input  logic        [2:0]  cki,
  output logic               error_valid,
  output logic               error_tag,
  output logic signed [15:0] error,
  output logic               error_counts,
  output logic        [15:0] phase_correction,
  output logic               phase_round,
  output logic        [15:0] freq_correction,
  output logic               freq_round
);

  logic [17:0] rounded_mag;
  logic [17:0] rounded_mag_bias;
  logic        level_borrow;
  logic [17:0] level_sum;

  logic        scale_valid;
  logic        scale_tag;
  logic [17:0] scale_mag;
  logic [15:0] scale_level;
  logic [15:0] scale_ratio0;
  logic [15:0] scale_ratio1;
  logic        scale_ring1_enable;
  logic        scale_ring2_enable;

  logic        decide_valid;
  logic        decide_tag;
  logic [17:0] decide_mag;
  logic [31:0] decide_product0;
  logic [31:0] decide_product1;
  logic        decide_ring1_enable;
  logic        decide_ring2_enable;

  logic        ring1;
  logic        ring2;
  logic [15:0] folded0;
  logic [15:0] folded1;
  logic [15:0] folded2;
  logic signed [15:0] folded;
  logic        folded_counts;
  logic [3:0]  phase_shift;
  logic [3:0]  freq_shift;

  // Round the early magnitude, m = rhu(mag8, 2), and m + 32 for the level
  assign rounded_mag = 18'((20'(mag8) + 20'd2) >> 2);
  assign rounded_mag_bias = 18'((20'(mag8) + 20'd130) >> 2);

  // Update the level reference as level + rhu(m - level, 6). The sum is taken
  // apart into level - level/64 + (m + 32)/64 - borrow, so that a single carry
  // chain follows the bank read of this one-cycle recurrence.
  assign level_borrow = rounded_mag_bias[5:0] < level[5:0];
  assign level_sum = 18'(level) - 18'(level[15:6]) + 18'(rounded_mag_bias[17:6]) - 18'(level_borrow);

  assign level_write = in_valid;
  assign level_tag = in_tag;
  assign level_next = level_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_tag <= in_tag;
    scale_mag <= rounded_mag;
    scale_level <= level;
    scale_ratio0 <= ratio0;
    scale_ratio1 <= ratio1;
    scale_ring1_enable <= rings >= 2'd2;
    scale_ring2_enable <= rings == 2'd3;
  end

  // Scale the ring thresholds by the level before this symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_tag <= scale_tag;
    decide_mag <= scale_mag;
    decide_product0 <= scale_level * scale_ratio0;
    decide_product1 <= scale_level * scale_ratio1;
    decide_ring1_enable <= scale_ring1_enable;
    decide_ring2_enable <= scale_ring2_enable;
  end

  // Decide the ring. m >= rhu(product, 14) holds exactly when product is at
  // most m * 2**14 + 2**13 - 1, which saves the rounding adder.
  assign ring1 = decide_ring1_enable && decide_product0 <= {decide_mag, 14'h1FFF};
  assign ring2 = decide_ring2_enable && decide_product1 <= {decide_mag, 14'h1FFF};

  // Fold the phase by each ring's point count
  assign folded0 = 16'(theta * points0) - offset0;
  assign folded1 = 16'(theta * points1) - offset1;
  assign folded2 = 16'(theta * points2) - offset2;

  // Pick the error of the decided ring
  always_comb begin
    if (ring2) begin
      folded = folded2;
      folded_counts = points2 != 5'd0;
    end else if (ring1) begin
      folded = folded1;
      folded_counts = points1 != 5'd0;
    end else begin
      folded = folded0;
      folded_counts = points0 != 5'd0;
    end
  end

  // Apply the gain shifts, rhu(e_c, ckp + 2) and rhu(e_c, cki + 8)
  assign phase_shift = 4'(ckp) + 4'd2;
  assign freq_shift = 4'(cki) + 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_tag <= decide_tag;
    error <= folded;
    error_counts <= folded_counts;
    phase_correction <= 16'(folded >>> phase_shift);
    phase_round <= folded[phase_shift - 4'd1];
    freq_correction <= 16'(folded >>> freq_shift);
    freq_round <= folded[freq_shift - 4'd1];
  end

endmodule
