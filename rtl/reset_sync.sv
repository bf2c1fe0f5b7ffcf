// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release after two clock edges
  sync_2ff u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // Bypass in scan mode so that the reset port controls every flop
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
