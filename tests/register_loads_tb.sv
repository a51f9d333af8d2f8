`timescale 1ns/1ps

// Loads and value changes of each register group over one window of the workload run
module register_loads_tb;
  tcs_tb bench ();

  real start_ns = -1.0;
  real end_ns = -1.0;

  // Edges are counted when start < t <= end, as in the window of the
  // sign-off activity.
  function automatic bit in_window(realtime edge_time);
    return edge_time > start_ns && edge_time <= end_ns;
  endfunction

  // Clock edges
  int core_edges = 0;
  int ring_edges = 0;
  int crossings = 0;

  always @(posedge bench.core_clk)
    if (in_window($realtime)) begin
      core_edges++;
      crossings += bench.dut.crossing_start && bench.dut.held_enable;
    end

  always @(posedge bench.ring_clk)
    if (in_window($realtime))
      ring_edges++;

  // Each clock gate counts the edges it lets through
  bind tcs_clock_gate register_loads_gate_edges u_edges (.gated_clk(gated_clk));

  // Group counters
  // The group values and load conditions are read at a rising edge of
  // core_clk, before the registers take their new values. A group's change
  // at edge k is therefore seen at edge k+1 and counted for edge k.
  `include "register_groups.svh"

  realtime previous_edge = 0;
  bit first_edge = 1;

  always @(posedge bench.core_clk) begin
    sample_groups();
    if (!first_edge && in_window(previous_edge))
      count_groups();
    keep_groups();
    previous_edge = $realtime;
    first_edge = 0;
  end

  initial begin
    void'($value$plusargs("window_start_ns=%f", start_ns));
    void'($value$plusargs("window_end_ns=%f", end_ns));
    if (start_ns < 0.0 || end_ns <= start_ns)
      $fatal(1, "register_loads_tb: +window_start_ns and +window_end_ns must give a window, got %0.3f to %0.3f",
             start_ns, end_ns);
    check_groups();
  end

  // The bench ends its run soon after the window, often before the next
  // edge, so the last edge's changes are taken from the values at the end.
  final begin
    sample_groups();
    if (!first_edge && in_window(previous_edge))
      count_groups();
    if ($realtime < end_ns) begin
      $display("register_loads_tb: FAIL, the run ended at %0.3f ns, inside the window", $realtime);
    end else begin
      $display("REGISTER_LOADS window start_ns=%0.3f end_ns=%0.3f core_edges=%0d ring_edges=%0d crossings=%0d",
               start_ns, end_ns, core_edges, ring_edges, crossings);
      report_groups();
      $display("register_loads_tb: counted %0d core edges", core_edges);
    end
  end
endmodule

// Edge counter bound into every clock gate
module register_loads_gate_edges (input logic gated_clk);
  int edges = 0;

  always @(posedge gated_clk)
    if (register_loads_tb.in_window($realtime))
      edges++;

  final
    $display("REGISTER_LOADS gate path=%m edges=%0d", edges);
endmodule
