// Trigger-cell partition: four links, 16 cells per crossing. Each crossing
// is voted, routed, calibrated and counted into the histogram, stored in the
// buffer, and packed against its cutoff entry six crossings later. Every
// pipeline register loads on a pulse that follows crossing_start by a fixed
// number of edges, never on a count of cycles per crossing.
module tcs_partition (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] link_data,
  input  logic         crossing_start,
  input  logic [7:0]   crossing_index,
  input  logic         config_load,
  input  logic         load_active,
  input  logic         datapath_enable,
  input  logic         cutoff_valid,
  input  logic [2:0]   cutoff_index,
  input  logic [4:0]   cutoff_bin,
  input  logic [3:0]   cutoff_allowance,
  output logic [159:0] hist_bins,
  output logic [3:0]   hist_bunch,
  output logic         hist_vote_fail,
  output logic [167:0] packed_cells,
  output logic [3:0]   packed_count,
  output logic         packed_error,
  input  logic         ring_shift,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int CAL_LANES = 12;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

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

  // The shift stages' reset waits while the top copies them
  logic ring_clear_n;

  tcs_reset_sync u_ring_clear (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n | (load_active & ~scan_mode)),
    .scan_mode(scan_mode),
    .rst_n_out(ring_clear_n)
  );

  // Gate enables
  // The datapath gate stays open until the crossing after the enable falls,
  // so the valid bits are cleared before the clock stops. The load flag is
  // delayed on the free clock because the held copies must load while the
  // datapath is off.
  logic gate_enable;
  logic load_delayed;
  logic config_load_now;
  logic held_load;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      gate_enable     <= 1'b0;
      load_delayed    <= 1'b0;
      config_load_now <= 1'b0;
    end else begin
      gate_enable     <= datapath_enable | (gate_enable & ~crossing_start);
      load_delayed    <= crossing_start & config_load;
      config_load_now <= load_delayed;
    end
  end

  // A load without a crossing copies the ring at the next edge
  assign held_load = config_load_now | (config_load & ~crossing_start);

  // Datapath clock
  // The gate is also open while the core reset is asserted, so that every
  // register behind it is reset even when the reset was low from power-up.
  // The enable opens it directly, because after a load without a crossing
  // the link register must take the words of a strobe accepted at once.
  logic datapath_clk;

  tcs_clock_gate u_datapath_gate (
    .clk        (core_clk),
    .enable     (gate_enable | datapath_enable | ~core_reset_n),
    .test_enable(scan_mode),
    .gated_clk  (datapath_clk)
  );

  // Configuration ring
  logic [239:0] held;

  tcs_ring_segment #(
    .WIDTH(240)
  ) u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_clear_n(ring_clear_n),
    .ring_shift(ring_shift),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .load      (held_load),
    .held      (held),
    .scan_mode (scan_mode)
  );

  // Crossing phases
  // phase_N is high in the cycle before edge t+N of a taken crossing. The
  // phases are valid bits too, so they clear while the datapath is off.
  logic phase_1;
  logic phase_2;
  logic phase_3;
  logic phase_4;
  logic phase_5;

  assign phase_1 = crossing_start & datapath_enable;

  always_ff @(posedge datapath_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_2 <= 1'b0;
      phase_3 <= 1'b0;
      phase_4 <= 1'b0;
      phase_5 <= 1'b0;
    end else begin
      phase_2 <= phase_1;
      phase_3 <= phase_2 & datapath_enable;
      phase_4 <= phase_3 & datapath_enable;
      phase_5 <= phase_4 & datapath_enable;
    end
  end

  // Link input
  logic [127:0] link_words;

  tcs_link_input u_link_input (
    .clk           (datapath_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .link_data     (link_data),
    .phase_1       (phase_1),
    .phase_2       (phase_2),
    .phase_3       (phase_3),
    .phase_5       (phase_5),
    .link_words    (link_words),
    .hist_bunch    (hist_bunch),
    .hist_vote_fail(hist_vote_fail)
  );

  // Router
  logic [111:0] slots;

  tcs_cell_router u_router (
    .clk       (datapath_clk),
    .rst_n     (core_reset_n),
    .scan_mode (scan_mode),
    .load      (phase_1),
    .link_words(link_words),
    .routing   (held[63:0]),
    .slots     (slots)
  );

  // Calibrator
  logic [127:0] codes;

  tcs_calibrator #(
    .CAL_LANES(CAL_LANES)
  ) u_calibrator (
    .clk        (datapath_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .phase_2    (phase_2),
    .phase_3    (phase_3),
    .phase_4    (phase_4),
    .cells      (slots),
    .calibration(held[239:64]),
    .codes      (codes)
  );

  // Histogram
  tcs_histogram u_histogram (
    .clk      (datapath_clk),
    .rst_n    (core_reset_n),
    .scan_mode(scan_mode),
    .load     (phase_5),
    .codes    (codes),
    .hist_bins(hist_bins)
  );

  // Buffer
  logic [127:0] read_codes;
  logic [15:0]  parity_good;
  logic         word_good;
  logic [4:0]   entry_bin;
  logic [3:0]   entry_allowance;
  logic         entry_good;

  tcs_buffer u_buffer (
    .clk             (datapath_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .datapath_enable (datapath_enable),
    .phase_1         (phase_1),
    .phase_2         (phase_2),
    .phase_3         (phase_3),
    .phase_5         (phase_5),
    .crossing_index  (crossing_index),
    .codes           (codes),
    .cutoff_valid    (cutoff_valid),
    .cutoff_index    (cutoff_index),
    .cutoff_bin      (cutoff_bin),
    .cutoff_allowance(cutoff_allowance),
    .read_codes      (read_codes),
    .parity_good     (parity_good),
    .word_good       (word_good),
    .entry_bin       (entry_bin),
    .entry_allowance (entry_allowance),
    .entry_good      (entry_good)
  );

  // Selector
  tcs_selector u_selector (
    .clk            (datapath_clk),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .select         (phase_1),
    .pack           (phase_2),
    .read_codes     (read_codes),
    .parity_good    (parity_good),
    .word_good      (word_good),
    .entry_bin      (entry_bin),
    .entry_allowance(entry_allowance),
    .entry_good     (entry_good),
    .packed_cells   (packed_cells),
    .packed_count   (packed_count),
    .packed_error   (packed_error)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
