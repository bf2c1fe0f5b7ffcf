// Four-state reset testbench
module xcheck_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD_NS = 6.666;
  localparam real HK_PERIOD_NS = 20.0;
  localparam int PACKET_WORDS = 1 + 32 * LANES;
  localparam int CARRIERS_USED = 4;
  localparam int MAX_MESSAGES = 20;
  localparam real WATCHDOG_NS = 400000.0;

  logic                clk_smp = 1'b0;
  logic                clk_hk = 1'b0;
  logic                rst_smp_n;
  logic                rst_hk_n;
  logic [LANES-1:0]    chan_valid;
  logic [32*LANES-1:0] chan_data;
  logic [135:0]        wb_in;
  wire  [135:0]        wb_out;
  wire  [63:0]         rpt_data;
  wire                 rpt_valid;
  logic                rpt_ready;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [15:0]         scan_in;
  wire  [15:0]         scan_out;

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

  always #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  always #(HK_PERIOD_NS / 2.0) clk_hk = ~clk_hk;

  int  errors = 0;
  bit  checking = 0;
  int  packets = 0;
  int  valid_cycles = 0;
  int  word_index = 0;
  int  estimate_halves = 0;

  // Count a failure and print the first ones
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endtask

  // Check the housekeeping outputs in the middle of each clk_hk cycle
  always @(negedge clk_hk) begin
    if (checking) begin
      if ($isunknown(rpt_valid))
        fail($sformatf("rpt_valid is %b", rpt_valid));
      else if (rpt_valid && $isunknown(rpt_data))
        fail($sformatf("rpt_data is %h while rpt_valid is high", rpt_data));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // Check the pass-through bus in the middle of each clk_smp cycle
  always @(negedge clk_smp) begin
    if (checking && $isunknown(wb_out))
      fail($sformatf("wb_out is %h", wb_out));
  end

  // Count the report words that move, so that the check is known to have seen packets
  always @(posedge clk_hk) begin
    if (rst_hk_n !== 1'b1) begin
      word_index <= 0;
    end else if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      valid_cycles <= valid_cycles + 1;
      if (word_index == 0 && rpt_data[63:56] !== 8'hA5)
        fail($sformatf("packet header %h lacks 0xA5", rpt_data));
      if (word_index > 0)
        estimate_halves <= estimate_halves + int'(rpt_data[15:0] !== 16'h8000) + int'(rpt_data[47:32] !== 16'h8000);
      if (word_index == PACKET_WORDS - 1) begin
        word_index <= 0;
        packets <= packets + 1;
        $display("[%0.1f ns] packet %0d complete", $realtime, packets + 1);
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

  // Lane words waiting to be driven, bit 32 marking a valid word
  logic [32:0] lane_queue[LANES][$];

  function automatic logic [32:0] config_word(logic [3:0] operation, logic [26:0] payload);
    return {1'b1, 1'b1, operation, payload};
  endfunction

  function automatic logic [32:0] sample_word(bit first, int carrier, logic [11:0] i, logic [11:0] q);
    return {1'b1, 1'b0, first, 6'(carrier), i, q};
  endfunction

  // Queue a constellation entry and carrier modes on every lane
  task automatic queue_configuration();
    logic [15:0] entry_value[13] = '{16'd1, 16'd4, 16'd4, 16'd4, 16'h2000, 16'h2000, 16'h2000,
                                     16'h4000, 16'h4000, 16'hFFFF, 16'h4000, 16'hE000, 16'h0800};
    for (int field = 0; field < 13; field++)
      lane_queue[0].push_back(config_word(4'd2, {3'd0, 4'(field), 4'd0, entry_value[field]}));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int carrier = 0; carrier < CARRIERS_USED; carrier++) begin
        lane_queue[lane].push_back(config_word(4'd0, {6'(carrier), 1'b1, 3'd0, 5'd4, 3'd2, 3'd3, 3'd2, 3'd3}));
        lane_queue[lane].push_back(config_word(4'd1, {6'(carrier), 5'd0, 16'h0300}));
      end
    end
  endtask

  // Queue blocks of 16 samples of QPSK points with noise, and an idle cycle now and then
  task automatic queue_blocks(int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int carrier = 0; carrier < CARRIERS_USED; carrier++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int index = 0; index < 16; index++) begin
            logic [11:0] i;
            logic [11:0] q;
            i = ($urandom_range(1) ? 12'sd700 : -12'sd700) + 12'($urandom_range(40)) - 12'sd20;
            q = ($urandom_range(1) ? 12'sd700 : -12'sd700) + 12'($urandom_range(40)) - 12'sd20;
            lane_queue[lane].push_back(sample_word(index == 0, carrier, i, q));
            if ($urandom_range(7) == 0)
              lane_queue[lane].push_back(33'b0);
          end
        end
      end
    end
  endtask

  // Queue a report request on lane 0
  task automatic queue_request();
    lane_queue[0].push_back(config_word(4'd3, 27'd0));
  endtask

  // Wait until every lane queue has drained
  task automatic wait_drained();
    bit busy;
    do begin
      @(posedge clk_smp);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        busy |= lane_queue[lane].size() != 0;
    end while (busy);
  endtask

  // Drive one queued word per lane on each falling clk_smp edge; idle data stays unknown
  bit driving = 0;

  always @(negedge clk_smp) begin
    if (driving) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [32:0] entry;
        entry = lane_queue[lane].size() != 0 ? lane_queue[lane].pop_front() : 33'b0;
        chan_valid[lane] = entry[32];
        chan_data[32*lane +: 32] = entry[32] ? entry[31:0] : 32'bx;
      end
      wb_in = {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
    end
  end

  // Take report words at random
  bit taking = 0;

  always @(negedge clk_hk) begin
    if (taking)
      rpt_ready = 1'($urandom_range(3) != 0);
  end

  // Wait for a number of complete packets
  task automatic wait_packets(int count);
    $display("[%0.1f ns] waiting for packet %0d", $realtime, count);
    wait (packets >= count);
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("no end after %0.0f ns, %0d packets", WATCHDOG_NS, packets));
    $display("XCHECK FAIL: %0d errors", errors);
    $error("four-state reset check failed");
    $finish;
  end

  initial begin
    // Leave every input but the clocks and the scan controls unknown
    rst_smp_n = 1'bx;
    rst_hk_n = 1'bx;
    chan_valid = 'x;
    chan_data = 'x;
    wb_in = 'x;
    rpt_ready = 1'bx;
    scan_in = 'x;

    // Assert both resets before the first clock edge, with the other inputs still unknown
    // The design's assertions are disabled by the reset, so an unknown reset at a clock edge
    // would fail them without showing a fault.
    #2;
    $display("[%0.1f ns] both resets asserted", $realtime);
    rst_smp_n = 1'b0;
    rst_hk_n = 1'b0;
    repeat (10) @(negedge clk_hk);

    // Release the housekeeping reset, then the sample reset a few cycles later
    taking = 1;
    rpt_ready = 1'b0;
    rst_hk_n = 1'b1;
    $display("[%0.1f ns] rst_hk_n released", $realtime);
    repeat (3) @(negedge clk_smp);
    chan_valid = '0;
    wb_in = '0;
    driving = 1;
    rst_smp_n = 1'b1;
    checking = 1;
    $display("[%0.1f ns] rst_smp_n released, checking outputs from here on", $realtime);

    // Configure, run blocks and ask for a packet
    queue_configuration();
    queue_blocks(12);
    queue_request();
    wait_drained();
    wait_packets(1);

    // Reset the housekeeping domain alone in the middle of a packet
    queue_blocks(6);
    queue_request();
    wait_drained();
    wait (rpt_valid === 1'b1 && word_index > 8);
    @(negedge clk_hk);
    $display("[%0.1f ns] rst_hk_n asserted alone at packet word %0d", $realtime, word_index);
    rst_hk_n = 1'b0;
    #1;
    if (rpt_valid !== 1'b0)
      fail($sformatf("rpt_valid is %b in housekeeping reset", rpt_valid));
    repeat (3) @(negedge clk_hk);
    rst_hk_n = 1'b1;
    $display("[%0.1f ns] rst_hk_n released", $realtime);

    // Reset the sample domain alone in mid-traffic
    queue_blocks(4);
    repeat (40) @(negedge clk_smp);
    $display("[%0.1f ns] rst_smp_n asserted alone", $realtime);
    rst_smp_n = 1'b0;
    repeat (5) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    $display("[%0.1f ns] rst_smp_n released", $realtime);
    wait_drained();

    // Configure again and ask for one more packet
    queue_configuration();
    queue_blocks(8);
    queue_request();
    wait_drained();
    wait_packets(packets + 1);
    repeat (20) @(negedge clk_hk);

    $display("[%0.1f ns] %0d packets, %0d report words moved, %0d carrier estimates among them", $realtime,
             packets, valid_cycles, estimate_halves);
    if (packets < 2)
      fail($sformatf("only %0d complete packets", packets));
    if (estimate_halves == 0)
      fail("no packet carried an estimate, so rpt_data was only seen with empty words");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
