// Carrier derotator
module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic        [15:0] phase,
  output logic               out_valid,
  output logic               out_tag,
  output logic signed [14:0] out_i,
  output logic signed [14:0] out_q
);

  logic               address_valid;
  logic               address_tag;
  logic signed [13:0] address_i;
  logic signed [13:0] address_q;
  logic        [9:0]  address;

  logic        [1:0]  quadrant;
  logic        [7:0]  offset;
  logic        [8:0]  mirror_index;
  logic        [12:0] direct_value;
  logic        [12:0] mirror_value;
  logic        [12:0] sine_magnitude;
  logic        [12:0] cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;

  logic               table_valid;
  logic               table_tag;
  logic signed [13:0] table_i;
  logic signed [13:0] table_q;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  logic               product_valid;
  logic               product_tag;
  logic signed [27:0] product_i_cos;
  logic signed [27:0] product_q_sin;
  logic signed [27:0] product_q_cos;
  logic signed [27:0] product_i_sin;

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  // Register the symbol and the rounded table address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_tag <= in_tag;
    address_i <= in_i;
    address_q <= in_q;
    address <= phase[15:6] + 10'(phase[5]);
  end

  // Look up the quarter-wave table
  assign quadrant = address[9:8];
  assign offset = address[7:0];
  assign mirror_index = 9'd256 - 9'(offset);

  sine_quarter_table direct_table (
    .index (9'(offset)),
    .value (direct_value)
  );

  sine_quarter_table mirror_table (
    .index (mirror_index),
    .value (mirror_value)
  );

  // Unfold the quadrant
  assign sine_magnitude = quadrant[0] ? mirror_value : direct_value;
  assign cosine_magnitude = quadrant[0] ? direct_value : mirror_value;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_tag <= address_tag;
    table_i <= address_i;
    table_q <= address_q;
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // Form the four products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= table_tag;
    product_i_cos <= table_i * cosine;
    product_q_sin <= table_q * sine;
    product_q_cos <= table_q * cosine;
    product_i_sin <= table_i * sine;
  end

  // Sum and round
  assign sum_i = 29'(product_i_cos) + 29'(product_q_sin) + 29'sd4096;
  assign sum_q = 29'(product_q_cos) - 29'(product_i_sin) + 29'sd4096;

  assign out_valid = product_valid;
  assign out_tag = product_tag;
  assign out_i = 15'(sum_i >>> 13);
  assign out_q = 15'(sum_q >>> 13);

endmodule
