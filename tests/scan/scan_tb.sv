// Scan shift testbench
module scan_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int HK_CHAIN = 15;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic                clk_smp = 1'b0;
  logic                clk_hk = 1'b0;
  logic                rst_smp_n = 1'b1;
  logic                rst_hk_n = 1'b1;
  logic [LANES-1:0]    chan_valid = '0;
  logic [32*LANES-1:0] chan_data = '0;
  logic [135:0]        wb_in = '0;
  wire  [135:0]        wb_out;
  wire  [63:0]         rpt_data;
  wire                 rpt_valid;
  logic                rpt_ready = 1'b0;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  esno dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .chan_valid (chan_valid),
    .chan_data  (chan_data),
    .wb_in      (wb_in),
    .wb_out     (wb_out),
    .clk_hk     (clk_hk),
    .rst_hk_n   (rst_hk_n),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int max_length;
  int errors = 0;

  // Pattern bits of each chain: a marker, then pseudo-random bits, then zeros
  logic [PATTERN_BITS-1:0] pattern[CHAINS];

  function automatic logic pattern_bit(int chain, int index);
    if (index == 0)
      return 1'b1;
    if (index <= PATTERN_BITS)
      return pattern[chain][index - 1];
    return 1'b0;
  endfunction

  // Give one shift clock pulse to the chains of one clock
  task automatic shift_pulse(bit housekeeping);
    #(SHIFT_PERIOD_NS / 2.0);
    if (housekeeping)
      clk_hk = 1'b1;
    else
      clk_smp = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    clk_hk = 1'b0;
    clk_smp = 1'b0;
  endtask

  // Shift every chain of one clock and measure each one's length
  task automatic test_chains(bit housekeeping, int first, int last);
    int length[CHAINS];
    int seen[CHAINS];
    string clock_name;
    clock_name = housekeeping ? "clk_hk" : "clk_smp";

    // Flush every flop of the chains with zeros
    $display("[%0.1f ns] %s chains %0d to %0d: flushing with %0d zeros", $realtime, clock_name, first, last,
             max_length);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = 1'b0;
    repeat (max_length)
      shift_pulse(housekeeping);
    for (int chain = first; chain <= last; chain++) begin
      length[chain] = -1;
      seen[chain] = 0;
      if (scan_out[chain] !== 1'b0) begin
        $display("ERROR chain %0d: scan_out is %b after the flush, not 0", chain, scan_out[chain]);
        errors++;
      end
    end

    // Shift the patterns in and follow them out
    $display("[%0.1f ns] %s chains %0d to %0d: shifting a marker and %0d pattern bits", $realtime, clock_name,
             first, last, PATTERN_BITS);
    for (int cycle = 0; cycle < max_length + PATTERN_BITS + 1; cycle++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      shift_pulse(housekeeping);
      for (int chain = first; chain <= last; chain++) begin
        logic expected;
        if (length[chain] < 0 && scan_out[chain] === 1'b1)
          length[chain] = cycle + 1;
        expected = length[chain] < 0 ? 1'b0 : pattern_bit(chain, cycle + 1 - length[chain]);
        if (scan_out[chain] !== expected) begin
          if (seen[chain] < 4)
            $display("ERROR chain %0d: scan_out is %b after %0d shifts, expected %b", chain,
                     scan_out[chain], cycle + 1, expected);
          seen[chain]++;
        end
      end
    end

    // Report each chain
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] < 0) begin
        $display("ERROR chain %0d: no marker at scan_out within %0d shifts", chain, max_length);
        errors++;
      end else if (seen[chain] > 0) begin
        $display("ERROR chain %0d: %0d wrong bits after a marker at %0d shifts", chain, seen[chain],
                 length[chain]);
        errors++;
      end else begin
        $display("chain %0d length %0d on %s", chain, length[chain], clock_name);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      $fatal(1, "no +max_length given");

    // Draw each chain's pattern, never the same for two chains
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = {$urandom(), $urandom()} ^ {chain[15:0], 48'h5A3C_96E1_0F87};

    // Rest the functional inputs and leave the resets released
    // In scan mode the reset synchronizers are bypassed, so released reset ports let every flop shift.
    #(SHIFT_PERIOD_NS);
    test_chains(1'b0, 0, HK_CHAIN - 1);
    test_chains(1'b1, HK_CHAIN, HK_CHAIN);

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
