// Lane context control testbench
module lane_context_tb;
  import esno_pkg::*;

  localparam int LANE = 1;

  typedef struct {
    int            carrier;
    carrier_mode_t mode;
    logic [15:0]   required;
    bit            restart;
    bit            relock;
    bit            context_valid;
  } block_t;

  typedef logic [31:0] words_t[$];

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        chan_valid = 1'b0;
  logic [31:0] chan_data = '0;
  logic        tab_we = 1'b0;
  logic [2:0]  tab_index = '0;
  logic [3:0]  tab_field = '0;
  logic [15:0] tab_value = '0;
  logic        rec_ready;
  logic        glob_valid;
  logic [30:0] glob_word;
  logic        rec_valid;
  record_t     rec;
  logic [7:0]  malformed_count;
  logic [15:0] dropped_config_count;
  logic [2:0]  table_index;
  constellation_t table_entry;

  // Hold the ring entries as the configuration decoder does
  constellation_table #(.PORTS(1)) table_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .write      (tab_we),
    .write_index(tab_index),
    .write_field(tab_field),
    .write_value(tab_value),
    .read_index (table_index),
    .read_entry (table_entry)
  );

  lane #(.LANE(LANE), .LANES(1)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .chan_valid          (chan_valid),
    .chan_data           (chan_data),
    .glob_valid          (glob_valid),
    .glob_word           (glob_word),
    .table_index         (table_index),
    .table_entry         (table_entry),
    .rec_valid           (rec_valid),
    .rec                 (rec),
    .rec_ready           (rec_ready),
    .malformed_count     (malformed_count),
    .dropped_config_count(dropped_config_count)
  );

  always #3.333 clk = ~clk;

  int passed;
  int failed;
  int cycle;

  // Count a check
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Stream model of the block tracker
  bit            enabled        [64];
  bit            context_valid  [64];
  int            started_at     [64];
  bit            restart_pending[64];
  bit            relock_pending [64];
  int            relocks_on_enable;
  carrier_mode_t mode_of        [64];
  logic [15:0]   required_of    [64];
  int            stream_cycle;
  int            last_start = -1000;
  bit            open_block;
  int            open_carrier;
  int            open_count;
  int            malformed_expected;
  int            accepted_config;
  block_t        timing_blocks [$];
  block_t        carrier_blocks[$];
  block_t        moment_blocks [$];
  logic [30:0]   glob_expected [$];
  constellation_t table_model [8];
  int            enables_in_flight;

  // Clear the context of every disabled carrier at a flags update. A carrier
  // word that the full queue drops updates nothing, but the runs that overflow
  // the queue leave no disabled carrier with a valid context, so every word
  // counts here.
  function automatic void update_flags();
    foreach (context_valid[c]) begin
      if (!enabled[c]) begin
        context_valid[c] = 1'b0;
      end
    end
  endfunction

  function automatic void model_word(logic [31:0] word);
    int carrier;
    logic [4:0] length;
    block_t block;
    carrier = int'(word[29:24]);
    if (word[31]) begin
      case (word[30:27])
        4'd0: begin
          carrier                   = int'(word[26:21]);
          length                    = word[16:12] < 4 ? 5'd4 : word[16:12] > 16 ? 5'd16 : word[16:12];
          update_flags();
          if (word[20] && !enabled[carrier] && stream_cycle - started_at[carrier] < 16 + 12) begin
            enables_in_flight++;
          end
          if (word[19:17] != mode_of[carrier].constellation) begin
            relock_pending[carrier] = 1'b1;
          end else if (word[20] && !enabled[carrier]) begin
            relock_pending[carrier] = 1'b1;
            relocks_on_enable++;
          end
          enabled[carrier]          = word[20];
          restart_pending[carrier]  = 1'b1;
          mode_of[carrier]          = {word[19:17], length, word[11:0]};
          accepted_config++;
        end
        4'd1: begin
          carrier              = int'(word[26:21]);
          update_flags();
          required_of[carrier] = word[15:0];
          accepted_config++;
        end
        4'd2, 4'd3: glob_expected.push_back(word[30:0]);
        default: ;
      endcase
    end else if (word[30]) begin
      open_block = 1'b0;
      if (enabled[carrier] && stream_cycle - last_start >= 16) begin
        update_flags();
        block.context_valid      = context_valid[carrier];
        context_valid[carrier]   = 1'b1;
        started_at[carrier]      = stream_cycle;
        block.carrier   = carrier;
        block.mode      = mode_of[carrier];
        block.required  = required_of[carrier];
        block.restart   = restart_pending[carrier];
        block.relock    = relock_pending[carrier];
        restart_pending[carrier] = 1'b0;
        relock_pending[carrier]  = 1'b0;
        timing_blocks.push_back(block);
        carrier_blocks.push_back(block);
        moment_blocks.push_back(block);
        last_start   = stream_cycle;
        open_block   = 1'b1;
        open_carrier = carrier;
        open_count   = 1;
      end else if (enabled[carrier]) begin
        malformed_expected++;
      end
    end else begin
      if (open_block && carrier == open_carrier && open_count < 16) begin
        open_count++;
      end else if (enabled[carrier]) begin
        malformed_expected++;
      end
    end
  endfunction

  // Drive one word or an idle cycle, away from the clock edge
  task automatic send(logic [31:0] word);
    chan_valid <= 1'b1;
    chan_data  <= word;
    model_word(word);
    stream_cycle++;
    @(negedge clk);
    chan_valid <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      stream_cycle++;
      @(negedge clk);
    end
  endtask

  function automatic logic [31:0] sample_word(int carrier, bit first);
    logic [11:0] i;
    logic [11:0] q;
    i = 12'($urandom_range(0, 1023)) - 12'd512;
    q = 12'($urandom_range(0, 1023)) - 12'd512;
    return {1'b0, first, 6'(carrier), i, q};
  endfunction

  function automatic logic [31:0] mode_word(int carrier, bit enable, int constellation, int length,
                                            int tkp, int tki, int ckp, int cki);
    return {1'b1, 4'd0, 6'(carrier), enable, 3'(constellation), 5'(length),
            3'(tkp), 3'(tki), 3'(ckp), 3'(cki)};
  endfunction

  function automatic logic [31:0] required_word(int carrier, logic [15:0] value);
    return {1'b1, 4'd1, 6'(carrier), 5'd0, value};
  endfunction

  task automatic send_block(int carrier, int length);
    for (int k = 0; k < length; k++) begin
      send(sample_word(carrier, k == 0));
    end
  endtask

  // Send a block and pad it to the minimum spacing
  task automatic block_at_spacing(int carrier, int length);
    send_block(carrier, length);
    idle(16 - length);
  endtask

  task automatic write_table(int index, int field, int value);
    tab_we    <= 1'b1;
    tab_index <= 3'(index);
    tab_field <= 4'(field);
    tab_value <= 16'(value);
    stream_cycle++;
    @(negedge clk);
    tab_we    <= 1'b0;
    case (field)
      0: table_model[index].rings      = 2'(value);
      1: table_model[index].points0    = 5'(value);
      2: table_model[index].points1    = 5'(value);
      3: table_model[index].points2    = 5'(value);
      4: table_model[index].offset0    = 16'(value);
      5: table_model[index].offset1    = 16'(value);
      6: table_model[index].offset2    = 16'(value);
      7: table_model[index].ratio0     = 16'(value);
      8: table_model[index].ratio1     = 16'(value);
      9: table_model[index].lock_limit = 16'(value);
      13: table_model[index].lock_shift = 3'(value);
      default: ;
    endcase
  endtask

  // Bank model of each stage: owner and the state each evicted carrier left.
  // A bank whose carrier has started again from the reset state in the other
  // bank is stale: no block may take it, and its eviction leaves nothing that
  // a later restore may read.
  int             timing_owner [2] = '{-1, -1};
  int             carrier_owner[2] = '{-1, -1};
  int             moment_owner [2] = '{-1, -1};
  bit             timing_stale [2];
  bit             carrier_stale[2];
  bit             moment_stale [2];
  int             timing_live  = -1;
  int             carrier_live = -1;
  int             moment_live  = -1;
  timing_state_t  timing_saved [int];
  carrier_state_t carrier_saved[int];
  moment_state_t  moment_saved [int];
  int             evictions;
  int             loads_from_save;
  int             keeps;
  int             restarts;
  int             relocks_kept;
  int             relocks_loaded;
  int             relock_meets;
  int             relock_bank = -1;
  int             fresh_starts;
  int             stale_evictions;

  function automatic timing_state_t timing_reset();
    timing_state_t state;
    state      = '0;
    state.step = STEP_RESET;
    return state;
  endfunction

  function automatic carrier_state_t carrier_reset();
    carrier_state_t state;
    state             = '0;
    state.lock_metric = LOCK_METRIC_RESET;
    return state;
  endfunction

  // Timing switch
  always @(posedge clk) begin
    block_t block;
    int     tag;
    if (rst_n && dut.smp_valid && dut.smp_first) begin
      check(timing_blocks.size() > 0, "timing switch without a block");
      if (timing_blocks.size() > 0) begin
        block = timing_blocks.pop_front();
        tag   = int'(dut.timing_tag);
        check(dut.timing_tkp == block.mode.tkp && dut.timing_tki == block.mode.tki,
              $sformatf("timing gains of carrier %0d: %0d %0d, expected %0d %0d", block.carrier,
                        dut.timing_tkp, dut.timing_tki, block.mode.tkp, block.mode.tki));
        if (block.context_valid && ((timing_owner[0] == block.carrier && !timing_stale[0])
                                    || (timing_owner[1] == block.carrier && !timing_stale[1]))) begin
          check(timing_owner[tag] == block.carrier && !timing_stale[tag] && !dut.timing_load,
                $sformatf("timing bank kept for carrier %0d", block.carrier));
          keeps++;
        end else begin
          check(tag != timing_live && dut.timing_load,
                $sformatf("timing bank loaded for carrier %0d", block.carrier));
          if (block.context_valid && timing_saved.exists(block.carrier)) begin
            check(dut.timing_load_state == timing_saved[block.carrier],
                  $sformatf("timing state restored for carrier %0d", block.carrier));
            loads_from_save++;
          end else begin
            check(dut.timing_load_state == timing_reset(),
                  $sformatf("timing reset state for carrier %0d", block.carrier));
          end
          if (timing_owner[tag] >= 0) begin
            if (timing_stale[tag]) begin
              stale_evictions++;
            end else begin
              timing_saved[timing_owner[tag]] = tag ? dut.timing_bank1 : dut.timing_bank0;
            end
            evictions++;
          end
          if (!block.context_valid) begin
            timing_saved.delete(block.carrier);
            if (timing_owner[1 - tag] == block.carrier) begin
              timing_stale[1 - tag] = 1'b1;
            end
            fresh_starts++;
          end
          timing_owner[tag] = block.carrier;
          timing_stale[tag] = 1'b0;
        end
        timing_live = tag;
      end
    end
  end

  // Carrier switch. A relock leaves lock_metric at its reset value after
  // the switch cycle, even where a correction lands in that cycle.
  always @(posedge clk) begin
    block_t         block;
    int             tag;
    carrier_state_t relocked;
    if (rst_n && relock_bank >= 0) begin
      relocked = relock_bank ? dut.carrier_bank1 : dut.carrier_bank0;
      check(relocked.lock_metric == LOCK_METRIC_RESET,
            $sformatf("lock metric %h after the relock, expected %h", relocked.lock_metric, LOCK_METRIC_RESET));
    end
    relock_bank = -1;
    if (rst_n && dut.carrier_start) begin
      check(carrier_blocks.size() > 0, "carrier switch without a block");
      if (carrier_blocks.size() > 0) begin
        block = carrier_blocks.pop_front();
        tag   = int'(dut.carrier_start_tag);
        check(dut.carrier_ckp == block.mode.ckp && dut.carrier_cki == block.mode.cki,
              $sformatf("carrier gains of carrier %0d", block.carrier));
        check(dut.carrier_table == table_model[block.mode.constellation],
              $sformatf("constellation entry of carrier %0d", block.carrier));
        check(dut.carrier_relock == block.relock,
              $sformatf("carrier relock %0d of carrier %0d, expected %0d", dut.carrier_relock,
                        block.carrier, block.relock));
        if (block.relock) begin
          relock_bank = tag;
        end
        if (block.context_valid && ((carrier_owner[0] == block.carrier && !carrier_stale[0])
                                    || (carrier_owner[1] == block.carrier && !carrier_stale[1]))) begin
          check(carrier_owner[tag] == block.carrier && !carrier_stale[tag] && !dut.carrier_load,
                $sformatf("carrier bank kept for carrier %0d", block.carrier));
          if (block.relock) begin
            relocks_kept++;
            if (dut.u_carrier.error_valid && int'(dut.u_carrier.error_tag) == tag && dut.u_carrier.error_counts) begin
              relock_meets++;
            end
          end
        end else begin
          if (block.relock) begin
            relocks_loaded++;
          end
          check(tag != carrier_live && dut.carrier_load,
                $sformatf("carrier bank loaded for carrier %0d", block.carrier));
          if (block.context_valid && carrier_saved.exists(block.carrier)) begin
            check(dut.carrier_load_state == carrier_saved[block.carrier],
                  $sformatf("carrier state restored for carrier %0d", block.carrier));
          end else begin
            check(dut.carrier_load_state == carrier_reset(),
                  $sformatf("carrier reset state for carrier %0d", block.carrier));
          end
          if (carrier_owner[tag] >= 0 && !carrier_stale[tag]) begin
            carrier_saved[carrier_owner[tag]] = tag ? dut.carrier_bank1 : dut.carrier_bank0;
          end
          if (!block.context_valid) begin
            carrier_saved.delete(block.carrier);
            if (carrier_owner[1 - tag] == block.carrier) begin
              carrier_stale[1 - tag] = 1'b1;
            end
          end
          carrier_owner[tag] = block.carrier;
          carrier_stale[tag] = 1'b0;
        end
        carrier_live = tag;
      end
    end
  end

  // Moment switch, six cycles after the carrier stage's moment start
  logic [5:0] moment_delay;
  logic [5:0] moment_tag_delay;

  always @(posedge clk) begin
    moment_delay     <= {moment_delay[4:0], rst_n & dut.mom_start};
    moment_tag_delay <= {moment_tag_delay[4:0], dut.mom_tag};
  end

  always @(posedge clk) begin
    block_t block;
    int     tag;
    if (rst_n && moment_delay[5]) begin
      check(moment_blocks.size() > 0, "moment switch without a block");
      if (moment_blocks.size() > 0) begin
        block = moment_blocks.pop_front();
        tag   = int'(moment_tag_delay[5]);
        check(int'(dut.moment_carrier) == block.carrier
              && dut.moment_log2_len == block.mode.log2_len
              && dut.moment_constellation == block.mode.constellation
              && dut.moment_required == block.required,
              $sformatf("moment configuration of carrier %0d", block.carrier));
        if (block.context_valid && ((moment_owner[0] == block.carrier && !moment_stale[0])
                                    || (moment_owner[1] == block.carrier && !moment_stale[1]))) begin
          check(moment_owner[tag] == block.carrier && !moment_stale[tag],
                $sformatf("moment bank kept for carrier %0d", block.carrier));
          if (block.restart) begin
            check(dut.moment_load && dut.moment_load_state == '0,
                  $sformatf("moment restart in the kept bank of carrier %0d", block.carrier));
            restarts++;
          end else begin
            check(!dut.moment_load, $sformatf("moment bank not loaded for carrier %0d", block.carrier));
          end
        end else begin
          check(tag != moment_live && dut.moment_load,
                $sformatf("moment bank loaded for carrier %0d", block.carrier));
          if (block.restart) begin
            check(dut.moment_load_state == '0, $sformatf("moment restart of carrier %0d", block.carrier));
            restarts++;
          end else if (block.context_valid && moment_saved.exists(block.carrier)) begin
            check(dut.moment_load_state == moment_saved[block.carrier],
                  $sformatf("moment state restored for carrier %0d", block.carrier));
          end else begin
            check(dut.moment_load_state == '0, $sformatf("moment reset state for carrier %0d", block.carrier));
          end
          if (moment_owner[tag] >= 0 && !moment_stale[tag]) begin
            moment_saved[moment_owner[tag]] = tag ? dut.moment_bank1 : dut.moment_bank0;
          end
          if (!block.context_valid) begin
            check(block.restart, $sformatf("restart with the reset state of carrier %0d", block.carrier));
            moment_saved.delete(block.carrier);
            if (moment_owner[1 - tag] == block.carrier) begin
              moment_stale[1 - tag] = 1'b1;
            end
          end
          moment_owner[tag] = block.carrier;
          moment_stale[tag] = 1'b0;
        end
        moment_live = tag;
      end
    end
  end

  // SRAM traffic: four restore reads at offsets 1 to 4 of every block
  logic [4:0] start_delay;
  int         context_saves;
  int         moment_saves;
  int         config_writes;
  int         blocks_started;

  always @(posedge clk) begin
    start_delay <= {start_delay[3:0], rst_n & dut.blk_start};
    if (rst_n && dut.blk_start) begin
      blocks_started++;
    end
    if (rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        if (start_delay[k-1]) begin
          check(dut.context_enable && !dut.context_write && dut.context_address[1:0] == 2'(k - 1),
                $sformatf("context restore read %0d", k - 1));
          check(dut.moment_enable && !dut.moment_write && dut.moment_address[1:0] == 2'((k + 2) % 4),
                $sformatf("moment restore read %0d", (k + 2) % 4));
        end
      end
      if (dut.context_enable && dut.context_write) begin
        context_saves++;
      end
      if (dut.moment_enable && dut.moment_write) begin
        if (dut.moment_address[1:0] == 2'd3) begin
          config_writes++;
        end else begin
          moment_saves++;
        end
      end
    end
  end

  // Where each enable from disabled, and each mode word that keeps the
  // enable, meets its carrier's context in the context control
  int enables;
  int enables_at_timing_capture;
  int enables_at_carrier_capture;
  int enables_at_moment_capture;
  int enables_at_save_write;
  int enables_at_restore;
  int enables_in_live_bank;
  int enables_in_other_bank;
  int enables_in_save_buffer;
  int keeps_at_save;
  int keeps_at_restore;

  always @(posedge clk) begin
    int  c;
    bit  at_capture;
    bit  at_write;
    bit  at_restore;
    bit  in_save_buffer;
    if (rst_n && dut.u_input.carrier_word && dut.u_input.cfg_ready && dut.u_input.cfg_mode
        && dut.u_input.word[20]) begin
      c = int'(dut.u_input.cfg_carrier);
      at_capture = (dut.u_context.timing_capture && int'(dut.u_context.timing_evicted) == c)
                   || (dut.u_context.carrier_capture && int'(dut.u_context.carrier_evicted) == c)
                   || (dut.u_context.moment_capture && int'(dut.u_context.moment_evicted) == c);
      at_write = (dut.u_context.write_timing && int'(dut.u_context.save_timing_carrier) == c)
                 || (dut.u_context.write_carrier && int'(dut.u_context.save_carrier_carrier) == c)
                 || (dut.u_context.write_moment && int'(dut.u_context.save_moment_carrier) == c);
      at_restore = (dut.u_context.blk_start && int'(dut.u_context.blk_carrier) == c)
                   || ((|dut.u_context.phase[6:1])
                       && int'(dut.u_context.slot_carrier[dut.u_context.restore_slot]) == c);
      in_save_buffer = (dut.u_context.save_timing_valid && int'(dut.u_context.save_timing_carrier) == c)
                       || (dut.u_context.save_carrier_valid && int'(dut.u_context.save_carrier_carrier) == c)
                       || (dut.u_context.save_moment_valid && int'(dut.u_context.save_moment_carrier) == c);
      if (!dut.u_input.enabled[c]) begin
        enables++;
        enables_at_timing_capture  += int'(dut.u_context.timing_capture && int'(dut.u_context.timing_evicted) == c);
        enables_at_carrier_capture += int'(dut.u_context.carrier_capture && int'(dut.u_context.carrier_evicted) == c);
        enables_at_moment_capture  += int'(dut.u_context.moment_capture && int'(dut.u_context.moment_evicted) == c);
        enables_at_save_write      += int'(at_write);
        enables_at_restore         += int'(at_restore);
        enables_in_save_buffer     += int'(in_save_buffer);
        enables_in_live_bank       += int'(dut.u_context.owner_valid[dut.u_context.live_tag]
                                           && int'(dut.u_context.owner_carrier[dut.u_context.live_tag]) == c);
        enables_in_other_bank      += int'(dut.u_context.owner_valid[!dut.u_context.live_tag]
                                           && int'(dut.u_context.owner_carrier[!dut.u_context.live_tag]) == c);
      end else begin
        keeps_at_save    += int'(at_capture || at_write);
        keeps_at_restore += int'(at_restore);
      end
    end
  end

  // Global words leave in stream order, records carry the lane
  always @(posedge clk) begin
    if (rst_n && glob_valid) begin
      check(glob_expected.size() > 0 && glob_word == glob_expected[0], "global word order");
      if (glob_expected.size() > 0) begin
        void'(glob_expected.pop_front());
      end
    end
    if (rst_n && rec_valid) begin
      check(rec.lane == 3'(LANE), "record lane number");
    end
  end

  always @(posedge clk) begin
    cycle++;
    rec_ready <= 1'($urandom_range(0, 1));
  end

  // Configure a set of carriers
  task automatic configure(int first, int count);
    for (int c = first; c < first + count; c++) begin
      send(mode_word(c, 1'b1, c % 8, 4 + c % 3, c % 8, (c + 1) % 8, (c + 2) % 8, (c + 3) % 8));
      send(required_word(c, 16'(c * 300 - 1000)));
    end
  endtask

  // Scenarios
  task automatic run_sequence(string name, int carriers[$], int length);
    $display("lane_context: %s", name);
    foreach (carriers[k]) begin
      block_at_spacing(carriers[k], length);
    end
  endtask

  // A Z B A C: B evicts A, and the second A block restores before its
  // moment state is saved. Requirement words keep the moment SRAM busy until
  // the save turns urgent, and C's restore reads hold it off once more, so
  // the saved words are snooped only from A's moment compute on.
  task automatic run_save_behind_config();
    $display("lane_context: moment save of A Z B A held behind configuration words");
    block_at_spacing(6, 16);
    block_at_spacing(7, 16);
    block_at_spacing(8, 16);
    send_block(6, 12);
    for (int k = 0; k < 8; k++) begin
      send(required_word(20 + k, 16'(k * 111)));
    end
    block_at_spacing(1, 16);
  endtask

  task automatic run_config_near_starts();
    $display("lane_context: configuration words next to block starts");
    block_at_spacing(2, 16);
    send(mode_word(2, 1'b1, 5, 9, 1, 2, 3, 4));
    send_block(2, 14);
    send(mode_word(2, 1'b1, 6, 10, 7, 6, 5, 4));
    send_block(2, 13);
    send(required_word(2, 16'h1234));
    send(required_word(3, 16'h4321));
    send_block(3, 12);
    idle(4);
    send_block(2, 16);
    send(mode_word(3, 1'b1, 2, 20, 3, 3, 3, 3));
    block_at_spacing(3, 16);
    block_at_spacing(2, 16);
  endtask

  // Back-to-back blocks of one carrier with a new constellation between them,
  // so that the last corrections of a block land around the next switch cycle
  task automatic run_relock_behind_corrections();
    $display("lane_context: relock in a kept bank behind the last block's corrections");
    for (int gap = 0; gap < 6; gap++) begin
      send_block(3, 16);
      send(mode_word(3, 1'b1, 3 + gap % 2, 4, 2, 2, 2, 2));
      idle(gap);
    end
    block_at_spacing(3, 16);
  endtask

  // Mode words that keep the constellation restart the integration only,
  // and enabling a disabled carrier starts its lock again
  task automatic run_relock_rules();
    $display("lane_context: relock on a new constellation or on enable only");
    send(mode_word(5, 1'b1, 5, 6, 1, 2, 3, 4));
    block_at_spacing(5, 16);
    send(mode_word(5, 1'b1, 5, 7, 4, 3, 2, 1));
    block_at_spacing(5, 16);
    send(mode_word(5, 1'b0, 5, 7, 4, 3, 2, 1));
    idle(16);
    send_block(5, 16);
    send(mode_word(5, 1'b1, 5, 7, 4, 3, 2, 1));
    block_at_spacing(5, 16);
    block_at_spacing(5, 16);
  endtask

  task automatic run_config_burst();
    $display("lane_context: configuration burst around blocks");
    for (int k = 0; k < 24; k++) begin
      send(mode_word(k % 12, 1'b1, k % 8, 4 + k % 5, k % 8, k % 7, k % 6, k % 5));
    end
    for (int r = 0; r < 6; r++) begin
      send_block(r % 4, 8);
      for (int k = 0; k < 8; k++) begin
        send(required_word((k + r) % 12, 16'(k * 77 + r)));
      end
    end
    idle(20);
  endtask

  // Single-sample blocks leave 15 slots for carrier words, so the queue
  // still holds words when the next block reads word 3. Every other window
  // stays quiet, so that the queue drains.
  task automatic run_config_backlog();
    $display("lane_context: configuration backlog at block starts");
    for (int r = 0; r < 12; r++) begin
      send_block(r % 3, 1);
      for (int k = 0; k < 15; k++) begin
        if (r % 2 == 1) begin
          idle(1);
        end else if (k % 2 == 0) begin
          send(mode_word((r + k) % 3, 1'b1, $urandom_range(0, 7), $urandom_range(4, 16),
                         $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7)));
        end else begin
          send(required_word((r + k) % 3, 16'($urandom)));
        end
      end
    end
    idle(20);
  endtask

  // More carrier words than the moment SRAM can take: some are dropped.
  // They address carriers without blocks, so only the counts are checked.
  task automatic run_config_overflow();
    $display("lane_context: configuration overflow");
    for (int r = 0; r < 8; r++) begin
      send_block(r % 4, 1);
      for (int k = 0; k < 15; k++) begin
        send(required_word(40 + k, 16'($urandom)));
      end
    end
    idle(40);
  endtask

  task automatic run_malformed();
    $display("lane_context: malformed input");
    // First sample too early closes the open block
    send_block(4, 6);
    send_block(5, 4);
    idle(6);
    // Stray samples, a carrier change and an overlong block
    send(sample_word(6, 1'b0));
    send_block(6, 5);
    send(sample_word(7, 1'b0));
    send(sample_word(6, 1'b0));
    idle(6);
    send_block(7, 20);
    // Disabled carrier
    send(mode_word(9, 1'b0, 0, 4, 0, 0, 0, 0));
    idle(16);
    send_block(9, 16);
    send(mode_word(9, 1'b1, 1, 5, 1, 1, 1, 1));
    idle(16);
    block_at_spacing(9, 16);
    // Valid gap inside a block
    send_block(8, 5);
    idle(3);
    for (int k = 0; k < 11; k++) begin
      send(sample_word(8, 1'b0));
    end
    idle(16);
  endtask

  task automatic run_random(int blocks);
    int carrier;
    int length;
    $display("lane_context: %0d random blocks", blocks);
    for (int b = 0; b < blocks; b++) begin
      carrier = $urandom_range(0, 6);
      length  = $urandom_range(1, 16);
      send_block(carrier, length);
      for (int k = length; k < 16; k++) begin
        case ($urandom_range(0, 29))
          0: send(mode_word($urandom_range(0, 6), 1'b1, $urandom_range(0, 7), $urandom_range(0, 31),
                            $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7)));
          1, 2: send(required_word($urandom_range(0, 6), 16'($urandom)));
          3: send({1'b1, 4'd3, 27'($urandom)});
          default: idle(1);
        endcase
      end
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(0, 40));
      end
    end
  endtask

  // Send a block with words ahead of one of its samples, or after the block
  // and a number of idle cycles when the position is 16 or more
  task automatic block_with_words(int carrier, int position, words_t words);
    for (int k = 0; k < 16; k++) begin
      if (k == position) begin
        foreach (words[w]) begin
          send(words[w]);
        end
      end
      send(sample_word(carrier, k == 0));
    end
    if (position >= 16) begin
      idle(position - 16);
      foreach (words[w]) begin
        send(words[w]);
      end
    end
  endtask

  function automatic logic [31:0] present_mode(int carrier, bit enable, int tkp = -1);
    carrier_mode_t mode;
    mode = mode_of[carrier];
    return mode_word(carrier, enable, mode.constellation, mode.log2_len, tkp < 0 ? mode.tkp : tkp,
                     mode.tki, mode.ckp, mode.cki);
  endfunction

  // Disable and enable in consecutive words, with the next gains
  function automatic words_t restart_words(int carrier);
    return '{present_mode(carrier, 1'b0), present_mode(carrier, 1'b1, (mode_of[carrier].tkp + 1) % 8)};
  endfunction

  // Carrier A's own block is in flight when it is disabled and enabled again:
  // the words go between its samples or after them while its corrections land,
  // and its next block follows at once in the other bank
  task automatic run_enable_in_flight();
    $display("lane_context: enable from disabled while the carrier's own block is in flight");
    for (int position = 1; position < 16 + 12; position++) begin
      block_with_words(30, position, restart_words(30));
      block_at_spacing(30, 16);
      block_at_spacing(30, 16);
      block_at_spacing(31, 16);
      block_at_spacing(32, 16);
      block_at_spacing(30, 16);
    end
  endtask

  // Disable and enable before the carrier's next block, with its state in the
  // live bank, the other bank, the save buffer, or the SRAM alone
  task automatic run_restart_held();
    words_t words;
    $display("lane_context: disable and enable in consecutive words, state in a bank, the save buffer or the SRAM");
    for (int others = 0; others < 4; others++) begin
      block_at_spacing(33, 16);
      for (int k = 0; k < others; k++) begin
        block_at_spacing(34 + k, 16);
      end
      words = restart_words(33);
      foreach (words[w]) begin
        send(words[w]);
      end
      block_at_spacing(33, 16);
      block_at_spacing(34, 16);
      block_at_spacing(35, 16);
      block_at_spacing(33, 16);
    end
  endtask

  // The words of A land at every offset from the start of the block that
  // evicts A, through its three captures and its save writes. With keep set,
  // one mode word that leaves A enabled takes the place of the two.
  task automatic run_words_at_save(bit keep);
    words_t words;
    string       what;
    what = keep ? "gain change" : "disable and enable";
    $display("lane_context: %s at each cycle of the carrier's eviction and save", what);
    for (int offset = 1; offset < 48; offset++) begin
      block_at_spacing(36, 16);
      block_at_spacing(37, 16);
      if (keep) begin
        words = '{present_mode(36, 1'b1, (mode_of[36].tkp + 1) % 8)};
      end else begin
        words = restart_words(36);
      end
      block_with_words(38, offset, words);
      idle(offset < 16 ? 0 : 2);
      block_at_spacing(36, 16);
      block_at_spacing(37, 16);
      block_at_spacing(38, 16);
      block_at_spacing(36, 16);
    end
  endtask

  // The words of A land inside A's own block during its restore, with A's
  // state in the live bank, the other bank, the save buffer or the SRAM
  task automatic run_words_at_restore(bit keep);
    words_t words;
    string       what;
    what = keep ? "gain change" : "disable and enable";
    $display("lane_context: %s during the carrier's own restore", what);
    for (int held = 0; held < 4; held++) begin
      for (int position = 1; position < 9; position++) begin
        block_at_spacing(39, 16);
        case (held)
          1: block_at_spacing(37, 16);
          2: begin
            block_at_spacing(37, 16);
            send_block(38, 16);
          end
          3: begin
            block_at_spacing(37, 16);
            block_at_spacing(38, 16);
            block_at_spacing(37, 16);
          end
          default: ;
        endcase
        if (keep) begin
          words = '{present_mode(39, 1'b1, (mode_of[39].tkp + 1) % 8)};
        end else begin
          words = restart_words(39);
        end
        block_with_words(39, position, words);
        block_at_spacing(39, 16);
        block_at_spacing(37, 16);
        block_at_spacing(38, 16);
        block_at_spacing(39, 16);
      end
    end
  endtask

  // Reset the lane in mid-traffic. Blocks in flight, queued carrier words and
  // save writes still waiting are lost, and the models start again as after
  // power-up, with the SRAM contents left as they were.
  int resets_in_traffic;
  int lost_context_saves;
  int lost_moment_saves;
  int lost_configs;

  task automatic reset_lane(int cycles);
    rst_n <= 1'b0;
    idle(1);
    check(4 * evictions - context_saves - lost_context_saves <= 4
          && 3 * evictions - moment_saves - lost_moment_saves <= 3,
          "at most one eviction's save writes waiting at the reset");
    lost_context_saves = 4 * evictions - context_saves;
    lost_moment_saves  = 3 * evictions - moment_saves;
    lost_configs       = accepted_config - config_writes - int'(dropped_config_count);
    check(lost_configs <= 8, "at most a queue of carrier words lost at the reset");
    resets_in_traffic++;
    idle(cycles - 1);
    foreach (enabled[c]) begin
      enabled[c]         = 1'b0;
      context_valid[c]   = 1'b0;
      restart_pending[c] = 1'b0;
      relock_pending[c]  = 1'b0;
      mode_of[c]         = '0;
      required_of[c]     = '0;
      started_at[c]      = -1000;
    end
    foreach (table_model[e]) begin
      table_model[e] = '0;
    end
    last_start = -1000;
    open_block = 1'b0;
    malformed_expected = 0;
    timing_blocks.delete();
    carrier_blocks.delete();
    moment_blocks.delete();
    glob_expected.delete();
    timing_owner  = '{-1, -1};
    carrier_owner = '{-1, -1};
    moment_owner  = '{-1, -1};
    timing_stale  = '{1'b0, 1'b0};
    carrier_stale = '{1'b0, 1'b0};
    moment_stale  = '{1'b0, 1'b0};
    timing_live   = -1;
    carrier_live  = -1;
    moment_live   = -1;
    timing_saved.delete();
    carrier_saved.delete();
    moment_saved.delete();
    relock_bank = -1;
    rst_n <= 1'b1;
    idle(2);
  endtask

  task automatic setup_lane();
    for (int e = 0; e < 8; e++) begin
      for (int f = 0; f < 10; f++) begin
        write_table(e, f, e * 1000 + f * 17 + 3);
      end
      write_table(e, 13, e);
    end
    configure(0, 10);
    configure(30, 10);
    idle(20);
  endtask

  // A sample-domain reset between a disable and its enable, with blocks of
  // the carrier and of others in flight. Every carrier starts again from the
  // reset state, whatever its banks, save buffer and SRAM words held.
  task automatic run_reset_in_restart();
    $display("lane_context: sample-domain reset between a disable and its enable, blocks in flight");
    for (int at = 0; at < 3; at++) begin
      block_at_spacing(30, 16);
      block_at_spacing(31, 16);
      block_at_spacing(32, 16);
      send(present_mode(30, 1'b0));
      send_block(31, 16);
      send_block(32, 4 + 6 * at);
      idle(4);
      reset_lane(8);
      setup_lane();
      send(present_mode(30, 1'b1));
      run_sequence("carriers after the reset", '{30, 31, 32, 30, 31, 32, 30}, 16);
    end
  endtask

  // Watchdog
  initial begin
    #3000000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("lane_context: reset, seed %0d", seed);
    @(negedge clk);
    idle(4);
    rst_n <= 1'b1;
    idle(2);

    $display("lane_context: constellation table and carrier setup");
    foreach (table_model[e]) begin
      table_model[e] = '0;
    end
    foreach (started_at[c]) begin
      started_at[c] = -1000;
    end
    setup_lane();

    run_sequence("A B C at full rate", '{0, 1, 2, 0, 1, 2, 3, 4, 5}, 16);
    run_sequence("A B A", '{0, 1, 0, 1, 0, 2, 0}, 16);
    run_sequence("A A", '{3, 3, 3, 3}, 16);
    run_sequence("restore from a bypassed save (C E D F C)", '{0, 1, 2, 3, 0, 1, 4, 5, 0}, 16);
    run_sequence("short blocks", '{1, 2, 3, 1, 2, 3}, 3);
    run_sequence("single samples", '{4, 5, 6, 4, 4, 5}, 1);
    run_save_behind_config();
    run_config_near_starts();
    send(mode_word(3, 1'b1, 3, 4, 2, 2, 2, 2));
    run_sequence("restart in a kept bank", '{3, 3}, 16);
    run_relock_behind_corrections();
    run_relock_rules();
    run_config_burst();
    run_config_backlog();
    run_malformed();
    run_enable_in_flight();
    run_restart_held();
    run_words_at_save(1'b0);
    run_words_at_save(1'b1);
    run_words_at_restore(1'b0);
    run_words_at_restore(1'b1);
    run_random(400);
    idle(100);
    check(dropped_config_count == 0, "no configuration word dropped within the queue's rate");
    run_reset_in_restart();
    idle(100);
    run_config_overflow();

    $display("lane_context: draining");
    idle(200);
    check(timing_blocks.size() == 0 && carrier_blocks.size() == 0 && moment_blocks.size() == 0,
          "every accepted block reached all three stages");
    check(int'(malformed_count) == (malformed_expected > 255 ? 255 : malformed_expected),
          $sformatf("malformed count %0d, expected %0d", malformed_count, malformed_expected));
    check(dropped_config_count > 0, "configuration words dropped at a full queue");
    check(config_writes + int'(dropped_config_count) + lost_configs == accepted_config,
          $sformatf("configuration writes %0d, drops %0d and %0d lost at resets, expected %0d in all",
                    config_writes, dropped_config_count, lost_configs, accepted_config));
    check(context_saves + lost_context_saves == 4 * evictions,
          $sformatf("context save writes %0d and %0d lost at resets for %0d evictions", context_saves,
                    lost_context_saves, evictions));
    check(moment_saves + lost_moment_saves == 3 * evictions,
          $sformatf("moment save writes %0d and %0d lost at resets for %0d evictions", moment_saves,
                    lost_moment_saves, evictions));
    check(fresh_starts > 0 && stale_evictions > 0 && enables_in_flight > 0,
          "blocks from the reset state, stale banks evicted, enables while the own block is in flight");
    check(enables_at_timing_capture > 0 && enables_at_carrier_capture > 0 && enables_at_moment_capture > 0
          && enables_at_save_write > 0 && enables_at_restore > 0,
          "enables at each capture, at a save write and at a restore of their carrier");
    check(enables_in_live_bank > 0 && enables_in_other_bank > 0 && enables_in_save_buffer > 0,
          "enables with the carrier in either bank and in the save buffer");
    check(keeps_at_save > 0 && keeps_at_restore > 0, "gain changes at a save and at a restore of their carrier");
    check(resets_in_traffic > 0, "sample-domain resets in mid-traffic");
    check(relocks_kept > 0 && relocks_loaded > 0 && relocks_on_enable > 0, "relocks in kept and loaded banks and on enable");
    check(relock_meets > 0, "a correction in the switch cycle of a relocking kept bank");
    $display("lane_context: %0d blocks, %0d evictions, %0d loads from saved state, %0d kept, %0d restarts",
             blocks_started, evictions, loads_from_save, keeps, restarts);
    $display("lane_context: %0d relocks in a kept bank, %0d of them with a correction, %0d in a loaded bank, %0d on enable",
             relocks_kept, relock_meets, relocks_loaded, relocks_on_enable);
    $display("lane_context: %0d blocks from the reset state, %0d stale banks evicted, %0d enables while the own block was in flight",
             fresh_starts, stale_evictions, enables_in_flight);
    $display("lane_context: %0d enables: %0d at a timing, %0d at a carrier and %0d at a moment capture, %0d at a save write, %0d at a restore",
             enables, enables_at_timing_capture, enables_at_carrier_capture, enables_at_moment_capture,
             enables_at_save_write, enables_at_restore);
    $display("lane_context: enables with the carrier in the live bank %0d, the other bank %0d, the save buffer %0d",
             enables_in_live_bank, enables_in_other_bank, enables_in_save_buffer);
    $display("lane_context: gain changes at a save %0d, at a restore %0d; %0d resets in traffic",
             keeps_at_save, keeps_at_restore, resets_in_traffic);
    $display("lane_context: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
