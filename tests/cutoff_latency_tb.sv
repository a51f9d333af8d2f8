`timescale 1ns/1ps

// Histogram-to-cutoff latency of tcs_top, measured at the partition ports
module cutoff_latency_tb;

  localparam int  RING_BITS = 964;
  localparam real RING_PERIOD = 50.0;
  localparam int  LIMIT = 9;
  localparam int  CROSSINGS = 500;
  localparam int  STROBES_MAX = 4000;

  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         crossing_strobe = 0;
  logic         counter_reset = 0;
  logic [511:0] link_data = '0;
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
      $fatal(1, "cutoff_latency_tb: +period_ns must be positive, got %0.3f", core_period_ns);
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Partition ports
  logic [3:0][159:0] hist_bins;
  logic [3:0]        cutoff_valid;
  logic [3:0][2:0]   cutoff_index;
  logic              crossing_taken;
  logic [7:0]        crossing_index;

  assign hist_bins[0]    = dut.u_partition_0.hist_bins;
  assign hist_bins[1]    = dut.u_partition_1.hist_bins;
  assign hist_bins[2]    = dut.u_partition_2.hist_bins;
  assign hist_bins[3]    = dut.u_partition_3.hist_bins;
  assign cutoff_valid[0] = dut.u_partition_0.cutoff_valid;
  assign cutoff_valid[1] = dut.u_partition_1.cutoff_valid;
  assign cutoff_valid[2] = dut.u_partition_2.cutoff_valid;
  assign cutoff_valid[3] = dut.u_partition_3.cutoff_valid;
  assign cutoff_index[0] = dut.u_partition_0.cutoff_index;
  assign cutoff_index[1] = dut.u_partition_1.cutoff_index;
  assign cutoff_index[2] = dut.u_partition_2.cutoff_index;
  assign cutoff_index[3] = dut.u_partition_3.cutoff_index;
  assign crossing_taken  = dut.u_partition_0.crossing_start & dut.u_partition_0.datapath_enable;
  assign crossing_index  = dut.u_partition_0.crossing_index;

  // Measurement
  // Registers are read at the falling edge of core_clk. A histogram seen
  // there was loaded at the last rising edge, and a cutoff_valid seen there
  // is taken by the partition at the next one.
  int  edge_count = 0;
  bit  monitoring = 0;
  int  errors = 0;
  int  taken = 0;
  int  measured = 0;
  int  latency_min = 1000;
  int  latency_max = 0;
  logic [3:0][159:0] last_hist;
  int  hist_waiting [4][$];
  int  cutoff_waiting [4][$];
  int  hist_edge [4][$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("cutoff-latency: %s at %0.3f ns", message, $realtime);
  endfunction

  always @(posedge core_clk)
    edge_count++;

  always @(negedge core_clk) begin
    if (monitoring) begin
      if (crossing_taken) begin
        taken++;
        for (int p = 0; p < 4; p++)
          hist_waiting[p].push_back(crossing_index);
      end

      for (int p = 0; p < 4; p++) begin
        int index;
        int latency;

        if (hist_bins[p] !== last_hist[p]) begin
          last_hist[p] = hist_bins[p];
          if (hist_waiting[p].size() == 0) begin
            fail($sformatf("partition %0d loaded a histogram with no crossing taken", p));
          end else begin
            index = hist_waiting[p].pop_front();
            if (hist_bins[p][9:5] != 5'(index % 16 + 1))
              fail($sformatf("partition %0d histogram of crossing %0d has %0d cells in bin 1", p, index, hist_bins[p][9:5]));
            cutoff_waiting[p].push_back(index);
            hist_edge[p].push_back(edge_count);
          end
        end

        if (cutoff_valid[p] === 1'b1) begin
          if (cutoff_waiting[p].size() == 0) begin
            fail($sformatf("partition %0d got cutoff entry %0d before any histogram", p, cutoff_index[p]));
          end else begin
            index = cutoff_waiting[p].pop_front();
            latency = edge_count + 1 - hist_edge[p].pop_front();
            if (cutoff_index[p] != 3'(index))
              fail($sformatf("partition %0d got cutoff entry %0d for crossing %0d", p, cutoff_index[p], index));
            measured++;
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_max = (latency > latency_max) ? latency : latency_max;
          end
        end
      end
    end
  end

  // Ring image: datapath on, seven lanes, routing in slot order, unit constants
  // A constant of 1024 leaves every cell value as it is, so a cell with
  // exponent 1 and mantissa 0 gets code 8 and lands in bin 1.
  function automatic logic [RING_BITS-1:0] ring_image();
    logic [RING_BITS-1:0] image;
    image = '0;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < 16; slot++) begin
        image[240*p + 4*slot +: 4] = 4'(slot);
        image[240*p + 64 + 11*slot +: 11] = 11'd1024;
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

  // Link words of crossing n
  // Each partition gets n mod 16 + 1 cells in bin 1, which tells one
  // crossing's histogram from the next. The other slots hold random cells of
  // bin 2 and up, or none.
  function automatic logic [511:0] tagged_words(int number);
    logic [511:0] words;
    words = '0;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < 16; slot++) begin
        logic [6:0] cell_bits;
        if (slot <= number % 16)
          cell_bits = {4'd1, 3'd0};
        else if ($urandom_range(0, 3) == 0)
          cell_bits = '0;
        else
          cell_bits = {4'($urandom_range(2, 15)), 3'($urandom_range(0, 7))};
        words[128*p + 32*(slot / 4) + 7*(slot % 4) +: 7] = cell_bits;
      end
      for (int link = 0; link < 4; link++)
        words[128*p + 32*link + 28 +: 4] = 4'(number);
    end
    return words;
  endfunction

  // Crossings of 3 to 6 cycles, words held for the whole crossing
  // The strobes stop after a bounded count even if the datapath never turns
  // on, so that such a run ends and fails with nothing measured.
  bit traffic_on = 0;
  bit traffic_done = 0;

  initial begin
    wait (traffic_on);
    for (int number = 0; ; number++) begin
      int length;
      length = $urandom_range(3, 6);
      @(negedge core_clk);
      crossing_strobe = 1;
      link_data = tagged_words(number);
      @(negedge core_clk);
      crossing_strobe = 0;
      repeat (length - 1) @(negedge core_clk);
      if (taken >= CROSSINGS || number >= STROBES_MAX)
        break;
    end
    traffic_done = 1;
  end

  // Sequence
  initial begin
    #2;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;

    repeat (20) @(negedge core_clk);
    last_hist = hist_bins;
    monitoring = 1;
    traffic_on = 1;

    repeat (2) @(negedge ring_clk);
    ring_load(ring_image());
    @(negedge ring_clk);
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;

    // The cutoff loop runs at fixed offsets from the strobe, so 30 quiet
    // cycles bring out the last crossing's entry.
    wait (traffic_done);
    repeat (30) @(negedge core_clk);

    for (int p = 0; p < 4; p++)
      if (hist_waiting[p].size() != 0 || cutoff_waiting[p].size() != 0)
        fail($sformatf("partition %0d left %0d histograms and %0d cutoff entries missing", p,
                       hist_waiting[p].size(), cutoff_waiting[p].size()));
    if (measured == 0)
      fail("no crossing measured");

    if (measured > 0)
      $display("FIGURE histogram_to_cutoff_cycles %0d", latency_max);
    if (errors != 0 || latency_max > LIMIT) begin
      $display("cutoff-latency: FAIL, %0d crossings taken, %0d partition entries measured, %0d to %0d cycles, limit %0d, %0d errors",
               taken, measured, latency_min, latency_max, LIMIT, errors);
      $error("cutoff-latency failed");
    end else begin
      $display("cutoff-latency: PASS, %0d crossings taken, %0d partition entries measured, %0d to %0d cycles, limit %0d",
               taken, measured, latency_min, latency_max, LIMIT);
    end
    $finish;
  end

endmodule
