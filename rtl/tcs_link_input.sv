// Link register and bunch-counter vote of one partition
module tcs_link_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [127:0] link_data,
  input  logic         phase_1,
  input  logic         phase_2,
  input  logic         phase_3,
  input  logic         phase_5,
  output logic [127:0] link_words,
  output logic [3:0]   hist_bunch,
  output logic         hist_vote_fail
);

  // Link register
  // The words are only read at the edge after crossing_start, and the top
  // accepts strobes at least three edges apart, so the register can stand
  // still in the two cycles after a taken crossing starts.
  logic link_clk;

  tcs_clock_gate u_link_gate (
    .clk        (clk),
    .enable     (~(phase_1 | phase_2) | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_words <= '0;
    end else begin
      link_words <= link_data;
    end
  end

  // Word vote
  // A header wins when at least three of the four links carry it. Either
  // link 0 is among those three, or links 1 to 3 all agree.
  logic [3:0] header [4];
  logic       same_01;
  logic       same_02;
  logic       same_03;
  logic       same_12;
  logic       same_13;
  logic       link_0_wins;
  logic       link_1_wins;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      header[link] = link_words[32*link + 28 +: 4];
    end
  end

  assign same_01     = header[0] == header[1];
  assign same_02     = header[0] == header[2];
  assign same_03     = header[0] == header[3];
  assign same_12     = header[1] == header[2];
  assign same_13     = header[1] == header[3];
  assign link_0_wins = (same_01 & same_02) | (same_01 & same_03) | (same_02 & same_03);
  assign link_1_wins = same_12 & same_13;

  // Vote, carried to the histogram outputs
  logic [3:0] bunch;
  logic       vote_fail;
  logic [3:0] bunch_held;
  logic       vote_fail_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch          <= '0;
      vote_fail      <= 1'b0;
      bunch_held     <= '0;
      vote_fail_held <= 1'b0;
      hist_bunch     <= '0;
      hist_vote_fail <= 1'b0;
    end else begin
      if (phase_1) begin
        bunch     <= link_0_wins ? header[0] : (link_1_wins ? header[1] : 4'd0);
        vote_fail <= ~link_0_wins & ~link_1_wins;
      end
      if (phase_3) begin
        bunch_held     <= bunch;
        vote_fail_held <= vote_fail;
      end
      if (phase_5) begin
        hist_bunch     <= bunch_held;
        hist_vote_fail <= vote_fail_held;
      end
    end
  end

endmodule
