// Farrow constant multipliers
module farrow_k3_chain (
  input  logic               clk,
  input  logic signed [11:0] x,
  output logic signed [11:0] x_delayed,
  output logic signed [24:0] times_k3,
  output logic signed [23:0] times_k6
);

  logic signed [14:0] times5;
  logic signed [16:0] times21;
  logic signed [16:0] times21_delayed;
  logic signed [24:0] times5460;
  logic signed [24:0] times5462;

  // multiply by 21 in the window cycle
  assign times5 = 15'(x) + (15'(x) <<< 2);
  assign times21 = (17'(times5) <<< 2) + 17'(x);

  always_ff @(posedge clk) begin
    x_delayed <= x;
    times21_delayed <= times21;
  end

  // finish K3 = 5460 + 1 with the rest of its addition chain
  assign times5460 = (25'(times21_delayed) <<< 8) + (25'(times21_delayed) <<< 2);
  assign times_k3 = times5460 + 25'(x_delayed);

  // halve K3 x + x, which is even, for K6 x
  assign times5462 = times_k3 + 25'(x_delayed);
  assign times_k6 = times5462[24:1];

endmodule
