`timescale 1ns/1ps

// Switching activity of tcs_top over one window of the workload run
module power_tb;
  tcs_tb bench ();

  real start_ns = -1.0;
  real end_ns = -1.0;
  string vcd_file = "activity.vcd";

  // The bench runs as in its own workload test and is seeded the same, so
  // its window times repeat from run to run. We dump the netlist only inside
  // the window, because the reader has no time range of its own.
  initial begin
    void'($value$plusargs("window_start_ns=%f", start_ns));
    void'($value$plusargs("window_end_ns=%f", end_ns));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (start_ns < 0.0 || end_ns <= start_ns)
      $fatal(1, "power_tb: +window_start_ns and +window_end_ns must give a window, got %0.3f to %0.3f",
             start_ns, end_ns);

    #(start_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpflush;
    $display("power_tb: dumped %0.3f to %0.3f ns into %s", start_ns, end_ns, vcd_file);
    $finish;
  end
endmodule
