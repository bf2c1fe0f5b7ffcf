// Farrow Horner step
module farrow_horner_step #(
  parameter int  X_WIDTH = 13,
  parameter int  C_WIDTH = 13,
  parameter int  V_WIDTH = 14,
  parameter bit  SATURATE = 1'b0
) (
  input  logic                      clk,
  input  logic signed [X_WIDTH-1:0] x,
  input  logic        [11:0]        mu,
  input  logic signed [C_WIDTH-1:0] c,
  output logic signed [V_WIDTH-1:0] v
);

  localparam int PRODUCT_WIDTH = X_WIDTH + 7;
  localparam int SUM_WIDTH = X_WIDTH + 15;

  logic signed [6:0]               mu_low;
  logic signed [6:0]               mu_high;
  logic signed [PRODUCT_WIDTH-1:0] product_low;
  logic signed [PRODUCT_WIDTH-1:0] product_high;
  logic signed [C_WIDTH-1:0]       addend;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [SUM_WIDTH-13:0]    rounded;
  logic signed [V_WIDTH-1:0]       limited;

  // split mu into two 6-bit digits
  assign mu_low = {1'b0, mu[5:0]};
  assign mu_high = {1'b0, mu[11:6]};

  // multiply by each digit
  always_ff @(posedge clk) begin
    product_low <= x * mu_low;
    product_high <= x * mu_high;
    addend <= c;
  end

  // add the digits and the coefficient, rounding at bit 12
  assign sum = (SUM_WIDTH'(product_high) <<< 6) + SUM_WIDTH'(product_low) + (SUM_WIDTH'(addend) <<< 12)
             + SUM_WIDTH'(2048);
  assign rounded = sum[SUM_WIDTH-1:12];

  // saturate the last step
  generate
    if (SATURATE) begin : saturated
      localparam logic signed [SUM_WIDTH-13:0] HIGHEST = (SUM_WIDTH-12)'(2 ** (V_WIDTH - 1) - 1);
      localparam logic signed [SUM_WIDTH-13:0] LOWEST = -(SUM_WIDTH-12)'(2 ** (V_WIDTH - 1));
      always_comb begin
        if (rounded > HIGHEST) begin
          limited = HIGHEST[V_WIDTH-1:0];
        end else if (rounded < LOWEST) begin
          limited = LOWEST[V_WIDTH-1:0];
        end else begin
          limited = rounded[V_WIDTH-1:0];
        end
      end
    end else begin : wrapped
      assign limited = rounded[V_WIDTH-1:0];
    end
  endgenerate

  always_ff @(posedge clk) begin
    v <= limited;
  end

endmodule
