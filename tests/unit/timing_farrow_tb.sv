// Farrow interpolator testbench
module timing_farrow_tb;

  localparam int FIELDS = 11;
  localparam int LATENCY = 8;
  localparam int MAX_CASES = 65536;

  logic               clk = 1'b0;
  logic signed [11:0] a_i = '0;
  logic signed [11:0] a_q = '0;
  logic signed [11:0] b_i = '0;
  logic signed [11:0] b_q = '0;
  logic signed [11:0] c_i = '0;
  logic signed [11:0] c_q = '0;
  logic signed [11:0] d_i = '0;
  logic signed [11:0] d_q = '0;
  logic        [11:0] mu = '0;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  logic [15:0]        words [FIELDS * MAX_CASES];
  string              file;
  int                 cases;
  int                 errors = 0;

  farrow_interpolator dut (
    .clk (clk),
    .a_i (a_i),
    .a_q (a_q),
    .b_i (b_i),
    .b_q (b_q),
    .c_i (c_i),
    .c_q (c_q),
    .d_i (d_i),
    .d_q (d_q),
    .mu  (mu),
    .y_i (y_i),
    .y_q (y_q)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "timing_farrow_tb: give +vectors=FILE");
    end
    if (!$value$plusargs("cases=%d", cases) || cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "timing_farrow_tb: give +cases=N, 1 to %0d", MAX_CASES);
    end
    $readmemh(file, words, 0, FIELDS * cases - 1);
    $display("timing_farrow_tb: %0d cases from %s", cases, file);

    // one case a cycle, each result checked LATENCY cycles later
    for (int cycle = 0; cycle < cases + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < cases) begin
        {a_i, a_q, b_i, b_q} = {words[FIELDS*cycle][11:0], words[FIELDS*cycle+1][11:0],
                                words[FIELDS*cycle+2][11:0], words[FIELDS*cycle+3][11:0]};
        {c_i, c_q, d_i, d_q} = {words[FIELDS*cycle+4][11:0], words[FIELDS*cycle+5][11:0],
                                words[FIELDS*cycle+6][11:0], words[FIELDS*cycle+7][11:0]};
        mu = words[FIELDS*cycle+8][11:0];
      end
      if (cycle >= LATENCY) begin
        int index;
        index = cycle - LATENCY;
        if (y_i !== words[FIELDS*index+9][13:0] || y_q !== words[FIELDS*index+10][13:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("timing_farrow_tb: case %0d: y is (%h, %h), expected (%h, %h)", index, y_i, y_q,
                     words[FIELDS*index+9][13:0], words[FIELDS*index+10][13:0]);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "timing_farrow_tb: FAIL, %0d of %0d cases differ", errors, cases);
    end
    $display("timing_farrow_tb: PASS, %0d cases", cases);
    $finish;
  end

endmodule
