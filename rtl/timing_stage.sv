// Timing recovery stage
module timing_stage
  import esno_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_tag,
  input  logic [11:0]   in_i,
  input  logic [11:0]   in_q,
  input  logic          load,
  input  timing_state_t load_state,
  input  logic [2:0]    load_tkp,
  input  logic [2:0]    load_tki,
  output timing_state_t bank0_state,
  output timing_state_t bank1_state,
  output logic          sym_valid,
  output logic          sym_tag,
  output logic [13:0]   sym_i,
  output logic [13:0]   sym_q,
  output logic          blk_start,
  output logic          blk_tag
);

  localparam logic signed [18:0] STEP_LOWEST = 19'sh0E000;
  localparam logic signed [18:0] STEP_HIGHEST = 19'sh10000;

  typedef struct packed {
    logic [2:0] tkp;
    logic [2:0] tki;
  } gains_t;

  localparam timing_state_t BANK_RESET = '{
    hist0: '0,
    hist1: '0,
    hist2: '0,
    eta: '0,
    step: STEP_RESET,
    half: 1'b0,
    prev_on_i: '0,
    prev_on_q: '0,
    prev_mid_i: '0,
    prev_mid_q: '0
  };

  timing_state_t      bank [2];
  timing_state_t      bank_next [2];
  timing_state_t      base [2];
  gains_t             bank_gains [2];
  logic [1:0]         sample_in_bank;
  logic [1:0]         load_in_bank;
  logic [1:0]         correct_in_bank;
  logic [1:0]         write_on_in_bank;
  logic [1:0]         write_mid_in_bank;

  logic               switch_0;
  logic               load_0;
  timing_state_t      tagged_0;
  timing_state_t      current_0;
  gains_t             gains_0;
  logic               strobe_0;
  logic               on_time_0;
  logic               mid_0;
  logic [13:0]        step_deficit_0;
  logic [29:0]        mu_term_0;
  logic [32:0]        mu_product_0;
  logic [11:0]        mu_0;
  logic [23:0]        sample_0;

  logic               on_time_delay [1:8];
  logic               mid_delay [1:8];
  logic               first_delay [1:8];
  logic               tag_delay [1:8];
  gains_t             gains_delay [1:11];

  logic signed [13:0] y_i;
  logic signed [13:0] y_q;
  logic [13:0]        prev_on_i_8;
  logic [13:0]        prev_on_q_8;
  logic [13:0]        prev_mid_i_8;
  logic [13:0]        prev_mid_q_8;

  logic               error_valid;
  logic               error_tag;
  logic signed [15:0] error;
  gains_t             gains_11;
  logic signed [20:0] error_scaled;
  logic signed [20:0] eta_shifted;
  logic signed [16:0] error_doubled;
  logic signed [16:0] step_shifted;
  logic signed [19:0] eta_delta;
  logic               eta_carry;
  logic signed [15:0] step_delta;
  logic               step_carry;

  logic [15:0]        eta_advanced;
  logic               chained;
  logic [15:0]        corrected_eta;
  logic [16:0]        corrected_step;
  logic signed [21:0] eta_sum;
  logic [15:0]        eta_clamped;
  logic signed [18:0] step_sum;
  logic [16:0]        step_clamped;

  // select the bank state for this sample
  assign switch_0 = in_valid & in_first;
  assign load_0 = switch_0 & load;
  assign tagged_0 = in_tag ? bank[1] : bank[0];
  assign current_0 = load_0 ? load_state : tagged_0;
  assign gains_0 = switch_0 ? gains_t'({load_tkp, load_tki}) : bank_gains[in_tag];
  assign sample_0 = {in_i, in_q};

  // form strobe and mu from the NCO phase
  assign strobe_0 = in_valid & ({1'b0, current_0.eta} < current_0.step);
  assign on_time_0 = strobe_0 & ~current_0.half;
  assign mid_0 = strobe_0 & current_0.half;

  // scale eta by 2 - step / 2**16 and round half up to Q0.12
  // The low 14 bits of -step give 0x10000 - step over the whole clamp range, 0x0E000 to 0x10000.
  assign step_deficit_0 = -current_0.step[13:0];
  assign mu_term_0 = current_0.eta * step_deficit_0;
  assign mu_product_0 = {1'b0, current_0.eta, 16'd0} + 33'(mu_term_0) + 33'h80000;
  assign mu_0 = mu_product_0[32] ? 12'hFFF : mu_product_0[31:20];

  // interpolate over the window (hist2, hist1, hist0, sample)
  farrow_interpolator interpolator (
    .clk  (clk),
    .a_i  (current_0.hist2[23:12]),
    .a_q  (current_0.hist2[11:0]),
    .b_i  (current_0.hist1[23:12]),
    .b_q  (current_0.hist1[11:0]),
    .c_i  (current_0.hist0[23:12]),
    .c_q  (current_0.hist0[11:0]),
    .d_i  (in_i),
    .d_q  (in_q),
    .mu   (mu_0),
    .y_i  (y_i),
    .y_q  (y_q)
  );

  // carry strobe, tag and gains along the pipeline
  // Carry the gains with each sample, so that an error is scaled by its own block's gains after a switch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        on_time_delay[stage] <= 1'b0;
        mid_delay[stage] <= 1'b0;
        first_delay[stage] <= 1'b0;
        tag_delay[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= 11; stage++) begin
        gains_delay[stage] <= '0;
      end
    end else begin
      on_time_delay[1] <= on_time_0;
      mid_delay[1] <= mid_0;
      first_delay[1] <= switch_0;
      tag_delay[1] <= in_tag;
      gains_delay[1] <= gains_0;
      for (int stage = 2; stage <= 8; stage++) begin
        on_time_delay[stage] <= on_time_delay[stage-1];
        mid_delay[stage] <= mid_delay[stage-1];
        first_delay[stage] <= first_delay[stage-1];
        tag_delay[stage] <= tag_delay[stage-1];
      end
      for (int stage = 2; stage <= 11; stage++) begin
        gains_delay[stage] <= gains_delay[stage-1];
      end
    end
  end

  // send symbols and block starts at cycle 8
  assign sym_valid = on_time_delay[8];
  assign sym_tag = tag_delay[8];
  assign sym_i = y_i;
  assign sym_q = y_q;
  assign blk_start = first_delay[8];
  assign blk_tag = tag_delay[8];

  // form the Gardner error with the history of the interpolant's bank
  assign prev_on_i_8 = tag_delay[8] ? bank[1].prev_on_i : bank[0].prev_on_i;
  assign prev_on_q_8 = tag_delay[8] ? bank[1].prev_on_q : bank[0].prev_on_q;
  assign prev_mid_i_8 = tag_delay[8] ? bank[1].prev_mid_i : bank[0].prev_mid_i;
  assign prev_mid_q_8 = tag_delay[8] ? bank[1].prev_mid_q : bank[0].prev_mid_q;

  gardner_detector detector (
    .clk         (clk),
    .rst_n       (rst_n),
    .on_time     (on_time_delay[8]),
    .tag         (tag_delay[8]),
    .y_i         (y_i),
    .y_q         (y_q),
    .prev_on_i   (prev_on_i_8),
    .prev_on_q   (prev_on_q_8),
    .prev_mid_i  (prev_mid_i_8),
    .prev_mid_q  (prev_mid_q_8),
    .error_valid (error_valid),
    .error_tag   (error_tag),
    .error       (error)
  );

  // shift the error by the gains, rounding through the carry-in of the bank adders
  // The phase takes the error times 2**(4 - tkp), so tkp below 4 is a left shift without rounding.
  assign gains_11 = gains_delay[11];
  assign error_scaled = {error, 5'd0};
  assign error_doubled = {error, 1'b0};
  assign eta_shifted = error_scaled >>> gains_11.tkp;
  assign step_shifted = error_doubled >>> (gains_11.tki + 4'd4);
  assign eta_delta = eta_shifted[20:1];
  assign eta_carry = eta_shifted[0];
  assign step_delta = step_shifted[16:1];
  assign step_carry = step_shifted[0];

  // advance the phase of the sample's bank
  assign eta_advanced = current_0.eta - current_0.step[15:0];

  // take the error's bank, after the advance when the sample is in it
  assign chained = in_valid & (in_tag == error_tag);
  assign corrected_eta = chained ? eta_advanced : bank[error_tag].eta;
  assign corrected_step = chained ? current_0.step : bank[error_tag].step;

  // correct and clamp the phase
  // Saturate instead of wrapping, because a wrap would add or drop a strobe and swap the halves.
  assign eta_sum = 22'(corrected_eta) + 22'(eta_delta) + 22'(eta_carry);

  always_comb begin
    if (eta_sum < 22'sd0) begin
      eta_clamped = 16'h0000;
    end else if (eta_sum > 22'sd65535) begin
      eta_clamped = 16'hFFFF;
    end else begin
      eta_clamped = eta_sum[15:0];
    end
  end

  // correct and clamp the step
  // Subtract the error, because a late strobe gives a negative error and needs a larger step.
  assign step_sum = 19'(corrected_step) - 19'(step_delta) - 19'(step_carry);

  always_comb begin
    if (step_sum < STEP_LOWEST) begin
      step_clamped = STEP_LOWEST[16:0];
    end else if (step_sum > STEP_HIGHEST) begin
      step_clamped = STEP_HIGHEST[16:0];
    end else begin
      step_clamped = step_sum[16:0];
    end
  end

  // write the results to their banks
  for (genvar index = 0; index < 2; index++) begin : banks
    assign sample_in_bank[index] = in_valid & (in_tag == index[0]);
    assign correct_in_bank[index] = error_valid & (error_tag == index[0]);
    assign write_on_in_bank[index] = on_time_delay[8] & (tag_delay[8] == index[0]);
    assign write_mid_in_bank[index] = mid_delay[8] & (tag_delay[8] == index[0]);
    assign load_in_bank[index] = load_0 & (in_tag == index[0]);

    assign base[index] = load_in_bank[index] ? load_state : bank[index];

    always_comb begin
      bank_next[index] = base[index];
      if (sample_in_bank[index]) begin
        bank_next[index].eta = eta_advanced;
        bank_next[index].half = base[index].half ^ strobe_0;
        bank_next[index].hist2 = base[index].hist1;
        bank_next[index].hist1 = base[index].hist0;
        bank_next[index].hist0 = sample_0;
      end
      if (correct_in_bank[index]) begin
        bank_next[index].eta = eta_clamped;
        bank_next[index].step = step_clamped;
      end
      if (write_on_in_bank[index]) begin
        bank_next[index].prev_on_i = y_i;
        bank_next[index].prev_on_q = y_q;
      end
      if (write_mid_in_bank[index]) begin
        bank_next[index].prev_mid_i = y_i;
        bank_next[index].prev_mid_q = y_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank[index] <= BANK_RESET;
        bank_gains[index] <= '0;
      end else begin
        bank[index] <= bank_next[index];
        if (switch_0 && in_tag == index[0]) begin
          bank_gains[index] <= gains_t'({load_tkp, load_tki});
        end
      end
    end
  end

  assign bank0_state = bank[0];
  assign bank1_state = bank[1];

  // check the loop and symbol latencies
  // Check from the result back to its sample, so that samples flushed by a reset need no exception.
  for (genvar index = 0; index < 2; index++) begin : latency_checks
    assert property (@(posedge clk) disable iff (!rst_n)
      correct_in_bank[index] |-> $past(on_time_delay[1] && tag_delay[1] == index[0], 10));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    sym_valid |-> $past(on_time_0, 8) && sym_tag == $past(in_tag, 8));

endmodule
