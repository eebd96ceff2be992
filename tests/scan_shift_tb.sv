`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 200;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks stand still: in shift the controllers pass scan_clk.
  interleave_cal dut (
    .clk_smp     (1'b0),
    .clk_fab     (1'b0),
    .scan_clk    (scan_clk),
    .rst_smp_n   (1'b1),
    .rst_fab_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .test_domain (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tap_data    ('0),
    .tap_valid   (1'b0),
    .in_data     ('0),
    .in_valid    (1'b0),
    .in_ready    (),
    .out_data    (),
    .out_valid   (),
    .out_ready   (1'b0)
  );

  int unsigned lengths [CHAINS];
  logic        pattern [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_bad [CHAINS];

  initial begin
    string       lengths_file;
    int          cycles;
    int unsigned state;
    logic        expected;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, lengths);

    // PATTERNS
    // A xorshift sequence per chain, seeded by the chain number.
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] + EXTRA_BITS > cycles) begin
        cycles = lengths[c] + EXTRA_BITS;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain is longer than %0d flops", MAX_CYCLES - EXTRA_BITS);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (c * 32'h0101_0101 + 1);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][t] = state[7];
      end
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end

    // SHIFT
    // Each flop takes the inverse of the one before, so a chain of N flops
    // gives at scan_out, after edge t, the bit driven before edge t-N+1,
    // inverted when N is odd.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      #(PERIOD / 2);
      scan_clk = 1'b1;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= lengths[c] && lengths[c] > 0) begin
          expected = pattern[c][t + 1 - lengths[c]] ^ lengths[c][0];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = t;
            end
          end
        end
      end
      #(PERIOD / 4);
      scan_clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d first %0d",
               c, lengths[c], compared[c], mismatches[c], unknown[c], first_bad[c]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
