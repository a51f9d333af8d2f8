// Frame unit. The header table keeps each crossing's number, short flag,
// bunch-counter vote, cutoff bin and lane count at its index modulo 8 until
// the frame is built eight crossings later. At each crossing start the two
// pair lists are merged into 14 cells with 6-bit addresses under the header
// of the crossing, and at the next accepted strobe the frame goes to the lanes.
module tcs_frame (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         held_enable,
  input  logic         strobe_accepted,
  input  logic         crossing_start,
  input  logic [2:0]   crossing_index,
  input  logic         number_write,
  input  logic [2:0]   number_index,
  input  logic [11:0]  crossing_number,
  input  logic         short_crossing,
  input  logic         vote_write,
  input  logic [2:0]   vote_index,
  input  logic [15:0]  partition_bunch,
  input  logic [3:0]   partition_vote_fail,
  input  logic         cutoff_write,
  input  logic [2:0]   cutoff_index,
  input  logic [4:0]   cutoff_bin,
  input  logic [2:0]   cutoff_lanes,
  input  logic [181:0] west_cells,
  input  logic [4:0]   west_count,
  input  logic         west_error,
  input  logic [181:0] east_cells,
  input  logic [4:0]   east_count,
  input  logic         east_error,
  output logic [223:0] lane_data,
  output logic         lane_strobe
);

  logic [7:0]       entry_taken;
  logic [7:0][11:0] entry_number;
  logic [7:0]       entry_short;
  logic [7:0][3:0]  entry_bunch;
  logic [7:0]       entry_vote_fail;
  logic [7:0][4:0]  entry_bin;
  logic [7:0][2:0]  entry_lanes;
  logic [3:0]       winner;
  logic [3:0]       voted_bunch;
  logic [195:0]     west_list;
  logic [195:0]     east_list;
  logic [195:0]     east_shifted;
  logic [195:0]     merged;
  logic [195:0]     cell_fields;
  logic [3:0]       cell_total;
  logic [223:0]     frame;
  logic [6:0]       frame_lanes;

  // Bunch-counter vote over the partitions
  // A partition wins when at least two others that did not fail agree with
  // it. Two different values can never both win.
  always_comb begin
    voted_bunch = '0;
    for (int p = 0; p < 4; p++) begin
      int agreeing;
      agreeing = 0;
      for (int q = 0; q < 4; q++) begin
        if (q != p && !partition_vote_fail[q] && partition_bunch[4*q +: 4] == partition_bunch[4*p +: 4]) begin
          agreeing = agreeing + 1;
        end
      end
      winner[p]   = !partition_vote_fail[p] && agreeing >= 2;
      voted_bunch = voted_bunch | ({4{winner[p]}} & partition_bunch[4*p +: 4]);
    end
  end

  // Header table
  // Each field group has its own gate, opened by its write strobe.
  logic number_clk;
  logic vote_clk;
  logic cutoff_clk;

  tcs_clock_gate u_number_gate (
    .clk        (clk),
    .enable     (number_write | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (number_clk)
  );

  tcs_clock_gate u_vote_gate (
    .clk        (clk),
    .enable     (vote_write | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (vote_clk)
  );

  tcs_clock_gate u_cutoff_gate (
    .clk        (clk),
    .enable     (cutoff_write | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (cutoff_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_number <= '0;
      entry_short  <= '0;
    end else begin
      entry_number[number_index] <= crossing_number;
      entry_short[number_index]  <= short_crossing;
    end
  end

  always_ff @(posedge vote_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bunch     <= '0;
      entry_vote_fail <= '0;
    end else begin
      entry_bunch[vote_index]     <= voted_bunch;
      entry_vote_fail[vote_index] <= winner == 4'd0;
    end
  end

  always_ff @(posedge cutoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bin   <= '0;
      entry_lanes <= '0;
    end else begin
      entry_bin[cutoff_index]   <= cutoff_bin;
      entry_lanes[cutoff_index] <= cutoff_lanes;
    end
  end

  // An entry is taken once its cutoff is written and dropped while disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_taken <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        entry_taken[i] <= held_enable && ((cutoff_write && cutoff_index == 3'(i)) || entry_taken[i]);
      end
    end
  end

  // Frame merge
  always_comb begin
    for (int j = 0; j < 14; j++) begin
      west_list[14*j +: 14] = {1'b0, west_cells[13*j +: 13]};
      east_list[14*j +: 14] = (j < int'(east_count)) ? {1'b1, east_cells[13*j +: 13]} : 14'd0;
    end
    east_shifted = east_list;
    for (int k = 0; k < 4; k++) begin
      if (west_count[k]) begin
        east_shifted = east_shifted << (14 * (1 << k));
      end
    end
    if (west_count[4]) begin
      east_shifted = '0;
    end
    merged = west_list | east_shifted;
    for (int i = 0; i < 14; i++) begin
      cell_fields[195 - 14*i -: 14] = merged[14*i +: 14];
    end
    cell_total = 4'(west_count + east_count);
  end

  // Frame register
  // frame_lanes marks the lanes that carry this frame. Lane 0 is on for
  // every taken frame, so its bit also raises lane_strobe. It clears one
  // edge after the held enable falls, so the lane load reads it through the
  // held enable itself: a load without a crossing clears the enable at the
  // edge that may sample the next strobe, and the lane load after that
  // strobe must already carry zeros with lane_strobe low.
  logic [6:0] lanes_on;
  logic frame_clk;
  logic lane_clk;

  tcs_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (crossing_start | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= {entry_number[crossing_index],
                entry_bin[crossing_index],
                cell_total,
                entry_bunch[crossing_index],
                entry_vote_fail[crossing_index],
                west_error || east_error,
                entry_short[crossing_index],
                cell_fields};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lanes <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        if (!held_enable) begin
          frame_lanes[j] <= 1'b0;
        end else if (crossing_start) begin
          frame_lanes[j] <= entry_taken[crossing_index] && 3'(j) < entry_lanes[crossing_index];
        end
      end
    end
  end

  assign lanes_on = frame_lanes & {7{held_enable}};

  // Lanes
  // The lane register's gate is open during the core reset like every
  // other, or it would keep its power-up value until the first frame.
  tcs_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (strobe_accepted | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        lane_data[32*j +: 32] <= lanes_on[j] ? frame[223 - 32*j -: 32] : 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_strobe <= 1'b0;
    end else begin
      lane_strobe <= strobe_accepted && lanes_on[0];
    end
  end

endmodule
