// Carrier datapath testbench on model vectors
module carrier_datapath_tb;

  localparam int DEROTATOR_LATENCY = 3;
  localparam int MAG8_LATENCY = 5;
  localparam int CORDIC_LATENCY = 7;
  localparam int ERROR_LATENCY = 3;
  localparam int FOLD_DELAY = 2;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Derotator under test
  logic               rotate_valid;
  logic signed [13:0] rotate_i;
  logic signed [13:0] rotate_q;
  logic        [15:0] rotate_phase;
  logic               rotated_valid;
  logic               rotated_tag;
  logic signed [14:0] rotated_i;
  logic signed [14:0] rotated_q;

  derotator rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_tag    (1'b0),
    .in_i      (rotate_i),
    .in_q      (rotate_q),
    .phase     (rotate_phase),
    .out_valid (rotated_valid),
    .out_tag   (rotated_tag),
    .out_i     (rotated_i),
    .out_q     (rotated_q)
  );

  // CORDIC under test
  logic               vector_valid;
  logic signed [14:0] vector_i;
  logic signed [14:0] vector_q;
  logic               early_valid;
  logic               early_tag;
  logic signed [18:0] early_mag;
  logic               vectored_valid;
  logic               vectored_tag;
  logic        [17:0] vectored_mag;
  logic        [15:0] vectored_theta;

  cordic_vectoring vector (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (vector_valid),
    .in_tag     (1'b0),
    .in_i       (vector_i),
    .in_q       (vector_q),
    .mag8_valid (early_valid),
    .mag8_tag   (early_tag),
    .mag8       (early_mag),
    .out_valid  (vectored_valid),
    .out_tag    (vectored_tag),
    .mag        (vectored_mag),
    .theta      (vectored_theta)
  );

  // Ring detector under test
  logic               detect_valid;
  logic signed [18:0] detect_mag8;
  logic        [15:0] detect_level;
  logic        [1:0]  detect_rings;
  logic        [15:0] detect_ratio0;
  logic        [15:0] detect_ratio1;
  logic               level_write;
  logic               level_tag;
  logic        [15:0] level_next;
  logic        [15:0] fold_theta;
  logic        [4:0]  fold_points [0:2];
  logic        [15:0] fold_offset [0:2];
  logic        [2:0]  fold_ckp;
  logic        [2:0]  fold_cki;
  logic               error_valid;
  logic               error_tag;
  logic signed [15:0] error;
  logic               error_counts;
  logic        [15:0] phase_correction;
  logic               phase_round;
  logic        [15:0] freq_correction;
  logic               freq_round;

  ring_detector detect (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (detect_valid),
    .in_tag      (1'b0),
    .mag8        (detect_mag8),
    .level       (detect_level),
    .rings       (detect_rings),
    .ratio0      (detect_ratio0),
    .ratio1      (detect_ratio1),
    .level_write (level_write),
    .level_tag   (level_tag),
    .level_next  (level_next),
    .theta       (fold_theta),
    .points0     (fold_points[0]),
    .points1     (fold_points[1]),
    .points2     (fold_points[2]),
    .offset0     (fold_offset[0]),
    .offset1     (fold_offset[1]),
    .offset2          (fold_offset[2]),
    .ckp              (fold_ckp),
    .cki              (fold_cki),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .error            (error),
    .error_counts     (error_counts),
    .phase_correction (phase_correction),
    .phase_round      (phase_round),
    .freq_correction  (freq_correction),
    .freq_round       (freq_round)
  );

  typedef struct {
    int          cycle;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic        flag;
  } expectation_t;

  typedef struct {
    int          cycle;
    logic [15:0] theta;
    logic [4:0]  points [0:2];
    logic [15:0] offset [0:2];
    logic [2:0]  ckp;
    logic [2:0]  cki;
  } fold_input_t;

  expectation_t rotate_expected [$];
  expectation_t early_expected  [$];
  expectation_t vector_expected [$];
  expectation_t error_expected  [$];
  fold_input_t  fold_pending    [$];

  string derotator_path;
  string cordic_path;
  string loop_path;
  int    derotator_file;
  int    cordic_file;
  int    loop_file;
  int    cycle;
  int    errors;
  int    checked;
  bit    derotator_done;
  bit    cordic_done;
  bit    loop_done;

  function automatic int open_vectors(string plusarg);
    string path;
    int    file;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $fatal(1, "carrier_datapath_tb: give +%s=FILE", plusarg);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "carrier_datapath_tb: cannot open %s", path);
    end
    return file;
  endfunction

  task automatic mismatch(string what, logic [63:0] seen, logic [63:0] wanted);
    errors++;
    if (errors <= 20) begin
      $display("carrier_datapath_tb: cycle %0d %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  task automatic expect_latency(string what, int queued, int latency);
    if (cycle - queued != latency) begin
      mismatch({what, " latency"}, 64'(cycle - queued), 64'(latency));
    end
  endtask

  // Compare the outputs of this cycle
  task automatic check_outputs();
    expectation_t entry;
    if (rotated_valid) begin
      entry = rotate_expected.pop_front();
      expect_latency("derotator", entry.cycle, DEROTATOR_LATENCY);
      if (64'(rotated_i) !== entry.first) mismatch("z_i", 64'(rotated_i), entry.first);
      if (64'(rotated_q) !== entry.second) mismatch("z_q", 64'(rotated_q), entry.second);
      checked++;
    end
    if (early_valid) begin
      entry = early_expected.pop_front();
      expect_latency("mag8", entry.cycle, MAG8_LATENCY);
      if (64'(early_mag) !== entry.first) mismatch("mag8", 64'(early_mag), entry.first);
    end
    if (vectored_valid) begin
      entry = vector_expected.pop_front();
      expect_latency("cordic", entry.cycle, CORDIC_LATENCY);
      if (64'(vectored_mag) !== entry.first) mismatch("mag", 64'(vectored_mag), entry.first);
      if (64'(vectored_theta) !== entry.second) mismatch("theta", 64'(vectored_theta), entry.second);
      checked++;
    end
    if (error_valid) begin
      entry = error_expected.pop_front();
      expect_latency("error", entry.cycle, ERROR_LATENCY);
      if (64'(error) !== entry.first) mismatch("e_c", 64'(error), entry.first);
      if (error_counts !== entry.flag) mismatch("error_counts", 64'(error_counts), 64'(entry.flag));
      if (entry.second[31:16] + phase_correction + 16'(phase_round) !== entry.second[15:0]) begin
        mismatch("phase correction", 64'(phase_correction), entry.second);
      end
      if (entry.third[31:16] + freq_correction + 16'(freq_round) !== entry.third[15:0]) begin
        mismatch("freq correction", 64'(freq_correction), entry.third);
      end
      checked++;
    end
  endtask

  // Drive the next derotator case
  task automatic drive_derotator();
    logic [13:0] y_i;
    logic [13:0] y_q;
    logic [15:0] phase;
    logic [14:0] z_i;
    logic [14:0] z_q;
    rotate_valid = 1'b0;
    if (derotator_done) return;
    if ($fscanf(derotator_file, "%h %h %h %h %h\n", y_i, y_q, phase, z_i, z_q) != 5) begin
      derotator_done = 1'b1;
      return;
    end
    rotate_valid = 1'b1;
    rotate_i = y_i;
    rotate_q = y_q;
    rotate_phase = phase;
    rotate_expected.push_back('{cycle, 64'($signed(z_i)), 64'($signed(z_q)), 64'd0, 1'b0});
  endtask

  // Drive the next CORDIC case
  task automatic drive_cordic();
    logic [14:0] z_i;
    logic [14:0] z_q;
    logic [17:0] mag8;
    logic [17:0] mag;
    logic [15:0] theta;
    vector_valid = 1'b0;
    if (cordic_done) return;
    if ($fscanf(cordic_file, "%h %h %h %h %h\n", z_i, z_q, mag8, mag, theta) != 5) begin
      cordic_done = 1'b1;
      return;
    end
    vector_valid = 1'b1;
    vector_i = z_i;
    vector_q = z_q;
    early_expected.push_back('{cycle, 64'(mag8), 64'd0, 64'd0, 1'b0});
    vector_expected.push_back('{cycle, 64'(mag), 64'(theta), 64'd0, 1'b0});
  endtask

  // Drive the next carrier loop case, its fold inputs two cycles later
  task automatic drive_loop();
    logic [17:0] mag8;
    logic [15:0] theta;
    logic [15:0] level;
    logic [15:0] lock_metric;
    logic [15:0] phase;
    logic [15:0] freq;
    logic [2:0]  ckp;
    logic [2:0]  cki;
    logic [1:0]  rings;
    logic [4:0]  points [0:2];
    logic [15:0] offset [0:2];
    logic [15:0] ratio0;
    logic [15:0] ratio1;
    logic [15:0] lock_limit;
    logic [2:0]  lock_shift;
    logic        locked;
    logic [1:0]  ring;
    logic [15:0] want_level;
    logic [15:0] want_error;
    logic [15:0] lock_metric_next;
    logic [15:0] phase_next;
    logic [15:0] freq_next;
    fold_input_t fold;
    int          fields;
    detect_valid = 1'b0;
    if (loop_done) return;
    fields = $fscanf(loop_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                     mag8, theta, level, lock_metric, phase, freq, ckp, cki, rings,
                     points[0], points[1], points[2], offset[0], offset[1], offset[2],
                     ratio0, ratio1, lock_limit, lock_shift, locked, ring, want_level, want_error,
                     lock_metric_next, phase_next, freq_next);
    if (fields != 26) begin
      loop_done = 1'b1;
      return;
    end
    detect_valid = 1'b1;
    detect_mag8 = 19'(mag8);
    detect_level = level;
    detect_rings = rings;
    detect_ratio0 = ratio0;
    detect_ratio1 = ratio1;
    #1;
    if (level_next !== want_level) mismatch("level_next", 64'(level_next), 64'(want_level));
    fold.cycle = cycle;
    fold.theta = theta;
    fold.points = points;
    fold.offset = offset;
    fold.ckp = ckp;
    fold.cki = cki;
    fold_pending.push_back(fold);
    error_expected.push_back('{cycle, 64'($signed(want_error)), 64'({phase, phase_next}), 64'({freq, freq_next}),
                               points[ring] != 5'd0});
  endtask

  // Present the fold inputs of the case two cycles back
  task automatic drive_fold();
    fold_input_t fold;
    if (fold_pending.size() != 0 && fold_pending[0].cycle == cycle - FOLD_DELAY) begin
      fold = fold_pending.pop_front();
    end else begin
      fold = '{cycle: 0, theta: 16'd0, points: '{default: 5'd0}, offset: '{default: 16'd0}, ckp: 3'd0, cki: 3'd0};
    end
    fold_theta = fold.theta;
    fold_points = fold.points;
    fold_offset = fold.offset;
    fold_ckp = fold.ckp;
    fold_cki = fold.cki;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    derotator_done = 1'b0;
    cordic_done = 1'b0;
    loop_done = 1'b0;
    derotator_file = open_vectors("derotator");
    cordic_file = open_vectors("cordic");
    loop_file = open_vectors("carrier_loop");
    rotate_valid = 1'b0;
    vector_valid = 1'b0;
    detect_valid = 1'b0;
    drive_fold();

    // Reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("carrier_datapath_tb: reset released");

    // Run until every queue has drained
    cycle = 0;
    while (!(derotator_done && cordic_done && loop_done) || rotate_expected.size() != 0 ||
           vector_expected.size() != 0 || error_expected.size() != 0) begin
      @(negedge clk);
      check_outputs();
      drive_fold();
      drive_derotator();
      drive_cordic();
      drive_loop();
      cycle++;
      if (cycle % 2000 == 0) begin
        $display("carrier_datapath_tb: cycle %0d, %0d results checked, %0d errors", cycle, checked, errors);
      end
      if (cycle > 1000000) begin
        $fatal(1, "carrier_datapath_tb: outputs missing");
      end
    end

    $display("carrier_datapath_tb: %0d cycles, %0d results checked, %0d errors", cycle, checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "carrier_datapath_tb: FAIL");
    end
    $display("carrier_datapath_tb: PASS");
    $finish;
  end

endmodule
