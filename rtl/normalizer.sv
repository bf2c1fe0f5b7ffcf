// Estimator moment normalizer
module normalizer (
  input  logic        clk,
  input  logic [39:0] m2,
  input  logic [47:0] m4,
  input  logic [47:0] m6,
  input  logic [4:0]  log2_len,
  output logic        m2_zero,
  output logic [21:0] m2n,
  output logic [25:0] m4n,
  output logic [28:0] m6n
);

  // Count the leading zeros of m2
  logic [5:0]  leading;
  logic        zero;
  logic signed [8:0] distance4;
  logic signed [8:0] distance6;

  always_comb begin
    leading = 6'd40;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (m2[bit_index]) begin
        leading = 6'(39 - bit_index);
      end
    end
  end

  assign zero = (m2 == 40'd0);

  // Turn the shifts of m4 (L - 42 + 2 leading) and m6 (2L - 57 + 3 leading)
  // into right shifts of the operand padded by the output width
  assign distance4 = 9'sd68 - signed'({4'd0, log2_len}) - signed'({2'd0, leading, 1'b0});
  assign distance6 = 9'sd86 - signed'({3'd0, log2_len, 1'b0}) - signed'({2'd0, leading, 1'b0}) - signed'({3'd0, leading});

  logic [5:0]  leading_s2;
  logic        zero_s2;
  logic [6:0]  distance4_s2;
  logic [6:0]  distance6_s2;
  logic [39:0] m2_s2;
  logic [47:0] m4_s2;
  logic [47:0] m6_s2;

  always_ff @(posedge clk) begin
    leading_s2 <= leading;
    zero_s2 <= zero;
    distance4_s2 <= (distance4 < 0) ? 7'd0 : distance4[6:0];
    distance6_s2 <= (distance6 < 0) ? 7'd0 : (distance6 > 9'sd78) ? 7'd78 : distance6[6:0];
    m2_s2 <= m2;
    m4_s2 <= m4;
    m6_s2 <= m6;
  end

  // Shift, keeping the round bit
  logic [39:0] aligned2;
  logic [74:0] shifted4;
  logic [77:0] shifted6;

  assign aligned2 = m2_s2 << leading_s2;
  assign shifted4 = {m4_s2, 27'd0} >> distance4_s2;
  assign shifted6 = {m6_s2, 30'd0} >> distance6_s2;

  // Register the overflow bits as six partial ORs to keep the OR tree short
  logic        zero_s3;
  logic [21:0] top2_s3;
  logic [26:0] top4_s3;
  logic [5:0]  over4_s3;
  logic [29:0] top6_s3;
  logic [5:0]  over6_s3;

  always_ff @(posedge clk) begin
    zero_s3 <= zero_s2;
    top2_s3 <= aligned2[39:18];
    top4_s3 <= shifted4[26:0];
    top6_s3 <= shifted6[29:0];
    for (int group = 0; group < 6; group++) begin
      over4_s3[group] <= |shifted4[27 + 8 * group +: 8];
      over6_s3[group] <= |shifted6[30 + 8 * group +: 8];
    end
  end

  // Round half up and saturate
  logic [26:0] rounded4;
  logic [29:0] rounded6;

  assign rounded4 = {1'b0, top4_s3[26:1]} + 27'(top4_s3[0]);
  assign rounded6 = {1'b0, top6_s3[29:1]} + 30'(top6_s3[0]);

  always_ff @(posedge clk) begin
    m2_zero <= zero_s3;
    m2n <= {1'b0, top2_s3[21:1]} + 22'(top2_s3[0]);
    m4n <= (|over4_s3 || rounded4[26]) ? '1 : rounded4[25:0];
    m6n <= (|over6_s3 || rounded6[29]) ? '1 : rounded6[28:0];
  end

endmodule
