// Reset synchronizer unit test
`timescale 1ns/1ps

module reset_sync_tb;

  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic scan_mode = 1'b0;
  wire  rst_n_out;
  int   errors = 0;

  reset_sync dut (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  task automatic expect_out(input logic value, input string what);
    if (rst_n_out !== value) begin
      $display("ERROR %0t ns: %s, rst_n_out %b, expected %b", $time, what, rst_n_out, value);
      errors++;
    end
  endtask

  initial begin
    // Functional mode: assert at once, release after two rising edges
    #(PERIOD * 2 + 2);
    expect_out(1'b0, "functional mode, reset held");
    rst_n_in = 1'b1;
    #1 expect_out(1'b0, "functional mode, before the first edge after release");
    @(posedge clk) #1 expect_out(1'b0, "functional mode, one edge after release");
    @(posedge clk) #1 expect_out(1'b1, "functional mode, two edges after release");
    #(PERIOD / 4) rst_n_in = 1'b0;
    #1 expect_out(1'b0, "functional mode, assertion between edges");
    #(PERIOD * 3) rst_n_in = 1'b1;
    #(PERIOD * 3) expect_out(1'b1, "functional mode, released again");

    // Scan mode: the output follows the port with no clock edge
    @(negedge clk) scan_mode = 1'b1;
    #1 expect_out(1'b1, "scan mode, reset released");
    rst_n_in = 1'b0;
    #1 expect_out(1'b0, "scan mode, reset asserted between edges");
    @(posedge clk) #1 expect_out(1'b0, "scan mode, reset held over an edge");
    #(PERIOD / 4) rst_n_in = 1'b1;
    #1 expect_out(1'b1, "scan mode, release between edges");

    // Leave scan mode: the pulse also cleared the synchronizer, which releases two edges later
    @(negedge clk) scan_mode = 1'b0;
    #1 expect_out(1'b0, "functional mode after a scan-mode reset");
    @(posedge clk) #1 expect_out(1'b0, "functional mode, one edge after scan mode");
    @(posedge clk) #1 expect_out(1'b1, "functional mode, two edges after scan mode");

    if (errors == 0) $display("RESET_SYNC PASS");
    else $display("RESET_SYNC FAIL: %0d errors", errors);
    $finish;
  end

endmodule
