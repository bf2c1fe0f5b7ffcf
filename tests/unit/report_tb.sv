// Report unit testbench
module report_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esno_pkg::*;

  localparam int LANES = 4;
  localparam int WORDS = 32 * LANES;
  localparam int CARRIERS = 2 * WORDS;
  localparam logic [31:0] EMPTY = {NO_ESTIMATE, NO_ESTIMATE};

  logic clk_smp = 1'b0;
  logic clk_hk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_hk_n = 1'b0;

  always #3.333 clk_smp = ~clk_smp;
  always #10 clk_hk = ~clk_hk;

  // Reset synchronizers, as in the top
  logic smp_rst_n;
  logic hk_rst_n;
  logic smp_rst_hk_n;
  logic hk_rst_smp_n;

  reset_sync u_smp_reset (.clk(clk_smp), .rst_n_in(rst_smp_n), .scan_mode(1'b0), .rst_n_out(smp_rst_n));
  reset_sync u_hk_reset (.clk(clk_hk), .rst_n_in(rst_hk_n), .scan_mode(1'b0), .rst_n_out(hk_rst_n));
  sync_2ff u_smp_in_hk (.clk(clk_hk), .rst_n(hk_rst_n), .d(rst_smp_n), .q(smp_rst_hk_n));
  sync_2ff u_hk_in_smp (.clk(clk_smp), .rst_n(smp_rst_n), .d(rst_hk_n), .q(hk_rst_smp_n));

  // Devices under test
  logic        result_valid;
  result_t     result;
  logic        marker_valid;
  result_t     marker;
  logic        marker_ready;
  logic [15:0] dropped_results;
  logic        fifo_valid;
  result_t     fifo_entry;
  logic        fifo_pop;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;

  result_fifo u_fifo (
    .write_clk       (clk_smp),
    .write_rst_n     (smp_rst_n),
    .write_flush_n   (hk_rst_smp_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result          (result),
    .marker_valid    (marker_valid),
    .marker          (marker),
    .marker_ready    (marker_ready),
    .dropped_results (dropped_results),
    .read_clk        (clk_hk),
    .read_rst_n      (hk_rst_n),
    .read_flush_n    (smp_rst_hk_n),
    .read_valid      (fifo_valid),
    .read_entry      (fifo_entry),
    .read_pop        (fifo_pop)
  );

  report #(.LANES(LANES)) u_report (
    .clk        (clk_hk),
    .rst_n      (hk_rst_n),
    .smp_rst_n  (smp_rst_hk_n),
    .scan_en    (1'b0),
    .fifo_valid (fifo_valid),
    .fifo_entry (fifo_entry),
    .fifo_pop   (fifo_pop),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  // Reference: the value each carrier should report
  logic [31:0] shadow [CARRIERS];
  int          errors = 0;
  int          checks = 0;
  int          mutate = 0;
  int          accepted_drops = 0;

  task automatic fail(input string text);
    $display("report_tb: ERROR %s", text);
    errors++;
  endtask

  task automatic clear_shadow();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      shadow[carrier] = EMPTY;
    end
  endtask

  // Sample-domain drivers
  logic marker_accepted;

  always @(negedge clk_smp) begin
    if (result_valid && u_fifo.write_result) begin
      shadow[result.carrier] = {result.esno, result.margin};
    end
  end

  task automatic send_result(input int carrier, input logic [31:0] value);
    result = '0;
    result.carrier = 9'(carrier);
    result.esno = value[31:16];
    result.margin = value[15:0];
    @(posedge clk_smp);
    #0.5;
    result_valid = 1'b1;
    @(posedge clk_smp);
    #0.5;
    result_valid = 1'b0;
  endtask

  task automatic send_marker(input logic [15:0] config_count, input logic [7:0] malformed);
    marker = '0;
    marker.marker = 1'b1;
    marker.dropped_config = config_count;
    marker.malformed = malformed;
    @(posedge clk_smp);
    #0.5;
    marker_valid = 1'b1;
    forever begin
      @(negedge clk_smp);
      marker.dropped_results = dropped_results;
      if (marker_ready) begin
        break;
      end
    end
    @(posedge clk_smp);
    #0.5;
    marker_valid = 1'b0;
  endtask

  // Receiver with a random ready and a hold check
  int          ready_percent = 100;
  logic [63:0] words [$];
  logic [63:0] packets [$][$];
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;

  always @(posedge clk_hk) begin
    rpt_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      words.delete();
      stalled <= 1'b0;
    end else begin
      if (stalled && (!rpt_valid || rpt_data !== stalled_data)) begin
        fail("rpt_data changed while the word waited");
      end
      stalled <= rpt_valid && !rpt_ready;
      stalled_data <= rpt_data;
      if (rpt_valid && rpt_ready) begin
        if (words.size() == 0 && rpt_data[63:56] != 8'hA5) begin
          fail($sformatf("packet starts with %h", rpt_data));
        end
        words.push_back(rpt_data);
        if (words.size() == WORDS + 1) begin
          packets.push_back(words);
          words.delete();
        end
      end
    end
  end

  // rpt_valid must fall with rst_hk_n, not at a clock edge
  always @(negedge rst_hk_n) begin
    #0.1;
    if (rpt_valid !== 1'b0) begin
      fail("rpt_valid stayed high in reset");
    end
  end

  // Packet checks
  task automatic wait_packets(input int count, input int limit_us);
    int cycles;
    cycles = 0;
    while (packets.size() < count && cycles < limit_us * 50) begin
      @(posedge clk_hk);
      cycles++;
    end
    if (packets.size() < count) begin
      fail($sformatf("%0d packets after %0d us, expected %0d", packets.size(), limit_us, count));
    end
  endtask

  task automatic wait_words(input int count);
    while (words.size() < count) begin
      @(posedge clk_hk);
    end
  endtask

  task automatic check_header(input logic [63:0] header, input logic [7:0] sequence_number,
                              input logic [15:0] results, input logic [15:0] config_count,
                              input logic [7:0] malformed);
    logic [63:0] expected;
    expected = {8'hA5, sequence_number, 8'(WORDS), results, config_count, malformed};
    checks++;
    if (header !== expected) begin
      fail($sformatf("header %h, expected %h", header, expected));
    end
  endtask

  task automatic check_words(input logic [63:0] packet [$], input string label);
    for (int word = 0; word < WORDS; word++) begin
      checks++;
      if (packet[word + 1] !== {shadow[2 * word + 1], shadow[2 * word]}) begin
        fail($sformatf("%s word %0d is %h, expected %h", label, word, packet[word + 1],
                       {shadow[2 * word + 1], shadow[2 * word]}));
        break;
      end
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_hk);
  endtask

  logic [63:0] packet [$];
  logic [31:0] saved [CARRIERS];

  initial begin
    void'($value$plusargs("mutate=%d", mutate));
    result_valid = 1'b0;
    marker_valid = 1'b0;
    result = '0;
    marker = '0;
    clear_shadow();

    // Reset both domains
    $display("report_tb: reset");
    #100;
    rst_smp_n = 1'b1;
    rst_hk_n = 1'b1;
    settle(5);

    // First packet: nothing reported yet
    $display("report_tb: empty packet");
    send_marker(16'h1234, 8'h56);
    wait_packets(1, 20);
    packet = packets.pop_front();
    check_header(packet[0], 8'd0, 16'd0, 16'h1234, 8'h56);
    check_words(packet, "empty");

    // Results on random carriers
    $display("report_tb: results and a packet");
    for (int count = 0; count < 60; count++) begin
      send_result($urandom % CARRIERS, $urandom);
      repeat (4) @(posedge clk_smp);
    end
    send_marker(16'h0002, 8'h03);
    wait_packets(1, 20);
    packet = packets.pop_front();
    check_header(packet[0], 8'd1, 16'd0, 16'h0002, 8'h03);
    check_words(packet, "results");

    // Requests while a packet is sent give exactly one more
    $display("report_tb: requests during a packet");
    ready_percent = 30;
    send_marker(16'h0003, 8'h04);
    wait_words(2);
    for (int count = 0; count < 4; count++) begin
      repeat (20) @(posedge clk_smp);
      send_marker(16'h0010 + 16'(count), 8'h05);
    end
    wait_packets(2, 60);
    settle(600);
    checks++;
    if (packets.size() != ((mutate == 1) ? 3 : 2)) begin
      fail($sformatf("%0d packets for requests during a packet", packets.size()));
    end
    packet = packets.pop_front();
    check_header(packet[0], 8'd2, 16'd0, 16'h0003, 8'h04);
    packet = packets.pop_front();
    check_header(packet[0], 8'd3, 16'd0, 16'h0013, 8'h05);
    check_words(packet, "merged");
    packets.delete();

    // A result written during a packet shows when its word is still to be read
    $display("report_tb: results during a packet");
    ready_percent = 5;
    saved = shadow;
    send_marker(16'h0004, 8'h06);
    wait_words(12);
    send_result(CARRIERS - 1, 32'h0123_4567);
    send_result(0, 32'h89AB_CDEF);
    wait_packets(1, 100);
    packet = packets.pop_front();
    checks++;
    if (packet[WORDS][63:32] !== ((mutate == 2) ? saved[CARRIERS - 1] : 32'h0123_4567)) begin
      fail($sformatf("unread word gave %h", packet[WORDS]));
    end
    checks++;
    if (packet[1][31:0] !== saved[0]) begin
      fail($sformatf("word read before the write gave %h", packet[1]));
    end
    ready_percent = 100;
    send_marker(16'h0005, 8'h07);
    wait_packets(1, 20);
    packet = packets.pop_front();
    check_words(packet, "after the write");

    // A burst faster than clk_hk drops results and counts them
    $display("report_tb: result burst");
    accepted_drops = 0;
    fork
      begin
        for (int count = 0; count < 80; count++) begin
          result = '0;
          result.carrier = 9'(count % CARRIERS);
          result.esno = 16'(count);
          result.margin = 16'(count + 1);
          result_valid = 1'b1;
          @(negedge clk_smp);
          if (!u_fifo.write_result) begin
            accepted_drops++;
          end
          @(posedge clk_smp);
          #0.5;
        end
        result_valid = 1'b0;
      end
    join
    repeat (20) @(posedge clk_smp);
    $display("report_tb: %0d of 80 results dropped", accepted_drops);
    checks++;
    if (accepted_drops == 0) begin
      fail("the burst dropped nothing");
    end
    send_marker(16'h0006, 8'h08);
    wait_packets(1, 20);
    packet = packets.pop_front();
    check_header(packet[0], 8'd6, 16'(accepted_drops), 16'h0006, 8'h08);
    check_words(packet, "burst");

    // Sample-domain reset alone, during a slow packet
    $display("report_tb: sample-domain reset during a packet");
    ready_percent = 5;
    saved = shadow;
    send_marker(16'h0007, 8'h09);
    wait_words(20);
    rst_smp_n = 1'b0;
    repeat (10) @(posedge clk_smp);
    rst_smp_n = 1'b1;
    wait_packets(1, 200);
    ready_percent = 100;
    packet = packets.pop_front();
    begin
      bit cut;
      cut = 1'b0;
      for (int word = 0; word < WORDS; word++) begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] value;
          value = packet[word + 1][32 * half +: 32];
          if (saved[2 * word + half] != EMPTY && mutate != 3) begin
            if (value == EMPTY) begin
              cut = 1'b1;
            end else if (cut || value !== saved[2 * word + half]) begin
              fail($sformatf("word %0d half %0d reads %h after the reset", word, half, value));
            end
          end
        end
      end
      checks++;
      if (!cut) begin
        fail("no carrier lost its result after the sample-domain reset");
      end
    end
    clear_shadow();
    repeat (5) @(posedge clk_smp);
    send_result(17, 32'h1111_2222);
    send_marker(16'h0000, 8'h00);
    wait_packets(1, 20);
    packet = packets.pop_front();
    check_header(packet[0], 8'd8, 16'd0, 16'h0000, 8'h00);
    check_words(packet, "after the sample-domain reset");

    // Housekeeping reset alone, during a packet; results meanwhile are dropped and counted
    $display("report_tb: housekeeping reset during a packet");
    send_result(33, 32'h3333_4444);
    ready_percent = 20;
    send_marker(16'h0009, 8'h0A);
    wait_words(30);
    #3;
    rst_hk_n = 1'b0;
    accepted_drops = 0;
    repeat (4) @(posedge clk_smp);
    for (int count = 0; count < 5; count++) begin
      result = '0;
      result.carrier = 9'(40 + count);
      result.esno = 16'h5555;
      result_valid = 1'b1;
      @(negedge clk_smp);
      if (!u_fifo.write_result) begin
        accepted_drops++;
      end
      @(posedge clk_smp);
      #0.5;
      result_valid = 1'b0;
    end
    repeat (10) @(posedge clk_hk);
    packets.delete();
    clear_shadow();
    rst_hk_n = 1'b1;
    ready_percent = 100;

    // Access in the first cycles after the reset ends
    @(posedge clk_hk);
    send_result(50, 32'h7777_8888);
    send_marker(16'h000B, 8'h0C);
    wait_packets(1, 20);
    packet = packets.pop_front();
    checks++;
    if (accepted_drops != 5) begin
      fail($sformatf("%0d of 5 results dropped in the housekeeping reset", accepted_drops));
    end
    check_header(packet[0], (mutate == 4) ? 8'd10 : 8'd0, dropped_results, 16'h000B, 8'h0C);
    check_words(packet, "after the housekeeping reset");

    settle(50);
    checks++;
    if (packets.size() != 0 || words.size() != 0) begin
      fail("unrequested packet");
    end
    $display("report_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "report_tb: FAIL");
    end
    $display("report_tb: PASS");
    $finish;
  end

endmodule
