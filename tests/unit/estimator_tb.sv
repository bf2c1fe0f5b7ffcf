// Estimator unit testbench
module estimator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esno_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_CASES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = ~clk;

  // Load the reference vectors
  logic [39:0] case_m2 [MAX_CASES];
  logic [47:0] case_m4 [MAX_CASES];
  logic [47:0] case_m6 [MAX_CASES];
  logic [4:0]  case_len [MAX_CASES];
  logic        case_unlocked [MAX_CASES];
  logic [15:0] case_required [MAX_CASES];
  logic [15:0] case_a [MAX_CASES];
  logic [15:0] case_b [MAX_CASES];
  logic [15:0] case_c [MAX_CASES];
  logic [15:0] case_esno [MAX_CASES];
  logic [15:0] case_margin [MAX_CASES];
  int          case_count;

  initial begin
    string path;
    int    file;
    int    fields;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "estimator_tb: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "estimator_tb: cannot open %s", path);
    end
    case_count = 0;
    while (!$feof(file) && case_count < MAX_CASES) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                       case_m2[case_count], case_m4[case_count], case_m6[case_count],
                       case_len[case_count], case_unlocked[case_count], case_required[case_count],
                       case_a[case_count], case_b[case_count], case_c[case_count],
                       case_esno[case_count], case_margin[case_count]);
      if (fields == 11) begin
        case_count++;
      end else if (fields > 0) begin
        $fatal(1, "estimator_tb: malformed line after case %0d", case_count);
      end else begin
        break;
      end
    end
    $fclose(file);
    if (case_count == 0) begin
      $fatal(1, "estimator_tb: no cases in %s", path);
    end
    $display("estimator_tb: %0d cases from %s", case_count, path);
  end

  // Device under test
  logic [LANES-1:0]            rec_valid;
  record_t [LANES-1:0]         rec;
  logic [LANES-1:0]            rec_ready;
  logic [7:0][15:0]            weight_a;
  logic [7:0][15:0]            weight_b;
  logic [7:0][15:0]            offset_c;
  logic                        result_valid;
  result_t                     result;

  estimator #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .rec_valid    (rec_valid),
    .rec          (rec),
    .rec_ready    (rec_ready),
    .weight_a     (weight_a),
    .weight_b     (weight_b),
    .offset_c     (offset_c),
    .result_valid (result_valid),
    .result       (result)
  );

  // Offer cases on the lanes; every record carries the next table slot
  int          next_case;
  int          lane_case [LANES];
  int          lane_wait [LANES];
  int          grants;
  int          expected [$];
  int          load_percent;
  logic        granted_last;
  int          errors;
  int          passed;

  // Margin encodings seen: lock bit set and clear, and each clamp
  int          seen_locked;
  int          seen_unlocked;
  int          seen_low_clamp;
  int          seen_high_clamp;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rec[lane] = '0;
      rec[lane].lane = 3'(lane);
      if (rec_valid[lane]) begin
        rec[lane].carrier = 6'(lane_case[lane] * 7 + lane);
        rec[lane].constellation = 3'(grants % 8);
        rec[lane].log2_len = case_len[lane_case[lane]];
        rec[lane].unlocked = case_unlocked[lane_case[lane]];
        rec[lane].required = case_required[lane_case[lane]];
        rec[lane].m2 = case_m2[lane_case[lane]];
        rec[lane].m4 = case_m4[lane_case[lane]];
        rec[lane].m6 = case_m6[lane_case[lane]];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (|rec_ready && granted_last) begin
        $error("estimator_tb: grants in consecutive cycles");
        errors++;
      end
      granted_last <= |rec_ready;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_ready[lane] && !rec_valid[lane]) begin
          $error("estimator_tb: ready without valid on lane %0d", lane);
          errors++;
        end
        if (rec_valid[lane] && rec_ready[lane]) begin
          expected.push_back(lane_case[lane]);
          weight_a[grants % 8] <= case_a[lane_case[lane]];
          weight_b[grants % 8] <= case_b[lane_case[lane]];
          offset_c[grants % 8] <= case_c[lane_case[lane]];
          grants <= grants + 1;
          rec_valid[lane] <= 1'b0;
          if (load_percent == 100 && lane_wait[lane] > 2 * LANES) begin
            $error("estimator_tb: lane %0d waited %0d cycles", lane, lane_wait[lane]);
            errors++;
          end
        end else if (rec_valid[lane]) begin
          lane_wait[lane] <= lane_wait[lane] + 1;
        end else if (next_case < case_count && ($urandom % 100) < load_percent) begin
          lane_case[lane] <= next_case;
          lane_wait[lane] <= 0;
          rec_valid[lane] <= 1'b1;
          next_case = next_case + 1;
        end
      end
    end
  end

  // Compare results in grant order
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      int index;
      if (expected.size() == 0) begin
        $error("estimator_tb: result without a record");
        errors++;
      end else begin
        index = expected.pop_front();
        if (result.esno !== case_esno[index] || result.margin !== case_margin[index]
            || result.marker !== 1'b0) begin
          $error("estimator_tb: case %0d gave esno %h margin %h, expected %h %h",
                 index, result.esno, result.margin, case_esno[index], case_margin[index]);
          errors++;
        end else begin
          passed++;
          if (result.margin !== 16'h8000) begin
            if (result.margin[0])
              seen_locked++;
            else
              seen_unlocked++;
            if (result.margin[15:1] == 15'h4001)
              seen_low_clamp++;
            if (result.margin[15:1] == 15'h3FFF)
              seen_high_clamp++;
          end
        end
      end
    end
  end

  // Check that each result names its lane and carrier
  logic [8:0] carrier_fifo [$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_valid[lane] && rec_ready[lane]) begin
          carrier_fifo.push_back({rec[lane].lane, rec[lane].carrier});
        end
      end
      if (result_valid && carrier_fifo.size() > 0) begin
        if (result.carrier !== carrier_fifo.pop_front()) begin
          $error("estimator_tb: result carrier %h out of order", result.carrier);
          errors++;
        end
      end
    end
  end

  // Run a light load, then every lane offering a record in every cycle
  initial begin
    rec_valid = '0;
    weight_a = '0;
    weight_b = '0;
    offset_c = '0;
    next_case = 0;
    grants = 0;
    errors = 0;
    passed = 0;
    seen_locked = 0;
    seen_unlocked = 0;
    seen_low_clamp = 0;
    seen_high_clamp = 0;
    granted_last = 1'b0;
    load_percent = 20;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_case[lane] = 0;
      lane_wait[lane] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (next_case >= case_count / 2);
    $display("estimator_tb: %0d records offered at light load", next_case);
    load_percent = 100;
    wait (next_case >= case_count && rec_valid == '0);
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      $error("estimator_tb: %0d results missing", expected.size());
      errors++;
    end
    $display("estimator_tb: margins with the lock bit set %0d, clear %0d, clamped low %0d, high %0d",
             seen_locked, seen_unlocked, seen_low_clamp, seen_high_clamp);
    if (seen_locked == 0 || seen_unlocked == 0 || seen_low_clamp == 0 || seen_high_clamp == 0) begin
      $error("estimator_tb: the vectors miss a margin encoding");
      errors++;
    end
    $display("estimator_tb: %0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $fatal(1, "estimator_tb: FAIL");
    end
    $display("estimator_tb: PASS");
    $finish;
  end

endmodule
