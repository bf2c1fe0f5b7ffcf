// Lane input and block tracker
module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chan_valid,
  input  logic [31:0] chan_data,
  output logic        blk_start,
  output logic [5:0]  blk_carrier,
  output logic        blk_context_valid,
  output logic        blk_required_valid,
  output logic        blk_restart,
  output logic        blk_relock,
  output logic        cfg_push,
  output logic [5:0]  cfg_carrier,
  output logic        cfg_mode,
  output logic [19:0] cfg_value,
  input  logic        cfg_ready,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        glob_valid,
  output logic [30:0] glob_word,
  output logic [7:0]  malformed_count,
  output logic [15:0] dropped_config_count
);

  localparam int REPEATERS = 2;
  localparam int LOOKAHEAD = 8;

  logic                 input_clk;
  logic                 input_active;

  logic                 port_valid;
  logic [31:0]          port_data;
  logic [REPEATERS-1:0] repeat_valid;
  logic [31:0]          repeat_data [REPEATERS];

  logic                 word_valid;
  logic [31:0]          word;

  logic [63:0]          enabled;
  logic [63:0]          context_valid;
  logic [63:0]          required_valid;
  logic [63:0]          restart;
  logic [63:0]          relock;
  logic [2:0]           constellation [64];
  logic                 flags_clk;
  logic                 flags_update;

  logic                 block_open;
  logic [5:0]           open_carrier;
  logic [4:0]           open_count;
  logic [4:0]           since_start;

  logic                 is_sample;
  logic                 is_config;
  logic                 first;
  logic [5:0]           carrier;
  logic                 carrier_enabled;
  logic [5:0]           next_carrier;
  logic                 next_enabled;
  logic                 word_enabled;
  logic                 spacing_met;
  logic                 accept_first;
  logic                 accept_next;
  logic                 accept;
  logic                 drop_counted;
  logic                 drop_pending;
  logic                 config_dropped;
  logic [3:0]           op;
  logic                 carrier_word;
  logic [4:0]           length_field;
  logic [4:0]           length_clamped;

  logic                 track_valid;
  logic                 track_first;
  logic [23:0]          track_sample;
  logic [LOOKAHEAD:1]   delay_valid;
  logic [LOOKAHEAD:1]   delay_first;
  logic [23:0]          delay_sample [1:LOOKAHEAD];

  // Gate the input and delay line registers while the lane is idle
  assign input_active = port_valid
                      | (|repeat_valid)
                      | track_valid
                      | (|delay_valid);

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (input_active),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  // North port register, on the free-running clock so that its D pins
  // come straight from the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_data    <= '0;
      repeat_valid <= '0;
    end else begin
      port_valid   <= chan_valid;
      port_data    <= chan_data;
      repeat_valid <= {repeat_valid[REPEATERS-2:0], port_valid};
    end
  end

  // Repeater stages
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REPEATERS; k++) begin
        repeat_data[k] <= '0;
      end
    end else begin
      repeat_data[0] <= port_data;
      for (int k = 1; k < REPEATERS; k++) begin
        repeat_data[k] <= repeat_data[k-1];
      end
    end
  end

  assign word_valid = repeat_valid[REPEATERS-1];
  assign word       = repeat_data[REPEATERS-1];

  // Decode the word
  assign is_sample       = word_valid & ~word[31];
  assign is_config       = word_valid & word[31];
  assign first           = word[30];
  assign carrier         = word[29:24];
  assign carrier_enabled = word_enabled;
  assign spacing_met     = since_start[4];
  assign op              = word[30:27];

  // Look the enable up one stage early, taking a mode word that the
  // tracker applies in the same cycle
  assign next_carrier = repeat_data[REPEATERS-2][29:24];
  assign next_enabled = (carrier_word && cfg_ready && cfg_mode && cfg_carrier == next_carrier)
                      ? word[20]
                      : enabled[next_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_enabled <= 1'b0;
    end else begin
      word_enabled <= next_enabled;
    end
  end

  // Apply the block acceptance rules
  assign accept_first = is_sample & first & spacing_met & carrier_enabled;
  assign accept_next  = is_sample
                      & ~first
                      & block_open
                      & (carrier == open_carrier)
                      & ~open_count[4];
  assign accept       = accept_first | accept_next;
  assign drop_counted = is_sample & ~accept & carrier_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open   <= 1'b0;
      open_carrier <= '0;
      open_count   <= '0;
      since_start  <= 5'd16;
    end else begin
      if (!since_start[4]) begin
        since_start <= since_start + 5'd1;
      end
      if (is_sample && first) begin
        block_open <= accept_first;
      end
      if (accept_first) begin
        open_carrier <= carrier;
        open_count   <= 5'd1;
        since_start  <= 5'd1;
      end else if (accept_next) begin
        open_count <= open_count + 5'd1;
      end
    end
  end

  // Count dropped samples, one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending    <= 1'b0;
      malformed_count <= '0;
    end else begin
      drop_pending <= drop_counted;
      if (drop_pending && malformed_count != 8'hFF) begin
        malformed_count <= malformed_count + 8'd1;
      end
    end
  end

  // Carrier words to the configuration queue
  assign carrier_word   = is_config & (op[3:1] == 3'd0);
  assign length_field   = word[16:12];
  assign length_clamped = (length_field < 5'd4)  ? 5'd4
                        : (length_field > 5'd16) ? 5'd16
                        : length_field;

  assign cfg_push    = carrier_word;
  assign cfg_carrier = word[26:21];
  assign cfg_mode    = ~op[0];
  assign cfg_value   = op[0] ? {4'd0, word[15:0]}
                             : {word[19:17], length_clamped, word[11:0]};

  // Count words that found the queue full, one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_dropped       <= 1'b0;
      dropped_config_count <= '0;
    end else begin
      config_dropped <= carrier_word & ~cfg_ready;
      if (config_dropped && dropped_config_count != 16'hFFFF) begin
        dropped_config_count <= dropped_config_count + 16'd1;
      end
    end
  end

  // Per-carrier flags, in stream order with the blocks
  assign flags_update = accept_first | (carrier_word & cfg_ready);

  clock_gate u_flags_gate (
    .clk      (clk),
    .enable   (flags_update),
    .scan_en  (scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled        <= '0;
      context_valid  <= '0;
      required_valid <= '0;
      restart        <= '0;
      relock         <= '0;
      for (int k = 0; k < 64; k++) begin
        constellation[k] <= '0;
      end
    end else begin
      // A disabled carrier loses its context at the next flags update, so
      // that an enable starts its next block from the reset state
      context_valid <= context_valid & enabled;
      if (accept_first) begin
        context_valid[carrier] <= 1'b1;
        restart[carrier]       <= 1'b0;
        relock[carrier]        <= 1'b0;
      end

      // Start the lock again on a new constellation or on enable
      if (carrier_word && cfg_ready && cfg_mode) begin
        enabled[cfg_carrier]       <= word[20];
        restart[cfg_carrier]       <= 1'b1;
        constellation[cfg_carrier] <= word[19:17];
        if (word[19:17] != constellation[cfg_carrier] || (word[20] && !enabled[cfg_carrier])) begin
          relock[cfg_carrier] <= 1'b1;
        end
      end
      if (carrier_word && cfg_ready && !cfg_mode) begin
        required_valid[cfg_carrier] <= 1'b1;
      end
    end
  end

  // Global words for the configuration decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      glob_valid <= 1'b0;
      glob_word  <= '0;
    end else begin
      glob_valid <= is_config & (op[3:1] == 3'd1);
      if (is_config) begin
        glob_word <= word[30:0];
      end
    end
  end

  // Tracker output and block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid        <= 1'b0;
      track_first        <= 1'b0;
      blk_carrier        <= '0;
      blk_context_valid  <= 1'b0;
      blk_required_valid <= 1'b0;
      blk_restart        <= 1'b0;
      blk_relock         <= 1'b0;
    end else begin
      track_valid <= accept;
      track_first <= accept_first;
      if (accept_first) begin
        blk_carrier        <= carrier;
        blk_context_valid  <= context_valid[carrier];
        blk_required_valid <= required_valid[carrier];
        blk_restart        <= restart[carrier];
        blk_relock         <= relock[carrier];
      end
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_sample <= '0;
    end else begin
      track_sample <= word[23:0];
    end
  end

  assign blk_start = track_first;

  // Lookahead delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[LOOKAHEAD-1:1], track_valid};
      delay_first <= {delay_first[LOOKAHEAD-1:1], track_first};
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LOOKAHEAD; k++) begin
        delay_sample[k] <= '0;
      end
    end else begin
      delay_sample[1] <= track_sample;
      for (int k = 2; k <= LOOKAHEAD; k++) begin
        delay_sample[k] <= delay_sample[k-1];
      end
    end
  end

  assign smp_valid = delay_valid[LOOKAHEAD];
  assign smp_first = delay_first[LOOKAHEAD];
  assign smp_i     = delay_sample[LOOKAHEAD][23:12];
  assign smp_q     = delay_sample[LOOKAHEAD][11:0];

endmodule
