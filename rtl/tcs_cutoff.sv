// Cutoff unit. The two pair histograms are added into the total histogram,
// suffix sums S(b) are formed from the highest bin down, and the highest bin
// with S(c) >= B gives the cutoff c and the tie allowance R = B - S(c+1) for
// the west pair and what is left of it for the east pair. A delay line of
// valid bits and crossing indexes times the loop from the strobe.
module tcs_cutoff (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         held_enable,
  input  logic         crossing_start,
  input  logic [2:0]   crossing_index,
  input  logic         lane_count_load,
  input  logic [2:0]   held_lane_count,
  input  logic [191:0] west_hist,
  input  logic [191:0] east_hist,
  output logic         number_write,
  output logic [2:0]   number_index,
  output logic         vote_write,
  output logic [2:0]   vote_index,
  output logic         hist_load,
  output logic         hold_load,
  output logic         cutoff_valid,
  output logic [2:0]   cutoff_index,
  output logic [4:0]   cutoff_bin,
  output logic [2:0]   cutoff_lanes,
  output logic [3:0]   west_allowance,
  output logic [3:0]   east_allowance
);

  // Sums are kept saturated at 15. The budget is at most 14, so the compare
  // with B is unchanged, and S(c+1) < B is always exact.
  function automatic logic [3:0] saturating_sum(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 8'd15) ? 4'd15 : sum[3:0];
  endfunction

  // Widen each window from span bins to twice that
  function automatic logic [31:1][3:0] widen_window(input logic [31:1][3:0] window, input int span);
    logic [63:1][3:0] padded;
    logic [31:1][3:0] wider;
    padded = {128'd0, window};
    for (int b = 1; b < 32; b++) begin
      wider[b] = saturating_sum({3'd0, padded[b]}, {3'd0, padded[b + span]});
    end
    return wider;
  endfunction

  function automatic logic [3:0] lane_budget(input logic [2:0] lanes);
    case (lanes)
      3'd2:    return 4'd2;
      3'd3:    return 4'd4;
      3'd4:    return 4'd7;
      3'd5:    return 4'd9;
      3'd6:    return 4'd11;
      3'd7:    return 4'd14;
      default: return 4'd0;
    endcase
  endfunction

  logic [10:2]      stage_taken;
  logic [10:2][2:0] stage_index;
  logic [2:0]       active_lanes;
  logic [3:0]       budget;
  logic [31:1][3:0] total;
  logic [31:1][3:0] window_next;
  logic [31:1][3:0] window;
  logic [31:1][3:0] suffix_next;
  logic [31:1][3:0] suffix;
  logic [32:1][3:0] suffix_padded;
  logic [32:1]      reaches_budget;
  logic [31:0]      cutoff_select;
  logic [4:0]       bin_next;
  logic [3:0]       above_next;
  logic [5:0]       west_in_bin;
  logic [3:0]       remainder;

  // Delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_taken <= '0;
      stage_index <= '0;
    end else begin
      stage_taken <= {stage_taken[9:2], crossing_start} & {9{held_enable}};
      stage_index <= {stage_index[9:2], crossing_index};
    end
  end

  assign number_write = stage_taken[3];
  assign number_index = stage_index[3];
  assign vote_write   = stage_taken[6];
  assign vote_index   = stage_index[6];
  assign hist_load    = stage_taken[6];
  assign hold_load    = stage_taken[8];
  assign cutoff_valid = stage_taken[10];
  assign cutoff_index = stage_index[10];

  // Lane count and budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lanes <= 3'd1;
      budget       <= 4'd0;
    end else if (lane_count_load) begin
      active_lanes <= (held_lane_count == 3'd0) ? 3'd1 : held_lane_count;
      budget       <= lane_budget(held_lane_count);
    end
  end

  // Stage clocks
  // Each stage loads only at the edge where its crossing passes, so the pair
  // sums must stand from stage 6 until the search at stage 9 has read them.
  logic window_clk;
  logic suffix_clk;
  logic result_clk;

  tcs_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (stage_taken[7] | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (window_clk)
  );

  tcs_clock_gate u_suffix_gate (
    .clk        (clk),
    .enable     (stage_taken[8] | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (suffix_clk)
  );

  tcs_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (stage_taken[9] | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (result_clk)
  );

  // Total histogram, summed over windows of four bins
  // The first two steps of the suffix sum sit here to even out the stages.
  // S(0) is never needed, so bin 0 of the total is left out. The cutoff is
  // bin 0 whenever S(1) < B, and then R = B - S(1).
  always_comb begin
    for (int b = 1; b < 32; b++) begin
      total[b] = saturating_sum({1'b0, west_hist[6*b +: 6]}, {1'b0, east_hist[6*b +: 6]});
    end
    window_next = widen_window(widen_window(total, 1), 2);
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // Suffix sums
  assign suffix_next = widen_window(widen_window(widen_window(window, 4), 8), 16);

  always_ff @(posedge suffix_clk or negedge rst_n) begin
    if (!rst_n) begin
      suffix <= '0;
    end else begin
      suffix <= suffix_next;
    end
  end

  // Cutoff search
  // S(b) falls with b, so the bins that reach the budget form a run from
  // bin 1 up. The cutoff is the top of that run, or bin 0 when it is empty.
  assign suffix_padded = {4'd0, suffix};

  always_comb begin
    for (int b = 1; b < 32; b++) begin
      reaches_budget[b] = suffix[b] >= budget;
    end
    reaches_budget[32] = 1'b0;
    cutoff_select      = {reaches_budget[31:1] & ~reaches_budget[32:2], !reaches_budget[1]};
    bin_next           = '0;
    above_next         = '0;
    west_in_bin        = '0;
    for (int b = 0; b < 32; b++) begin
      bin_next    = bin_next | ({5{cutoff_select[b]}} & 5'(b));
      above_next  = above_next | ({4{cutoff_select[b]}} & suffix_padded[b + 1]);
      west_in_bin = west_in_bin | ({6{cutoff_select[b]}} & west_hist[6*b +: 6]);
    end
    remainder = budget - above_next;
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      cutoff_bin     <= '0;
      cutoff_lanes   <= 3'd1;
      west_allowance <= '0;
      east_allowance <= '0;
    end else begin
      cutoff_bin     <= bin_next;
      cutoff_lanes   <= active_lanes;
      west_allowance <= remainder;
      east_allowance <= ({2'd0, remainder} > west_in_bin) ? remainder - west_in_bin[3:0] : 4'd0;
    end
  end

endmodule
