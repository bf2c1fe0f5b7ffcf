// Pass-through bus stages
module wb_pipe #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] wb_in,
  output logic [WIDTH-1:0] wb_out
);

  logic [WIDTH-1:0] west;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west <= '0;
      wb_out <= '0;
    end else begin
      west <= wb_in;
      wb_out <= west;
    end
  end

endmodule
