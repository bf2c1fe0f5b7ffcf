// Arzamas-ESNO top
module esno #(
  parameter int LANES = 2
) (
  input  logic                  clk_smp,
  input  logic                  rst_smp_n,
  input  logic [LANES-1:0]      chan_valid,
  input  logic [32*LANES-1:0]   chan_data,
  input  logic [135:0]          wb_in,
  output logic [135:0]          wb_out,
  input  logic                  clk_hk,
  input  logic                  rst_hk_n,
  output logic [63:0]           rpt_data,
  output logic                  rpt_valid,
  input  logic                  rpt_ready,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  import esno_pkg::*;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers, one for each domain's own reset
  logic smp_rst_n;
  logic hk_rst_n;
  logic smp_rst_hk_n;
  logic hk_rst_smp_n;

  reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_hk_reset (
    .clk       (clk_hk),
    .rst_n_in  (rst_hk_n),
    .scan_mode (scan_mode),
    .rst_n_out (hk_rst_n)
  );

  // Each reset as a level on the other domain's clock, for synchronous clears there, so that no
  // reset clears a register of the other domain at a moment unrelated to its clock. Each samples
  // the reset port itself, ahead of the own domain's synchronizer and reset tree, so that it sees
  // the reset no later than the other domain's synchronizers see a FIFO pointer that it clears.
  sync_2ff u_smp_reset_in_hk (
    .clk   (clk_hk),
    .rst_n (hk_rst_n),
    .d     (rst_smp_n),
    .q     (smp_rst_hk_n)
  );

  sync_2ff u_hk_reset_in_smp (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (rst_hk_n),
    .q     (hk_rst_smp_n)
  );

  // Pass-through bus
  wb_pipe u_wb_pipe (
    .clk    (clk_smp),
    .rst_n  (smp_rst_n),
    .wb_in  (wb_in),
    .wb_out (wb_out)
  );

  // Sync lanes
  logic [LANES-1:0]           glob_valid;
  logic [LANES-1:0][30:0]     glob_word;
  logic [LANES-1:0][2:0]      table_index;
  constellation_t [LANES-1:0] table_entry;
  logic [LANES-1:0]           rec_valid;
  record_t [LANES-1:0]        rec;
  logic [LANES-1:0]           rec_ready;
  logic [LANES-1:0][7:0]      malformed_count;
  logic [LANES-1:0][15:0]     dropped_config_count;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic lane_rst_n;

    // Release each lane from its own synchronizer, placed in the lane's band,
    // to avoid one flop releasing every lane register across the die.
    reset_sync u_lane_reset (
      .clk       (clk_smp),
      .rst_n_in  (smp_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n)
    );

    lane #(.LANE(index), .LANES(LANES)) u_lane (
      .clk                  (clk_smp),
      .rst_n                (lane_rst_n),
      .scan_en              (scan_en),
      .chan_valid           (chan_valid[index]),
      .chan_data            (chan_data[32*index +: 32]),
      .glob_valid           (glob_valid[index]),
      .glob_word            (glob_word[index]),
      .table_index          (table_index[index]),
      .table_entry          (table_entry[index]),
      .rec_valid            (rec_valid[index]),
      .rec                  (rec[index]),
      .rec_ready            (rec_ready[index]),
      .malformed_count      (malformed_count[index]),
      .dropped_config_count (dropped_config_count[index])
    );
  end

  // Configuration decoder
  logic [7:0][15:0] weight_a;
  logic [7:0][15:0] weight_b;
  logic [7:0][15:0] offset_c;
  logic             marker_valid;
  result_t          marker;
  logic             marker_ready;
  logic [15:0]      dropped_results;

  cfg_decode #(.LANES(LANES)) u_cfg_decode (
    .clk                  (clk_smp),
    .rst_n                (smp_rst_n),
    .scan_en              (scan_en),
    .glob_valid           (glob_valid),
    .glob_word            (glob_word),
    .malformed_count      (malformed_count),
    .dropped_config_count (dropped_config_count),
    .dropped_results      (dropped_results),
    .table_index          (table_index),
    .table_entry          (table_entry),
    .weight_a             (weight_a),
    .weight_b             (weight_b),
    .offset_c             (offset_c),
    .marker_valid         (marker_valid),
    .marker               (marker),
    .marker_ready         (marker_ready)
  );

  // Estimator
  logic    result_valid;
  result_t result;

  estimator #(.LANES(LANES)) u_estimator (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec          (rec),
    .rec_ready    (rec_ready),
    .weight_a     (weight_a),
    .weight_b     (weight_b),
    .offset_c     (offset_c),
    .result_valid (result_valid),
    .result       (result)
  );

  // Crossing to the housekeeping clock
  logic    fifo_valid;
  result_t fifo_entry;
  logic    fifo_pop;

  result_fifo u_result_fifo (
    .write_clk       (clk_smp),
    .write_rst_n     (smp_rst_n),
    .write_flush_n   (hk_rst_smp_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result          (result),
    .marker_valid    (marker_valid),
    .marker          (marker),
    .marker_ready    (marker_ready),
    .dropped_results (dropped_results),
    .read_clk        (clk_hk),
    .read_rst_n      (hk_rst_n),
    .read_flush_n    (smp_rst_hk_n),
    .read_valid      (fifo_valid),
    .read_entry      (fifo_entry),
    .read_pop        (fifo_pop)
  );

  // Report unit
  report #(.LANES(LANES)) u_report (
    .clk        (clk_hk),
    .rst_n      (hk_rst_n),
    .smp_rst_n  (smp_rst_hk_n),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_entry (fifo_entry),
    .fifo_pop   (fifo_pop),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

endmodule
