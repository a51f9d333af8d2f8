`timescale 1ns/1ps

// Scan shift through every chain of a layout netlist
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam string LEVEL = "tcs_top";
  localparam int    CHAINS = 20;
`else
  localparam string LEVEL = "tcs_partition";
  localparam int    CHAINS = 4;
`endif
  localparam real SHIFT_PERIOD = 40.0;
  localparam real RING_DELAY = 10.0;
  localparam int  RANDOM_BITS = 512;
  localparam int  ALTERNATING_BITS = 128;
  localparam int  MAX_LENGTH = 4096;

  logic              core_clk = 0;
  logic              ring_clk = 0;
  logic              core_rst_n = 0;
  logic              ring_rst_n = 0;
  logic              scan_en = 0;
  logic              scan_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Design
`ifdef SCAN_TOP
  wire [223:0] lane_data;
  wire         lane_strobe;
  wire         ring_out;

  tcs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .crossing_strobe(1'b0),
    .counter_reset  (1'b0),
    .link_data      (512'd0),
    .lane_data      (lane_data),
    .lane_strobe    (lane_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (1'b0),
    .ring_shift     (1'b0),
    .ring_update    (1'b0),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wire [159:0] hist_bins;
  wire [3:0]   hist_bunch;
  wire         hist_vote_fail;
  wire [167:0] packed_cells;
  wire [3:0]   packed_count;
  wire         packed_error;
  wire         ring_out;

  tcs_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .link_data       (128'd0),
    .crossing_start  (1'b0),
    .crossing_index  (8'd0),
    .config_load     (1'b0),
    .datapath_enable (1'b0),
    .cutoff_valid    (1'b0),
    .cutoff_index    (3'd0),
    .cutoff_bin      (5'd0),
    .cutoff_allowance(4'd0),
    .hist_bins       (hist_bins),
    .hist_bunch      (hist_bunch),
    .hist_vote_fail  (hist_vote_fail),
    .packed_cells    (packed_cells),
    .packed_count    (packed_count),
    .packed_error    (packed_error),
    .ring_shift      (1'b0),
    .ring_in         (1'b0),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Clocks
  // Both run at the shift period, ring_clk a quarter period behind core_clk,
  // so that every input change at a falling edge is clear of both rising edges.
  initial forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_DELAY);
    forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Chain lengths
  // Chain 4p+3 and chain 19 are on ring_clk, the others on core_clk.
  int  length [CHAINS];
  bit  length_known [CHAINS];
  int  longest = 0;

  function automatic bit on_ring_clk(int chain);
    return chain % 4 == 3;
  endfunction

  // Patterns
  // Every chain gets its own pseudo-random sequence, so that swapped or
  // crossed chains show up, followed by alternating ones and zeros.
  bit   pattern [CHAINS][];
  logic seen [CHAINS][];
  int   shift_cycles;

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = new[shift_cycles];
      seen[chain] = new[shift_cycles + 1];
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = cycle < RANDOM_BITS ? state[0] : cycle[0];
      end
    end
  endfunction

  // Shift in one clock domain
  // At falling edge n the bench samples scan_out and then drives bit n, so a
  // chain of L flops shows bit n at falling edge n + L.
  task automatic shift_domain(bit ring);
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring_clk(chain) != ring)
          continue;
        seen[chain][cycle] = scan_out[chain];
        if (cycle < shift_cycles)
          scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // Checks
  function automatic int errors_at(int chain, int source, int delay, int first, int count);
    int errors = 0;
    for (int bit_index = first; bit_index < first + count; bit_index++)
      if (seen[chain][bit_index + delay] !== logic'(pattern[source][bit_index]))
        errors++;
    return errors;
  endfunction

  // Where a chain's output matches some chain's random pattern, for the
  // failure message
  function automatic string diagnosis(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay + RANDOM_BITS <= shift_cycles; delay++)
        if (errors_at(chain, source, delay, 0, RANDOM_BITS) == 0)
          return $sformatf("shows the pattern of chain %0d after %0d cycles", source, delay);
    return "shows no chain's pattern at any delay";
  endfunction

  int failed = 0;

  function automatic void check_chain(int chain);
    string clock = on_ring_clk(chain) ? "ring_clk" : "core_clk";
    int    random_errors;
    int    alternating_errors;
    if (!length_known[chain]) begin
      $display("scan-shift: chain %0d %s FAIL, no length read", chain, clock);
      failed++;
      return;
    end
    random_errors = errors_at(chain, chain, length[chain], 0, RANDOM_BITS);
    alternating_errors = errors_at(chain, chain, length[chain], RANDOM_BITS, ALTERNATING_BITS);
    if (random_errors == 0 && alternating_errors == 0) begin
      $display("scan-shift: chain %0d %s %0d flops PASS", chain, clock, length[chain]);
    end else begin
      $display("scan-shift: chain %0d %s %0d flops FAIL, %0d of %0d random and %0d of %0d alternating bits wrong, %s",
               chain, clock, length[chain], random_errors, RANDOM_BITS, alternating_errors, ALTERNATING_BITS,
               diagnosis(chain));
      failed++;
    end
  endfunction

  // Sequence
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_known[chain] = $value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
                            && length[chain] > 0 && length[chain] <= MAX_LENGTH;
      if (length_known[chain] && length[chain] > longest)
        longest = length[chain];
    end
    shift_cycles = longest + RANDOM_BITS + ALTERNATING_BITS;
    make_patterns();

    // Scan mode entered with both resets asserted
    repeat (2) @(negedge core_clk);
    scan_mode = 1;
    scan_en = 1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    @(negedge core_clk);

    fork
      shift_domain(0);
      shift_domain(1);
    join

    // Resets asserted before scan mode falls
    @(negedge core_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    @(negedge core_clk);
    scan_en = 0;
    scan_mode = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (failed == 0) begin
      $display("scan-shift: %s PASS, %0d chains, %0d shift cycles", LEVEL, CHAINS, shift_cycles);
    end else begin
      $display("scan-shift: %s FAIL, %0d of %0d chains", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
