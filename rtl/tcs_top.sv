// Top level: four partitions, crossing control, pair merges, cutoff and frame.
// Crossing control and the synchronizers run on the free branch of core_clk.
// The pair, cutoff and frame units and the lanes run on the datapath branch,
// whose gate closes one crossing after the held enable falls.
module tcs_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         crossing_strobe,
  input  logic         counter_reset,
  input  logic [511:0] link_data,
  output logic [223:0] lane_data,
  output logic         lane_strobe,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              core_reset_n;
  logic              ring_reset_n;
  logic              datapath_clk;
  logic              strobe_accepted;
  logic              crossing_start;
  logic [7:0]        crossing_index;
  logic              config_load;
  logic              held_load;
  logic              load_active;
  logic              ring_clear_n;
  logic [11:0]       crossing_number;
  logic              short_crossing;
  logic              lane_count_load;
  logic              datapath_gate_enable;
  logic [3:0]        held;
  logic              held_enable;
  logic [3:0]        partition_ring;
  logic [3:0][159:0] hist_bins;
  logic [15:0]       hist_bunch;
  logic [3:0]        hist_vote_fail;
  logic [3:0][167:0] packed_cells;
  logic [3:0][3:0]   packed_count;
  logic [3:0]        packed_error;
  logic [191:0]      west_hist;
  logic [191:0]      east_hist;
  logic              number_write;
  logic [2:0]        number_index;
  logic              vote_write;
  logic [2:0]        vote_index;
  logic              hist_load;
  logic              hold_load;
  logic              cutoff_valid;
  logic [2:0]        cutoff_index;
  logic [4:0]        cutoff_bin;
  logic [2:0]        cutoff_lanes;
  logic [3:0]        west_allowance;
  logic [3:0]        east_allowance;
  logic              west_cutoff_valid;
  logic [2:0]        west_cutoff_index;
  logic [4:0]        west_cutoff_bin;
  logic [3:0]        west_even_allowance;
  logic [3:0]        west_odd_allowance;
  logic              east_cutoff_valid;
  logic [2:0]        east_cutoff_index;
  logic [4:0]        east_cutoff_bin;
  logic [3:0]        east_even_allowance;
  logic [3:0]        east_odd_allowance;
  logic [181:0]      west_cells;
  logic [4:0]        west_count;
  logic              west_error;
  logic [181:0]      east_cells;
  logic [4:0]        east_count;
  logic              east_error;

  // Resets
  tcs_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  tcs_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_reset_n)
  );

  // The shift stages' reset waits while a load copies them
  tcs_reset_sync u_ring_clear (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n | (load_active & ~scan_mode)),
    .scan_mode(scan_mode),
    .rst_n_out(ring_clear_n)
  );

  // Crossing control
  tcs_crossing u_crossing (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .crossing_strobe     (crossing_strobe),
    .counter_reset       (counter_reset),
    .ring_update         (ring_update),
    .ring_rst_n          (ring_reset_n),
    .held_enable         (held_enable),
    .strobe_accepted     (strobe_accepted),
    .crossing_start      (crossing_start),
    .crossing_index      (crossing_index),
    .config_load         (config_load),
    .held_load           (held_load),
    .load_active         (load_active),
    .crossing_number     (crossing_number),
    .short_crossing      (short_crossing),
    .lane_count_load     (lane_count_load),
    .datapath_gate_enable(datapath_gate_enable)
  );

  // Datapath clock
  // The gate is also open while the core reset is asserted, so that every
  // register behind it is reset even when the reset was low from power-up.
  tcs_clock_gate u_datapath_gate (
    .clk        (core_clk),
    .enable     (datapath_gate_enable | ~core_reset_n),
    .test_enable(scan_mode),
    .gated_clk  (datapath_clk)
  );

  // Partitions
  tcs_partition u_partition_0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .link_data       (link_data[127:0]),
    .crossing_start  (crossing_start),
    .crossing_index  (crossing_index),
    .config_load     (config_load),
    .load_active     (load_active),
    .datapath_enable (held_enable),
    .cutoff_valid    (west_cutoff_valid),
    .cutoff_index    (west_cutoff_index),
    .cutoff_bin      (west_cutoff_bin),
    .cutoff_allowance(west_even_allowance),
    .hist_bins       (hist_bins[0]),
    .hist_bunch      (hist_bunch[3:0]),
    .hist_vote_fail  (hist_vote_fail[0]),
    .packed_cells    (packed_cells[0]),
    .packed_count    (packed_count[0]),
    .packed_error    (packed_error[0]),
    .ring_shift      (ring_shift),
    .ring_in         (ring_in),
    .ring_out        (partition_ring[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  tcs_partition u_partition_1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .link_data       (link_data[255:128]),
    .crossing_start  (crossing_start),
    .crossing_index  (crossing_index),
    .config_load     (config_load),
    .load_active     (load_active),
    .datapath_enable (held_enable),
    .cutoff_valid    (west_cutoff_valid),
    .cutoff_index    (west_cutoff_index),
    .cutoff_bin      (west_cutoff_bin),
    .cutoff_allowance(west_odd_allowance),
    .hist_bins       (hist_bins[1]),
    .hist_bunch      (hist_bunch[7:4]),
    .hist_vote_fail  (hist_vote_fail[1]),
    .packed_cells    (packed_cells[1]),
    .packed_count    (packed_count[1]),
    .packed_error    (packed_error[1]),
    .ring_shift      (ring_shift),
    .ring_in         (partition_ring[0]),
    .ring_out        (partition_ring[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  tcs_partition u_partition_2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .link_data       (link_data[383:256]),
    .crossing_start  (crossing_start),
    .crossing_index  (crossing_index),
    .config_load     (config_load),
    .load_active     (load_active),
    .datapath_enable (held_enable),
    .cutoff_valid    (east_cutoff_valid),
    .cutoff_index    (east_cutoff_index),
    .cutoff_bin      (east_cutoff_bin),
    .cutoff_allowance(east_even_allowance),
    .hist_bins       (hist_bins[2]),
    .hist_bunch      (hist_bunch[11:8]),
    .hist_vote_fail  (hist_vote_fail[2]),
    .packed_cells    (packed_cells[2]),
    .packed_count    (packed_count[2]),
    .packed_error    (packed_error[2]),
    .ring_shift      (ring_shift),
    .ring_in         (partition_ring[1]),
    .ring_out        (partition_ring[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  tcs_partition u_partition_3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .link_data       (link_data[511:384]),
    .crossing_start  (crossing_start),
    .crossing_index  (crossing_index),
    .config_load     (config_load),
    .load_active     (load_active),
    .datapath_enable (held_enable),
    .cutoff_valid    (east_cutoff_valid),
    .cutoff_index    (east_cutoff_index),
    .cutoff_bin      (east_cutoff_bin),
    .cutoff_allowance(east_odd_allowance),
    .hist_bins       (hist_bins[3]),
    .hist_bunch      (hist_bunch[15:12]),
    .hist_vote_fail  (hist_vote_fail[3]),
    .packed_cells    (packed_cells[3]),
    .packed_count    (packed_count[3]),
    .packed_error    (packed_error[3]),
    .ring_shift      (ring_shift),
    .ring_in         (partition_ring[2]),
    .ring_out        (partition_ring[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Ring segment
  tcs_ring_segment #(
    .WIDTH(4)
  ) u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_clear_n(ring_clear_n),
    .ring_shift(ring_shift),
    .ring_in   (partition_ring[3]),
    .ring_out  (ring_out),
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .load      (held_load),
    .held      (held),
    .scan_mode (scan_mode)
  );

  assign held_enable = held[0];

  // Pair merges
  tcs_pair u_pair_west (
    .clk            (datapath_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .held_enable    (held_enable),
    .strobe_accepted(strobe_accepted),
    .even_hist      (hist_bins[0]),
    .odd_hist       (hist_bins[1]),
    .hist_load      (hist_load),
    .hold_load      (hold_load),
    .pair_hist      (west_hist),
    .entry_valid    (cutoff_valid),
    .entry_index    (cutoff_index),
    .entry_bin      (cutoff_bin),
    .entry_allowance(west_allowance),
    .cutoff_valid   (west_cutoff_valid),
    .cutoff_index   (west_cutoff_index),
    .cutoff_bin     (west_cutoff_bin),
    .even_allowance (west_even_allowance),
    .odd_allowance  (west_odd_allowance),
    .even_cells     (packed_cells[0]),
    .even_count     (packed_count[0]),
    .even_error     (packed_error[0]),
    .odd_cells      (packed_cells[1]),
    .odd_count      (packed_count[1]),
    .odd_error      (packed_error[1]),
    .pair_cells     (west_cells),
    .pair_count     (west_count),
    .pair_error     (west_error)
  );

  tcs_pair u_pair_east (
    .clk            (datapath_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .held_enable    (held_enable),
    .strobe_accepted(strobe_accepted),
    .even_hist      (hist_bins[2]),
    .odd_hist       (hist_bins[3]),
    .hist_load      (hist_load),
    .hold_load      (hold_load),
    .pair_hist      (east_hist),
    .entry_valid    (cutoff_valid),
    .entry_index    (cutoff_index),
    .entry_bin      (cutoff_bin),
    .entry_allowance(east_allowance),
    .cutoff_valid   (east_cutoff_valid),
    .cutoff_index   (east_cutoff_index),
    .cutoff_bin     (east_cutoff_bin),
    .even_allowance (east_even_allowance),
    .odd_allowance  (east_odd_allowance),
    .even_cells     (packed_cells[2]),
    .even_count     (packed_count[2]),
    .even_error     (packed_error[2]),
    .odd_cells      (packed_cells[3]),
    .odd_count      (packed_count[3]),
    .odd_error      (packed_error[3]),
    .pair_cells     (east_cells),
    .pair_count     (east_count),
    .pair_error     (east_error)
  );

  // Cutoff
  tcs_cutoff u_cutoff (
    .clk            (datapath_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .held_enable    (held_enable),
    .crossing_start (crossing_start),
    .crossing_index (crossing_index[2:0]),
    .lane_count_load(lane_count_load),
    .held_lane_count(held[3:1]),
    .west_hist      (west_hist),
    .east_hist      (east_hist),
    .number_write   (number_write),
    .number_index   (number_index),
    .vote_write     (vote_write),
    .vote_index     (vote_index),
    .hist_load      (hist_load),
    .hold_load      (hold_load),
    .cutoff_valid   (cutoff_valid),
    .cutoff_index   (cutoff_index),
    .cutoff_bin     (cutoff_bin),
    .cutoff_lanes   (cutoff_lanes),
    .west_allowance (west_allowance),
    .east_allowance (east_allowance)
  );

  // Frame and lanes
  tcs_frame u_frame (
    .clk                (datapath_clk),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .held_enable        (held_enable),
    .strobe_accepted    (strobe_accepted),
    .crossing_start     (crossing_start),
    .crossing_index     (crossing_index[2:0]),
    .number_write       (number_write),
    .number_index       (number_index),
    .crossing_number    (crossing_number),
    .short_crossing     (short_crossing),
    .vote_write         (vote_write),
    .vote_index         (vote_index),
    .partition_bunch    (hist_bunch),
    .partition_vote_fail(hist_vote_fail),
    .cutoff_write       (cutoff_valid),
    .cutoff_index       (cutoff_index),
    .cutoff_bin         (cutoff_bin),
    .cutoff_lanes       (cutoff_lanes),
    .west_cells         (west_cells),
    .west_count         (west_count),
    .west_error         (west_error),
    .east_cells         (east_cells),
    .east_count         (east_count),
    .east_error         (east_error),
    .lane_data          (lane_data),
    .lane_strobe        (lane_strobe)
  );

  // Scan chains 16 to 19 are stitched by the flow
  assign scan_out[19:16] = 4'd0;

endmodule
