// Histogram of the 16 codes of one crossing, by bin code[7:3]
module tcs_histogram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         load,
  input  logic [127:0] codes,
  output logic [159:0] hist_bins
);

  // Bin counts
  logic [159:0] counts;

  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      logic [4:0] count;
      count = '0;
      for (int slot = 0; slot < 16; slot++) begin
        logic [7:0] code;
        code  = codes[8*slot +: 8];
        count = count + 5'((code != 8'd0) && (code[7:3] == 5'(bin)));
      end
      counts[5*bin +: 5] = count;
    end
  end

  // Bin registers
  logic bin_clk;

  tcs_clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_bins <= '0;
    end else begin
      hist_bins <= counts;
    end
  end

endmodule
