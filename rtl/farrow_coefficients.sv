// Farrow coefficients of one component
module farrow_coefficients (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  input  logic signed [11:0] c,
  input  logic signed [11:0] d,
  output logic signed [12:0] c3,
  output logic signed [13:0] c2,
  output logic signed [13:0] c1,
  output logic signed [11:0] c0
);

  logic signed [12:0] outer_difference;
  logic signed [12:0] inner_difference;
  logic signed [12:0] outer_sum;
  logic signed [13:0] cross_sum;
  logic signed [12:0] outer_difference_1;
  logic signed [12:0] inner_difference_1;
  logic signed [12:0] outer_sum_1;
  logic signed [13:0] cross_sum_1;
  logic signed [11:0] b_1;
  logic signed [27:0] odd_sum;
  logic signed [27:0] even_sum;
  logic signed [27:0] odd;
  logic signed [27:0] even;
  logic signed [12:0] inner_difference_2;
  logic signed [29:0] c2_sum;
  logic signed [29:0] c1_sum;

  // form the sums of the window in cycle 0
  assign outer_difference = 13'(d) - 13'(a);
  assign inner_difference = 13'(b) - 13'(c);
  assign outer_sum = 13'(a) + 13'(d);
  assign cross_sum = 14'(a) + 14'(d) - 14'(b) - 14'(c);

  always_ff @(posedge clk) begin
    outer_difference_1 <= outer_difference;
    inner_difference_1 <= inner_difference;
    outer_sum_1 <= outer_sum;
    cross_sum_1 <= cross_sum;
    b_1 <= b;
  end

  // multiply by the constants in signed digits, in cycle 1
  // odd_sum = 7313 (d - a) + 21032 (b - c) + 2**14, which holds c3 rounded at bit 15.
  assign odd_sum = (28'(outer_difference_1) <<< 13) - (28'(outer_difference_1) <<< 10)
                 + (28'(outer_difference_1) <<< 7) + (28'(outer_difference_1) <<< 4) + 28'(outer_difference_1)
                 + (28'(inner_difference_1) <<< 14) + (28'(inner_difference_1) <<< 12)
                 + (28'(inner_difference_1) <<< 9) + (28'(inner_difference_1) <<< 5)
                 + (28'(inner_difference_1) <<< 3) + 28'sd16384;

  // even_sum = 10983 (a + d - b - c) + 720 (a + d)
  assign even_sum = (28'(cross_sum_1) <<< 14) - (28'(cross_sum_1) <<< 12) - (28'(cross_sum_1) <<< 10)
                  - (28'(cross_sum_1) <<< 8) - (28'(cross_sum_1) <<< 5) + (28'(cross_sum_1) <<< 3)
                  - 28'(cross_sum_1)
                  + (28'(outer_sum_1) <<< 10) - (28'(outer_sum_1) <<< 8) - (28'(outer_sum_1) <<< 6)
                  + (28'(outer_sum_1) <<< 4);

  always_ff @(posedge clk) begin
    odd <= odd_sum;
    even <= even_sum;
    inner_difference_2 <= inner_difference_1;
    c0 <= b_1;
  end

  assign c3 = odd[27:15];

  // combine and round c2 and c1 in cycle 2
  // odd carries the 2**14 of c3's rounding, so the constants here take it back out: c2 adds
  // 3 * 2**14 + 2**15 and c1 adds 2**15 - 2**14.
  assign c2_sum = (30'(even) <<< 1) - 30'(odd) - (30'(odd) <<< 1) + 30'sd81920;
  assign c1_sum = 30'(odd) - (30'(even) <<< 1) - (30'(inner_difference_2) <<< 16) + 30'sd16384;
  assign c2 = c2_sum[29:16];

  always_ff @(posedge clk) begin
    c1 <= c1_sum[29:16];
  end

endmodule
