// Shifts a random pattern through every scan chain of a stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int HALF_PERIOD_NS = 5;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_LENGTH = 8192;
  localparam int REPORT_LIMIT = 8;

`ifdef TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 2;
`endif

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clock = ~clock;

  // Data inputs float in shift mode, so an X that leaked from D into a chain
  // would show at scan_out.
`ifdef TOP
  mlse_top dut (
    .core_clk   (clock),
    .pclk       (clock),
    .core_rst_n (1'b1),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mlse_tile dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // chain lengths, one "index length" line per chain
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int value;
    int lines;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL: no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    lines = 0;
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN FAIL: bad line %0d %0d in %s", index, value, path);
        $finish;
      end
      length[index] = value;
      lines++;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // shift
  // Chain c gets its own pattern of runs of 1 to 16 equal bits, drawn from an
  // xorshift sequence. Runs toggle the logic about a quarter as often as
  // random bits do, which shortens the run as much, and still tell every
  // offset apart. After edge e the last flop of a chain of n flops holds the
  // bit driven before edge e - n + 1, inverted once for every flop because
  // the chain runs from QN to SI.
  bit sent [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int unsigned state [CHAINS];
  int run [CHAINS];
  bit level [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;

    #1;
    cycles = longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
      run[chain] = 0;
      level[chain] = 1'b0;
    end

    // The first rising edge comes at HALF_PERIOD_NS, after the first bit is driven.
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = sent[chain][edge_count - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                scan_out[chain], expected);
            end
          end
        end
        if (edge_count < cycles) begin
          if (run[chain] == 0) begin
            state[chain] ^= state[chain] << 13;
            state[chain] ^= state[chain] >> 17;
            state[chain] ^= state[chain] << 5;
            run[chain] = 1 + state[chain][3:0];
            level[chain] = ~level[chain];
          end
          run[chain]--;
          sent[chain][edge_count] = level[chain];
          scan_in[chain] = level[chain];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors", chain, length[chain], checked[chain],
        errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
