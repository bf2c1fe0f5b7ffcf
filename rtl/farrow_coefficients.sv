// Farrow coefficients of one component
module farrow_coefficients (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  input  logic signed [11:0] c,
  input  logic signed [11:0] d,
  output logic signed [12:0] c3,
  output logic signed [12:0] c2,
  output logic signed [12:0] c1,
  output logic signed [11:0] c0
);

  logic signed [11:0] a_1;
  logic signed [11:0] b_1;
  logic signed [11:0] c_1;
  logic signed [24:0] a_k3;
  logic signed [23:0] a_k6;
  logic signed [23:0] d_k6;
  logic signed [26:0] c3_sum;
  logic signed [13:0] c2_sum;
  logic signed [26:0] c1_sum;

  // register the window, with the constant products of a and d begun
  farrow_k3_chain a_chain (
    .clk       (clk),
    .x         (a),
    .x_delayed (a_1),
    .times_k3  (a_k3),
    .times_k6  (a_k6)
  );

  farrow_k3_chain d_chain (
    .clk       (clk),
    .x         (d),
    .x_delayed (),
    .times_k3  (),
    .times_k6  (d_k6)
  );

  always_ff @(posedge clk) begin
    b_1 <= b;
    c_1 <= c;
  end

  // add and round the coefficients
  // Round c2 at bit 1, because every term of its sum is a multiple of 8192.
  assign c3_sum = -27'(a_k6) + (27'(b_1) <<< 13) - (27'(c_1) <<< 13) + 27'(d_k6) + 27'sd8192;
  assign c2_sum = 14'(a_1) - (14'(b_1) <<< 1) + 14'(c_1) + 14'sd1;
  assign c1_sum = -27'(a_k3) - (27'(b_1) <<< 13) + (27'(c_1) <<< 14) - 27'(d_k6) + 27'sd8192;

  always_ff @(posedge clk) begin
    c3 <= c3_sum[26:14];
    c2 <= c2_sum[13:1];
    c1 <= c1_sum[26:14];
    c0 <= b_1;
  end

endmodule
