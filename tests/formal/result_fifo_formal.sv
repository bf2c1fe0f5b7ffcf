// Result FIFO formal harness
module result_fifo_formal (
  input logic              write_clk,
  input logic              read_clk,
  input logic              rst_n,
  input logic              result_valid,
  input esno_pkg::result_t result,
  input logic              marker_valid,
  input esno_pkg::result_t marker,
  input logic              read_pop
);

  // Reset both domains together through the top's synchronizers
  logic write_rst_n;
  logic read_rst_n;
  logic write_flush_n;
  logic read_flush_n;

  reset_sync u_write_reset (
    .clk       (write_clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (read_clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (read_rst_n)
  );

  sync_2ff u_read_reset_in_write (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (rst_n),
    .q     (write_flush_n)
  );

  sync_2ff u_write_reset_in_read (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (rst_n),
    .q     (read_flush_n)
  );

  logic              marker_ready;
  logic [15:0]       dropped_results;
  logic              read_valid;
  esno_pkg::result_t read_entry;

  result_fifo u_result_fifo (
    .write_clk       (write_clk),
    .write_rst_n     (write_rst_n),
    .write_flush_n   (write_flush_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result          (result),
    .marker_valid    (marker_valid),
    .marker          (marker),
    .marker_ready    (marker_ready),
    .dropped_results (dropped_results),
    .read_clk        (read_clk),
    .read_rst_n      (read_rst_n),
    .read_flush_n    (read_flush_n),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_pop        (read_pop)
  );

  // Check the pointers in every step
  result_fifo_properties u_properties (
    .write_counting    (1'b1),
    .read_counting     (1'b1),
    .checked           (1'b1),
    .view_checked      (1'b1),
    .write_clk         (write_clk),
    .write_rst_n       (write_rst_n),
    .write_binary      (u_result_fifo.write_binary),
    .write_gray        (u_result_fifo.write_gray),
    .write_gray_published(u_result_fifo.write_gray_published),
    .write_select      (u_result_fifo.write_select),
    .read_gray_synced  (u_result_fifo.read_gray_synced),
    .write             (u_result_fifo.write),
    .write_open        (u_result_fifo.write_open),
    .read_clk          (read_clk),
    .read_rst_n        (read_rst_n),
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

  // Start in reset until both clocks have ticked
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
      assume (!rst_n);
    end
  end

  // Check that the resets release in order and leave the other side at its start
  always_comb begin
    write_release_in_order: assert (!u_write_reset.u_sync.q || u_write_reset.u_sync.meta);
    read_release_in_order: assert (!u_read_reset.u_sync.q || u_read_reset.u_sync.meta);
    reader_idle_in_write_reset: assert (write_rst_n || (u_result_fifo.read_binary == '0 && u_result_fifo.write_gray_synced == '0
                                                          && u_result_fifo.write_gray_delayed == '0
                                                          && u_result_fifo.write_gray_crossed == '0
                                                          && u_properties.write_gray_first == '0));
    writer_sees_start_in_read_reset: assert (read_rst_n || (u_result_fifo.read_gray_synced == '0
                                                           && u_properties.read_gray_first == '0));
    write_flush_in_order: assert (!write_flush_n || u_read_reset_in_write.meta);
    read_flush_in_order: assert (!read_flush_n || u_write_reset_in_read.meta);
    writer_at_start_in_flush: assert (write_flush_n || (u_result_fifo.write_binary == '0 && !u_result_fifo.write_open
                                                    && u_result_fifo.write_gray_published == '0 && u_result_fifo.write_select == '0));
    reader_at_start_in_flush: assert (read_flush_n || u_result_fifo.read_binary == '0);
  end

  // Reach a full FIFO, a wrap of the read pointer and a reset after traffic
  logic wrapped = 1'b0;
  logic written = 1'b0;

  always_ff @(posedge read_clk) begin
    if (u_result_fifo.read_binary == 5'd31 && read_pop && read_valid) begin
      wrapped <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (u_result_fifo.write) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    full_reached: cover (u_result_fifo.full && read_rst_n);
    wrap_reached: cover (wrapped);
    reset_after_traffic: cover (!rst_n && written && write_started && read_started);
  end

endmodule
