// Result FIFO reset harness
module result_fifo_resets_formal #(
  parameter int VIEW_STAGES = 4,
  parameter int LATEST_LEVEL = 0
) (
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
  logic hk_rst_n;
  logic hk_rst_smp_n;
  logic smp_rst_hk_n;

  reset_sync u_smp_reset (
    .clk       (write_clk),
    .rst_n_in  (rst_smp_n),
    .scan_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_hk_reset (
    .clk       (read_clk),
    .rst_n_in  (rst_hk_n),
    .scan_mode (1'b0),
    .rst_n_out (hk_rst_n)
  );

  sync_2ff u_hk_reset_in_smp (
    .clk   (write_clk),
    .rst_n (smp_rst_n),
    .d     (rst_hk_n),
    .q     (hk_rst_smp_n)
  );

  // Let the level synchronizer take the sample reset up to LATEST_LEVEL clk_hk edges late
  // Its path is bounded only to one sample period and nothing orders it against the write pointer's, so
  // an edge can fall between the two arrivals and the first flop can then resolve late. The proof keeps
  // the level in time, and the bounded race task lets it be two edges late.
  logic [1:0] level_lateness;
  logic       sample_reset_at_level;

  always_ff @(posedge read_clk) begin
    level_lateness <= level_lateness;
  end

  always_comb begin
    assume (level_lateness <= 2'(LATEST_LEVEL));
  end

  // Hold each reset for three edges of the other domain's clock, the shortest pulse that the
  // other domain is sure to see before it runs on, and the sample reset one more for each edge
  // that its level is late
  logic [1:0] sample_falls = '0;
  logic [1:0] sample_falls_seen = '0;
  logic [2:0] sample_edges = '0;
  logic       sample_reset_before = '0;
  logic [1:0] housekeeping_falls = '0;
  logic [1:0] housekeeping_falls_seen = '0;
  logic [1:0] housekeeping_low_edges = '0;

  always_ff @(negedge rst_smp_n) begin
    sample_falls <= sample_falls + 2'd1;
  end

  always_ff @(negedge rst_hk_n) begin
    housekeeping_falls <= housekeeping_falls + 2'd1;
  end

  // Count clk_hk edges since rst_smp_n fell, also after it rises
  always_ff @(posedge read_clk) begin
    sample_falls_seen <= sample_falls;
    sample_reset_before <= rst_smp_n;
    if (sample_falls_seen != sample_falls) begin
      sample_edges <= 3'd1;
    end else if (sample_edges != 3'd7) begin
      sample_edges <= sample_edges + 3'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_hk_n) begin
      housekeeping_falls_seen <= housekeeping_falls;
      if (housekeeping_falls_seen != housekeeping_falls) begin
        housekeeping_low_edges <= 2'd1;
      end else if (housekeeping_low_edges != 2'd3) begin
        housekeeping_low_edges <= housekeeping_low_edges + 2'd1;
      end
    end
  end

  always_comb begin
    assume (!rst_smp_n || (sample_falls_seen == sample_falls && sample_edges >= 3'd3 + 3'(level_lateness)));
    assume (!rst_hk_n || (housekeeping_falls_seen == housekeeping_falls && housekeeping_low_edges == 2'd3));
  end

  assign sample_reset_at_level = rst_smp_n || (level_lateness != 2'd0 && sample_falls_seen != sample_falls)
                                 || (level_lateness == 2'd2 && sample_falls_seen == sample_falls && sample_edges == 3'd1);

  sync_2ff u_smp_reset_in_hk (
    .clk   (read_clk),
    .rst_n (hk_rst_n),
    .d     (sample_reset_at_level),
    .q     (smp_rst_hk_n)
  );

  logic              marker_ready;
  logic [15:0]       dropped_results;
  logic              read_valid;
  esno_pkg::result_t read_entry;

  result_fifo u_result_fifo (
    .write_clk       (write_clk),
    .write_rst_n     (smp_rst_n),
    .write_flush_n   (hk_rst_smp_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result          (result),
    .marker_valid    (marker_valid),
    .marker          (marker),
    .marker_ready    (marker_ready),
    .dropped_results (dropped_results),
    .read_clk        (read_clk),
    .read_rst_n      (hk_rst_n),
    .read_flush_n    (smp_rst_hk_n),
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

  // Check the counts since each fall and the level's lateness
  always_comb begin
    sample_fall_counted_once: assert (sample_falls_seen == sample_falls || (sample_falls_seen == sample_falls - 2'd1
                                                                            && sample_edges >= 3'd3 + 3'(level_lateness)));
    sample_edges_start: assert (sample_edges != 3'd0 || !hk_rst_n);
    sample_reset_before_low: assert (sample_falls_seen != sample_falls || !sample_reset_before
                                     || (rst_smp_n && sample_edges >= 3'd3 + 3'(level_lateness)));
    level_high_after_sample_reset_high: assert (!sample_reset_before || !smp_rst_hk_n || u_smp_reset_in_hk.meta);
    if (!rst_smp_n && sample_falls_seen == sample_falls && sample_edges < 3'd1 + 3'(level_lateness) && smp_rst_hk_n) begin
      level_late_after_fall: assert (u_smp_reset_in_hk.meta);
    end
  end

  // Note when each side is open and when both resets are high
  logic writer_open;
  logic reader_open;
  logic released;
  logic aligned;

  assign writer_open = smp_rst_n && hk_rst_smp_n;
  assign reader_open = hk_rst_n && smp_rst_hk_n;
  assign released = rst_smp_n && rst_hk_n;
  assign aligned = released && writer_open && reader_open;

  // Note when the read side's view of the write pointer has cleared for the last sample reset
  // A reset held for only three clk_hk edges rises one edge before that.
  logic read_side_caught_up;

  assign read_side_caught_up = sample_falls_seen == sample_falls && sample_edges >= 3'd4;

  // Check that a side held by the other domain's reset stays at its start, and the other side's
  // view of it too. Each reset lasts long enough for the other side to flush before it is released.
  always_comb begin
    if (released && !writer_open) begin
      writer_held_at_start: assert (u_result_fifo.write_binary == '0 && !u_result_fifo.write_open
                                    && u_result_fifo.write_gray_published == '0 && u_result_fifo.write_select == '0
                                    && u_properties.write_gray_first == '0 && u_result_fifo.write_gray_crossed == '0
                                    && u_result_fifo.write_gray_delayed == '0 && u_result_fifo.read_binary == '0
                                    && (!read_side_caught_up || u_result_fifo.write_gray_synced == '0));
    end
    if (released && !u_hk_reset_in_smp.meta) begin
      writer_at_start_before_release_seen: assert (!hk_rst_smp_n && u_result_fifo.write_binary == '0
                                                   && !u_result_fifo.write_open
                                                   && u_result_fifo.write_gray_published == '0
                                                   && u_result_fifo.write_select == '0
                                                   && u_properties.read_gray_first == '0
                                                   && u_result_fifo.read_gray_synced == '0);
    end
    if (released && !u_smp_reset_in_hk.meta) begin
      reader_at_start_before_release_seen: assert (!smp_rst_hk_n && u_result_fifo.read_binary == '0
                                                   && u_result_fifo.write_gray_delayed == '0
                                                   && (!read_side_caught_up || u_result_fifo.write_gray_synced == '0));
    end
    if (smp_rst_n && !hk_rst_smp_n && u_hk_reset_in_smp.meta) begin
      writer_steps_from_start: assert (u_result_fifo.write_binary == '0 && !u_result_fifo.write_open
                                       && u_result_fifo.write_gray_published == '0 && u_result_fifo.write_select == '0
                                       && u_properties.write_binary_before == '0 && u_properties.write_gray_before == '0);
    end
    if (hk_rst_n && !smp_rst_hk_n && u_smp_reset_in_hk.meta) begin
      reader_steps_from_start: assert (u_result_fifo.read_binary == '0 && u_properties.read_binary_before == '0
                                       && u_properties.read_gray_before == '0);
    end
    if (released && !read_side_caught_up) begin
      reader_flushed_while_view_clears: assert (!smp_rst_hk_n && u_result_fifo.read_binary == '0
                                                && u_properties.write_gray_first == '0
                                                && u_result_fifo.write_gray_crossed == '0
                                                && u_result_fifo.write_gray_delayed == '0);
    end
    if (released && !reader_open) begin
      reader_held_at_start: assert (u_result_fifo.read_binary == '0 && u_properties.read_gray_first == '0
                                    && u_result_fifo.read_gray_synced == '0 && u_properties.stored <= 5'd16);
    end
  end

  // Check each side's steps while it is open, and the pointers across the sides while both resets are high
  result_fifo_properties u_properties (
    .write_counting    (writer_open),
    .read_counting     (reader_open),
    .checked           (released),
    .view_checked      (read_side_caught_up),
    .write_clk         (write_clk),
    .write_rst_n       (smp_rst_n),
    .write_binary      (u_result_fifo.write_binary),
    .write_gray        (u_result_fifo.write_gray),
    .write_gray_published(u_result_fifo.write_gray_published),
    .write_select      (u_result_fifo.write_select),
    .read_gray_synced  (u_result_fifo.read_gray_synced),
    .write             (u_result_fifo.write),
    .write_open        (u_result_fifo.write_open),
    .read_clk          (read_clk),
    .read_rst_n        (hk_rst_n),
    .read_binary       (u_result_fifo.read_binary),
    .read_gray         (u_result_fifo.read_gray),
    .write_gray_synced (u_result_fifo.write_gray_synced),
    .write_gray_delayed(u_result_fifo.write_gray_delayed),
    .write_gray_crossed(u_result_fifo.write_gray_crossed),
    .read_gray_first   ({u_result_fifo.g_sync[4].u_read_to_write.meta, u_result_fifo.g_sync[3].u_read_to_write.meta,
                         u_result_fifo.g_sync[2].u_read_to_write.meta, u_result_fifo.g_sync[1].u_read_to_write.meta,
                         u_result_fifo.g_sync[0].u_read_to_write.meta}),
    .write_gray_first  ({u_result_fifo.g_sync[4].u_write_to_read.meta, u_result_fifo.g_sync[3].u_write_to_read.meta,
                         u_result_fifo.g_sync[2].u_write_to_read.meta, u_result_fifo.g_sync[1].u_write_to_read.meta,
                         u_result_fifo.g_sync[0].u_write_to_read.meta})
  );

  // Check the synchronizers and that each side is quiet while it is held
  always_comb begin
    sample_release_in_order: assert (!u_smp_reset.u_sync.q || u_smp_reset.u_sync.meta);
    housekeeping_release_in_order: assert (!u_hk_reset.u_sync.q || u_hk_reset.u_sync.meta);
    no_write_while_held: assert (writer_open || !u_result_fifo.write);
    marker_ready_low_while_held: assert (writer_open || !marker_ready);
    reader_quiet_while_held: assert (reader_open || !read_valid);
  end

  // Step the epoch at every clear of the write side and tag each entry with it
  logic [1:0] epoch = '0;

  always_ff @(negedge writer_open) begin
    epoch <= epoch + 2'd1;
  end

  always_comb begin
    assume (result.margin[1:0] == epoch);
    assume (marker.malformed[1:0] == epoch);
  end

  // Check that every published entry was written since the last clear of the write side
  for (genvar index = 0; index < 16; index++) begin : g_entry_epoch
    logic [3:0] behind_reader;

    assign behind_reader = 4'(index) - u_result_fifo.read_binary[3:0];

    always_comb begin
      stored_entry_current: assert (!released || {1'b0, behind_reader} >= u_properties.published
                                    || u_result_fifo.g_entry[index].held.payload[1:0] == epoch);
    end
  end

  // Check that the entry taken and not yet written is of the current epoch while the writer is open
  always_comb begin
    taken_entry_current: assert (!released || !writer_open || u_result_fifo.write_select == '0
                                 || u_result_fifo.write_held.payload[1:0] == epoch);
  end

  // Check that the reader presents only entries of the current epoch while both resets are high
  logic [1:0] read_epoch;

  assign read_epoch = read_entry.marker ? read_entry.malformed[1:0] : read_entry.margin[1:0];

  always_comb begin
    read_entry_current: assert (!read_valid || !released || read_epoch == epoch);
  end

  // Step a count by one, saturating
  function automatic logic [15:0] counted(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // Keep the offer and the count as they were before the last write-clock edge
  logic        offered;
  logic        offered_written;
  logic        offered_in_flush;
  logic        offered_while_open;
  logic [15:0] dropped_before;

  always_ff @(posedge write_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      offered <= 1'b0;
      offered_written <= 1'b0;
      offered_in_flush <= 1'b0;
      offered_while_open <= 1'b0;
      dropped_before <= '0;
    end else begin
      offered <= result_valid;
      offered_written <= result_valid && u_result_fifo.write;
      offered_in_flush <= result_valid && !hk_rst_smp_n;
      offered_while_open <= result_valid && hk_rst_smp_n && !u_result_fifo.full;
      dropped_before <= dropped_results;
    end
  end

  // Check the dropped-results count
  always_comb begin
    result_written_or_counted: assert (!smp_rst_n || !offered || (offered_written ? dropped_results == dropped_before
                                                                                   : dropped_results == counted(dropped_before)));
    dropped_counted_in_flush: assert (!smp_rst_n || !offered_in_flush || dropped_results == counted(dropped_before));
    dropped_kept_without_sample_reset: assert (!smp_rst_n || dropped_results == dropped_before
                                               || dropped_results == counted(dropped_before));
    dropped_cleared_in_sample_reset: assert (smp_rst_n || dropped_results == '0);
  end

  // Count write-clock edges since each reset rose
  logic [2:0] edges_since_sample_release;
  logic [2:0] edges_since_housekeeping_release;

  always_ff @(posedge write_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      edges_since_sample_release <= '0;
    end else if (edges_since_sample_release != 3'd7) begin
      edges_since_sample_release <= edges_since_sample_release + 3'd1;
    end
  end

  always_ff @(posedge write_clk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      edges_since_housekeeping_release <= '0;
    end else if (edges_since_housekeeping_release != 3'd7) begin
      edges_since_housekeeping_release <= edges_since_housekeeping_release + 3'd1;
    end
  end

  // Check that each side takes the other domain's reset in order while it is held
  always_comb begin
    if (!rst_hk_n && housekeeping_falls_seen == housekeeping_falls) begin
      write_side_closes_in_order: assert ((housekeeping_low_edges < 2'd1 || !u_hk_reset_in_smp.meta)
                                          && (housekeeping_low_edges < 2'd2 || !hk_rst_smp_n)
                                          && (housekeeping_low_edges < 2'd3 || (!u_result_fifo.write_open
                                                                                && u_result_fifo.write_binary == '0))
                                          && (housekeeping_low_edges < 2'd1 || u_properties.read_gray_first == '0)
                                          && (housekeeping_low_edges < 2'd2 || u_result_fifo.read_gray_synced == '0));
    end
    if (!sample_reset_before) begin
      read_side_closes_in_order: assert ((sample_edges < 3'd1 + 3'(level_lateness) || !u_smp_reset_in_hk.meta)
                                         && (sample_edges < 3'd2 + 3'(level_lateness) || !smp_rst_hk_n)
                                         && (sample_edges < 3'd3 + 3'(level_lateness) || u_result_fifo.read_binary == '0)
                                         && (sample_edges < 3'd1 || u_properties.write_gray_first == '0)
                                         && (sample_edges < 3'd2 || u_result_fifo.write_gray_crossed == '0)
                                         && (sample_edges < 3'd3 || u_result_fifo.write_gray_delayed == '0)
                                         && (sample_edges < 3'd4 || u_result_fifo.write_gray_synced == '0));
    end
  end

  // Check that the fourth edge after the housekeeping reset rises is the first that can write,
  // and the sixth after the sample reset rises
  always_comb begin
    if (rst_hk_n) begin
      write_side_opens_in_order: assert ((edges_since_housekeeping_release >= 3'd1 || !u_hk_reset_in_smp.meta)
                                         && (edges_since_housekeeping_release >= 3'd2 || !hk_rst_smp_n)
                                         && (edges_since_housekeeping_release >= 3'd3 || !u_result_fifo.write_open));
      no_write_before_fourth_edge: assert (edges_since_housekeeping_release >= 3'd3 || !u_result_fifo.write);
    end
    write_side_opens_after_sample_reset: assert ((edges_since_sample_release >= 3'd1 || !u_smp_reset.u_sync.meta)
                                                 && (edges_since_sample_release >= 3'd2 || !smp_rst_n)
                                                 && (edges_since_sample_release >= 3'd3 || !u_hk_reset_in_smp.meta)
                                                 && (edges_since_sample_release >= 3'd4 || !hk_rst_smp_n)
                                                 && (edges_since_sample_release >= 3'd5 || !u_result_fifo.write_open));
  end

  // Check that the cleared write pointer never offers an entry
  // While rst_smp_n is low, read_valid must be low from the clk_hk edge at which the pointer cleared by
  // the reset reaches read_valid, VIEW_STAGES edges after the fall, because the read pointer then
  // points at an entry that is no longer in the FIFO.
  always_comb begin
    if (!rst_smp_n && sample_falls_seen == sample_falls && sample_edges >= 3'(VIEW_STAGES)) begin
      no_read_from_cleared_pointer: assert (!read_valid);
    end
  end

  // Reach each reset alone over a non-empty FIFO, reads on either side of it, and the fourth edge
  logic housekeeping_alone = 1'b0;
  logic read_after_housekeeping_reset = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!rst_hk_n) begin
      housekeeping_alone <= rst_smp_n;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst_hk_n && housekeeping_alone && aligned && read_valid && read_pop) begin
      read_after_housekeeping_reset <= 1'b1;
    end
  end

  always_comb begin
    sample_reset_alone_flushes: cover (!rst_smp_n && rst_hk_n && !smp_rst_hk_n && u_result_fifo.read_binary != '0);
    housekeeping_reset_alone_flushes: cover (rst_smp_n && !rst_hk_n && !hk_rst_smp_n && u_result_fifo.write_binary != '0);
    read_before_sample_reset_seen: cover (!rst_smp_n && rst_hk_n && read_valid && read_pop);
    counted_in_housekeeping_reset: cover (rst_smp_n && !rst_hk_n && dropped_results != dropped_before);
    entry_read_after_housekeeping_reset: cover (read_after_housekeeping_reset);
    written_at_fourth_edge: cover (edges_since_housekeeping_release == 3'd3 && result_valid && u_result_fifo.write
                                   && housekeeping_alone);
    written_before_reader_opens: cover (writer_open && !reader_open && u_result_fifo.write_binary != '0);
    counted_after_flush_release: cover (rst_hk_n && housekeeping_alone && offered_while_open
                                        && dropped_results != dropped_before);
  end

endmodule
