// Pair merge for two neighbouring partitions. It adds their histograms for the
// cutoff unit, splits the pair's tie allowance between them (R for the even
// partition, max(0, R - T) for the odd one, T being the even partition's count
// in the cutoff bin), and joins their packed lists, the even one first, into a
// pair list with 5-bit pair addresses.
module tcs_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         held_enable,
  input  logic         strobe_accepted,
  input  logic [159:0] even_hist,
  input  logic [159:0] odd_hist,
  input  logic         hist_load,
  input  logic         hold_load,
  output logic [191:0] pair_hist,
  input  logic         entry_valid,
  input  logic [2:0]   entry_index,
  input  logic [4:0]   entry_bin,
  input  logic [3:0]   entry_allowance,
  output logic         cutoff_valid,
  output logic [2:0]   cutoff_index,
  output logic [4:0]   cutoff_bin,
  output logic [3:0]   even_allowance,
  output logic [3:0]   odd_allowance,
  input  logic [167:0] even_cells,
  input  logic [3:0]   even_count,
  input  logic         even_error,
  input  logic [167:0] odd_cells,
  input  logic [3:0]   odd_count,
  input  logic         odd_error,
  output logic [181:0] pair_cells,
  output logic [4:0]   pair_count,
  output logic         pair_error
);

  logic [191:0] pair_hist_next;
  logic [159:0] even_hold;
  logic [4:0]   even_in_bin;
  logic [181:0] even_list;
  logic [181:0] odd_list;
  logic [181:0] odd_shifted;

  // Pair histogram
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      pair_hist_next[6*b +: 6] = {1'b0, even_hist[5*b +: 5]} + {1'b0, odd_hist[5*b +: 5]};
    end
  end

  // The sum loads at the first edge of the partitions' three cycles of
  // holding the histogram, and stands until the next crossing's.
  logic hist_clk;

  tcs_clock_gate u_hist_gate (
    .clk        (clk),
    .enable     (hist_load | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_hist <= '0;
    end else begin
      pair_hist <= pair_hist_next;
    end
  end

  // Even histogram held for the split
  // The partition keeps its histogram for three cycles only, and the cutoff
  // bin comes back later, so we copy it at s+9, its last safe edge.
  logic hold_clk;

  tcs_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_hold <= '0;
    end else begin
      even_hold <= even_hist;
    end
  end

  // Allowance split
  assign even_in_bin = even_hold[5*entry_bin +: 5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cutoff_valid   <= 1'b0;
      cutoff_index   <= '0;
      cutoff_bin     <= '0;
      even_allowance <= '0;
      odd_allowance  <= '0;
    end else begin
      cutoff_valid   <= entry_valid && held_enable;
      cutoff_index   <= entry_index;
      cutoff_bin     <= entry_bin;
      even_allowance <= entry_allowance;
      odd_allowance  <= ({1'b0, entry_allowance} > even_in_bin) ? entry_allowance - even_in_bin[3:0] : 4'd0;
    end
  end

  // Packed list merge
  always_comb begin
    for (int j = 0; j < 14; j++) begin
      even_list[13*j +: 13] = {1'b0, even_cells[12*j +: 12]};
      odd_list[13*j +: 13]  = (j < int'(odd_count)) ? {1'b1, odd_cells[12*j +: 12]} : 13'd0;
    end
    odd_shifted = odd_list;
    for (int k = 0; k < 4; k++) begin
      if (even_count[k]) begin
        odd_shifted = odd_shifted << (13 * (1 << k));
      end
    end
  end

  logic list_clk;

  tcs_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (strobe_accepted | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_cells <= '0;
      pair_count <= '0;
      pair_error <= 1'b0;
    end else begin
      pair_cells <= even_list | odd_shifted;
      pair_count <= {1'b0, even_count} + {1'b0, odd_count};
      pair_error <= even_error || odd_error;
    end
  end

endmodule
