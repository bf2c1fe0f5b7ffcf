// Moment stage testbench
module moment_tb;
  import esno_pkg::*;

  logic          clk;
  logic          rst_n;
  logic          mom_start;
  logic          mom_tag;
  logic          load;
  moment_state_t load_state;
  logic [5:0]    load_carrier;
  logic [4:0]    load_log2_len;
  logic [2:0]    load_constellation;
  logic [15:0]   load_required;
  logic          mag_valid;
  logic          mag_tag;
  logic          mag_locked;
  logic [17:0]   mag;
  moment_state_t bank0_state;
  moment_state_t bank1_state;
  logic          rec_valid;
  record_t       rec;

  moment_stage dut (.*);

  // Register the record as the record queue does, a cycle after completion
  logic    rec_valid_held;
  record_t rec_held;

  always_ff @(posedge clk) begin
    rec_valid_held <= rec_valid;
    if (rec_valid) begin
      rec_held <= rec;
    end
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  string stimulus_path;
  string expected_path;
  int    stimulus_file;
  int    expected_file;
  int    cycle;
  int    errors;
  int    records;

  logic          want_start;
  logic          want_start_tag;
  logic          want_load;
  moment_state_t want_load_state;
  logic [5:0]    want_carrier;
  logic [4:0]    want_log2_len;
  logic [2:0]    want_constellation;
  logic [15:0]   want_required;
  logic          want_mag_valid;
  logic          want_mag_tag;
  logic          want_mag_locked;
  logic [17:0]   want_mag;

  moment_state_t expect_bank0;
  moment_state_t expect_bank1;
  logic          expect_rec_valid;
  record_t       expect_rec;

  task automatic drive_idle();
    mom_start = 1'b0;
    mom_tag = 1'b0;
    load = 1'b0;
    load_state = '0;
    load_carrier = 6'd0;
    load_log2_len = 5'd0;
    load_constellation = 3'd0;
    load_required = 16'd0;
    mag_valid = 1'b0;
    mag_tag = 1'b0;
    mag_locked = 1'b0;
    mag = 18'd0;
  endtask

  task automatic report(string what, logic [169:0] seen, logic [169:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("moment_tb: cycle %0d %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  initial begin
    int fields;
    errors = 0;
    records = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "moment_tb: give +stimulus=FILE and +expected=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "moment_tb: cannot open %s or %s", stimulus_path, expected_path);
    end

    // Reset
    drive_idle();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("moment_tb: reset released, running %s", stimulus_path);

    // Drive one line a cycle and compare the outputs of that cycle
    cycle = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       want_start, want_start_tag, want_load, want_load_state, want_carrier,
                       want_log2_len, want_constellation, want_required, want_mag_valid,
                       want_mag_tag, want_mag_locked, want_mag);
      if (fields != 12) begin
        break;
      end
      fields = $fscanf(expected_file, "%h %h %h %h\n",
                       expect_bank0, expect_bank1, expect_rec_valid, expect_rec);
      if (fields != 4) begin
        $fatal(1, "moment_tb: expected values end at cycle %0d", cycle);
      end

      if (bank0_state !== expect_bank0) report("bank0_state", 170'(bank0_state), 170'(expect_bank0));
      if (bank1_state !== expect_bank1) report("bank1_state", 170'(bank1_state), 170'(expect_bank1));
      if (rec_valid_held !== expect_rec_valid) report("rec_valid", 170'(rec_valid_held), 170'(expect_rec_valid));
      if (expect_rec_valid) begin
        records++;
        if (rec_held !== expect_rec) report("rec", 170'(rec_held), 170'(expect_rec));
      end

      mom_start = want_start;
      mom_tag = want_start_tag;
      load = want_load;
      load_state = want_load_state;
      load_carrier = want_carrier;
      load_log2_len = want_log2_len;
      load_constellation = want_constellation;
      load_required = want_required;
      mag_valid = want_mag_valid;
      mag_tag = want_mag_tag;
      mag_locked = want_mag_locked;
      mag = want_mag;

      cycle++;
      if (cycle % 4000 == 0) begin
        $display("moment_tb: cycle %0d, %0d records checked, %0d errors", cycle, records, errors);
      end
    end

    $display("moment_tb: %0d cycles, %0d records, %0d errors", cycle, records, errors);
    if (errors != 0 || records == 0) begin
      $fatal(1, "moment_tb: FAIL");
    end
    $display("moment_tb: PASS");
    $finish;
  end

endmodule
