// Configuration queue unit test
`timescale 1ns/1ps

module config_queue_tb;

  localparam int DEPTH = 8;
  localparam int PERIOD = 10;

  typedef struct packed {
    logic [5:0]  carrier;
    logic        mode;
    logic [19:0] value;
  } entry_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [5:0]  push_carrier = '0;
  logic        push_mode = 1'b0;
  logic [19:0] push_value = '0;
  logic        pop = 1'b0;
  logic [5:0]  search_carrier = '0;
  wire         ready;
  wire         head_valid;
  wire  [5:0]  head_carrier;
  wire         head_mode;
  wire  [19:0] head_value;
  wire         mode_hit;
  wire  [19:0] mode_value;
  wire         required_hit;
  wire  [15:0] required_value;

  config_queue #(.DEPTH(DEPTH)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_carrier  (push_carrier),
    .push_mode     (push_mode),
    .push_value    (push_value),
    .pop           (pop),
    .ready         (ready),
    .head_valid    (head_valid),
    .head_carrier  (head_carrier),
    .head_mode     (head_mode),
    .head_value    (head_value),
    .search_carrier(search_carrier),
    .mode_hit      (mode_hit),
    .mode_value    (mode_value),
    .required_hit  (required_hit),
    .required_value(required_value)
  );

  always #(PERIOD / 2) clk = ~clk;

  entry_t expected[$];
  int     errors;
  int     cycles;
  int     accepted;
  int     refused;
  int     full_pop_push;
  int     push_at_seven;
  int     max_fill;

  // Count a failure and print the first ones
  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0t] ERROR %s", $time, message);
  endtask

  // Compare the outputs with the reference queue before the clock edge
  task automatic check_outputs();
    logic        want_ready;
    logic        want_mode_hit;
    logic [19:0] want_mode_value;
    logic        want_required_hit;
    logic [15:0] want_required_value;

    want_ready = (expected.size() < DEPTH) || pop;
    if (ready !== want_ready)
      fail($sformatf("ready %b with %0d queued and pop %b", ready, expected.size(), pop));
    if (head_valid !== (expected.size() > 0))
      fail($sformatf("head_valid %b with %0d queued", head_valid, expected.size()));
    if (expected.size() > 0 && {head_carrier, head_mode, head_value} !== expected[0])
      fail($sformatf("head %h, expected %h", {head_carrier, head_mode, head_value}, expected[0]));

    want_mode_hit = 1'b0;
    want_mode_value = '0;
    want_required_hit = 1'b0;
    want_required_value = '0;
    foreach (expected[k]) begin
      if (expected[k].carrier == search_carrier) begin
        if (expected[k].mode) begin
          want_mode_hit = 1'b1;
          want_mode_value = expected[k].value;
        end else begin
          want_required_hit = 1'b1;
          want_required_value = expected[k].value[15:0];
        end
      end
    end
    if (mode_hit !== want_mode_hit || (want_mode_hit && mode_value !== want_mode_value))
      fail($sformatf("carrier %0d mode hit %b %h, expected %b %h", search_carrier, mode_hit, mode_value,
                     want_mode_hit, want_mode_value));
    if (required_hit !== want_required_hit || (want_required_hit && required_value !== want_required_value))
      fail($sformatf("carrier %0d required hit %b %h, expected %b %h", search_carrier, required_hit,
                     required_value, want_required_hit, want_required_value));
  endtask

  // Drive random requests at the falling edge and check them just before the rising edge
  // Phases alternate between filling (many pushes, few pops) and draining, so that the queue
  // runs full with pops and pushes in the same cycle.
  int seed;
  int total_cycles;
  int push_percent;
  int pop_percent;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", total_cycles))
      total_cycles = 100000;
    void'($urandom(seed));
    $display("config_queue_tb: seed %0d, %0d cycles", seed, total_cycles);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (cycles = 0; cycles < total_cycles; cycles++) begin
      @(negedge clk);
      if (cycles % 64 == 0) begin
        push_percent = ($urandom % 2) ? 90 : 40;
        pop_percent = (push_percent == 90) ? 30 + $urandom % 50 : 90;
      end
      push = ($urandom % 100) < push_percent;
      push_carrier = $urandom % 8;
      push_mode = $urandom % 2;
      push_value = $urandom;
      pop = (expected.size() > 0) && (($urandom % 100) < pop_percent);
      search_carrier = $urandom % 8;
      #(PERIOD / 2 - 1);
      check_outputs();
    end

    $display("config_queue_tb: %0d words accepted, %0d refused, %0d full cycles with pop and push, %0d pushes onto 7 queued, deepest %0d",
             accepted, refused, full_pop_push, push_at_seven, max_fill);
    if (full_pop_push == 0 || push_at_seven == 0)
      fail("the run never reached a full queue with pop and push, or a push onto 7 queued words");
    if (errors == 0)
      $display("CONFIG_QUEUE PASS");
    else
      $fatal(1, "CONFIG_QUEUE FAIL: %0d errors", errors);
    $finish;
  end

  // Update the reference queue with the requests of this edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (expected.size() == DEPTH && pop && push)
        full_pop_push++;
      if (expected.size() == DEPTH - 1 && push && !pop)
        push_at_seven++;
      if (pop)
        void'(expected.pop_front());
      if (push && (expected.size() < DEPTH)) begin
        expected.push_back('{carrier: push_carrier, mode: push_mode, value: push_value});
        accepted++;
      end else if (push) begin
        refused++;
      end
      if (expected.size() > max_fill)
        max_fill = expected.size();
    end
  end

endmodule
