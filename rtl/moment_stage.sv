// Moment accumulators
module moment_stage
  import esno_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mom_start,
  input  logic            mom_tag,
  input  logic            load,
  input  moment_state_t   load_state,
  input  logic [5:0]      load_carrier,
  input  logic [4:0]      load_log2_len,
  input  logic [2:0]      load_constellation,
  input  logic [15:0]     load_required,
  input  logic            mag_valid,
  input  logic            mag_tag,
  input  logic            mag_locked,
  input  logic [17:0]     mag,
  output moment_state_t   bank0_state,
  output moment_state_t   bank1_state,
  output logic            rec_valid,
  output record_t         rec
);

  localparam int START_DELAY = 6;

  // Drop 3 bits of mag, because mag stays below 2**15 for 12-bit samples and a
  // shift of 6 rounds the sixth-moment terms of a typical carrier to zero.
  localparam int MOMENT_SHIFT = 3;

  // Configuration held with each moment bank
  typedef struct packed {
    logic [5:0]  carrier;
    logic [4:0]  log2_len;
    logic [2:0]  constellation;
    logic [15:0] required;
  } moment_config_t;

  moment_state_t  bank_state  [0:1];
  moment_config_t bank_config [0:1];
  moment_config_t load_config;

  logic [18:0] rounded_mag;

  logic        square_valid;
  logic        square_tag;
  logic        square_locked;
  logic [11:0] square_u;

  logic        fourth_valid;
  logic        fourth_tag;
  logic        fourth_locked;
  logic [23:0] fourth_s2;

  logic        fourth_sum_valid;
  logic        fourth_sum_tag;
  logic        fourth_sum_locked;
  logic [23:0] fourth_sum_s2;
  logic [47:0] fourth_halves;
  logic [23:0] fourth_cross;
  logic [48:0] fourth_total;

  logic        sixth_valid;
  logic        sixth_tag;
  logic        sixth_locked;
  logic [23:0] sixth_s2;
  logic [31:0] sixth_s4;

  logic        sixth_sum_valid;
  logic        sixth_sum_tag;
  logic        sixth_sum_locked;
  logic [23:0] sixth_sum_s2;
  logic [31:0] sixth_sum_s4;
  logic [43:0] sixth_high;
  logic [43:0] sixth_low;
  logic [56:0] sixth_total;

  logic        add_valid;
  logic        add_tag;
  logic        add_locked;
  logic [23:0] add_s2;
  logic [31:0] add_s4;
  logic [31:0] add_s6;

  logic [START_DELAY-1:0] start_delay;
  logic [START_DELAY-1:0] start_tag_delay;
  logic                   add_start;
  logic                   add_start_tag;

  logic           tagged_switching;
  moment_state_t  tagged_base;
  moment_config_t tagged_config;
  logic [16:0]    count_next;
  moment_state_t  sums;
  logic           completed;

  assign load_config = '{
    carrier:       load_carrier,
    log2_len:      load_log2_len,
    constellation: load_constellation,
    required:      load_required
  };

  // Take u = usat(rhu(mag, MOMENT_SHIFT), 12)
  assign rounded_mag = (19'(mag) + 19'(1 << (MOMENT_SHIFT - 1))) >> MOMENT_SHIFT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= mag_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_tag <= mag_tag;
    square_locked <= mag_locked;
    square_u <= (rounded_mag > 19'd4095) ? 12'hFFF : rounded_mag[11:0];
  end

  // Square u
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_valid <= 1'b0;
    end else begin
      fourth_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    fourth_tag <= square_tag;
    fourth_locked <= square_locked;
    fourth_s2 <= square_u * square_u;
  end

  // Square s2 by its 12-bit halves. The two half squares fill separate bit
  // ranges of the result and share one register, which leaves one addition
  // for the cross term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_sum_valid <= 1'b0;
    end else begin
      fourth_sum_valid <= fourth_valid;
    end
  end

  always_ff @(posedge clk) begin
    fourth_sum_tag <= fourth_tag;
    fourth_sum_locked <= fourth_locked;
    fourth_sum_s2 <= fourth_s2;
    fourth_halves <= {24'(fourth_s2[23:12] * fourth_s2[23:12]), 24'(fourth_s2[11:0] * fourth_s2[11:0])};
    fourth_cross <= 24'(fourth_s2[23:12] * fourth_s2[11:0]);
  end

  // Sum and round s4 = rhu(s2 * s2, 16)
  assign fourth_total = 49'(fourth_halves) + (49'(fourth_cross) << 13) + 49'd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sixth_valid <= 1'b0;
    end else begin
      sixth_valid <= fourth_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sixth_tag <= fourth_sum_tag;
    sixth_locked <= fourth_sum_locked;
    sixth_s2 <= fourth_sum_s2;
    sixth_s4 <= fourth_total[47:16];
  end

  // Split s4 * s2 into two partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sixth_sum_valid <= 1'b0;
    end else begin
      sixth_sum_valid <= sixth_valid;
    end
  end

  always_ff @(posedge clk) begin
    sixth_sum_tag <= sixth_tag;
    sixth_sum_locked <= sixth_locked;
    sixth_sum_s2 <= sixth_s2;
    sixth_sum_s4 <= sixth_s4;
    sixth_high <= sixth_s4 * sixth_s2[23:12];
    sixth_low <= sixth_s4 * sixth_s2[11:0];
  end

  // Sum and round s6 = rhu(s4 * s2, 24)
  assign sixth_total = {sixth_high, 12'd0} + 57'(sixth_low) + 57'd8388608;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= sixth_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_tag <= sixth_sum_tag;
    add_locked <= sixth_sum_locked;
    add_s2 <= sixth_sum_s2;
    add_s4 <= sixth_sum_s4;
    add_s6 <= sixth_total[55:24];
  end

  // Delay the block start to the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      start_tag_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], mom_start};
      start_tag_delay <= {start_tag_delay[START_DELAY-2:0], mom_tag};
    end
  end

  assign add_start = start_delay[START_DELAY-1];
  assign add_start_tag = start_tag_delay[START_DELAY-1];

  // Take the tagged bank, or its load state in the switch cycle
  assign tagged_switching = add_start && add_start_tag == add_tag;
  assign tagged_base = (tagged_switching && load) ? load_state : bank_state[add_tag];
  assign tagged_config = tagged_switching ? load_config : bank_config[add_tag];

  // Accumulate the symbol once
  assign count_next = tagged_base.count + 17'd1;

  assign sums = '{
    m2:       tagged_base.m2 + 40'(add_s2),
    m4:       tagged_base.m4 + 48'(add_s4),
    m6:       tagged_base.m6 + 48'(add_s6),
    count:    count_next,
    unlocked: tagged_base.unlocked || !add_locked
  };

  assign completed = add_valid && count_next == (17'd1 << tagged_config.log2_len);

  // Write the sum to the tagged bank, hold or load the other
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic          switching;
    logic          accumulating;
    moment_state_t base;
    moment_state_t next;

    assign switching = add_start && add_start_tag == bank;
    assign accumulating = add_valid && add_tag == bank;
    assign base = (switching && load) ? load_state : bank_state[bank];

    always_comb begin
      if (accumulating && completed) begin
        next = '0;
      end else if (accumulating) begin
        next = sums;
      end else begin
        next = base;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_state[bank] <= '0;
        bank_config[bank] <= '0;
      end else begin
        bank_state[bank] <= next;
        if (switching) begin
          bank_config[bank] <= load_config;
        end
      end
    end
  end

  assign bank0_state = bank_state[0];
  assign bank1_state = bank_state[1];

  // Hand the completed record to the queue, which registers it
  assign rec_valid = completed;

  assign rec = '{
    lane:          3'd0,
    carrier:       tagged_config.carrier,
    constellation: tagged_config.constellation,
    log2_len:      tagged_config.log2_len,
    unlocked:      sums.unlocked,
    required:      tagged_config.required,
    m2:            sums.m2,
    m4:            sums.m4,
    m6:            sums.m6
  };

endmodule
