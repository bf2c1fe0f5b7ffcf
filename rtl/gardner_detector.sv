// Gardner timing error detector
module gardner_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               on_time,
  input  logic               tag,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic signed [13:0] prev_on_i,
  input  logic signed [13:0] prev_on_q,
  input  logic signed [13:0] prev_mid_i,
  input  logic signed [13:0] prev_mid_q,
  output logic               error_valid,
  output logic               error_tag,
  output logic signed [15:0] error
);

  logic               valid_9;
  logic               valid_10;
  logic               tag_9;
  logic               tag_10;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic signed [13:0] mid_i;
  logic signed [13:0] mid_q;
  logic signed [7:0]  difference_i_high;
  logic signed [7:0]  difference_q_high;
  logic signed [7:0]  difference_i_low;
  logic signed [7:0]  difference_q_low;
  logic signed [21:0] product_i_high;
  logic signed [21:0] product_q_high;
  logic signed [20:0] product_i_low;
  logic signed [20:0] product_q_low;
  logic signed [29:0] sum;
  logic signed [21:0] rounded;
  logic signed [15:0] limited;

  // delay valid and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      error_valid <= 1'b0;
      tag_9 <= 1'b0;
      tag_10 <= 1'b0;
      error_tag <= 1'b0;
    end else begin
      valid_9 <= on_time;
      valid_10 <= valid_9;
      error_valid <= valid_10;
      tag_9 <= tag;
      tag_10 <= tag_9;
      error_tag <= tag_10;
    end
  end

  // subtract in cycle 8
  always_ff @(posedge clk) begin
    difference_i <= 15'(prev_on_i) - 15'(y_i);
    difference_q <= 15'(prev_on_q) - 15'(y_q);
    mid_i <= prev_mid_i;
    mid_q <= prev_mid_q;
  end

  // multiply in cycle 9, splitting the difference at bit 7
  assign difference_i_high = difference_i[14:7];
  assign difference_q_high = difference_q[14:7];
  assign difference_i_low = {1'b0, difference_i[6:0]};
  assign difference_q_low = {1'b0, difference_q[6:0]};

  always_ff @(posedge clk) begin
    product_i_high <= mid_i * difference_i_high;
    product_q_high <= mid_q * difference_q_high;
    product_i_low <= mid_i * difference_i_low;
    product_q_low <= mid_q * difference_q_low;
  end

  // add, round at bit 8 and saturate in cycle 10
  assign sum = (30'(product_i_high) <<< 7) + 30'(product_i_low) + (30'(product_q_high) <<< 7) + 30'(product_q_low)
             + 30'sd128;
  assign rounded = sum[29:8];

  always_comb begin
    if (rounded > 22'sd32767) begin
      limited = 16'sh7FFF;
    end else if (rounded < -22'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    error <= limited;
  end

endmodule
