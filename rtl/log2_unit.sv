// Estimator base-2 logarithm
module log2_unit #(
  parameter int WIDTH = 31
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   value,
  output logic signed [23:0] result
);

  localparam int EXTENDED = (WIDTH > 22) ? WIDTH : 22;

  // Find the leading one and normalize it to the top bit
  logic [4:0]          exponent;
  logic [EXTENDED-1:0] aligned;

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 5'(bit_index);
      end
    end
  end

  assign aligned = EXTENDED'(value) << (5'(EXTENDED - 1) - exponent);

  logic signed [6:0] exponent_s1;
  logic [20:0]       mantissa_s1;

  always_ff @(posedge clk) begin
    exponent_s1 <= signed'({2'd0, exponent}) - 7'sd20;
    mantissa_s1 <= aligned[EXTENDED-2 -: 21];
  end

  // Round to 20 fraction bits and look up the interval
  logic [20:0] rounded;
  logic [17:0] base;
  logic [10:0] slope;

  assign rounded = {1'b0, mantissa_s1[20:1]} + 21'(mantissa_s1[0]);

  log2_table u_table (
    .index (rounded[19:12]),
    .value (base),
    .slope (slope)
  );

  logic signed [6:0] exponent_s2;
  logic [17:0]       base_s2;
  logic [10:0]       slope_s2;
  logic [11:0]       fraction_s2;

  always_ff @(posedge clk) begin
    exponent_s2 <= exponent_s1 + signed'({6'd0, rounded[20]});
    base_s2 <= base;
    slope_s2 <= slope;
    fraction_s2 <= rounded[11:0];
  end

  // Interpolate between the table entries
  logic signed [6:0] exponent_s3;
  logic [17:0]       base_s3;
  logic [22:0]       step_s3;

  always_ff @(posedge clk) begin
    exponent_s3 <= exponent_s2;
    base_s3 <= base_s2;
    step_s3 <= slope_s2 * fraction_s2;
  end

  // Add the exponent, the entry and the rounded step
  logic [18:0] fraction;

  assign fraction = 19'(base_s3) + 19'(step_s3[22:12]) + 19'(step_s3[11]);

  always_ff @(posedge clk) begin
    result <= signed'({exponent_s3[5:0], 18'd0}) + signed'({5'd0, fraction});
  end

endmodule
