// Carrier configuration write queue
module config_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [5:0]  push_carrier,
  input  logic        push_mode,
  input  logic [19:0] push_value,
  input  logic        pop,
  output logic        ready,
  output logic        head_valid,
  output logic [5:0]  head_carrier,
  output logic        head_mode,
  output logic [19:0] head_value,
  input  logic [5:0]  search_carrier,
  output logic        mode_hit,
  output logic [19:0] mode_value,
  output logic        required_hit,
  output logic [15:0] required_value
);

  logic             storage_clk;
  logic [DEPTH-1:0] valid;
  logic [5:0]       carrier [DEPTH];
  logic             mode    [DEPTH];
  logic [19:0]      value   [DEPTH];
  logic [DEPTH-1:0] after_pop;
  logic [DEPTH-1:0] last_valid;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] write_slot;
  logic             write;

  // Accept while a slot is free, counting the head that leaves now
  assign ready = ~valid[DEPTH-1] | pop;
  assign write = push & ready;

  // Find the write slot from the valid bits alone, so that the late pop
  // only steers a final mux
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      after_pop[k]  = (k < DEPTH - 1) ? valid[k+1] : 1'b0;
      last_valid[k] = valid[k] & ~after_pop[k];
      first_free[k] = ~valid[k] & ((k == 0) ? 1'b1 : valid[k-1]);
      write_slot[k] = write & (pop ? last_valid[k] : first_free[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (pop ? after_pop : valid) | write_slot;
    end
  end

  clock_gate u_storage_gate (
    .clk      (clk),
    .enable   (write | pop),
    .scan_en  (scan_en),
    .gated_clk(storage_clk)
  );

  // Shift toward the head on a pop, so that age follows the slot index
  always_ff @(posedge storage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        carrier[k] <= '0;
        mode[k]    <= 1'b0;
        value[k]   <= '0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write_slot[k]) begin
          carrier[k] <= push_carrier;
          mode[k]    <= push_mode;
          value[k]   <= push_value;
        end else if (pop && k < DEPTH - 1) begin
          carrier[k] <= carrier[k+1];
          mode[k]    <= mode[k+1];
          value[k]   <= value[k+1];
        end
      end
    end
  end

  assign head_valid   = valid[0];
  assign head_carrier = carrier[0];
  assign head_mode    = mode[0];
  assign head_value   = value[0];

  // Find the youngest queued word of each kind for one carrier
  always_comb begin
    mode_hit       = 1'b0;
    mode_value     = '0;
    required_hit   = 1'b0;
    required_value = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (valid[k] && carrier[k] == search_carrier) begin
        if (mode[k]) begin
          mode_hit   = 1'b1;
          mode_value = value[k];
        end else begin
          required_hit   = 1'b1;
          required_value = value[k][15:0];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> valid[0]);

endmodule
