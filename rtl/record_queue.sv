// Two-entry record queue
module record_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  esno_pkg::record_t   in_record,
  output logic                out_valid,
  output esno_pkg::record_t   out_record,
  input  logic                out_ready
);

  esno_pkg::record_t entry [2];
  logic [1:0]        valid;
  logic              read_slot;
  logic              write_slot;
  logic              take;
  logic              free;
  logic              put;
  logic              raise;

  assign take = out_ready & valid[read_slot];

  // Write a slot that is empty or taken in the same edge
  assign free = ~valid[write_slot] | (take & (read_slot == write_slot));
  assign put  = in_valid & free;

  // Raise the entry's valid one cycle after its record is written, the cycle
  // in which the moment stage used to register it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      raise      <= 1'b0;
    end else begin
      raise <= put;
      if (take) begin
        valid[read_slot] <= 1'b0;
        read_slot        <= ~read_slot;
      end
      if (put) begin
        write_slot <= ~write_slot;
      end
      if (raise) begin
        valid[~write_slot] <= 1'b1;
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic              entry_clk;
    esno_pkg::record_t held;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (put && write_slot == 1'(slot)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= in_record;
      end
    end

    assign entry[slot] = held;
  end

  assign out_valid  = valid[read_slot];
  assign out_record = entry[read_slot];

  // Two entries cover the worst record rate of a lane. A record is written
  // only into a slot that is empty or taken in that edge, and the slot is
  // still empty when its valid rises.
  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> !valid[write_slot] || (take && read_slot == write_slot));
  assert property (@(posedge clk) disable iff (!rst_n) raise |-> !valid[~write_slot]);

endmodule
