// Arzamas-ESNO top-level testbench
module esno_tb;

  // Folder of the case files, from where the simulator starts
`ifndef CASES_DIR
`define CASES_DIR "tests/cases"
`endif

  // Fix the time precision here, because the half period of clk_smp (3.333 ns)
  // would otherwise be rounded to whatever precision the compile order or the
  // simulator's default gives this module.
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int REPORT_WORDS = 32 * LANES;
  localparam int PACKET_WORDS = 1 + REPORT_WORDS;
  localparam int WB_WIDTH = 136;
  localparam int MAX_REPEAT = 15;
  localparam int MAX_MESSAGES = 20;
  localparam int PROGRESS_CYCLES = 20000;
  localparam real HK_PERIOD_NS = 20.0;
  localparam logic [63:0] SEQUENCE_MASK = 64'h00FF_0000_0000_0000;

  // The pass-through stages may stay cleared for up to three edges after
  // rst_smp_n rises, which is what a reset synchronizer of two or three flops
  // gives. Within that window wb_out may read zero or the delayed wb_in.
  localparam int RELEASE_EDGES = 3;

  // A run ends after this long without a report word once every expected
  // packet is in, and fails after the longer bound while one is missing.
  localparam real QUIET_NS = 12000.0;
  localparam real WATCHDOG_NS = 40000.0;

  // The expected packets assume the stated clock ratio, so a clk_smp period
  // more than one precision step off the setting stops the run.
  localparam real PERIOD_TOLERANCE_NS = 0.001;

  // Capture classes of one clk_smp edge in the pass-through stages
  localparam int CLEARED = 0;
  localparam int UNSURE = 1;
  localparam int CAPTURED = 2;

  // Ports
  logic                  clk_smp;
  logic                  rst_smp_n;
  logic [LANES-1:0]      chan_valid;
  logic [32*LANES-1:0]   chan_data;
  logic [WB_WIDTH-1:0]   wb_in;
  wire  [WB_WIDTH-1:0]   wb_out;
  logic                  clk_hk;
  logic                  rst_hk_n;
  wire  [63:0]           rpt_data;
  wire                   rpt_valid;
  logic                  rpt_ready;
  logic                  scan_en;
  logic                  scan_mode;
  logic [15:0]           scan_in;
  wire  [15:0]           scan_out;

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

  // Run settings
  string test_name;
  real   smp_period_ns;
  bit    settings_ready = 0;
  int    errors = 0;
  bit    finishing = 0;

  // Expected packets: entry g is repeated group_min[g] to group_max[g] times
  int          group_count = 0;
  int          group_min[];
  int          group_max[];
  logic [63:0] expected_word[];
  bit          expected_ready = 0;

  // Packet matcher. state[g][c] is set when c packets of entry g have been
  // received and every earlier entry has had its minimum, so that entries
  // with a range of counts match every order the interface allows.
  bit [MAX_REPEAT:0] state[];
  bit [MAX_REPEAT:0] next_state[];
  bit                candidate[];

  // Report half states stated by the run, apart from the model's words:
  // packet number, carrier and one of the states below
  localparam int STATE_NONE = 0;
  localparam int STATE_ESTIMATE = 1;
  localparam int STATE_LOCKED = 2;
  localparam int STATE_UNLOCKED = 3;

  int          state_packet[$];
  int          state_carrier[$];
  int          state_kind[$];
  int          states_checked = 0;
  bit          states_ready = 0;
  logic [63:0] packet_word [PACKET_WORDS];

  // Report stream monitor
  longint      hk_edge = 0;
  bit          hk_reset_seen = 0;
  bit          holding = 0;
  logic [63:0] held_data;
  bit          in_packet = 0;
  int          word_index = 0;
  int          packets_received = 0;
  logic [7:0]  sequence_number = 0;
  real         last_word_ns = 0.0;

  // Report the outcome and stop
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (errors == 0 && test_name == "workload")
      report_throughput();
    if (errors == 0 && states_checked != state_packet.size()) begin
      errors++;
      $display("[%0.1f ns] ERROR %0d of %0d stated report states were checked", $realtime, states_checked,
               state_packet.size());
    end
    $display("[%0.1f ns] %s: %0d packets received, %0d errors", $realtime, test_name,
             packets_received, errors);
    // End a failed run with $fatal, so that the exit status also reports it
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
    end
  endtask

  // Hold the caller until the simulator stops, so that the verdict stays the last line
  event never_triggered;

  // Count a failure and print it
  task automatic fail(input string message);
    if (finishing)
      @(never_triggered);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= MAX_MESSAGES) begin
      finish_run();
      @(never_triggered);
    end
  endtask

  // Fail and stop at once
  task automatic fatal(input string message);
    if (finishing)
      @(never_triggered);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    finish_run();
    @(never_triggered);
  endtask

  // Pass-through bus stimulus, xorshift64 so that every simulator sees the same words
  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic [WB_WIDTH-1:0] random_bus();
    logic [63:0] low;
    logic [63:0] middle;
    logic [63:0] high;
    low = random_word();
    middle = random_word();
    high = random_word();
    return {high[WB_WIDTH-129:0], middle, low};
  endfunction

  // Settings from the plusargs
  initial begin : settings
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fatal("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) begin
      smp_period_ns = 6.666;
      $display("[0.0 ns] no +period_ns given, clk_smp runs at %0.3f ns", smp_period_ns);
    end
    if (smp_period_ns <= 0.0)
      fatal($sformatf("bad +period_ns=%0f", smp_period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    $display("[0.0 ns] run %s, clk_smp %0.3f ns, clk_hk %0.1f ns, seed %0d",
             test_name, smp_period_ns, HK_PERIOD_NS, seed);
    settings_ready = 1;
  end

  // Clocks, both low at time zero
  initial begin : smp_clock
    clk_smp = 1'b0;
    wait (settings_ready);
    forever begin
      #(smp_period_ns / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // Check the first clk_smp period against the setting
  real smp_first_rise_ns = -1.0;
  bit  smp_period_checked = 0;

  always @(posedge clk_smp) begin : smp_period_check
    real measured_ns;
    if (!smp_period_checked) begin
      if (smp_first_rise_ns < 0.0) begin
        smp_first_rise_ns = $realtime;
      end else begin
        measured_ns = $realtime - smp_first_rise_ns;
        smp_period_checked = 1;
        if (measured_ns > smp_period_ns + PERIOD_TOLERANCE_NS
            || measured_ns < smp_period_ns - PERIOD_TOLERANCE_NS)
          fatal($sformatf("clk_smp period is %0.4f ns, not the %0.4f ns set, so the time precision is too coarse",
                          measured_ns, smp_period_ns));
      end
    end
  end

  initial begin : hk_clock
    clk_hk = 1'b0;
    forever begin
      #(HK_PERIOD_NS / 2.0);
      clk_hk = ~clk_hk;
    end
  end

  // Scan ports rest in functional mode
  initial begin : scan_inputs
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Sample-domain stimulus
  int                  smp_file;
  int                  smp_lines = 0;
  bit                  smp_done = 0;
  logic                next_smp_reset;
  logic [LANES-1:0]    next_valid;
  logic [32*LANES-1:0] next_data;

  // Split a case line into hex fields, giving their count or -1 for a bad character
  logic [31:0] line_field [8];

  function automatic int split_fields(input string line);
    int count;
    int start;
    count = 0;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      character = (i < line.len()) ? line[i] : " ";
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (start >= 0) begin
          if (count < 8)
            void'($sscanf(line.substr(start, i - 1), "%h", line_field[count]));
          count++;
          start = -1;
        end
      end else if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
                   || (character >= "A" && character <= "F")) begin
        if (start < 0)
          start = i;
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  // Read one line of the .smp file
  task automatic read_smp_line(output bit got_line);
    string line;
    int count;
    got_line = 0;
    if ($fgets(line, smp_file) == 0)
      return;
    count = split_fields(line);
    if (count != LANES + 2) begin
      fatal($sformatf("%s.smp line %0d holds %0d fields, expected %0d for %0d lanes", test_name,
                      smp_lines + 1, count, LANES + 2, LANES));
      return;
    end
    if (line_field[0] > 1 || line_field[1] >= (1 << LANES)) begin
      fatal($sformatf("%s.smp line %0d: R %0h or V %0h out of range", test_name, smp_lines + 1,
                      line_field[0], line_field[1]));
      return;
    end
    next_smp_reset = line_field[0][0];
    next_valid = line_field[1][LANES-1:0];
    for (int lane = 0; lane < LANES; lane++)
      next_data[32*lane +: 32] = line_field[2 + lane];
    smp_lines++;
    got_line = 1;
  endtask

  // Apply one line per clk_smp cycle, changed on the falling edge
  initial begin : smp_driver
    bit got_line;
    wait (settings_ready);
    smp_file = $fopen({`CASES_DIR, "/", test_name, ".smp"}, "r");
    if (smp_file == 0)
      fatal($sformatf("cannot open %s/%s.smp", `CASES_DIR, test_name));
    read_smp_line(got_line);
    if (!got_line)
      fatal($sformatf("%s.smp holds no line", test_name));
    rst_smp_n = next_smp_reset;
    chan_valid = next_valid;
    chan_data = next_data;
    wb_in = random_bus();
    forever begin
      @(negedge clk_smp);
      if (!smp_done) begin
        read_smp_line(got_line);
        if (got_line) begin
          rst_smp_n = next_smp_reset;
          chan_valid = next_valid;
          chan_data = next_data;
        end else begin
          smp_done = 1;
          chan_valid = '0;
          chan_data = '0;
          $fclose(smp_file);
          $display("[%0.1f ns] %s.smp done after %0d cycles", $realtime, test_name, smp_lines);
        end
      end
      wb_in = random_bus();
    end
  end

  // Housekeeping-domain stimulus
  int hk_file;
  int hk_lines = 0;
  bit hk_done = 0;

  // Read one line of the .hk file and apply it
  task automatic apply_hk_line(output bit got_line);
    string line;
    got_line = 0;
    if ($fgets(line, hk_file) == 0)
      return;
    if (split_fields(line) != 2 || line_field[0] > 1 || line_field[1] > 1) begin
      fatal($sformatf("%s.hk line %0d: bad line", test_name, hk_lines + 1));
      return;
    end
    rst_hk_n = line_field[0][0];
    rpt_ready = line_field[1][0];
    hk_lines++;
    got_line = 1;
  endtask

  initial begin : hk_driver
    bit got_line;
    wait (settings_ready);
    hk_file = $fopen({`CASES_DIR, "/", test_name, ".hk"}, "r");
    if (hk_file == 0)
      fatal($sformatf("cannot open %s/%s.hk", `CASES_DIR, test_name));
    apply_hk_line(got_line);
    if (!got_line)
      fatal($sformatf("%s.hk holds no line", test_name));
    forever begin
      @(negedge clk_hk);
      if (!hk_done) begin
        apply_hk_line(got_line);
        if (!got_line) begin
          hk_done = 1;
          rst_hk_n = 1'b1;
          rpt_ready = 1'b1;
          $fclose(hk_file);
          $display("[%0.1f ns] %s.hk done after %0d cycles", $realtime, test_name, hk_lines);
        end
      end
    end
  end

  // Read the expected packets
  initial begin : read_expected
    int file;
    int code;
    int repeat_min;
    int repeat_max;
    string token;
    logic [63:0] word;
    int min_queue[$];
    int max_queue[$];
    logic [63:0] word_queue[$];
    wait (settings_ready);
    file = $fopen({`CASES_DIR, "/", test_name, ".exp"}, "r");
    if (file == 0)
      fatal($sformatf("cannot open %s/%s.exp", `CASES_DIR, test_name));
    forever begin
      code = $fscanf(file, " %s", token);
      if (code != 1)
        fatal($sformatf("%s.exp ends without its E line", test_name));
      if (token == "E")
        break;
      if (token != "P")
        fatal($sformatf("%s.exp entry %0d: expected P, read %s", test_name, min_queue.size(), token));
      code = $fscanf(file, " %d %d", repeat_min, repeat_max);
      if (code != 2 || repeat_min < 0 || repeat_max < repeat_min || repeat_max < 1
          || repeat_max > MAX_REPEAT)
        fatal($sformatf("%s.exp entry %0d: bad repeat counts", test_name, min_queue.size()));
      for (int w = 0; w < PACKET_WORDS; w++) begin
        code = $fscanf(file, " %h", word);
        if (code != 1)
          fatal($sformatf("%s.exp entry %0d: word %0d missing", test_name, min_queue.size(), w));
        if (w == 0 && (word[63:56] != 8'hA5 || word[47:40] != 8'(REPORT_WORDS)))
          fatal($sformatf("%s.exp entry %0d: header %016h is not for %0d lanes", test_name,
                          min_queue.size(), word, LANES));
        word_queue.push_back(word);
      end
      min_queue.push_back(repeat_min);
      max_queue.push_back(repeat_max);
    end
    $fclose(file);
    group_count = min_queue.size();
    group_min = new[group_count];
    group_max = new[group_count];
    expected_word = new[word_queue.size()];
    foreach (group_min[g]) begin
      group_min[g] = min_queue[g];
      group_max[g] = max_queue[g];
    end
    foreach (expected_word[i])
      expected_word[i] = word_queue[i];
    state = new[group_count];
    next_state = new[group_count];
    candidate = new[group_count];
    if (group_count > 0)
      state[0][0] = 1'b1;
    $display("[%0.1f ns] %s.exp holds %0d packet entries", $realtime, test_name, group_count);
    expected_ready = 1;
  end

  // Read the stated report states
  initial begin : read_states
    int    file;
    int    packet;
    int    carrier;
    string kind;
    string line;
    wait (settings_ready);
    file = $fopen({`CASES_DIR, "/", test_name, ".state"}, "r");
    if (file == 0)
      fatal($sformatf("cannot open %s/%s.state", `CASES_DIR, test_name));
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %d %s", packet, carrier, kind) != 3 || packet < 0 || carrier < 0
          || carrier >= 2 * REPORT_WORDS)
        fatal($sformatf("%s.state: bad line %s", test_name, line));
      state_packet.push_back(packet);
      state_carrier.push_back(carrier);
      case (kind)
        "none": state_kind.push_back(STATE_NONE);
        "estimate": state_kind.push_back(STATE_ESTIMATE);
        "locked": state_kind.push_back(STATE_LOCKED);
        "unlocked": state_kind.push_back(STATE_UNLOCKED);
        default: fatal($sformatf("%s.state: unknown state %s", test_name, kind));
      endcase
    end
    $fclose(file);
    $display("[%0.1f ns] %s.state holds %0d report states", $realtime, test_name, state_packet.size());
    states_ready = 1;
  end

  // Check the stated report states of one packet. Bit 0 of a valid margin is
  // the lock state, and "no estimate" reads 0x8000 in both fields.
  task automatic check_states(input int packet);
    int checked;
    checked = 0;
    for (int k = 0; k < state_packet.size(); k++) begin
      logic [31:0] half;
      logic [15:0] esno;
      logic [15:0] margin;
      bit          present;
      bit          right;
      if (state_packet[k] != packet)
        continue;
      half = packet_word[1 + state_carrier[k] / 2][32 * (state_carrier[k] % 2) +: 32];
      esno = half[31:16];
      margin = half[15:0];
      present = (esno !== 16'h8000) && (margin !== 16'h8000);
      case (state_kind[k])
        STATE_NONE: right = (esno === 16'h8000) && (margin === 16'h8000);
        STATE_ESTIMATE: right = present;
        STATE_LOCKED: right = present && margin[0] === 1'b1;
        default: right = present && margin[0] === 1'b0;
      endcase
      if (!right)
        fail($sformatf("packet %0d carrier %0d: esno %04h margin %04h is not %s", packet, state_carrier[k],
                       esno, margin, state_name(state_kind[k])));
      states_checked++;
      checked++;
    end
    if (checked > 0)
      $display("[%0.1f ns] packet %0d: %0d report states checked", $realtime, packet, checked);
  endtask

  function automatic string state_name(input int kind);
    case (kind)
      STATE_NONE: return "no estimate";
      STATE_ESTIMATE: return "an estimate";
      STATE_LOCKED: return "an estimate with the lock bit set";
      default: return "an estimate with the lock bit clear";
    endcase
  endfunction

  // Entry g has had at least its minimum count
  function automatic bit entry_complete(input int g);
    for (int c = group_min[g]; c <= group_max[g]; c++)
      if (state[g][c])
        return 1;
    return 0;
  endfunction

  // Every entry has had its minimum
  function automatic bit all_expected_received();
    if (group_count == 0)
      return 1;
    for (int g = 0; g < group_count; g++) begin
      if (entry_complete(g)) begin
        bit rest_optional;
        rest_optional = 1;
        for (int later = g + 1; later < group_count; later++)
          if (group_min[later] > 0)
            rest_optional = 0;
        if (rest_optional)
          return 1;
      end
    end
    return 0;
  endfunction

  // Find every entry that the next packet may equal
  function automatic bit open_candidates();
    bit any;
    any = 0;
    for (int g = 0; g < group_count; g++)
      next_state[g] = '0;
    for (int g = 0; g < group_count; g++) begin
      for (int c = 0; c < group_max[g]; c++)
        if (state[g][c])
          next_state[g][c+1] = 1'b1;
      if (entry_complete(g)) begin
        for (int later = g + 1; later < group_count; later++) begin
          next_state[later][1] = 1'b1;
          if (group_min[later] > 0)
            break;
        end
      end
    end
    for (int g = 0; g < group_count; g++) begin
      candidate[g] = (next_state[g] != '0);
      any |= candidate[g];
    end
    return any;
  endfunction

  // Count the packets still owed
  function automatic int missing_packets();
    int found;
    int missing;
    found = 0;
    missing = 0;
    for (int g = 0; g < group_count; g++) begin
      for (int c = 0; c <= group_max[g]; c++) begin
        if (state[g][c]) begin
          int still;
          still = (group_min[g] > c) ? group_min[g] - c : 0;
          for (int later = g + 1; later < group_count; later++)
            still += group_min[later];
          if (found == 0 || still < missing)
            missing = still;
          found = 1;
        end
      end
    end
    return missing;
  endfunction

  // Check one report word against every entry still possible
  task automatic take_word(input logic [63:0] word);
    int primary;
    logic [63:0] mask;
    bit any;
    last_word_ns = $realtime;
    if (!in_packet) begin
      if (!expected_ready)
        fatal("report word before the expected packets were read");
      if (!open_candidates()) begin
        fatal($sformatf("packet %0d at hk cycle %0d is beyond the expected packets (header %016h)",
                        packets_received, hk_edge, word));
        return;
      end
      if (word[55:48] !== sequence_number)
        fail($sformatf("packet %0d header %016h: sequence %0d, expected %0d", packets_received,
                       word, word[55:48], sequence_number));
      if (word[47:40] !== 8'(REPORT_WORDS))
        fail($sformatf("packet %0d header %016h: word count %0d, expected %0d", packets_received,
                       word, word[47:40], REPORT_WORDS));
      in_packet = 1;
      word_index = 0;
    end
    mask = (word_index == 0) ? ~SEQUENCE_MASK : '1;
    primary = -1;
    any = 0;
    for (int g = 0; g < group_count; g++) begin
      if (candidate[g]) begin
        if (primary < 0)
          primary = g;
        if ((word & mask) !== (expected_word[g * PACKET_WORDS + word_index] & mask))
          candidate[g] = 0;
        else
          any = 1;
      end
    end
    if (!any) begin
      fatal($sformatf("packet %0d (entry %0d of %s.exp) mismatch at hk cycle %0d, word %0d: expected %016h, got %016h",
                      packets_received, primary, test_name, hk_edge, word_index,
                      expected_word[primary * PACKET_WORDS + word_index], word));
      return;
    end
    packet_word[word_index] = word;
    word_index++;
    if (word_index == PACKET_WORDS) begin
      int matched;
      matched = -1;
      for (int g = 0; g < group_count; g++) begin
        state[g] = candidate[g] ? next_state[g] : '0;
        if (candidate[g] && matched < 0)
          matched = g;
      end
      $display("[%0.1f ns] packet %0d received, sequence %0d, equals entry %0d of %s.exp",
               $realtime, packets_received, sequence_number, matched, test_name);
      check_states(packets_received);
      packets_received++;
      sequence_number++;
      in_packet = 0;
    end
  endtask

  always @(posedge clk_hk) begin : hk_monitor
    hk_edge++;
    if (rst_hk_n !== 1'b1) begin
      if (rst_hk_n === 1'b0)
        hk_reset_seen = 1;
      if (hk_reset_seen && rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b at hk cycle %0d while rst_hk_n is low", rpt_valid, hk_edge));
      if (in_packet)
        $display("[%0.1f ns] housekeeping reset cut packet %0d after %0d words, which is dropped",
                 $realtime, packets_received, word_index);
      in_packet = 0;
      holding = 0;
      sequence_number = 0;
    end else if (hk_reset_seen) begin
      if ($isunknown(rpt_valid))
        fail($sformatf("rpt_valid is %b at hk cycle %0d", rpt_valid, hk_edge));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail($sformatf("rpt_data is %016h while valid at hk cycle %0d", rpt_data, hk_edge));
      if (holding && rpt_valid !== 1'b1)
        fail($sformatf("rpt_valid fell at hk cycle %0d before its word was taken", hk_edge));
      else if (holding && rpt_data !== held_data)
        fail($sformatf("rpt_data changed from %016h to %016h at hk cycle %0d while rpt_ready was low",
                       held_data, rpt_data, hk_edge));
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
        take_word(rpt_data);
      holding = (rpt_valid === 1'b1) && (rpt_ready !== 1'b1);
      held_data = rpt_data;
    end
  end

  // Pass-through bus scoreboard and sample-domain monitor
  longint              smp_edge = 0;
  bit                  smp_reset_seen = 0;
  int                  release_edges = 0;
  int                  capture_last = CLEARED;
  int                  capture_before = CLEARED;
  logic [WB_WIDTH-1:0] wb_last;
  logic [WB_WIDTH-1:0] wb_before;
  longint              sample_count [LANES];
  longint              first_sample [LANES];
  longint              last_sample [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_count[lane] = 0;
      first_sample[lane] = -1;
      last_sample[lane] = -1;
    end
  end

  always @(posedge clk_smp) begin : smp_monitor
    int capture_now;
    smp_edge++;
    if (smp_edge % PROGRESS_CYCLES == 0)
      $display("[%0.1f ns] smp cycle %0d, %0d packets received", $realtime, smp_edge,
               packets_received);

    // Classify this edge for the pass-through stages
    if (rst_smp_n !== 1'b1) begin
      if (rst_smp_n === 1'b0)
        smp_reset_seen = 1;
      release_edges = 0;
      capture_now = CLEARED;
    end else begin
      if (release_edges <= RELEASE_EDGES)
        release_edges++;
      capture_now = (release_edges <= RELEASE_EDGES) ? UNSURE : CAPTURED;
    end

    // Check wb_out against wb_in of two edges earlier
    if (smp_reset_seen) begin
      if (capture_now == CLEARED || capture_last == CLEARED || capture_before == CLEARED) begin
        if (wb_out !== '0)
          fail($sformatf("wb_out is %034h at smp cycle %0d, expected zero in reset", wb_out, smp_edge));
      end else if (capture_last == CAPTURED && capture_before == CAPTURED) begin
        if (wb_out !== wb_before)
          fail($sformatf("wb_out mismatch at smp cycle %0d: expected %034h, got %034h", smp_edge,
                         wb_before, wb_out));
      end else if (wb_out !== '0 && wb_out !== wb_before) begin
        fail($sformatf("wb_out at smp cycle %0d after reset release: expected zero or %034h, got %034h",
                       smp_edge, wb_before, wb_out));
      end
    end
    wb_before = wb_last;
    wb_last = wb_in;
    capture_before = capture_last;
    capture_last = capture_now;

    // Count lane samples for the throughput figure
    if (rst_smp_n === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (chan_valid[lane] && !chan_data[32*lane+31]) begin
          sample_count[lane]++;
          if (first_sample[lane] < 0)
            first_sample[lane] = smp_edge;
          last_sample[lane] = smp_edge;
        end
      end
    end
  end

  // Throughput of the workload. The figure is printed only from a run whose
  // packets all matched, because a lane that dropped samples would change its
  // results and the rate alone would then claim nothing.
  task automatic report_throughput();
    real slowest;
    slowest = -1.0;
    for (int lane = 0; lane < LANES; lane++) begin
      real window_us;
      real rate;
      if (sample_count[lane] == 0) begin
        errors++;
        $display("[%0.1f ns] ERROR lane %0d sent no samples, so its throughput is unknown",
                 $realtime, lane);
        return;
      end
      window_us = real'(last_sample[lane] - first_sample[lane] + 1) * smp_period_ns / 1000.0;
      rate = real'(sample_count[lane]) / window_us;
      $display("[%0.1f ns] lane %0d: %0d samples in %0d cycles, %0.2f Msps", $realtime, lane,
               sample_count[lane], last_sample[lane] - first_sample[lane] + 1, rate);
      if (slowest < 0.0 || rate < slowest)
        slowest = rate;
    end
    $display("FIGURE lane_msps %0.2f", slowest);
  endtask

  // End of run and watchdog
  initial begin : run_control
    real files_done_ns;
    real idle_ns;
    wait (settings_ready && expected_ready && states_ready);
    wait (smp_done && hk_done);
    files_done_ns = $realtime;
    $display("[%0.1f ns] stimulus done, %0d packets received, waiting for the rest", $realtime,
             packets_received);
    forever begin
      #100.0;
      idle_ns = $realtime - ((last_word_ns > files_done_ns) ? last_word_ns : files_done_ns);
      if (!in_packet && all_expected_received()) begin
        if (idle_ns >= QUIET_NS)
          finish_run();
      end else if (idle_ns >= WATCHDOG_NS) begin
        if (in_packet)
          fatal($sformatf("watchdog: packet %0d stopped after %0d words", packets_received, word_index));
        else
          fatal($sformatf("watchdog: %0d expected packets missing after %0d received",
                          missing_packets(), packets_received));
      end
    end
  end

endmodule
