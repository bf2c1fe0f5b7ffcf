// Sync lane
module lane
  import esno_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chan_valid,
  input  logic [31:0] chan_data,
  output logic        glob_valid,
  output logic [30:0] glob_word,
  output logic [2:0]  table_index,
  input  constellation_t table_entry,
  output logic        rec_valid,
  output record_t     rec,
  input  logic        rec_ready,
  output logic [7:0]  malformed_count,
  output logic [15:0] dropped_config_count
);

  // Covers the deepest path from the tracker to a moment record
  localparam int ACTIVE_CYCLES = 63;

  logic           blk_start;
  logic [5:0]     blk_carrier;
  logic           blk_context_valid;
  logic           blk_required_valid;
  logic           blk_restart;
  logic           blk_relock;
  logic           cfg_push;
  logic [5:0]     cfg_carrier;
  logic           cfg_mode;
  logic [19:0]    cfg_value;
  logic           cfg_ready;
  logic           smp_valid;
  logic           smp_first;
  logic [11:0]    smp_i;
  logic [11:0]    smp_q;

  logic           datapath_clk;
  logic [5:0]     active_count;
  logic           datapath_active;

  logic           timing_tag;
  logic           timing_load;
  timing_state_t  timing_load_state;
  logic [2:0]     timing_tkp;
  logic [2:0]     timing_tki;
  timing_state_t  timing_bank0;
  timing_state_t  timing_bank1;
  logic           sym_valid;
  logic           sym_tag;
  logic [13:0]    sym_i;
  logic [13:0]    sym_q;
  logic           carrier_start;
  logic           carrier_start_tag;

  logic           carrier_load;
  logic           carrier_relock;
  carrier_state_t carrier_load_state;
  logic [2:0]     carrier_ckp;
  logic [2:0]     carrier_cki;
  constellation_t carrier_table;
  carrier_state_t carrier_bank0;
  carrier_state_t carrier_bank1;
  logic           mag_valid;
  logic           mag_tag;
  logic           mag_locked;
  logic [17:0]    mag;
  logic           mom_start;
  logic           mom_tag;

  logic           moment_load;
  moment_state_t  moment_load_state;
  logic [5:0]     moment_carrier;
  logic [4:0]     moment_log2_len;
  logic [2:0]     moment_constellation;
  logic [15:0]    moment_required;
  moment_state_t  moment_bank0;
  moment_state_t  moment_bank1;
  logic           stage_rec_valid;
  record_t        stage_rec;
  record_t        lane_rec;

  logic           context_enable;
  logic           context_write;
  logic [7:0]     context_address;
  logic [63:0]    context_write_data;
  logic [63:0]    context_write_mask;
  logic [63:0]    context_read_data;
  logic           moment_enable;
  logic           moment_write;
  logic [7:0]     moment_address;
  logic [63:0]    moment_write_data;
  logic [63:0]    moment_write_mask;
  logic [63:0]    moment_read_data;

  // Input, block tracker and lookahead
  lane_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .chan_valid          (chan_valid),
    .chan_data           (chan_data),
    .blk_start           (blk_start),
    .blk_carrier         (blk_carrier),
    .blk_context_valid   (blk_context_valid),
    .blk_required_valid  (blk_required_valid),
    .blk_restart         (blk_restart),
    .blk_relock          (blk_relock),
    .cfg_push            (cfg_push),
    .cfg_carrier         (cfg_carrier),
    .cfg_mode            (cfg_mode),
    .cfg_value           (cfg_value),
    .cfg_ready           (cfg_ready),
    .smp_valid           (smp_valid),
    .smp_first           (smp_first),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .glob_valid          (glob_valid),
    .glob_word           (glob_word),
    .malformed_count     (malformed_count),
    .dropped_config_count(dropped_config_count)
  );

  // Context control and the lane SRAMs
  context_ctrl u_context (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .blk_start           (blk_start),
    .blk_carrier         (blk_carrier),
    .blk_context_valid   (blk_context_valid),
    .blk_required_valid  (blk_required_valid),
    .blk_restart         (blk_restart),
    .blk_relock          (blk_relock),
    .cfg_push            (cfg_push),
    .cfg_carrier         (cfg_carrier),
    .cfg_mode            (cfg_mode),
    .cfg_value           (cfg_value),
    .cfg_ready           (cfg_ready),
    .timing_tag          (timing_tag),
    .timing_load         (timing_load),
    .timing_load_state   (timing_load_state),
    .timing_tkp          (timing_tkp),
    .timing_tki          (timing_tki),
    .timing_bank0        (timing_bank0),
    .timing_bank1        (timing_bank1),
    .carrier_switch      (carrier_start),
    .carrier_switch_tag  (carrier_start_tag),
    .carrier_load        (carrier_load),
    .carrier_relock      (carrier_relock),
    .carrier_load_state  (carrier_load_state),
    .carrier_ckp         (carrier_ckp),
    .carrier_cki         (carrier_cki),
    .carrier_table       (carrier_table),
    .carrier_bank0       (carrier_bank0),
    .carrier_bank1       (carrier_bank1),
    .table_index         (table_index),
    .table_entry         (table_entry),
    .moment_start        (mom_start),
    .moment_start_tag    (mom_tag),
    .moment_load         (moment_load),
    .moment_load_state   (moment_load_state),
    .moment_carrier      (moment_carrier),
    .moment_log2_len     (moment_log2_len),
    .moment_constellation(moment_constellation),
    .moment_required     (moment_required),
    .moment_bank0        (moment_bank0),
    .moment_bank1        (moment_bank1),
    .context_enable      (context_enable),
    .context_write       (context_write),
    .context_address     (context_address),
    .context_write_data  (context_write_data),
    .context_write_mask  (context_write_mask),
    .context_read_data   (context_read_data),
    .moment_enable       (moment_enable),
    .moment_write        (moment_write),
    .moment_address      (moment_address),
    .moment_write_data   (moment_write_data),
    .moment_write_mask   (moment_write_mask),
    .moment_read_data    (moment_read_data)
  );

  sram_256x64 u_context_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (context_enable),
    .write     (context_write),
    .address   (context_address),
    .write_data(context_write_data),
    .write_mask(context_write_mask),
    .read_data (context_read_data)
  );

  sram_256x64 u_moment_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (moment_enable),
    .write     (moment_write),
    .address   (moment_address),
    .write_data(moment_write_data),
    .write_mask(moment_write_mask),
    .read_data (moment_read_data)
  );

  // Run the datapath clock while samples are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (blk_start || smp_valid) begin
      active_count <= 6'(ACTIVE_CYCLES);
    end else if (active_count != '0) begin
      active_count <= active_count - 6'd1;
    end
  end

  assign datapath_active = smp_valid | (active_count != '0);

  clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (datapath_active),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // Loop stages
  timing_stage u_timing (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .in_valid   (smp_valid),
    .in_first   (smp_first),
    .in_tag     (timing_tag),
    .in_i       (smp_i),
    .in_q       (smp_q),
    .load       (timing_load),
    .load_state (timing_load_state),
    .load_tkp   (timing_tkp),
    .load_tki   (timing_tki),
    .bank0_state(timing_bank0),
    .bank1_state(timing_bank1),
    .sym_valid  (sym_valid),
    .sym_tag    (sym_tag),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .blk_start  (carrier_start),
    .blk_tag    (carrier_start_tag)
  );

  carrier_stage u_carrier (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .blk_start  (carrier_start),
    .blk_tag    (carrier_start_tag),
    .load       (carrier_load),
    .load_relock(carrier_relock),
    .load_state (carrier_load_state),
    .load_ckp   (carrier_ckp),
    .load_cki   (carrier_cki),
    .load_table (carrier_table),
    .sym_valid  (sym_valid),
    .sym_tag    (sym_tag),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .bank0_state(carrier_bank0),
    .bank1_state(carrier_bank1),
    .mag_valid  (mag_valid),
    .mag_tag    (mag_tag),
    .mag_locked (mag_locked),
    .mag        (mag),
    .mom_start  (mom_start),
    .mom_tag    (mom_tag)
  );

  moment_stage u_moment (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .mom_start         (mom_start),
    .mom_tag           (mom_tag),
    .load              (moment_load),
    .load_state        (moment_load_state),
    .load_carrier      (moment_carrier),
    .load_log2_len     (moment_log2_len),
    .load_constellation(moment_constellation),
    .load_required     (moment_required),
    .mag_valid         (mag_valid),
    .mag_tag           (mag_tag),
    .mag_locked        (mag_locked),
    .mag               (mag),
    .bank0_state       (moment_bank0),
    .bank1_state       (moment_bank1),
    .rec_valid         (stage_rec_valid),
    .rec               (stage_rec)
  );

  // Records leave through a two-entry queue
  always_comb begin
    lane_rec      = stage_rec;
    lane_rec.lane = 3'(LANE);
  end

  record_queue u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_rec_valid),
    .in_record (lane_rec),
    .out_valid (rec_valid),
    .out_record(rec),
    .out_ready (rec_ready)
  );

  // The tracker and the timing stage see a block start eight cycles apart
  assert property (@(posedge clk) disable iff (!rst_n)
    smp_valid && smp_first |-> $past(blk_start, 8));

endmodule
