`timescale 1ns/1ps

// Four-state check of tcs_top: no unknown output after reset
module reset_x_tb;

  localparam int  RING_BITS = 964;
  localparam real RING_PERIOD = 50.0;
  localparam int  MIN_FRAMES = 20;
  localparam int  FRAME_WAIT_CYCLES = 600;

  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         crossing_strobe = 0;
  logic         counter_reset = 0;
  logic [511:0] link_data = 'x;
  wire  [223:0] lane_data;
  wire          lane_strobe;
  logic         ring_clk = 0;
  logic         ring_rst_n = 1;
  logic         ring_in = 0;
  logic         ring_shift = 0;
  logic         ring_update = 0;
  wire          ring_out;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  tcs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .crossing_strobe(crossing_strobe),
    .counter_reset  (counter_reset),
    .link_data      (link_data),
    .lane_data      (lane_data),
    .lane_strobe    (lane_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The core period comes from +period_ns, as in tcs_tb, so that the make
  // rules set it from the design for every bench at once.
  real core_period_ns = 6.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns <= 0.0)
      $fatal(1, "reset_x_tb: +period_ns must be positive, got %0.3f", core_period_ns);
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Output checks
  bit core_checking = 0;
  bit ring_checking = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int frames = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 10)
      $display("reset-x: %s unknown at %0.3f ns: %s", name, $realtime, value);
  endtask

  always @(negedge core_clk) begin
    if (!core_checking && dut.u_core_reset.rst_n_out === 1'b1)
      core_checking = 1;
    if (core_checking) begin
      core_edges++;
      if ($isunknown(lane_strobe))
        report_unknown("lane_strobe", $sformatf("%b", lane_strobe));
      if ($isunknown(lane_data))
        report_unknown("lane_data", $sformatf("%h", lane_data));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%h", scan_out));
      if (lane_strobe === 1'b1)
        frames++;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_checking && dut.u_ring_reset.rst_n_out === 1'b1)
      ring_checking = 1;
    if (ring_checking) begin
      ring_edges++;
      if ($isunknown(ring_out))
        report_unknown("ring_out", $sformatf("%b", ring_out));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  // Crossings
  // Inputs change at the falling edge of core_clk. The link words are known
  // from the strobe cycle to the edge after the strobe edge, and X otherwise.
  bit traffic_on = 0;

  function automatic logic [511:0] random_words();
    logic [511:0] words;
    for (int word = 0; word < 16; word++)
      words[32*word +: 32] = $urandom();
    return words;
  endfunction

  initial begin
    wait (traffic_on);
    forever begin
      int length;
      length = $urandom_range(3, 4);
      @(negedge core_clk);
      crossing_strobe = 1;
      link_data = random_words();
      @(negedge core_clk);
      crossing_strobe = 0;
      @(negedge core_clk);
      link_data = 'x;
      repeat (length - 2) @(negedge core_clk);
    end
  end

  // Ring image: datapath on, seven lanes, routing in slot order, random constants
  function automatic logic [RING_BITS-1:0] ring_image();
    logic [RING_BITS-1:0] image;
    image = '0;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < 16; slot++) begin
        image[240*p + 4*slot +: 4] = 4'(slot);
        image[240*p + 64 + 11*slot +: 11] = 11'($urandom_range(16, 2047));
      end
    end
    image[960] = 1'b1;
    image[963:961] = 3'd7;
    return image;
  endfunction

  task automatic ring_load(logic [RING_BITS-1:0] image);
    for (int stage = RING_BITS - 1; stage >= 0; stage--) begin
      @(negedge ring_clk);
      ring_shift = 1;
      ring_in = image[stage];
    end
    @(negedge ring_clk);
    ring_shift = 0;
    ring_in = 0;
  endtask

  // Sequence
  initial begin
    // Both resets asserted with the clocks running
    #2;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;

    // Strobes with unknown link words outside the sampling window
    repeat (20) @(negedge core_clk);
    traffic_on = 1;

    // One ring load and update
    repeat (2) @(negedge ring_clk);
    ring_load(ring_image());
    @(negedge ring_clk);
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
    repeat (4) @(negedge ring_clk);

    // Frames from the enabled datapath
    repeat (FRAME_WAIT_CYCLES) begin
      @(negedge core_clk);
      if (frames >= 2 * MIN_FRAMES)
        break;
    end
    @(negedge core_clk);

    if (!core_checking || !ring_checking || frames < MIN_FRAMES || unknowns != 0) begin
      $display("reset-x: FAIL, %0d unknown samples, %0d core and %0d ring edges checked, %0d frames (at least %0d needed)",
               unknowns, core_edges, ring_edges, frames, MIN_FRAMES);
      $error("reset-x failed");
    end else begin
      $display("reset-x: PASS, no unknown output in %0d core and %0d ring edges, %0d frames", core_edges, ring_edges, frames);
    end
    $finish;
  end

endmodule
