// Shift clock, scan input streams and the check of every scan output.
module scan_shift_stream #(
  parameter int    CHAINS = 4,
  parameter string BLOCK  = "zdec_engine"
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 5ns;   // 200 MHz
  localparam int      WALK_BITS    = 16;
  localparam int      EXTRA_BITS   = 256;   // shifted beyond the longest chain
  localparam int      REPORTS      = 5;     // mismatch lines per chain

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;
  int seed;
  int failed_chains;

  // CHAIN TABLE
  // Lengths and inversions come from the trace of the netlist. A chain without a length fails.
  task automatic read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int parity;
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])) begin
        $error("SCAN SHIFT %s: no traced length for chain %0d", BLOCK, c);
        length[c] = 0;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", c), parity)) begin
        parity = 0;
      end
      invert[c] = parity[0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  endtask

  // PATTERNS
  // A walking one, then a walking zero, each at a position of its own for each chain, then
  // random bits.
  task automatic make_patterns();
    cycles = longest + EXTRA_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        if (k < WALK_BITS) begin
          pattern[c][k] = (k == c % WALK_BITS);
        end else if (k < 2 * WALK_BITS) begin
          pattern[c][k] = (k - WALK_BITS != c % WALK_BITS);
        end else begin
          pattern[c][k] = $urandom_range(1, 0);
        end
      end
    end
  endtask

  // OUTPUT CHECK
  // After shift edge k, the output of a chain of length L shows input bit k - L + 1.
  task automatic check_outputs(int edge_index);
    for (int c = 0; c < CHAINS; c++) begin
      int source;
      logic expected;
      if (length[c] == 0) begin
        continue;
      end
      source = edge_index - length[c] + 1;
      if (source < 0) begin
        continue;
      end
      expected = pattern[c][source] ^ invert[c];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        if (mismatches[c] < REPORTS) begin
          $display("MISMATCH %s chain %0d: shift %0d, input bit %0d, expected %b, seen %b",
                   BLOCK, c, edge_index, source, expected, scan_out[c]);
        end
        mismatches[c]++;
      end
    end
  endtask

  // SHIFT
  initial begin
    clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chains();
    make_patterns();

    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      check_outputs(k);
      clk = 1'b0;
    end

    // VERDICT
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", c, length[c],
               invert[c] ? "inverting" : "true", checked[c], mismatches[c]);
      if (length[c] == 0 || mismatches[c] != 0 || checked[c] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT %s PASS (%0d chains, %0d shifts)", BLOCK, CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT %s FAIL (%0d of %0d chains)", BLOCK, failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
