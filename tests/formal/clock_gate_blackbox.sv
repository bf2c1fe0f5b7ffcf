// Kit clock gate as a black box
// The gate clocks only the FIFO entries, which none of the properties read.
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
