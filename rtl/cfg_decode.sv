// Global configuration decoder
module cfg_decode #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           glob_valid,
  input  logic [LANES-1:0][30:0]     glob_word,
  input  logic [LANES-1:0][7:0]      malformed_count,
  input  logic [LANES-1:0][15:0]     dropped_config_count,
  input  logic [15:0]                dropped_results,
  output logic                       tab_we,
  output logic [2:0]                 tab_index,
  output logic [3:0]                 tab_field,
  output logic [15:0]                tab_value,
  output logic [7:0][15:0]           weight_a,
  output logic [7:0][15:0]           weight_b,
  output logic [7:0][15:0]           offset_c,
  output logic                       marker_valid,
  output esno_pkg::result_t          marker,
  input  logic                       marker_ready
);

  import esno_pkg::*;

  localparam logic [3:0] OP_ENTRY = 4'd2;
  localparam logic [3:0] OP_REPORT = 4'd3;
  localparam int QUEUE_DEPTH = 2 * LANES;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [2:0]  index;
    logic [3:0]  field;
    logic [15:0] value;
  } entry_t;

  // Register the global words and the lane counts
  logic [LANES-1:0]       entry_valid;
  entry_t [LANES-1:0]     entry;
  logic                   request;
  logic [LANES-1:0][7:0]  malformed_lane;
  logic [LANES-1:0][15:0] dropped_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry <= '0;
      request <= 1'b0;
      malformed_lane <= '0;
      dropped_lane <= '0;
    end else begin
      request <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_valid[lane] <= glob_valid[lane] && glob_word[lane][30:27] == OP_ENTRY
                             && glob_word[lane][23:20] <= 4'd12;
        entry[lane].index <= glob_word[lane][26:24];
        entry[lane].field <= glob_word[lane][23:20];
        entry[lane].value <= glob_word[lane][15:0];
        if (glob_valid[lane] && glob_word[lane][30:27] == OP_REPORT) begin
          request <= 1'b1;
        end
      end
      malformed_lane <= malformed_count;
      dropped_lane <= dropped_config_count;
    end
  end

  // Queue the entries of one cycle in lane order, so the highest lane is applied last
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0]    queue_count;
  logic                     queue_pop;
  entry_t [QUEUE_DEPTH-1:0] queue_next;
  logic [QUEUE_BITS-1:0]    count_next;
  logic [2:0]               overflow;

  assign queue_pop = (queue_count != '0);

  always_comb begin
    queue_next = queue;
    count_next = queue_count;
    if (queue_pop) begin
      for (int position = 0; position < QUEUE_DEPTH - 1; position++) begin
        queue_next[position] = queue[position + 1];
      end
      count_next = queue_count - 1'b1;
    end
    overflow = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_valid[lane]) begin
        if (count_next < QUEUE_BITS'(QUEUE_DEPTH)) begin
          queue_next[count_next] = entry[lane];
          count_next = count_next + 1'b1;
        end else begin
          overflow = overflow + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      queue <= queue_next;
      queue_count <= count_next;
    end
  end

  // Broadcast the head to the lanes and keep the estimator's weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_we <= 1'b0;
      tab_index <= '0;
      tab_field <= '0;
      tab_value <= '0;
      weight_a <= '0;
      weight_b <= '0;
      offset_c <= '0;
    end else begin
      tab_we <= queue_pop;
      tab_index <= queue[0].index;
      tab_field <= queue[0].field;
      tab_value <= queue[0].value;
      if (queue_pop) begin
        case (queue[0].field)
          4'd10: weight_a[queue[0].index] <= queue[0].value;
          4'd11: weight_b[queue[0].index] <= queue[0].value;
          4'd12: offset_c[queue[0].index] <= queue[0].value;
          default: ;
        endcase
      end
    end
  end

  // Count entries lost at a full queue
  logic [15:0] table_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_dropped <= '0;
    end else if (overflow != '0) begin
      table_dropped <= (17'(table_dropped) + 17'(overflow) > 17'hFFFF) ? 16'hFFFF
                                                                       : table_dropped + 16'(overflow);
    end
  end

  // Sum the lane counts with saturation
  logic [18:0] dropped_sum;
  logic [10:0] malformed_sum;
  logic [15:0] dropped_total;
  logic [7:0]  malformed_total;

  always_comb begin
    dropped_sum = 19'(table_dropped);
    malformed_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_sum = dropped_sum + 19'(dropped_lane[lane]);
      malformed_sum = malformed_sum + 11'(malformed_lane[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_total <= '0;
      malformed_total <= '0;
    end else begin
      dropped_total <= (dropped_sum > 19'hFFFF) ? 16'hFFFF : dropped_sum[15:0];
      malformed_total <= (malformed_sum > 11'd255) ? 8'd255 : malformed_sum[7:0];
    end
  end

  // Merge report requests into one pending marker. The marker waits
  // MERGE_CYCLES after the first request, so that requests close together
  // give one packet. A record that completed 128 lane cycles before a request
  // has left the estimator long before (record queue wait plus pipeline stay
  // under 64 cycles), so the wait keeps the marker behind its results.
  localparam int MERGE_CYCLES = 16;

  logic       pending;
  logic [3:0] merge_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      merge_wait <= '0;
    end else if (request && (!pending || marker_ready)) begin
      pending <= 1'b1;
      merge_wait <= 4'(MERGE_CYCLES - 1);
    end else if (merge_wait != '0) begin
      merge_wait <= merge_wait - 1'b1;
    end else if (marker_ready) begin
      pending <= 1'b0;
    end
  end

  assign marker_valid = pending && merge_wait == '0;

  always_comb begin
    marker = '0;
    marker.marker = 1'b1;
    marker.dropped_results = dropped_results;
    marker.dropped_config = dropped_total;
    marker.malformed = malformed_total;
  end

endmodule
