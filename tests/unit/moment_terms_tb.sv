// Moment terms testbench on model vectors
module moment_terms_tb;
  import esno_pkg::*;

  localparam int ACCUMULATE_DELAY = 6;

  logic          clk;
  logic          rst_n;
  logic          mom_start;
  logic          load;
  logic          mag_valid;
  logic [17:0]   mag;
  moment_state_t bank0_state;
  moment_state_t bank1_state;
  logic          rec_valid;
  record_t       rec;

  moment_stage dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .mom_start          (mom_start),
    .mom_tag            (1'b0),
    .load               (load),
    .load_state         ('0),
    .load_carrier       (6'd0),
    .load_log2_len      (5'd16),
    .load_constellation (3'd0),
    .load_required      (16'd0),
    .mag_valid          (mag_valid),
    .mag_tag            (1'b0),
    .mag_locked         (1'b1),
    .mag                (mag),
    .bank0_state        (bank0_state),
    .bank1_state        (bank1_state),
    .rec_valid          (rec_valid),
    .rec                (rec)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  typedef struct {
    int          cycle;
    logic [23:0] s2;
    logic [31:0] s4;
    logic [31:0] s6;
  } terms_t;

  terms_t        expected [$];
  moment_state_t previous;
  string         path;
  int            file;
  int            cycle;
  int            errors;
  int            checked;
  bit            done;

  task automatic mismatch(string what, logic [47:0] seen, logic [47:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("moment_terms_tb: cycle %0d %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  // Compare the growth of bank 0 with the terms of the symbol six cycles back
  task automatic check_bank();
    terms_t want;
    if (expected.size() != 0 && expected[0].cycle == cycle - ACCUMULATE_DELAY - 1) begin
      want = expected.pop_front();
      if (bank0_state.m2 - previous.m2 !== 40'(want.s2)) mismatch("s2", 48'(bank0_state.m2 - previous.m2), 48'(want.s2));
      if (bank0_state.m4 - previous.m4 !== 48'(want.s4)) mismatch("s4", bank0_state.m4 - previous.m4, 48'(want.s4));
      if (bank0_state.m6 - previous.m6 !== 48'(want.s6)) mismatch("s6", bank0_state.m6 - previous.m6, 48'(want.s6));
      if (bank0_state.count - previous.count !== 17'd1) mismatch("count step", 48'(bank0_state.count - previous.count), 48'd1);
      checked++;
    end else if (bank0_state !== previous) begin
      mismatch("idle bank m2", 48'(bank0_state.m2), 48'(previous.m2));
    end
    previous = bank0_state;
  endtask

  initial begin
    logic [17:0] mag_case;
    logic [11:0] u;
    logic [23:0] s2;
    logic [31:0] s4;
    logic [31:0] s6;
    errors = 0;
    checked = 0;
    done = 1'b0;
    if (!$value$plusargs("moments=%s", path)) begin
      $fatal(1, "moment_terms_tb: give +moments=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "moment_terms_tb: cannot open %s", path);
    end
    mom_start = 1'b0;
    load = 1'b0;
    mag_valid = 1'b0;
    mag = 18'd0;

    // Reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    previous = bank0_state;
    $display("moment_terms_tb: reset released, running %s", path);

    // Open one long integration and feed a symbol every cycle
    cycle = 0;
    while (!done || expected.size() != 0) begin
      @(negedge clk);
      if (cycle > ACCUMULATE_DELAY) begin
        check_bank();
      end else begin
        previous = bank0_state;
      end
      mom_start = cycle == 0;
      load = cycle == ACCUMULATE_DELAY;
      mag_valid = 1'b0;
      if (!done) begin
        if ($fscanf(file, "%h %h %h %h %h\n", mag_case, u, s2, s4, s6) == 5) begin
          mag_valid = 1'b1;
          mag = mag_case;
          expected.push_back('{cycle, s2, s4, s6});
        end else begin
          done = 1'b1;
        end
      end
      cycle++;
      if (cycle > 60000) begin
        $fatal(1, "moment_terms_tb: give at most 60000 cases");
      end
    end

    $display("moment_terms_tb: %0d symbols checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "moment_terms_tb: FAIL");
    end
    $display("moment_terms_tb: PASS");
    $finish;
  end

endmodule
