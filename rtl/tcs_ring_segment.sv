// One segment of the configuration ring. The shift stages run on a gated
// ring_clk and move one bit per edge while ring_shift is high. The held copy
// runs on core_clk and takes all stages at once at the edge that ends a cycle
// with load high; its own gate keeps it stopped otherwise. The stages have a
// reset of their own, which clears them only once no load is copying them.
module tcs_ring_segment #(
  parameter int WIDTH = 4
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_clear_n,
  input  logic             ring_shift,
  input  logic             ring_in,
  output logic             ring_out,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             load,
  output logic [WIDTH-1:0] held,
  input  logic             scan_mode
);

  logic             shift_clk;
  logic             held_clk;
  logic [WIDTH-1:0] stages;

  // Shift stages
  // The gate also opens while the stages are held in reset, so that they see
  // clock edges with the reset low. A reset that is already low when the
  // clocks start would otherwise leave them at their power-up values.
  // Shifting stops with the ring reset, before the stages are cleared.
  tcs_clock_gate u_shift_gate (
    .clk        (ring_clk),
    .enable     ((ring_shift & ring_rst_n) | ~ring_clear_n),
    .test_enable(scan_mode),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_clear_n) begin
    if (!ring_clear_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[WIDTH-2:0], ring_in};
    end
  end

  assign ring_out = stages[WIDTH-1] & ring_rst_n;

  // Held copy
  tcs_clock_gate u_held_gate (
    .clk        (core_clk),
    .enable     (load | ~core_rst_n),
    .test_enable(scan_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
    end else begin
      held <= stages;
    end
  end

endmodule
