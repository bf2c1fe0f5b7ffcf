// Report unit
module report #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              smp_rst_n,
  input  logic              scan_en,
  input  logic              fifo_valid,
  input  esno_pkg::result_t fifo_entry,
  output logic              fifo_pop,
  output logic              rpt_valid,
  output logic [63:0]       rpt_data,
  input  logic              rpt_ready
);

  import esno_pkg::*;

  localparam int WORDS = 32 * LANES;
  localparam int CARRIERS = 2 * WORDS;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam int BUFFER_DEPTH = 4;
  localparam logic [7:0] HEADER_TYPE = 8'hA5;

  // Take one FIFO entry every cycle
  logic write_result;
  logic take_marker;

  assign fifo_pop = fifo_valid;
  assign write_result = fifo_valid && !fifo_entry.marker;
  assign take_marker = fifo_valid && fifo_entry.marker;

  // Flag carriers with a result, cleared by either reset
  logic flags_clk;
  logic [CARRIERS-1:0] flags;

  clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (write_result || !smp_rst_n),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (!smp_rst_n) begin
      flags <= '0;
    end else begin
      flags[fifo_entry.carrier[CARRIER_BITS-1:0]] <= 1'b1;
    end
  end

  // Merge requests and keep the header counts
  logic        pending;
  logic [15:0] header_dropped_results;
  logic [15:0] header_dropped_config;
  logic [7:0]  header_malformed;
  logic [7:0]  sequence_number;
  logic        sending;
  logic [WORD_BITS-1:0] word_address;
  logic        start_packet;
  logic        issue_read;
  logic        last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (take_marker) begin
        pending <= 1'b1;
      end else if (start_packet) begin
        pending <= 1'b0;
      end
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take_marker),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_dropped_results <= '0;
      header_dropped_config <= '0;
      header_malformed <= '0;
    end else begin
      header_dropped_results <= fifo_entry.dropped_results;
      header_dropped_config <= fifo_entry.dropped_config;
      header_malformed <= fifo_entry.malformed;
    end
  end

  // Output buffer, head at the port
  logic [BUFFER_DEPTH-1:0][63:0] buffer;
  logic [2:0]  buffer_count;
  logic [2:0]  read_pipe;
  logic [1:0]  in_flight;
  logic        pop_word;
  logic [2:0]  count_after_pop;
  logic        push_word;
  logic [63:0] push_data;

  assign pop_word = rpt_valid && rpt_ready;
  assign count_after_pop = buffer_count - 3'(pop_word);
  assign in_flight = 2'(read_pipe[0]) + 2'(read_pipe[1]) + 2'(read_pipe[2]);

  // Sequence a header and then every report word
  assign start_packet = !sending && pending && read_pipe == '0
                        && count_after_pop < 3'(BUFFER_DEPTH);
  assign issue_read = sending && !write_result
                      && 4'(count_after_pop) + 4'(in_flight) < 4'(BUFFER_DEPTH);
  assign last_read = (word_address == WORD_BITS'(WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word_address <= '0;
      sequence_number <= '0;
    end else if (start_packet) begin
      sending <= 1'b1;
      word_address <= '0;
      sequence_number <= sequence_number + 1'b1;
    end else if (issue_read) begin
      word_address <= word_address + 1'b1;
      if (last_read) begin
        sending <= 1'b0;
      end
    end
  end

  // Give the SRAM port to result writes first
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_half;
  logic        sram_upper;
  logic [63:0] sram_read_data;
  logic [1:0]  read_flags [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      read_pipe <= '0;
      read_flags[0] <= '0;
      read_flags[1] <= '0;
      read_flags[2] <= '0;
    end else begin
      sram_enable <= write_result || issue_read;
      sram_write <= write_result;
      if (write_result) begin
        sram_address <= fifo_entry.carrier[8:1];
      end else if (issue_read) begin
        sram_address <= 8'(word_address);
      end
      read_pipe <= {read_pipe[1:0], issue_read};
      read_flags[0] <= flags[2 * word_address +: 2];
      read_flags[1] <= read_flags[0];
      read_flags[2] <= read_flags[1];
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (write_result),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_half <= '0;
      sram_upper <= 1'b0;
    end else begin
      sram_half <= {fifo_entry.esno, fifo_entry.margin};
      sram_upper <= fifo_entry.carrier[0];
    end
  end

  sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({sram_half, sram_half}),
    .write_mask ({{32{sram_upper}}, {32{!sram_upper}}}),
    .read_data  (sram_read_data)
  );

  // Replace carriers without a result by the no-estimate code
  always_comb begin
    push_word = start_packet || read_pipe[2];
    if (start_packet) begin
      push_data = {HEADER_TYPE, sequence_number, 8'(WORDS), header_dropped_results,
                   header_dropped_config, header_malformed};
    end else begin
      push_data[31:0] = read_flags[2][0] ? sram_read_data[31:0] : {NO_ESTIMATE, NO_ESTIMATE};
      push_data[63:32] = read_flags[2][1] ? sram_read_data[63:32] : {NO_ESTIMATE, NO_ESTIMATE};
    end
  end

  // Shift the buffer on a transfer and append behind the last word
  logic [2:0] push_slot;

  assign push_slot = count_after_pop;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic slot_clk;
    logic load_new;

    assign load_new = push_word && push_slot == 3'(slot);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (pop_word || load_new),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer[slot] <= '0;
      end else if (load_new) begin
        buffer[slot] <= push_data;
      end else if (slot < BUFFER_DEPTH - 1) begin
        buffer[slot] <= buffer[(slot + 1) % BUFFER_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      rpt_valid <= 1'b0;
    end else begin
      buffer_count <= count_after_pop + 3'(push_word);
      rpt_valid <= (count_after_pop + 3'(push_word)) != '0;
    end
  end

  assign rpt_data = buffer[0];

endmodule
