// Cubic Farrow interpolator
module farrow_interpolator (
  input  logic               clk,
  input  logic signed [11:0] a_i,
  input  logic signed [11:0] a_q,
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  input  logic signed [11:0] c_i,
  input  logic signed [11:0] c_q,
  input  logic signed [11:0] d_i,
  input  logic signed [11:0] d_q,
  input  logic        [11:0] mu,
  output logic signed [13:0] y_i,
  output logic signed [13:0] y_q
);

  logic        [11:0] mu_delay [1:6];
  logic signed [12:0] c3_i;
  logic signed [12:0] c3_q;
  logic signed [13:0] c2_i;
  logic signed [13:0] c2_q;
  logic signed [13:0] c1_i;
  logic signed [13:0] c1_q;
  logic signed [11:0] c0_i;
  logic signed [11:0] c0_q;
  logic signed [13:0] c1_i_delay;
  logic signed [13:0] c1_q_delay;
  logic signed [11:0] c0_i_delay [3:6];
  logic signed [11:0] c0_q_delay [3:6];
  logic signed [13:0] v3_i;
  logic signed [13:0] v3_q;
  logic signed [13:0] v2_i;
  logic signed [13:0] v2_q;

  // delay mu to each Horner step
  always_ff @(posedge clk) begin
    mu_delay[1] <= mu;
    for (int stage = 2; stage <= 6; stage++) begin
      mu_delay[stage] <= mu_delay[stage-1];
    end
  end

  // form the coefficients, c2 during cycle 2 and c1 a cycle later
  farrow_coefficients coefficients_i (
    .clk (clk),
    .a   (a_i),
    .b   (b_i),
    .c   (c_i),
    .d   (d_i),
    .c3  (c3_i),
    .c2  (c2_i),
    .c1  (c1_i),
    .c0  (c0_i)
  );

  farrow_coefficients coefficients_q (
    .clk (clk),
    .a   (a_q),
    .b   (b_q),
    .c   (c_q),
    .d   (d_q),
    .c3  (c3_q),
    .c2  (c2_q),
    .c1  (c1_q),
    .c0  (c0_q)
  );

  // align c1 to cycle 4 and c0 to cycle 6
  always_ff @(posedge clk) begin
    c1_i_delay <= c1_i;
    c1_q_delay <= c1_q;
    c0_i_delay[3] <= c0_i;
    c0_q_delay[3] <= c0_q;
    for (int stage = 4; stage <= 6; stage++) begin
      c0_i_delay[stage] <= c0_i_delay[stage-1];
      c0_q_delay[stage] <= c0_q_delay[stage-1];
    end
  end

  // evaluate v3 in cycles 2 and 3
  farrow_horner_step #(.X_WIDTH(13), .C_WIDTH(14), .V_WIDTH(14)) v3_step_i (
    .clk (clk),
    .x   (c3_i),
    .mu  (mu_delay[2]),
    .c   (c2_i),
    .v   (v3_i)
  );

  farrow_horner_step #(.X_WIDTH(13), .C_WIDTH(14), .V_WIDTH(14)) v3_step_q (
    .clk (clk),
    .x   (c3_q),
    .mu  (mu_delay[2]),
    .c   (c2_q),
    .v   (v3_q)
  );

  // evaluate v2 in cycles 4 and 5
  farrow_horner_step #(.X_WIDTH(14), .C_WIDTH(14), .V_WIDTH(14)) v2_step_i (
    .clk (clk),
    .x   (v3_i),
    .mu  (mu_delay[4]),
    .c   (c1_i_delay),
    .v   (v2_i)
  );

  farrow_horner_step #(.X_WIDTH(14), .C_WIDTH(14), .V_WIDTH(14)) v2_step_q (
    .clk (clk),
    .x   (v3_q),
    .mu  (mu_delay[4]),
    .c   (c1_q_delay),
    .v   (v2_q)
  );

  // evaluate y in cycles 6 and 7
  farrow_horner_step #(.X_WIDTH(14), .C_WIDTH(12), .V_WIDTH(14), .SATURATE(1'b1)) y_step_i (
    .clk (clk),
    .x   (v2_i),
    .mu  (mu_delay[6]),
    .c   (c0_i_delay[6]),
    .v   (y_i)
  );

  farrow_horner_step #(.X_WIDTH(14), .C_WIDTH(12), .V_WIDTH(14), .SATURATE(1'b1)) y_step_q (
    .clk (clk),
    .x   (v2_q),
    .mu  (mu_delay[6]),
    .c   (c0_q_delay[6]),
    .v   (y_q)
  );

endmodule
