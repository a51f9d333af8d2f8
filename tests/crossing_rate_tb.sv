`timescale 1ns/1ps

// Crossing rate and switching activity of tcs_top over one window of a bench run
module crossing_rate_tb;
  tcs_tb bench ();

  real start_ns = -1.0;
  real end_ns = -1.0;
  string vcd_file = "activity.vcd";
  int run_cycles = 4;

  // Crossings as the core takes them, one strobe at most every three edges
  int edges = 0;
  int last_accept = -1000;
  int accepted = 0;

  // Longest run of crossings of run_cycles edges each, by the edges that
  // open its first crossing and close its last one
  int run_length = 0;
  realtime run_first = 0;
  int best_length = 0;
  realtime best_first = 0;
  realtime best_last = 0;

  // Window counts
  bit dumping = 0;
  int window_edges = 0;
  int window_crossings = 0;
  int window_shortest = 1 << 30;
  int window_longest = 0;
  int window_cells = 0;
  int window_frames = 0;
  int window_sent = 0;

  function automatic int nonzero_cells(logic [511:0] words);
    int count = 0;
    for (int link = 0; link < 16; link++)
      for (int position = 0; position < 4; position++)
        count += (words[32*link + 7*position +: 7] != 0);
    return count;
  endfunction

  // Ports as the core samples them at its rising edge
  always @(posedge bench.core_clk) begin
    if (dumping)
      window_edges++;
    // Cell count of the frame header, in lane 0
    if (dumping && bench.lane_strobe === 1'b1) begin
      window_frames++;
      window_sent += bench.lane_data[14:11];
    end

    if (bench.core_rst_n !== 1'b1) begin
      last_accept = -1000;
      run_length = 0;
    end else if (bench.crossing_strobe === 1'b1 && edges - last_accept >= 3) begin
      int length;
      length = edges - last_accept;
      if (length == run_cycles)
        run_length++;
      else begin
        run_length = 0;
        run_first = $realtime;
      end
      if (run_length > best_length) begin
        best_length = run_length;
        best_first = run_first;
        best_last = $realtime;
      end
      if (dumping) begin
        window_crossings++;
        window_cells += nonzero_cells(bench.link_data);
        if (window_crossings > 1) begin
          window_shortest = (length < window_shortest) ? length : window_shortest;
          window_longest = (length > window_longest) ? length : window_longest;
        end
      end
      last_accept = edges;
      accepted++;
    end
    edges++;
  end

  // We dump the netlist only inside the window, because the power reader
  // takes the whole file.
  initial begin
    void'($value$plusargs("window_start_ns=%f", start_ns));
    void'($value$plusargs("window_end_ns=%f", end_ns));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    if (start_ns < 0.0 && end_ns < 0.0) begin
      $display("crossing_rate_tb: no window given, the run is only surveyed");
    end else begin
      if (start_ns < 0.0 || end_ns <= start_ns)
        $fatal(1, "crossing_rate_tb: +window_start_ns and +window_end_ns must give a window, got %0.3f to %0.3f",
               start_ns, end_ns);
      #(start_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      dumping = 1;
      #(end_ns - start_ns);
      dumping = 0;
      $dumpflush;
      $display("crossing_rate_tb: dumped %0.3f to %0.3f ns into %s", start_ns, end_ns, vcd_file);
      $display("FIGURE window_crossings %0d", window_crossings);
      $display("FIGURE window_cycles %0d", window_edges);
      $display("FIGURE window_crossing_cycles_min %0d", (window_crossings > 1) ? window_shortest : 0);
      $display("FIGURE window_crossing_cycles_max %0d", window_longest);
      $display("FIGURE window_cells_per_crossing %0.2f",
               (window_crossings > 0) ? 1.0 * window_cells / window_crossings : 0.0);
      $display("FIGURE window_frames %0d", window_frames);
      $display("FIGURE window_cells_per_frame %0.2f", (window_frames > 0) ? 1.0 * window_sent / window_frames : 0.0);
      $finish;
    end
  end

  final
    if (start_ns < 0.0) begin
      $display("FIGURE crossings %0d", accepted);
      $display("FIGURE run_crossings %0d", best_length);
      $display("FIGURE run_first_ns %0.3f", best_first);
      $display("FIGURE run_last_ns %0.3f", best_last);
    end
endmodule
