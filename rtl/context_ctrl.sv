// Lane context control
module context_ctrl
  import esno_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  blk_start,
  input  logic [5:0]            blk_carrier,
  input  logic                  blk_context_valid,
  input  logic                  blk_required_valid,
  input  logic                  blk_restart,
  input  logic                  blk_relock,

  input  logic                  cfg_push,
  input  logic [5:0]            cfg_carrier,
  input  logic                  cfg_mode,
  input  logic [19:0]           cfg_value,
  output logic                  cfg_ready,

  output logic                  timing_tag,
  output logic                  timing_load,
  output timing_state_t         timing_load_state,
  output logic [2:0]            timing_tkp,
  output logic [2:0]            timing_tki,
  input  timing_state_t         timing_bank0,
  input  timing_state_t         timing_bank1,

  input  logic                  carrier_switch,
  input  logic                  carrier_switch_tag,
  output logic                  carrier_load,
  output logic                  carrier_relock,
  output carrier_state_t        carrier_load_state,
  output logic [2:0]            carrier_ckp,
  output logic [2:0]            carrier_cki,
  output constellation_t        carrier_table,
  input  carrier_state_t        carrier_bank0,
  input  carrier_state_t        carrier_bank1,
  output logic [2:0]            table_index,
  input  constellation_t        table_entry,

  input  logic                  moment_start,
  input  logic                  moment_start_tag,
  output logic                  moment_load,
  output moment_state_t         moment_load_state,
  output logic [5:0]            moment_carrier,
  output logic [4:0]            moment_log2_len,
  output logic [2:0]            moment_constellation,
  output logic [15:0]           moment_required,
  input  moment_state_t         moment_bank0,
  input  moment_state_t         moment_bank1,

  output logic                  context_enable,
  output logic                  context_write,
  output logic [7:0]            context_address,
  output logic [63:0]           context_write_data,
  output logic [63:0]           context_write_mask,
  input  logic [63:0]           context_read_data,

  output logic                  moment_enable,
  output logic                  moment_write,
  output logic [7:0]            moment_address,
  output logic [63:0]           moment_write_data,
  output logic [63:0]           moment_write_mask,
  input  logic [63:0]           moment_read_data
);

  // SRAM packing, low word first:
  //   context 4c+0..4c+2  timing_state_t bits 63:0, 127:64, 161:128 (upper bits zero)
  //   context 4c+3        carrier_state_t
  //   moment  4c+0..4c+2  moment_state_t bits 63:0, 127:64, 153:128 (upper bits zero)
  //   moment  4c+3        carrier_mode_t in 19:0, required Es/No in 35:20
  localparam int TIMING_BITS = $bits(timing_state_t);
  localparam int MOMENT_BITS = $bits(moment_state_t);
  localparam int URGENT_AGE  = 4;

  localparam timing_state_t TIMING_RESET = '{
    step:    STEP_RESET,
    default: '0
  };
  localparam carrier_state_t CARRIER_RESET = '{
    lock_metric: LOCK_METRIC_RESET,
    default:     '0
  };
  localparam logic [63:0] MODE_MASK     = 64'h0000_0000_000F_FFFF;
  localparam logic [63:0] REQUIRED_MASK = 64'h0000_000F_FFF0_0000;

  logic [8:1]             phase;

  logic                   live_tag;
  logic [1:0]             owner_valid;
  logic [5:0]             owner_carrier [2];
  logic                   live_match;
  logic                   other_match;
  logic                   chosen_tag;
  logic                   chosen_keep;
  logic                   chosen_evict;

  logic                   restore_slot;
  logic                   new_slot;
  logic                   moment_slot;
  logic                   restore_clk;
  logic                   restore_enable;
  logic [1:0]             slot_valid;
  logic [5:0]             slot_carrier        [2];
  logic                   slot_tag            [2];
  logic                   slot_keep           [2];
  logic                   slot_evict          [2];
  logic [5:0]             slot_evicted        [2];
  logic                   slot_context_valid  [2];
  logic                   slot_required_valid [2];
  logic                   slot_restart        [2];
  logic                   slot_relock         [2];
  logic                   slot_mode_hit       [2];
  logic [19:0]            slot_mode_value     [2];
  logic                   slot_required_hit   [2];
  logic [15:0]            slot_required_value [2];
  carrier_mode_t          slot_mode           [2];
  logic [15:0]            slot_required       [2];
  logic [MOMENT_BITS-1:0] slot_moment         [2];
  logic [TIMING_BITS-1:0] staged_timing;
  logic [TIMING_BITS-1:0] timing_reset_bits;
  logic [63:0]            timing_word_0;
  logic [63:0]            timing_word_1;
  logic [TIMING_BITS-129:0] timing_word_2;
  carrier_state_t         staged_carrier;
  carrier_state_t         carrier_word;

  logic                   queue_pop;
  logic                   queue_head_valid;
  logic [5:0]             queue_head_carrier;
  logic                   queue_head_mode;
  logic [19:0]            queue_head_value;
  logic                   queue_mode_hit;
  logic [19:0]            queue_mode_value;
  logic                   queue_required_hit;
  logic [15:0]            queue_required_value;

  logic                   load_clk;
  logic                   timing_evict;
  logic [5:0]             timing_evicted;
  logic                   carrier_evict;
  logic [5:0]             carrier_evicted;
  logic                   carrier_expected_tag;
  logic                   moment_evict;
  logic [5:0]             moment_evicted;
  logic                   moment_expected_tag;
  logic [6:1]             moment_delay;
  logic [6:1]             moment_tag_delay;
  logic                   moment_compute;
  logic                   moment_switch;
  logic                   moment_switch_tag;
  logic                   timing_saved_hit;
  logic                   carrier_saved_hit;
  logic                   moment_saved_hit;
  logic [1:0]             moment_pick;
  logic [1:0]             snoop_blocked;

  logic                   save_clk;
  logic                   timing_capture;
  logic                   carrier_capture;
  logic                   moment_capture;
  logic                   save_timing_valid;
  logic [5:0]             save_timing_carrier;
  logic [TIMING_BITS-1:0] save_timing_state;
  logic                   save_carrier_valid;
  logic [5:0]             save_carrier_carrier;
  carrier_state_t         save_carrier_state;
  logic                   save_moment_valid;
  logic [5:0]             save_moment_carrier;
  logic [MOMENT_BITS-1:0] save_moment_state;
  logic [2:0]             timing_pending;
  logic                   carrier_pending;
  logic [2:0]             moment_pending;
  logic [2:0]             moment_age;

  logic                   read_next;
  logic [5:0]             read_carrier;
  logic [1:0]             context_read_word;
  logic [1:0]             moment_read_word;
  logic                   write_timing;
  logic [1:0]             timing_word;
  logic                   write_carrier;
  logic                   moment_urgent;
  logic                   save_first;
  logic                   write_moment;
  logic [1:0]             moment_word;
  logic                   write_config;
  logic                   context_issue;
  logic                   moment_issue;
  logic                   context_command_clk;
  logic                   moment_command_clk;
  logic [3:1]             snoop_valid;
  logic [1:0]             snoop_word [1:3];

  // Count restore phases of the latest block (phase k in lane cycle T+k)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:1], blk_start};
    end
  end

  // Choose the bank of a new block. A carrier whose context is not valid
  // matches no bank, so that a bank that still holds it is not kept.
  assign live_match   = blk_context_valid & owner_valid[live_tag] & (owner_carrier[live_tag] == blk_carrier);
  assign other_match  = blk_context_valid & owner_valid[~live_tag] & (owner_carrier[~live_tag] == blk_carrier);
  assign chosen_tag   = live_match ? live_tag : ~live_tag;
  assign chosen_keep  = live_match | other_match;
  assign chosen_evict = ~chosen_keep & owner_valid[~live_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_tag         <= 1'b0;
      owner_valid      <= '0;
      owner_carrier[0] <= '0;
      owner_carrier[1] <= '0;
    end else if (blk_start) begin
      live_tag                  <= chosen_tag;
      owner_valid[chosen_tag]   <= 1'b1;
      owner_carrier[chosen_tag] <= blk_carrier;
    end
  end

  // Block slots alternate, so that a block keeps its restore data until
  // its moment switch while the next block restores
  assign new_slot = ~restore_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_slot <= 1'b1;
      moment_slot  <= 1'b0;
    end else begin
      if (blk_start) begin
        restore_slot <= new_slot;
      end
      if (moment_compute) begin
        moment_slot <= ~moment_slot;
      end
    end
  end

  // Configuration queue
  config_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (cfg_push),
    .push_carrier  (cfg_carrier),
    .push_mode     (cfg_mode),
    .push_value    (cfg_value),
    .pop           (queue_pop),
    .ready         (cfg_ready),
    .head_valid    (queue_head_valid),
    .head_carrier  (queue_head_carrier),
    .head_mode     (queue_head_mode),
    .head_value    (queue_head_value),
    .search_carrier(blk_carrier),
    .mode_hit      (queue_mode_hit),
    .mode_value    (queue_mode_value),
    .required_hit  (queue_required_hit),
    .required_value(queue_required_value)
  );

  // Stage each timing word by the bypass order. A save of a carrier whose
  // context is not valid is not taken back.
  assign timing_saved_hit = slot_context_valid[restore_slot] & save_timing_valid
                          & (save_timing_carrier == slot_carrier[restore_slot]);
  assign timing_reset_bits = TIMING_RESET;

  always_comb begin
    if (timing_saved_hit) begin
      timing_word_0 = save_timing_state[63:0];
      timing_word_1 = save_timing_state[127:64];
      timing_word_2 = save_timing_state[TIMING_BITS-1:128];
    end else if (slot_context_valid[restore_slot]) begin
      timing_word_0 = context_read_data;
      timing_word_1 = context_read_data;
      timing_word_2 = context_read_data[TIMING_BITS-129:0];
    end else begin
      timing_word_0 = timing_reset_bits[63:0];
      timing_word_1 = timing_reset_bits[127:64];
      timing_word_2 = timing_reset_bits[TIMING_BITS-1:128];
    end
  end

  // Stage the carrier word by the same order
  assign carrier_saved_hit = slot_context_valid[restore_slot] & save_carrier_valid
                           & (save_carrier_carrier == slot_carrier[restore_slot]);

  always_comb begin
    if (carrier_saved_hit) begin
      carrier_word = save_carrier_state;
    end else if (slot_context_valid[restore_slot]) begin
      carrier_word = carrier_state_t'(context_read_data);
    end else begin
      carrier_word = CARRIER_RESET;
    end
  end

  // Find a moment save of the computing slot's carrier
  assign moment_saved_hit = save_moment_valid & (save_moment_carrier == slot_carrier[moment_slot]);

  // Keep snooped save writes out of a slot from its compute cycle to its
  // moment switch, because the stage loads the choice made at compute
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      snoop_blocked[s] = (moment_compute && moment_slot == 1'(s))
                         || ((|moment_delay[5:2]) && moment_slot != 1'(s));
    end
  end

  // Restore staging, descriptors and snooped save writes
  assign restore_enable = blk_start | (|phase[6:3]) | snoop_valid[3] | moment_compute;

  clock_gate u_restore_gate (
    .clk      (clk),
    .enable   (restore_enable),
    .scan_en  (scan_en),
    .gated_clk(restore_clk)
  );

  always_ff @(posedge restore_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      staged_timing  <= '0;
      staged_carrier <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_carrier[s]        <= '0;
        slot_tag[s]            <= 1'b0;
        slot_keep[s]           <= 1'b0;
        slot_evict[s]          <= 1'b0;
        slot_evicted[s]        <= '0;
        slot_context_valid[s]  <= 1'b0;
        slot_required_valid[s] <= 1'b0;
        slot_restart[s]        <= 1'b0;
        slot_relock[s]         <= 1'b0;
        slot_mode_hit[s]       <= 1'b0;
        slot_mode_value[s]     <= '0;
        slot_required_hit[s]   <= 1'b0;
        slot_required_value[s] <= '0;
        slot_mode[s]           <= '0;
        slot_required[s]       <= '0;
        slot_moment[s]         <= '0;
      end
    end else begin
      // Open the slot and take the queued words that precede the block
      if (blk_start) begin
        slot_valid[new_slot]          <= 1'b1;
        slot_carrier[new_slot]        <= blk_carrier;
        slot_tag[new_slot]            <= chosen_tag;
        slot_keep[new_slot]           <= chosen_keep;
        slot_evict[new_slot]          <= chosen_evict;
        slot_evicted[new_slot]        <= owner_carrier[~live_tag];
        slot_context_valid[new_slot]  <= blk_context_valid;
        slot_required_valid[new_slot] <= blk_required_valid;
        slot_restart[new_slot]        <= blk_restart;
        slot_relock[new_slot]         <= blk_relock;
        slot_mode_hit[new_slot]       <= queue_mode_hit;
        slot_mode_value[new_slot]     <= queue_mode_value;
        slot_required_hit[new_slot]   <= queue_required_hit;
        slot_required_value[new_slot] <= queue_required_value;
      end

      // Merge word 3 with the queued words
      if (phase[3]) begin
        staged_timing[63:0] <= timing_word_0;
        if (slot_mode_hit[restore_slot]) begin
          slot_mode[restore_slot] <= slot_mode_value[restore_slot];
        end else begin
          slot_mode[restore_slot] <= moment_read_data[19:0];
        end
        if (slot_required_hit[restore_slot]) begin
          slot_required[restore_slot] <= slot_required_value[restore_slot];
        end else if (slot_required_valid[restore_slot]) begin
          slot_required[restore_slot] <= moment_read_data[35:20];
        end else begin
          slot_required[restore_slot] <= '0;
        end
      end

      // Take the state words
      if (phase[4]) begin
        staged_timing[127:64]           <= timing_word_1;
        slot_moment[restore_slot][63:0] <= moment_read_data;
      end
      if (phase[5]) begin
        staged_timing[TIMING_BITS-1:128]  <= timing_word_2;
        slot_moment[restore_slot][127:64] <= moment_read_data;
      end
      if (phase[6]) begin
        staged_carrier                                <= carrier_word;
        slot_moment[restore_slot][MOMENT_BITS-1:128]  <= moment_read_data[MOMENT_BITS-129:0];
      end

      // Apply a save write that reached the SRAM after the restore read.
      // It lands two cycles after the write, so it also follows the read data.
      if (snoop_valid[3]) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_valid[s] && slot_carrier[s] == save_moment_carrier && !snoop_blocked[s]) begin
            case (snoop_word[3])
              2'd0:    slot_moment[s][63:0]             <= save_moment_state[63:0];
              2'd1:    slot_moment[s][127:64]           <= save_moment_state[127:64];
              default: slot_moment[s][MOMENT_BITS-1:128] <= save_moment_state[MOMENT_BITS-1:128];
            endcase
          end
        end
      end

      // Take the moment choice from the save buffer into the slot
      if (moment_compute && moment_saved_hit) begin
        slot_moment[moment_slot] <= save_moment_state;
      end
    end
  end

  // Load the timing and carrier stages from the staged words. The next
  // block stages no earlier than its phase 3, after both switches.
  assign timing_load_state  = timing_state_t'(staged_timing);
  assign carrier_load_state = staged_carrier;

  // Load the moment stage from the slot picked at compute, or with zeros
  assign moment_load_state = moment_state_t'(({MOMENT_BITS{moment_pick[0]}} & slot_moment[0])
                                           | ({MOMENT_BITS{moment_pick[1]}} & slot_moment[1]));

  // Take the stage settings by the bypass order
  assign table_index = slot_mode[restore_slot].constellation;

  clock_gate u_load_gate (
    .clk      (clk),
    .enable   (phase[7] | moment_compute),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_tag           <= 1'b0;
      timing_load          <= 1'b0;
      timing_tkp           <= '0;
      timing_tki           <= '0;
      timing_evict         <= 1'b0;
      timing_evicted       <= '0;
      carrier_load         <= 1'b0;
      carrier_relock       <= 1'b0;
      carrier_ckp          <= '0;
      carrier_cki          <= '0;
      carrier_table        <= '0;
      carrier_evict        <= 1'b0;
      carrier_evicted      <= '0;
      carrier_expected_tag <= 1'b0;
      moment_load          <= 1'b0;
      moment_pick          <= '0;
      moment_carrier       <= '0;
      moment_log2_len      <= '0;
      moment_constellation <= '0;
      moment_required      <= '0;
      moment_evict         <= 1'b0;
      moment_evicted       <= '0;
      moment_expected_tag  <= 1'b0;
    end else begin
      // Timing and carrier stages, one cycle before the timing switch
      if (phase[7]) begin
        timing_tag     <= slot_tag[restore_slot];
        timing_load    <= ~slot_keep[restore_slot];
        timing_tkp     <= slot_mode[restore_slot].tkp;
        timing_tki     <= slot_mode[restore_slot].tki;
        timing_evict   <= slot_evict[restore_slot];
        timing_evicted <= slot_evicted[restore_slot];

        carrier_load         <= ~slot_keep[restore_slot];
        carrier_relock       <= slot_relock[restore_slot];
        carrier_ckp          <= slot_mode[restore_slot].ckp;
        carrier_cki          <= slot_mode[restore_slot].cki;
        carrier_table        <= table_entry;
        carrier_evict        <= slot_evict[restore_slot];
        carrier_evicted      <= slot_evicted[restore_slot];
        carrier_expected_tag <= slot_tag[restore_slot];
      end

      // Moment stage, five cycles before its switch. A restart loads zeros
      // even into a bank that keeps the carrier.
      if (moment_compute) begin
        moment_load          <= slot_restart[moment_slot] | ~slot_keep[moment_slot];
        moment_carrier       <= slot_carrier[moment_slot];
        moment_log2_len      <= slot_mode[moment_slot].log2_len;
        moment_constellation <= slot_mode[moment_slot].constellation;
        moment_required      <= slot_required[moment_slot];
        moment_evict         <= slot_evict[moment_slot];
        moment_evicted       <= slot_evicted[moment_slot];
        moment_expected_tag  <= slot_tag[moment_slot];
        moment_pick          <= '0;
        if (!slot_restart[moment_slot] && (moment_saved_hit || slot_context_valid[moment_slot])) begin
          moment_pick[moment_slot] <= 1'b1;
        end
      end
    end
  end

  // Find the moment switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_delay     <= '0;
      moment_tag_delay <= '0;
    end else begin
      moment_delay     <= {moment_delay[5:1], moment_start};
      moment_tag_delay <= {moment_tag_delay[5:1], moment_start_tag};
    end
  end

  assign moment_compute    = moment_delay[1];
  assign moment_switch     = moment_delay[6];
  assign moment_switch_tag = moment_tag_delay[6];

  // Save an evicted carrier from the bank in its switch cycle
  assign timing_capture  = phase[8] & timing_evict;
  assign carrier_capture = carrier_switch & carrier_evict;
  assign moment_capture  = moment_switch & moment_evict;

  clock_gate u_save_gate (
    .clk      (clk),
    .enable   (timing_capture | carrier_capture | moment_capture),
    .scan_en  (scan_en),
    .gated_clk(save_clk)
  );

  always_ff @(posedge save_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_timing_valid    <= 1'b0;
      save_timing_carrier  <= '0;
      save_timing_state    <= '0;
      save_carrier_valid   <= 1'b0;
      save_carrier_carrier <= '0;
      save_carrier_state   <= '0;
      save_moment_valid    <= 1'b0;
      save_moment_carrier  <= '0;
      save_moment_state    <= '0;
    end else begin
      if (timing_capture) begin
        save_timing_valid   <= 1'b1;
        save_timing_carrier <= timing_evicted;
        save_timing_state   <= timing_tag ? timing_bank1 : timing_bank0;
      end
      if (carrier_capture) begin
        save_carrier_valid   <= 1'b1;
        save_carrier_carrier <= carrier_evicted;
        save_carrier_state   <= carrier_switch_tag ? carrier_bank1 : carrier_bank0;
      end
      if (moment_capture) begin
        save_moment_valid   <= 1'b1;
        save_moment_carrier <= moment_evicted;
        save_moment_state   <= moment_switch_tag ? moment_bank1 : moment_bank0;
      end
    end
  end

  // Arbitrate the context SRAM
  assign read_next         = blk_start | (|phase[3:1]);
  assign read_carrier      = blk_start ? blk_carrier : slot_carrier[restore_slot];
  assign context_read_word = phase[1] ? 2'd1 : phase[2] ? 2'd2 : phase[3] ? 2'd3 : 2'd0;
  assign moment_read_word  = phase[1] ? 2'd0 : phase[2] ? 2'd1 : phase[3] ? 2'd2 : 2'd3;

  assign write_timing  = ~read_next & (|timing_pending);
  assign timing_word   = timing_pending[0] ? 2'd0 : timing_pending[1] ? 2'd1 : 2'd2;
  assign write_carrier = ~read_next & ~(|timing_pending) & carrier_pending;
  assign context_issue = read_next | write_timing | write_carrier;

  // Arbitrate the moment SRAM. A save that has waited URGENT_AGE cycles
  // goes ahead of the queue, so the entry is free before the next eviction.
  assign moment_urgent = (|moment_pending) & (moment_age >= 3'(URGENT_AGE));
  assign save_first    = (|moment_pending) & (moment_urgent | ~queue_head_valid);
  assign write_moment  = ~read_next & save_first;
  assign write_config  = ~read_next & ~moment_urgent & queue_head_valid;
  assign moment_word   = moment_pending[0] ? 2'd0 : moment_pending[1] ? 2'd1 : 2'd2;
  assign moment_issue  = read_next | write_moment | write_config;
  assign queue_pop     = write_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_pending  <= '0;
      carrier_pending <= 1'b0;
      moment_pending  <= '0;
      moment_age      <= '0;
      context_enable  <= 1'b0;
      context_write   <= 1'b0;
      moment_enable   <= 1'b0;
      moment_write    <= 1'b0;
      snoop_valid     <= '0;
      snoop_word[1]   <= '0;
      snoop_word[2]   <= '0;
      snoop_word[3]   <= '0;
    end else begin
      if (timing_capture) begin
        timing_pending <= 3'b111;
      end else if (write_timing) begin
        timing_pending[timing_word] <= 1'b0;
      end
      if (carrier_capture) begin
        carrier_pending <= 1'b1;
      end else if (write_carrier) begin
        carrier_pending <= 1'b0;
      end
      if (moment_capture) begin
        moment_pending <= 3'b111;
        moment_age     <= '0;
      end else begin
        if (write_moment) begin
          moment_pending[moment_word] <= 1'b0;
        end
        if (moment_age != 3'd7) begin
          moment_age <= moment_age + 3'd1;
        end
      end

      context_enable <= context_issue;
      context_write  <= ~read_next;
      moment_enable  <= moment_issue;
      moment_write   <= ~read_next;

      snoop_valid   <= {snoop_valid[2:1], write_moment};
      snoop_word[1] <= moment_word;
      snoop_word[2] <= snoop_word[1];
      snoop_word[3] <= snoop_word[2];
    end
  end

  // Drive the SRAM inputs from flops
  assign context_write_mask = '1;

  clock_gate u_context_command_gate (
    .clk      (clk),
    .enable   (context_issue),
    .scan_en  (scan_en),
    .gated_clk(context_command_clk)
  );

  // Write data does not depend on the restore reads, which ignore it
  always_ff @(posedge context_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_address    <= '0;
      context_write_data <= '0;
    end else begin
      if (read_next) begin
        context_address <= {read_carrier, context_read_word};
      end else if (write_timing) begin
        context_address <= {save_timing_carrier, timing_word};
      end else begin
        context_address <= {save_carrier_carrier, 2'd3};
      end
      if (|timing_pending) begin
        case (timing_word)
          2'd0:    context_write_data <= save_timing_state[63:0];
          2'd1:    context_write_data <= save_timing_state[127:64];
          default: context_write_data <= 64'(save_timing_state[TIMING_BITS-1:128]);
        endcase
      end else begin
        context_write_data <= save_carrier_state;
      end
    end
  end

  clock_gate u_moment_command_gate (
    .clk      (clk),
    .enable   (moment_issue),
    .scan_en  (scan_en),
    .gated_clk(moment_command_clk)
  );

  always_ff @(posedge moment_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_address    <= '0;
      moment_write_data <= '0;
      moment_write_mask <= '0;
    end else begin
      if (read_next) begin
        moment_address <= {read_carrier, moment_read_word};
      end else if (write_moment) begin
        moment_address <= {save_moment_carrier, moment_word};
      end else begin
        moment_address <= {queue_head_carrier, 2'd3};
      end
      if (save_first) begin
        moment_write_mask <= '1;
        case (moment_word)
          2'd0:    moment_write_data <= save_moment_state[63:0];
          2'd1:    moment_write_data <= save_moment_state[127:64];
          default: moment_write_data <= 64'(save_moment_state[MOMENT_BITS-1:128]);
        endcase
      end else if (queue_head_mode) begin
        moment_write_data <= {44'd0, queue_head_value};
        moment_write_mask <= MODE_MASK;
      end else begin
        moment_write_data <= {28'd0, queue_head_value[15:0], 20'd0};
        moment_write_mask <= REQUIRED_MASK;
      end
    end
  end

  // The table index holds over the cycle before the load, where the decoder registers it
  assert property (@(posedge clk) disable iff (!rst_n)
    phase[7] |-> table_index === $past(table_index));

  // Bank choice: a block that takes a new carrier never reuses the live bank
  assert property (@(posedge clk) disable iff (!rst_n)
    blk_start && !chosen_keep |-> chosen_tag != live_tag);

  // Restore data lands before the timing switch and stays until the moment switch
  assert property (@(posedge clk) disable iff (!rst_n)
    blk_start |-> !(|phase[7:1]));
  assert property (@(posedge clk) disable iff (!rst_n)
    moment_compute |-> !((|phase[6:1]) && restore_slot == moment_slot));

  // Timing words are chosen at phases 3 to 5 and read at the switch in phase 8,
  // so the save buffer and the staged words must not change in between
  assert property (@(posedge clk) disable iff (!rst_n)
    (|phase[8:1]) |-> $stable(save_timing_valid) && $stable(save_timing_carrier) && $stable(save_timing_state));
  assert property (@(posedge clk) disable iff (!rst_n)
    (|phase[8:7]) |-> $stable(staged_timing));

  // The carrier word is chosen at phase 6 and read at the carrier switch in
  // lane cycle T+16. A carrier capture in the switch cycle itself lands after it.
  // Compare by case equality, because the four-state reset run stages unknown
  // SRAM words, where == would read as a failure.
  assert property (@(posedge clk) disable iff (!rst_n)
    carrier_switch |-> staged_carrier === $past(staged_carrier, 9));
  assert property (@(posedge clk) disable iff (!rst_n)
    carrier_switch |-> save_carrier_valid === $past(save_carrier_valid, 10)
                       && save_carrier_carrier === $past(save_carrier_carrier, 10)
                       && save_carrier_state === $past(save_carrier_state, 10));
  assert property (@(posedge clk) disable iff (!rst_n)
    carrier_capture |-> !(|phase[8:1]) && !(|$past(phase[8:2], 7)));

  // The picked slot holds from compute to the moment switch. The save buffer
  // holds too, so a snoop that would match the slot carries the copied words.
  assert property (@(posedge clk) disable iff (!rst_n)
    (|moment_delay[6:2]) |-> $stable(save_moment_valid) && $stable(save_moment_carrier) && $stable(save_moment_state));
  for (genvar s = 0; s < 2; s++) begin : held_slots
    assert property (@(posedge clk) disable iff (!rst_n)
      (|moment_delay[6:3]) && moment_pick[s] |-> $stable(slot_moment[s]));
  end

  // Stages switch at their fixed cycles with the block's tag
  assert property (@(posedge clk) disable iff (!rst_n)
    carrier_switch |-> $past(phase[8], 8) && carrier_switch_tag == carrier_expected_tag);
  assert property (@(posedge clk) disable iff (!rst_n)
    moment_switch |-> moment_switch_tag == moment_expected_tag);

  // A save entry is written out before the next eviction reuses it
  assert property (@(posedge clk) disable iff (!rst_n)
    timing_capture |-> timing_pending == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    carrier_capture |-> !carrier_pending);
  assert property (@(posedge clk) disable iff (!rst_n)
    moment_capture |-> moment_pending == '0 && snoop_valid == '0);

endmodule
