// Timing stage testbench
module timing_stage_tb;
  import esno_pkg::*;

  localparam int STATE_BITS = $bits(timing_state_t);
  localparam int STIMULUS_BITS = 4 + 24 + 1 + STATE_BITS + 6;
  localparam int EXPECTED_BITS = 2 * STATE_BITS + 32 + 13;
  localparam int MAX_CYCLES = 16384;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     reset = 1'b1;
  logic                     in_valid = 1'b0;
  logic                     in_first = 1'b0;
  logic                     in_tag = 1'b0;
  logic [11:0]              in_i = '0;
  logic [11:0]              in_q = '0;
  logic                     load = 1'b0;
  timing_state_t            load_state = '0;
  logic [2:0]               load_tkp = '0;
  logic [2:0]               load_tki = '0;
  timing_state_t            bank0_state;
  timing_state_t            bank1_state;
  logic                     sym_valid;
  logic                     sym_tag;
  logic [13:0]              sym_i;
  logic [13:0]              sym_q;
  logic                     blk_start;
  logic                     blk_tag;

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
  string                    folder;
  int                       cycles;
  int                       errors = 0;
  int                       symbols = 0;
  int                       blocks = 0;
  int                       strobes = 0;

  timing_stage dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_tag      (in_tag),
    .in_i        (in_i),
    .in_q        (in_q),
    .load        (load),
    .load_state  (load_state),
    .load_tkp    (load_tkp),
    .load_tki    (load_tki),
    .bank0_state (bank0_state),
    .bank1_state (bank1_state),
    .sym_valid   (sym_valid),
    .sym_tag     (sym_tag),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .blk_start   (blk_start),
    .blk_tag     (blk_tag)
  );

  always #5 clk = ~clk;

  // report one mismatch
  task automatic mismatch(input int cycle, input string what, input logic [STATE_BITS-1:0] seen,
                          input logic [STATE_BITS-1:0] wanted);
    errors++;
    if (errors <= 10) begin
      $display("timing_stage_tb: cycle %0d: %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  // compare the outputs of one cycle
  task automatic check(input int cycle);
    timing_state_t wanted_bank0;
    timing_state_t wanted_bank1;
    logic          wanted_sym_valid;
    logic          wanted_sym_tag;
    logic [13:0]   wanted_sym_i;
    logic [13:0]   wanted_sym_q;
    logic          wanted_blk_start;
    logic          wanted_blk_tag;
    logic          wanted_strobe;
    logic [11:0]   wanted_mu;

    {wanted_bank0, wanted_bank1, wanted_sym_valid, wanted_sym_tag, wanted_sym_i, wanted_sym_q,
     wanted_blk_start, wanted_blk_tag, wanted_strobe, wanted_mu} = expected[cycle];
    if (bank0_state !== wanted_bank0) begin
      mismatch(cycle, "bank0_state", bank0_state, wanted_bank0);
    end
    if (bank1_state !== wanted_bank1) begin
      mismatch(cycle, "bank1_state", bank1_state, wanted_bank1);
    end
    if (sym_valid !== wanted_sym_valid) begin
      mismatch(cycle, "sym_valid", STATE_BITS'(sym_valid), STATE_BITS'(wanted_sym_valid));
    end else if (sym_valid) begin
      symbols++;
      if ({sym_tag, sym_i, sym_q} !== {wanted_sym_tag, wanted_sym_i, wanted_sym_q}) begin
        mismatch(cycle, "symbol {tag, i, q}", STATE_BITS'({sym_tag, sym_i, sym_q}),
                 STATE_BITS'({wanted_sym_tag, wanted_sym_i, wanted_sym_q}));
      end
    end
    // Check the NCO inside the stage, because a mu one LSB off often leaves the interpolant unchanged.
    if (!reset) begin
      if (dut.strobe_0 !== wanted_strobe) begin
        mismatch(cycle, "strobe", STATE_BITS'(dut.strobe_0), STATE_BITS'(wanted_strobe));
      end else if (wanted_strobe) begin
        strobes++;
        if (dut.mu_0 !== wanted_mu) begin
          mismatch(cycle, "mu", STATE_BITS'(dut.mu_0), STATE_BITS'(wanted_mu));
        end
      end
    end
    if (blk_start !== wanted_blk_start) begin
      mismatch(cycle, "blk_start", STATE_BITS'(blk_start), STATE_BITS'(wanted_blk_start));
    end else if (blk_start) begin
      blocks++;
      if (blk_tag !== wanted_blk_tag) begin
        mismatch(cycle, "blk_tag", STATE_BITS'(blk_tag), STATE_BITS'(wanted_blk_tag));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "timing_stage_tb: give +vectors=FOLDER");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "timing_stage_tb: give +cycles=N, 1 to %0d", MAX_CYCLES);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);
    $display("timing_stage_tb: %0d cycles from %s", cycles, folder);

    // release reset between clock edges
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // drive each cycle after the edge, reset included, and check before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      {reset, in_valid, in_first, in_tag, in_i, in_q, load, load_state, load_tkp, load_tki} = stimulus[cycle];
      rst_n = ~reset;
      @(negedge clk);
      check(cycle);
      if (cycle % 1000 == 999) begin
        $display("timing_stage_tb: %0d cycles, %0d symbols, %0d errors", cycle + 1, symbols, errors);
      end
    end

    if (errors != 0) begin
      $fatal(1, "timing_stage_tb: FAIL, %0d mismatches in %0d cycles", errors, cycles);
    end
    if (symbols == 0 || blocks == 0 || strobes == 0) begin
      $fatal(1, "timing_stage_tb: FAIL, no symbols, blocks or strobes were checked");
    end
    $display("timing_stage_tb: PASS, %0d cycles, %0d symbols, %0d strobes, %0d blocks", cycles, symbols, strobes,
             blocks);
    $finish;
  end

endmodule
