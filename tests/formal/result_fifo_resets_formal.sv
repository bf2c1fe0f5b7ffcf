// Result FIFO reset harness
module result_fifo_resets_formal (
  input logic              write_clk,
  input logic              read_clk,
  input logic              rst_smp_n,
  input logic              rst_hk_n,
  input logic              result_valid,
  input esno_pkg::result_t result,
  input logic              marker_valid,
  input esno_pkg::result_t marker,
  input logic              read_pop
);

  // Synchronize the resets as the top does
  logic smp_rst_n;
  logic either_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  reset_sync u_smp_reset (
    .clk       (write_clk),
    .rst_n_in  (rst_smp_n),
    .scan_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  assign either_rst_n = rst_smp_n && rst_hk_n;

  reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_n_in  (either_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (read_clk),
    .rst_n_in  (either_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (read_rst_n)
  );

  logic              marker_ready;
  logic [15:0]       dropped_results;
  logic              read_valid;
  esno_pkg::result_t read_entry;

  result_fifo u_result_fifo (
    .write_clk       (write_clk),
    .write_rst_n     (write_rst_n),
    .count_rst_n     (smp_rst_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result          (result),
    .marker_valid    (marker_valid),
    .marker          (marker),
    .marker_ready    (marker_ready),
    .dropped_results (dropped_results),
    .read_clk        (read_clk),
    .read_rst_n      (read_rst_n),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_pop        (read_pop)
  );

  // Start with both resets asserted until both clocks have ticked
  logic write_started = 1'b0;
  logic read_started = 1'b0;

  always_ff @(posedge write_clk) begin
    write_started <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    read_started <= 1'b1;
  end

  always_comb begin
    if (!write_started || !read_started) begin
      assume (!rst_smp_n && !rst_hk_n);
    end
  end

  // Check the synchronizers and each side's start, as in the pointer harness
  always_comb begin
    count_release_in_order: assert (!u_smp_reset.u_sync.q || u_smp_reset.u_sync.meta);
    write_release_in_order: assert (!u_write_reset.u_sync.q || u_write_reset.u_sync.meta);
    read_release_in_order: assert (!u_read_reset.u_sync.q || u_read_reset.u_sync.meta);
    reader_idle_in_write_reset: assert (write_rst_n || (u_result_fifo.read_binary == '0 && u_result_fifo.write_gray_synced == '0
                                                          && u_result_fifo.u_properties.write_gray_first == '0));
    writer_sees_start_in_read_reset: assert (read_rst_n || (u_result_fifo.read_gray_synced == '0
                                                           && u_result_fifo.u_properties.read_gray_first == '0));
  end

  // Step the epoch at every flush and tag each entry with it
  logic [1:0] epoch;

  always_ff @(negedge either_rst_n) begin
    epoch <= epoch + 2'd1;
  end

  always_comb begin
    assume (result.margin[1:0] == epoch);
    assume (marker.malformed[1:0] == epoch);
  end

  // Check that every stored entry was written since the last flush
  for (genvar index = 0; index < 16; index++) begin : g_entry_epoch
    logic [3:0] behind_reader;

    assign behind_reader = 4'(index) - u_result_fifo.read_binary[3:0];

    always_comb begin
      stored_entry_current: assert ({1'b0, behind_reader} >= u_result_fifo.u_properties.stored
                                    || u_result_fifo.g_entry[index].held.payload[1:0] == epoch);
    end
  end

  // Check that the reader presents only entries written since the last flush
  logic [1:0] read_epoch;

  assign read_epoch = read_entry.marker ? read_entry.malformed[1:0] : read_entry.margin[1:0];

  always_comb begin
    reader_quiet_in_read_reset: assert (read_rst_n || !read_valid);
    read_entry_current: assert (!read_valid || read_epoch == epoch);
  end

  // Step a count by one, saturating
  function automatic logic [15:0] counted(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // Keep the offer and the count as they were before the last write-clock edge
  logic        offered;
  logic        offered_written;
  logic        offered_in_write_reset;
  logic        offered_while_open;
  logic [15:0] dropped_before;

  always_ff @(posedge write_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      offered <= 1'b0;
      offered_written <= 1'b0;
      offered_in_write_reset <= 1'b0;
      offered_while_open <= 1'b0;
      dropped_before <= '0;
    end else begin
      offered <= result_valid;
      offered_written <= result_valid && u_result_fifo.write;
      offered_in_write_reset <= result_valid && !write_rst_n;
      offered_while_open <= result_valid && write_rst_n && !u_result_fifo.full;
      dropped_before <= dropped_results;
    end
  end

  // Check the write side in reset and the dropped-results count
  always_comb begin
    no_write_in_write_reset: assert (write_rst_n || !u_result_fifo.write);
    marker_ready_low_in_write_reset: assert (write_rst_n || !marker_ready);
    result_written_or_counted: assert (!smp_rst_n || !offered || (offered_written ? dropped_results == dropped_before
                                                                                   : dropped_results == counted(dropped_before)));
    dropped_counted_in_write_reset: assert (!smp_rst_n || !offered_in_write_reset || dropped_results == counted(dropped_before));
    dropped_kept_without_sample_reset: assert (!smp_rst_n || dropped_results == dropped_before
                                               || dropped_results == counted(dropped_before));
    dropped_cleared_in_sample_reset: assert (smp_rst_n || dropped_results == '0);
  end

  // Count the assertions of each reset and note them at each flush. The
  // counts start one ahead of their notes because both resets are asserted
  // from the first step, which is no falling edge. A flop on a reset edge
  // samples its input one step before the edge, so flushed_entries holds the
  // pointers from before the flush cleared them.
  logic [1:0] sample_resets = 2'd1;
  logic [1:0] housekeeping_resets = 2'd1;
  logic [1:0] sample_resets_at_flush = '0;
  logic [1:0] housekeeping_resets_at_flush = '0;
  logic       flushed_entries = 1'b0;
  logic       sample_in_flush;
  logic       housekeeping_in_flush;

  always_ff @(negedge rst_smp_n) begin
    sample_resets <= sample_resets + 2'd1;
  end

  always_ff @(negedge rst_hk_n) begin
    housekeeping_resets <= housekeeping_resets + 2'd1;
  end

  always_ff @(negedge either_rst_n) begin
    sample_resets_at_flush <= sample_resets;
    housekeeping_resets_at_flush <= housekeeping_resets;
    flushed_entries <= u_result_fifo.write_binary != u_result_fifo.read_binary;
  end

  assign sample_in_flush = sample_resets != sample_resets_at_flush;
  assign housekeeping_in_flush = housekeeping_resets != housekeeping_resets_at_flush;

  // Count write-clock edges since both resets are high
  logic [2:0] edges_since_release;

  always_ff @(posedge write_clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      edges_since_release <= '0;
    end else if (edges_since_release != 3'd7) begin
      edges_since_release <= edges_since_release + 3'd1;
    end
  end

  // Check that the fourth edge after release is the first that can write
  always_comb begin
    write_side_opens_in_order: assert ((edges_since_release >= 3'd1 || !u_write_reset.u_sync.meta)
                                       && (edges_since_release >= 3'd2 || !write_rst_n)
                                       && (edges_since_release >= 3'd3 || !u_result_fifo.write_open));
    no_write_before_fourth_edge: assert (edges_since_release >= 3'd3 || !u_result_fifo.write);
  end

  // Reach each reset alone over a non-empty FIFO, and a read after the housekeeping reset
  logic read_after_housekeeping_flush = 1'b0;

  always_ff @(posedge read_clk) begin
    if (either_rst_n && housekeeping_in_flush && !sample_in_flush && flushed_entries && read_valid && read_pop) begin
      read_after_housekeeping_flush <= 1'b1;
    end
  end

  always_comb begin
    sample_reset_alone_flushes: cover (!rst_smp_n && rst_hk_n && sample_in_flush && !housekeeping_in_flush && flushed_entries);
    housekeeping_reset_alone_flushes: cover (rst_smp_n && !rst_hk_n && housekeeping_in_flush && !sample_in_flush
                                             && flushed_entries);
    counted_in_housekeeping_reset: cover (rst_smp_n && !rst_hk_n && housekeeping_in_flush && !sample_in_flush
                                          && dropped_results != dropped_before);
    entry_read_after_housekeeping_reset: cover (read_after_housekeeping_flush);
    written_at_fourth_edge: cover (edges_since_release == 3'd3 && result_valid && u_result_fifo.write && housekeeping_in_flush
                                   && !sample_in_flush);
    written_before_reader_leaves_reset: cover (either_rst_n && !read_rst_n && u_result_fifo.write_binary != '0);
    counted_after_write_reset_release: cover (rst_hk_n && housekeeping_in_flush && !sample_in_flush && offered_while_open
                                              && dropped_results != dropped_before);
  end

endmodule
