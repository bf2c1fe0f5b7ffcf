// Vectoring CORDIC, two iterations a cycle
module cordic_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [14:0] in_i,
  input  logic signed [14:0] in_q,
  output logic               mag8_valid,
  output logic               mag8_tag,
  output logic signed [18:0] mag8,
  output logic               out_valid,
  output logic               out_tag,
  output logic        [17:0] mag,
  output logic        [15:0] theta
);

  localparam int STAGES = 6;
  localparam logic [15:0] ATAN [0:11] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic signed [18:0] guard_x;
  logic signed [18:0] guard_y;
  logic               left_half;

  logic               stage_valid [0:STAGES];
  logic               stage_tag   [0:STAGES];
  logic signed [18:0] stage_x     [0:STAGES];
  logic signed [18:0] stage_y     [0:STAGES];
  logic        [15:0] stage_theta [0:STAGES];

  // Add two guard bits and rotate into the right half plane
  assign guard_x = 19'(in_i) <<< 2;
  assign guard_y = 19'(in_q) <<< 2;
  assign left_half = guard_x[18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= in_tag;
    stage_x[0] <= left_half ? -guard_x : guard_x;
    stage_y[0] <= left_half ? -guard_y : guard_y;
    stage_theta[0] <= left_half ? 16'h8000 : 16'h0000;
  end

  // Run two iterations per pipeline stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : pair
    localparam logic [15:0] FIRST = ATAN[2 * stage];
    localparam logic [15:0] SECOND = ATAN[2 * stage + 1];

    logic signed [18:0] middle_x;
    logic signed [18:0] middle_y;
    logic               first_negative;
    logic signed [18:0] next_x;
    logic signed [18:0] next_y;
    logic               second_negative;
    logic        [15:0] theta_if_up;
    logic        [15:0] theta_if_down;

    cordic_iteration #(
      .SHIFT (2 * stage)
    ) first (
      .x_in       (stage_x[stage]),
      .y_in       (stage_y[stage]),
      .x_out      (middle_x),
      .y_out      (middle_y),
      .y_negative (first_negative)
    );

    cordic_iteration #(
      .SHIFT (2 * stage + 1)
    ) second (
      .x_in       (middle_x),
      .y_in       (middle_y),
      .x_out      (next_x),
      .y_out      (next_y),
      .y_negative (second_negative)
    );

    // Add both angle pairs early and let the second direction pick one
    assign theta_if_up = stage_theta[stage] + (first_negative ? SECOND - FIRST : FIRST + SECOND);
    assign theta_if_down = stage_theta[stage] + (first_negative ? -FIRST - SECOND : FIRST - SECOND);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      stage_tag[stage+1] <= stage_tag[stage];
      stage_x[stage+1] <= next_x;
      stage_y[stage+1] <= next_y;
      stage_theta[stage+1] <= second_negative ? theta_if_down : theta_if_up;
    end
  end

  // Tap the magnitude after iteration 7
  assign mag8_valid = stage_valid[4];
  assign mag8_tag = stage_tag[4];
  assign mag8 = stage_x[4];

  assign out_valid = stage_valid[STAGES];
  assign out_tag = stage_tag[STAGES];
  assign mag = 18'(stage_x[STAGES]);
  assign theta = stage_theta[STAGES];

endmodule
