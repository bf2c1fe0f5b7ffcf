// Result FIFO pointer properties
module result_fifo_properties (
  input logic       write_counting,
  input logic       read_counting,
  input logic       checked,
  input logic       view_checked,
  input logic       write_clk,
  input logic       write_rst_n,
  input logic [4:0] write_binary,
  input logic [4:0] write_gray,
  input logic [4:0] write_gray_published,
  input logic [15:0] write_select,
  input logic [4:0] read_gray_synced,
  input logic       write,
  input logic       write_open,
  input logic       read_clk,
  input logic       read_rst_n,
  input logic [4:0] read_binary,
  input logic [4:0] read_gray,
  input logic [4:0] write_gray_synced,
  input logic [4:0] write_gray_delayed,
  input logic [4:0] write_gray_crossed,
  input logic [4:0] read_gray_first,
  input logic [4:0] write_gray_first
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int index = 3; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Keep each pointer as it was before the last edge of its own clock
  logic [4:0] write_binary_before;
  logic [4:0] write_gray_before;
  logic [4:0] write_gray_published_before;
  logic       write_counting_before;
  logic [4:0] read_binary_before;
  logic [4:0] read_gray_before;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_before <= '0;
      write_gray_before <= '0;
      write_gray_published_before <= '0;
      write_counting_before <= 1'b0;
    end else begin
      write_binary_before <= write_binary;
      write_gray_before <= write_gray;
      write_gray_published_before <= write_gray_published;
      write_counting_before <= write_counting;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_before <= '0;
      read_gray_before <= '0;
    end else begin
      read_binary_before <= read_binary;
      read_gray_before <= read_gray;
    end
  end

  // Distances around the 32-entry pointer space
  logic [4:0] stored;
  logic [4:0] writer_view_of_reader;
  logic [4:0] written_ahead_of_writer_view;
  logic [4:0] reader_view_of_writer;

  assign stored = write_binary - read_binary;
  assign writer_view_of_reader = read_binary - to_binary(read_gray_synced);
  assign written_ahead_of_writer_view = write_binary - to_binary(read_gray_synced);
  assign reader_view_of_writer = to_binary(write_gray_synced) - read_binary;

  // Entries taken and not yet published, and the entries that the published pointer covers
  logic [4:0] unpublished;
  logic [4:0] published;
  logic [4:0] published_binary;

  assign published_binary = to_binary(write_gray_published);
  assign unpublished = write_binary - published_binary;
  assign published = published_binary - read_binary;

  // Distances of the earlier synchronizer stages
  logic [4:0] writer_first_of_reader;
  logic [4:0] reader_first_of_writer;
  logic [4:0] reader_crossed_of_writer;
  logic [4:0] reader_delayed_of_writer;

  assign writer_first_of_reader = read_binary - to_binary(read_gray_first);
  assign reader_first_of_writer = to_binary(write_gray_first) - read_binary;
  assign reader_crossed_of_writer = to_binary(write_gray_crossed) - read_binary;
  assign reader_delayed_of_writer = to_binary(write_gray_delayed) - read_binary;

  always_comb begin
    // Check that each pointer is the Gray code of its count
    write_is_gray: assert (write_gray == to_gray(write_binary));
    read_is_gray: assert (read_gray == to_gray(read_binary));
    pointers_before_are_gray: assert (write_gray_before == to_gray(write_binary_before)
                                      && read_gray_before == to_gray(read_binary_before));
  end

  // Check the steps of each side while it counts
  always_comb begin
    if (write_counting) begin
      write_steps_by_one: assert (write_binary == write_binary_before || write_binary == write_binary_before + 5'd1);
      write_gray_one_bit: assert ($countones(write_gray ^ write_gray_before) <= 1);
    end
    if (read_counting) begin
      read_steps_by_one: assert (read_binary == read_binary_before || read_binary == read_binary_before + 5'd1);
      read_gray_one_bit: assert ($countones(read_gray ^ read_gray_before) <= 1);
    end
  end

  // Check the rest while both sides count from the same flush
  always_comb begin
    if (checked) begin
      // Check that the reader never passes the writer and the writer never laps the reader
      reader_behind_writer: assert (stored <= 5'd16);

      // Check that each side sees the other's pointer late, never early
      writer_view_late: assert (writer_view_of_reader <= written_ahead_of_writer_view && written_ahead_of_writer_view <= 5'd16);
      reader_view_late: assert ((!view_checked || reader_view_of_writer <= reader_delayed_of_writer)
                                && reader_delayed_of_writer <= reader_crossed_of_writer
                                && reader_crossed_of_writer <= reader_first_of_writer
                                && reader_first_of_writer <= published && published <= stored);
      writer_first_late: assert (writer_first_of_reader <= writer_view_of_reader);

      // Check that a write never lands on an entry that the reader has not popped
      write_to_free_entry: assert (!write || stored < 5'd16);
    end
  end

  // Check that the published pointer follows the taken count by at most one entry, and that only the
  // entry taken in the cycle before is selected, which the published pointer does not yet cover
  always_comb begin
    writer_closed_at_start: assert (write_open || (write_binary == '0 && write_gray == '0
                                                   && write_gray_published == '0 && write_select == '0));
    published_follows_taken: assert (!write_open || write_gray_published == write_gray_before);
    if (write_counting) begin
      published_gray_one_bit: assert (!write_counting_before
                                      || $countones(write_gray_published ^ write_gray_published_before) <= 1);
      published_lags_by_one: assert (unpublished <= 5'd1);
      select_one_hot: assert ($countones(write_select) <= 1);
      select_taken_entry: assert ((write_select == '0 && unpublished == 5'd0)
                                  || (unpublished == 5'd1
                                      && write_select == 16'(1) << published_binary[3:0]));
    end
  end

endmodule
