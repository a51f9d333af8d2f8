// Reset synchronizer: asserts at once, releases after two edges.
// In scan mode the reset comes straight from the port so that the tester
// controls it.
module tcs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
