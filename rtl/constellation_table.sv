// Constellation table of the carrier loops
module constellation_table #(
  parameter int PORTS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PORTS-1:0]         write,
  input  logic [PORTS-1:0][2:0]    write_index,
  input  logic [PORTS-1:0][3:0]    write_field,
  input  logic [PORTS-1:0][15:0]   write_value,
  input  logic [PORTS-1:0][2:0]    read_index,
  output esno_pkg::constellation_t [PORTS-1:0] read_entry
);

  logic [1:0]  rings      [8];
  logic [4:0]  points0    [8];
  logic [4:0]  points1    [8];
  logic [4:0]  points2    [8];
  logic [15:0] offset0    [8];
  logic [15:0] offset1    [8];
  logic [15:0] offset2    [8];
  logic [15:0] ratio0     [8];
  logic [15:0] ratio1     [8];
  logic [15:0] lock_limit [8];
  logic [2:0]  lock_shift [8];
  logic        table_clk;

  clock_gate u_table_gate (
    .clk      (clk),
    .enable   (|write),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  // Store the fields that the carrier loop uses, the highest port last
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        rings[k]      <= '0;
        points0[k]    <= '0;
        points1[k]    <= '0;
        points2[k]    <= '0;
        offset0[k]    <= '0;
        offset1[k]    <= '0;
        offset2[k]    <= '0;
        ratio0[k]     <= '0;
        ratio1[k]     <= '0;
        lock_limit[k] <= '0;
        lock_shift[k] <= '0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (write[port]) begin
          case (write_field[port])
            4'd0: rings[write_index[port]]      <= write_value[port][1:0];
            4'd1: points0[write_index[port]]    <= write_value[port][4:0];
            4'd2: points1[write_index[port]]    <= write_value[port][4:0];
            4'd3: points2[write_index[port]]    <= write_value[port][4:0];
            4'd4: offset0[write_index[port]]    <= write_value[port];
            4'd5: offset1[write_index[port]]    <= write_value[port];
            4'd6: offset2[write_index[port]]    <= write_value[port];
            4'd7: ratio0[write_index[port]]     <= write_value[port];
            4'd8: ratio1[write_index[port]]     <= write_value[port];
            4'd9: lock_limit[write_index[port]] <= write_value[port];
            4'd13: lock_shift[write_index[port]] <= write_value[port][2:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Read one entry for each lane
  // Estimator fields are not kept here.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_entry[port]            = '0;
      read_entry[port].rings      = rings[read_index[port]];
      read_entry[port].points0    = points0[read_index[port]];
      read_entry[port].points1    = points1[read_index[port]];
      read_entry[port].points2    = points2[read_index[port]];
      read_entry[port].offset0    = offset0[read_index[port]];
      read_entry[port].offset1    = offset1[read_index[port]];
      read_entry[port].offset2    = offset2[read_index[port]];
      read_entry[port].ratio0     = ratio0[read_index[port]];
      read_entry[port].ratio1     = ratio1[read_index[port]];
      read_entry[port].lock_limit = lock_limit[read_index[port]];
      read_entry[port].lock_shift = lock_shift[read_index[port]];
    end
  end

endmodule
