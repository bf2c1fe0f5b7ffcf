// Result FIFO from clk_smp to clk_hk
module result_fifo (
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_flush_n,
  input  logic              scan_en,
  input  logic              result_valid,
  input  esno_pkg::result_t result,
  input  logic              marker_valid,
  input  esno_pkg::result_t marker,
  output logic              marker_ready,
  output logic [15:0]       dropped_results,
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_flush_n,
  output logic              read_valid,
  output esno_pkg::result_t read_entry,
  input  logic              read_pop
);

  import esno_pkg::*;

  localparam int DEPTH = 16;

  // An entry holds a result (carrier, Es/No, margin) or a marker (three counts)
  typedef struct packed {
    logic        marker;
    logic [40:0] payload;
  } entry_t;

  // Take results at once and markers when there is room
  // write_binary and write_gray count the entries taken. An entry is written one clock after it is
  // taken, from the held copy and through a one-hot select register, and write_gray_published, the
  // pointer that the read side sees, takes the entry in at the same edge.
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_published;
  logic [4:0]  read_gray_synced;
  logic        write_open;
  logic        writable;
  logic        full;
  logic        write_result;
  logic        write_marker;
  logic        write;
  entry_t      write_entry;
  entry_t      write_held;
  logic [15:0] write_select;

  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign writable = write_open && write_flush_n && !full;
  assign write_result = result_valid && writable;
  assign write_marker = !result_valid && marker_valid && writable;
  assign write = write_result || write_marker;
  assign marker_ready = write_marker;

  always_comb begin
    write_entry.marker = !result_valid;
    if (result_valid) begin
      write_entry.payload = {result.carrier, result.esno, result.margin};
    end else begin
      write_entry.payload = {1'b0, marker.dropped_results, marker.dropped_config, marker.malformed};
    end
  end

  // Flush the write side on the clock while the read side's reset is seen
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
      write_gray_published <= '0;
      write_select <= '0;
    end else if (!write_flush_n) begin
      write_open <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
      write_gray_published <= '0;
      write_select <= '0;
    end else begin
      write_open <= 1'b1;
      write_gray_published <= write_gray;
      write_select <= '0;
      if (write) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
        write_select[write_binary[3:0]] <= 1'b1;
      end
    end
  end

  // Hold the entry taken until it is written
  logic held_clk;

  clock_gate u_held_gate (
    .clk       (write_clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    write_held <= write_entry;
  end

  // Count results lost at a full or resetting FIFO
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      dropped_results <= '0;
    end else if (result_valid && !write_result && dropped_results != 16'hFFFF) begin
      dropped_results <= dropped_results + 1'b1;
    end
  end

  // Store each entry behind its own clock gate
  // Each gate takes its enable straight from a select flop, which a reset can only lower. However the
  // clears of a reset spread, it then clocks no entry but the one taken in the cycle before.
  entry_t storage [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk       (write_clk),
      .enable    (write_select[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    entry_t held;

    always_ff @(posedge entry_clk) begin
      held <= write_held;
    end

    assign storage[index] = held;
  end

  // Pointer crossings
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] write_gray_crossed;
  logic [4:0] write_gray_delayed;
  logic [4:0] write_gray_synced;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_sync
    sync_2ff u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );

    sync_2ff u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray_published[bit_index]),
      .q     (write_gray_crossed[bit_index])
    );
  end

  // Delay the write pointer by two more clk_hk edges
  // A sample reset clears the published pointer at once, and its level synchronizer in this domain may
  // see the reset up to two edges after the pointer synchronizer sees the cleared pointer (an edge
  // between the two arrivals, then a late capture). Two more stages keep the cleared pointer out of
  // read_valid until read_flush_n has fallen.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_delayed <= '0;
      write_gray_synced <= '0;
    end else begin
      write_gray_delayed <= write_gray_crossed;
      write_gray_synced <= write_gray_delayed;
    end
  end

  // Read side
  entry_t head;

  assign read_valid = read_flush_n && (read_gray != write_gray_synced);
  assign head = storage[read_binary[3:0]];

  always_comb begin
    read_entry = '0;
    read_entry.marker = head.marker;
    if (head.marker) begin
      read_entry.dropped_results = head.payload[39:24];
      read_entry.dropped_config = head.payload[23:8];
      read_entry.malformed = head.payload[7:0];
    end else begin
      read_entry.carrier = head.payload[40:32];
      read_entry.esno = head.payload[31:16];
      read_entry.margin = head.payload[15:0];
    end
  end

  // Flush the read side on the clock while the write side's reset is seen
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_flush_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
    end
  end

endmodule
