// Carrier stage testbench
module carrier_tb;
  import esno_pkg::*;

  logic           clk;
  logic           rst_n;
  logic           blk_start;
  logic           blk_tag;
  logic           load;
  logic           load_relock;
  carrier_state_t load_state;
  logic [2:0]     load_ckp;
  logic [2:0]     load_cki;
  constellation_t load_table;
  logic           sym_valid;
  logic           sym_tag;
  logic [13:0]    sym_i;
  logic [13:0]    sym_q;
  carrier_state_t bank0_state;
  carrier_state_t bank1_state;
  logic           mag_valid;
  logic           mag_tag;
  logic           mag_locked;
  logic [17:0]    mag;
  logic           mom_start;
  logic           mom_tag;

  carrier_stage dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  string stimulus_path;
  string expected_path;
  int    stimulus_file;
  int    expected_file;
  int    cycle;
  int    errors;
  int    symbols;
  int    matched;

  logic           want_start;
  logic           want_start_tag;
  logic           want_load;
  logic           want_relock;
  carrier_state_t want_load_state;
  logic [2:0]     want_ckp;
  logic [2:0]     want_cki;
  constellation_t want_table;
  logic           want_sym_valid;
  logic           want_sym_tag;
  logic [13:0]    want_sym_i;
  logic [13:0]    want_sym_q;

  carrier_state_t expect_bank0;
  carrier_state_t expect_bank1;
  logic           expect_mag_valid;
  logic           expect_mag_tag;
  logic           expect_mag_locked;
  logic [17:0]    expect_mag;
  logic           expect_mom_start;
  logic           expect_mom_tag;

  task automatic drive_idle();
    blk_start = 1'b0;
    blk_tag = 1'b0;
    load = 1'b0;
    load_relock = 1'b0;
    load_state = '0;
    load_ckp = 3'd0;
    load_cki = 3'd0;
    load_table = '0;
    sym_valid = 1'b0;
    sym_tag = 1'b0;
    sym_i = 14'd0;
    sym_q = 14'd0;
  endtask

  task automatic report(string what, logic [63:0] seen, logic [63:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("carrier_tb: cycle %0d %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  initial begin
    int fields;
    errors = 0;
    symbols = 0;
    matched = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "carrier_tb: give +stimulus=FILE and +expected=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "carrier_tb: cannot open %s or %s", stimulus_path, expected_path);
    end

    // Reset
    drive_idle();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("carrier_tb: reset released, running %s", stimulus_path);

    // Drive one line a cycle and compare the outputs of that cycle
    cycle = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       want_start, want_start_tag, want_load, want_relock, want_load_state, want_ckp,
                       want_cki, want_table, want_sym_valid, want_sym_tag, want_sym_i, want_sym_q);
      if (fields != 12) begin
        break;
      end
      fields = $fscanf(expected_file, "%h %h %h %h %h %h %h %h\n",
                       expect_bank0, expect_bank1, expect_mag_valid, expect_mag_tag,
                       expect_mag_locked, expect_mag, expect_mom_start, expect_mom_tag);
      if (fields != 8) begin
        $fatal(1, "carrier_tb: expected values end at cycle %0d", cycle);
      end

      if (bank0_state !== expect_bank0) report("bank0_state", 64'(bank0_state), 64'(expect_bank0));
      if (bank1_state !== expect_bank1) report("bank1_state", 64'(bank1_state), 64'(expect_bank1));
      if (mag_valid !== expect_mag_valid) report("mag_valid", 64'(mag_valid), 64'(expect_mag_valid));
      if (mom_start !== expect_mom_start) report("mom_start", 64'(mom_start), 64'(expect_mom_start));
      if (expect_mom_start && mom_tag !== expect_mom_tag) report("mom_tag", 64'(mom_tag), 64'(expect_mom_tag));
      if (expect_mag_valid) begin
        symbols++;
        if (mag_tag !== expect_mag_tag) report("mag_tag", 64'(mag_tag), 64'(expect_mag_tag));
        if (mag_locked !== expect_mag_locked) report("mag_locked", 64'(mag_locked), 64'(expect_mag_locked));
        if (mag !== expect_mag) begin
          report("mag", 64'(mag), 64'(expect_mag));
        end else begin
          matched++;
        end
      end

      blk_start = want_start;
      blk_tag = want_start_tag;
      load = want_load;
      load_relock = want_relock;
      load_state = want_load_state;
      load_ckp = want_ckp;
      load_cki = want_cki;
      load_table = want_table;
      sym_valid = want_sym_valid;
      sym_tag = want_sym_tag;
      sym_i = want_sym_i;
      sym_q = want_sym_q;

      cycle++;
      if (cycle % 2000 == 0) begin
        $display("carrier_tb: cycle %0d, %0d symbols checked, %0d errors", cycle, symbols, errors);
      end
    end

    $display("carrier_tb: %0d cycles, %0d symbols, %0d magnitudes matched, %0d errors",
             cycle, symbols, matched, errors);
    if (errors != 0 || symbols == 0) begin
      $fatal(1, "carrier_tb: FAIL");
    end
    $display("carrier_tb: PASS");
    $finish;
  end

endmodule
