// Estimator base-2 logarithm
module log2_unit #(
  parameter int WIDTH = 25
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  value,
  output logic signed [18:0] result
);

  // Find the leading one and normalize it to the top bit
  logic [4:0]       exponent;
  logic [WIDTH-1:0] aligned;

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 5'(bit_index);
      end
    end
  end

  assign aligned = value << (5'(WIDTH - 1) - exponent);

  logic signed [6:0] exponent_s1;
  logic [9:0]        mantissa_s1;

  always_ff @(posedge clk) begin
    exponent_s1 <= signed'({2'd0, exponent}) - 7'sd15;
    mantissa_s1 <= aligned[WIDTH-1 -: 10];
  end

  // Round to eight fraction bits and look up the fraction
  logic [9:0]  rounded;
  logic [11:0] fraction;

  assign rounded = {1'b0, mantissa_s1[9:1]} + 10'(mantissa_s1[0]);

  log2_table u_table (
    .index (rounded[7:0]),
    .value (fraction)
  );

  always_ff @(posedge clk) begin
    result <= {exponent_s1 + signed'({6'd0, rounded[9]}), fraction};
  end

endmodule
