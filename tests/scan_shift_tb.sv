// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int MARKER = 32;
  localparam int TAIL = 256;
  localparam int PROGRESS_CYCLES = 500;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic ing_valid = 1'b0;
  logic ing_last = 1'b0;
  logic [159:0] ing_data = '0;
  logic res_ready = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic done;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  corydon_nle dut (.*);

  // Expected chains, traced from the database
  int flops [CHAINS];
  int latches [CHAINS];
  int inverting [CHAINS];
  real clk_lag_ns = 0.0;
  int unsigned seed = 1;

  // Stimulus and response, one bit per chain per cycle
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Drive both clocks at the shift period
  // A positive lag delays clk behind cfg_clk, which is the case that the
  // lockup latch between the two domains must cover. A negative one delays
  // cfg_clk instead.
  initial begin
    void'($value$plusargs("clk_lag_ns=%f", clk_lag_ns));
    fork
      begin
        if (clk_lag_ns < 0.0)
          #(-clk_lag_ns);
        forever #(HALF_PERIOD_NS) cfg_clk = ~cfg_clk;
      end
      begin
        if (clk_lag_ns > 0.0)
          #(clk_lag_ns);
        forever #(HALF_PERIOD_NS) clk = ~clk;
      end
    join
  end

  initial begin
    int longest;
    int search;
    int cycles;
    int failures;
    int unsigned state;

    // Read the chains
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain])
          || !$value$plusargs($sformatf("latches%0d=%%d", chain), latches[chain])
          || !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain])) begin
        $display("scan_shift: no expected figures for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (flops[chain] > longest)
        longest = flops[chain];
      $display("scan_shift: chain %0d expects flops %0d, lockup latches %0d, inverting stages %0d",
               chain, flops[chain], latches[chain], inverting[chain]);
    end
    if (longest == 0) begin
      $display("scan_shift: every chain is empty");
      $display("SCAN FAIL");
      $finish;
    end

    // Build the pattern
    // Lengths up to twice the longest chain are searched, and every length
    // is compared over the same window, which holds a run of zeros and a run
    // of ones after the pseudo-random part.
    search = 2 * longest + 16;
    cycles = search + longest + 2 * MARKER + TAIL;
    stimulus = new[cycles];
    observed = new[cycles];
    state = 32'h9E3779B9 ^ seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next_random(state);
      stimulus[cycle] = state[CHAINS-1:0];
      if (cycle >= search && cycle < search + MARKER)
        stimulus[cycle] = '0;
      else if (cycle >= search + MARKER && cycle < search + 2 * MARKER)
        stimulus[cycle] = '1;
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns, clk %0.2f ns behind cfg_clk, seed %0d",
             cycles, 2.0 * HALF_PERIOD_NS, clk_lag_ns, seed);

    // Shift with scan_en high
    // The output is sampled and the next bit applied at the falling edge, so
    // a bit applied in cycle k leaves a chain of n flops in cycle k + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
      if (cycle % PROGRESS_CYCLES == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Find each chain's first clean alignment
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      bit polarity;
      bit expected_polarity;
      int mismatches;
      int first_mismatch;

      measured = 0;
      polarity = 1'b0;
      for (int length = 1; length <= search && measured == 0; length++) begin
        bit candidate;
        bit clean;
        candidate = observed[search][chain] ^ stimulus[search - length][chain];
        clean = 1'b1;
        for (int cycle = search; cycle < cycles && clean; cycle++)
          if (observed[cycle][chain] != (stimulus[cycle - length][chain] ^ candidate))
            clean = 1'b0;
        if (clean) begin
          measured = length;
          polarity = candidate;
        end
      end

      // Count mismatches at the expected length for the log
      expected_polarity = inverting[chain] % 2;
      mismatches = 0;
      first_mismatch = -1;
      if (flops[chain] <= search) begin
        for (int cycle = search; cycle < cycles; cycle++) begin
          if (observed[cycle][chain] != (stimulus[cycle - flops[chain]][chain] ^ expected_polarity)) begin
            mismatches++;
            if (first_mismatch < 0)
              first_mismatch = cycle;
          end
        end
      end

      if (measured == flops[chain] && polarity == expected_polarity) begin
        $display("scan_shift: chain %0d measured %0d, expected %0d, output %0s, ok",
                 chain, measured, flops[chain], polarity ? "inverted" : "true");
      end else begin
        failures++;
        if (measured == 0)
          $display("scan_shift: chain %0d has no clean alignment up to %0d cycles, expected %0d %0s",
                   chain, search, flops[chain], expected_polarity ? "inverted" : "true");
        else
          $display("scan_shift: chain %0d measured %0d %0s, expected %0d %0s",
                   chain, measured, polarity ? "inverted" : "true",
                   flops[chain], expected_polarity ? "inverted" : "true");
        $display("scan_shift: chain %0d has %0d mismatches of %0d at the expected alignment, first in cycle %0d",
                 chain, mismatches, cycles - search, first_mismatch);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $display("scan_shift: watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
