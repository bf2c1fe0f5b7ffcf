// Global configuration decoder
module cfg_decode #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANES-1:0]           glob_valid,
  input  logic [LANES-1:0][30:0]     glob_word,
  input  logic [LANES-1:0][7:0]      malformed_count,
  input  logic [LANES-1:0][15:0]     dropped_config_count,
  input  logic [15:0]                dropped_results,
  input  logic [LANES-1:0][2:0]      table_index,
  output esno_pkg::constellation_t [LANES-1:0] table_entry,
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
                             && glob_word[lane][23:20] <= 4'd13;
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

  // Register the entries of one cycle together. They apply in lane order,
  // so the highest lane's value stays, here and in the carrier loops' table.
  logic [LANES-1:0]       tab_we;
  logic [LANES-1:0][2:0]  tab_index;
  logic [LANES-1:0][3:0]  tab_field;
  logic [LANES-1:0][15:0] tab_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_we <= '0;
      tab_index <= '0;
      tab_field <= '0;
      tab_value <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tab_we[lane] <= entry_valid[lane];
        tab_index[lane] <= entry[lane].index;
        tab_field[lane] <= entry[lane].field;
        tab_value[lane] <= entry[lane].value;
      end
    end
  end

  // Register each lane's table index beside the table
  // A lane reads its entry in the cycle of its load (restore phase 7), and its index comes from the
  // restored mode at phase 3, so the index of the cycle before is the same one. The register keeps the
  // lane's restore logic and the wire across the block off the table's read path.
  logic [LANES-1:0][2:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= table_index;
    end
  end

  // Hold the ring entries for every lane
  constellation_table #(.PORTS(LANES)) u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (tab_we),
    .write_index(tab_index),
    .write_field(tab_field),
    .write_value(tab_value),
    .read_index (read_index),
    .read_entry (table_entry)
  );

  // Estimator constants, clocked only in a cycle with an entry
  logic constants_clk;

  clock_gate u_constants_gate (
    .clk      (clk),
    .enable   (|entry_valid),
    .scan_en  (scan_en),
    .gated_clk(constants_clk)
  );

  always_ff @(posedge constants_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_a <= '0;
      weight_b <= '0;
      offset_c <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_valid[lane]) begin
          case (entry[lane].field)
            4'd10: weight_a[entry[lane].index] <= entry[lane].value;
            4'd11: weight_b[entry[lane].index] <= entry[lane].value;
            4'd12: offset_c[entry[lane].index] <= entry[lane].value;
            default: ;
          endcase
        end
      end
    end
  end

  // Sum the lane counts with saturation
  logic [18:0] dropped_sum;
  logic [10:0] malformed_sum;
  logic [15:0] dropped_total;
  logic [7:0]  malformed_total;

  always_comb begin
    dropped_sum = '0;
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
