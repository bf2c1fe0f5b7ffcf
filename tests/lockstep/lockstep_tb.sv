// Lockstep testbench against release 1.2
module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int PACKET_WORDS = 1 + 32 * LANES;
  localparam real SMP_PERIOD_NS = 6.666;
  localparam real HK_PERIOD_NS = 20.0;
  localparam int PROGRESS_CYCLES = 20000;

  // Shared inputs
  logic                clk_smp;
  logic                rst_smp_n;
  logic [LANES-1:0]    chan_valid;
  logic [32*LANES-1:0] chan_data;
  logic [135:0]        wb_in;
  logic                clk_hk;
  logic                rst_hk_n;
  logic                rpt_ready;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;

  // Outputs of each top
  logic [135:0] present_wb_out;
  logic [63:0]  present_rpt_data;
  logic         present_rpt_valid;
  logic [15:0]  present_scan_out;
  logic [135:0] release_wb_out;
  logic [63:0]  release_rpt_data;
  logic         release_rpt_valid;
  logic [15:0]  release_scan_out;

  esno #(.LANES(LANES)) u_present (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .chan_valid (chan_valid),
    .chan_data  (chan_data),
    .wb_in      (wb_in),
    .wb_out     (present_wb_out),
    .clk_hk     (clk_hk),
    .rst_hk_n   (rst_hk_n),
    .rpt_data   (present_rpt_data),
    .rpt_valid  (present_rpt_valid),
    .rpt_ready  (rpt_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (present_scan_out)
  );

  r12_esno #(.LANES(LANES)) u_release (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .chan_valid (chan_valid),
    .chan_data  (chan_data),
    .wb_in      (wb_in),
    .wb_out     (release_wb_out),
    .clk_hk     (clk_hk),
    .rst_hk_n   (rst_hk_n),
    .rpt_data   (release_rpt_data),
    .rpt_valid  (release_rpt_valid),
    .rpt_ready  (rpt_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (release_scan_out)
  );

  // Run settings
  string smp_name;
  string hk_name;
  int    seed;
  real   hk_offset_ns;
  int    smp_file;
  int    hk_file;

  initial begin : settings
    if (!$value$plusargs("smp=%s", smp_name) || !$value$plusargs("hk=%s", hk_name))
      $fatal(1, "lockstep: give +smp=FILE and +hk=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    smp_file = $fopen(smp_name, "r");
    hk_file = $fopen(hk_name, "r");
    if (smp_file == 0 || hk_file == 0)
      $fatal(1, "lockstep: cannot open %s or %s", smp_name, hk_name);
  end

  // Pass-through words, xorshift64 from the seed
  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Clocks, with the housekeeping phase taken from the seed
  initial begin : smp_clock
    clk_smp = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin : hk_clock
    clk_hk = 1'b0;
    #1;
    hk_offset_ns = real'((seed * 7919) % 20000) / 1000.0;
    #(hk_offset_ns);
    forever begin
      #(HK_PERIOD_NS / 2.0);
      clk_hk = ~clk_hk;
    end
  end

  // Scan held in functional mode
  initial begin : scan_inputs
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Counts
  longint smp_cycle = 0;
  longint hk_cycle = 0;
  int     blocks = 0;
  int     accepted = 0;
  int     records = 0;
  int     results = 0;
  int     requests = 0;
  int     packets = 0;
  int     report_words = 0;
  int     word_index = 0;
  int     estimates = 0;
  int     locked = 0;
  logic [63:0] last_header = '0;

  // Stop at the first difference
  task automatic mismatch(input string domain, input longint cycle, input string port,
                          input logic [135:0] present_value, input logic [135:0] release_value);
    $display("[%0.3f ns] lockstep: %s cycle %0d, port %s differs: present %0h, release 1.2 %0h",
             $realtime, domain, cycle, port, present_value, release_value);
    $display("LOCKSTEP FAIL");
    $fatal(1, "lockstep: %s differs", port);
  endtask

  // Sample domain: compare, then drive the next line
  initial begin : smp_driver
    int          reset;
    int          valid;
    logic [31:0] data [LANES];
    int          fields;
    rst_smp_n = 1'b0;
    chan_valid = '0;
    chan_data = '0;
    wb_in = '0;
    #1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    forever begin
      @(negedge clk_smp);
      if (present_wb_out !== release_wb_out)
        mismatch("clk_smp", smp_cycle, "wb_out", present_wb_out, release_wb_out);
      if (present_scan_out !== release_scan_out)
        mismatch("clk_smp", smp_cycle, "scan_out", 136'(present_scan_out), 136'(release_scan_out));

      fields = $fscanf(smp_file, "%d %h %h %h\n", reset, valid, data[0], data[1]);
      if (fields != 2 + LANES)
        break;
      rst_smp_n = reset[0];
      chan_valid = valid[LANES-1:0];
      for (int lane = 0; lane < LANES; lane++) begin
        chan_data[32*lane +: 32] = data[lane];
        if (valid[lane] && data[lane][31:30] == 2'b01)
          blocks++;
        if (valid[lane] && data[lane][31:27] == 5'b10011)
          requests++;
      end
      wb_in = {random_word(), random_word(), random_word()};
      smp_cycle++;
      if (smp_cycle % PROGRESS_CYCLES == 0)
        $display("[%0.3f ns] lockstep: %0d cycles, %0d blocks offered, %0d records, %0d results, %0d packets",
                 $realtime, smp_cycle, blocks, records, results, packets);
    end

    $display("[%0.3f ns] lockstep: seed %0d, %0d clk_smp and %0d clk_hk cycles compared", $realtime, seed,
             smp_cycle, hk_cycle);
    $display("lockstep: %0d blocks offered, %0d accepted, %0d report requests, %0d records, %0d results, %0d packets, %0d report words",
             blocks, accepted, requests, records, results, packets, report_words);
    $display("lockstep: last header %016h (dropped results %0d, dropped carrier words %0d, malformed %0d)",
             last_header, last_header[39:24], last_header[23:8], last_header[7:0]);
    $display("lockstep: report halves with an estimate %0d, with the lock bit %0d", estimates, locked);
    $display("LOCKSTEP PASS seed %0d: %0d blocks accepted, %0d records, %0d packets", seed, accepted, records,
             packets);
    $finish;
  end

  // Blocks, records and results of the release top, whose names stay fixed
  always @(posedge clk_smp) begin
    accepted += int'(u_release.g_lane[0].u_lane.blk_start) + int'(u_release.g_lane[1].u_lane.blk_start);
    for (int lane = 0; lane < LANES; lane++)
      if (u_release.rec_valid[lane] && u_release.rec_ready[lane])
        records++;
    if (u_release.result_valid)
      results++;
  end

  // Report words taken at each edge
  always @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      word_index = 0;
    end else if (release_rpt_valid && rpt_ready) begin
      report_words++;
      if (word_index == 0) begin
        packets++;
        last_header = release_rpt_data;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (release_rpt_data[32*half+16 +: 16] != 16'h8000)
            estimates++;
          if (release_rpt_data[32*half])
            locked++;
        end
      end
      word_index = (word_index + 1) % PACKET_WORDS;
    end
  end

  // Housekeeping domain: compare, then drive the next line
  initial begin : hk_driver
    int reset;
    int ready;
    rst_hk_n = 1'b0;
    rpt_ready = 1'b0;
    forever begin
      @(negedge clk_hk);
      if (present_rpt_valid !== release_rpt_valid)
        mismatch("clk_hk", hk_cycle, "rpt_valid", 136'(present_rpt_valid), 136'(release_rpt_valid));
      if (present_rpt_data !== release_rpt_data)
        mismatch("clk_hk", hk_cycle, "rpt_data", 136'(present_rpt_data), 136'(release_rpt_data));
      if (present_scan_out !== release_scan_out)
        mismatch("clk_hk", hk_cycle, "scan_out", 136'(present_scan_out), 136'(release_scan_out));

      if ($fscanf(hk_file, "%d %d\n", reset, ready) != 2) begin
        reset = 1;
        ready = 1;
      end
      rst_hk_n = reset[0];
      rpt_ready = ready[0];
      hk_cycle++;
    end
  end

endmodule
