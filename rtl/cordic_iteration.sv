// One vectoring CORDIC iteration
module cordic_iteration #(
  parameter int SHIFT = 0
) (
  input  logic signed [18:0] x_in,
  input  logic signed [18:0] y_in,
  output logic signed [18:0] x_out,
  output logic signed [18:0] y_out,
  output logic               y_negative
);

  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic               x_round;
  logic               y_round;
  logic               x_carry;
  logic               y_carry;

  assign y_negative = y_in[18];
  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  // Take the rounding bit of rhu as the adder carry-in
  if (SHIFT > 0) begin : rounded
    assign x_round = x_in[SHIFT-1];
    assign y_round = y_in[SHIFT-1];
  end else begin : exact
    assign x_round = 1'b0;
    assign y_round = 1'b0;
  end

  // Subtract as an inverted operand with the carry-in inverted too
  assign x_carry = y_negative ^ y_round;
  assign y_carry = y_negative ^ ~x_round;
  assign x_out = x_in + (y_negative ? ~y_shifted : y_shifted) + 19'(x_carry);
  assign y_out = y_in + (y_negative ? x_shifted : ~x_shifted) + 19'(y_carry);

endmodule
