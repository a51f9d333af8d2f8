// Crossing control, on the free branch of core_clk. A strobe sampled at least
// three edges after the last accepted one starts a crossing, and one edge later
// crossing_start goes out with the crossing index and the load flag. A strobe
// that comes earlier only marks the crossing in progress as short. A rising
// ring_update leaves a load request pending until a strobe is accepted four or
// more edges later, or issues it alone after eleven edges without one. The
// request holds off the ring reset's clear of the shift stages until the
// partitions have copied them.
module tcs_crossing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        crossing_strobe,
  input  logic        counter_reset,
  input  logic        ring_update,
  input  logic        ring_rst_n,
  input  logic        held_enable,
  output logic        strobe_accepted,
  output logic        crossing_start,
  output logic [7:0]  crossing_index,
  output logic        config_load,
  output logic        held_load,
  output logic        load_active,
  output logic [11:0] crossing_number,
  output logic        short_crossing,
  output logic        lane_count_load,
  output logic        datapath_gate_enable
);

  logic       strobe_sampled;
  logic       counter_reset_sampled;
  logic [1:0] edges_since_accept;
  logic       first_crossing;
  logic       number_restart;
  logic       number_wrap;
  logic       update_synced;
  logic       update_previous;
  logic       update_rise;
  logic       ring_running;
  logic       load_pending;
  logic [3:0] load_wait;
  logic       load_issue;
  logic       load_alone;
  logic       load_pending_next;
  logic [3:0] load_age;

  // Port sampling
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_sampled        <= 1'b0;
      counter_reset_sampled <= 1'b0;
    end else begin
      strobe_sampled        <= crossing_strobe;
      counter_reset_sampled <= counter_reset;
    end
  end

  // Acceptance
  assign strobe_accepted = strobe_sampled && edges_since_accept == 2'd3;

  // The count starts saturated so that the first strobe after reset is taken
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edges_since_accept <= 2'd3;
    end else if (strobe_accepted) begin
      edges_since_accept <= 2'd1;
    end else if (edges_since_accept != 2'd3) begin
      edges_since_accept <= edges_since_accept + 2'd1;
    end
  end

  // Short flag
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      short_crossing <= 1'b0;
    end else if (strobe_accepted) begin
      short_crossing <= 1'b0;
    end else if (strobe_sampled) begin
      short_crossing <= 1'b1;
    end
  end

  // Crossing start and index
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crossing_start <= 1'b0;
      crossing_index <= '0;
      first_crossing <= 1'b1;
    end else begin
      crossing_start <= strobe_accepted;
      if (strobe_accepted) begin
        first_crossing <= 1'b0;
        crossing_index <= first_crossing ? 8'd0 : crossing_index + 8'd1;
      end
    end
  end

  // Crossing number, which wraps after the orbit's last crossing
  localparam logic [11:0] ORBIT_LAST = 12'd3563;

  assign number_wrap = crossing_number == ORBIT_LAST;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crossing_number <= '0;
      number_restart  <= 1'b1;
    end else if (strobe_accepted) begin
      crossing_number <= (number_restart || counter_reset_sampled || number_wrap) ? 12'd0 : crossing_number + 12'd1;
      number_restart  <= 1'b0;
    end else if (counter_reset_sampled) begin
      number_restart <= 1'b1;
    end
  end

  // Update and ring reset synchronizers
  tcs_sync u_update_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_update),
    .q    (update_synced)
  );

  tcs_sync u_ring_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_rst_n),
    .q    (ring_running)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_previous <= 1'b0;
    end else begin
      update_previous <= update_synced;
    end
  end

  assign update_rise = update_synced && !update_previous;

  // Load request
  // The four-edge wait lets the ring reset synchronizer report a reset that
  // came before load_active could hold off the clear. A rise at the edge that
  // issues a request starts the next one.
  assign load_issue        = ring_running && load_pending && strobe_accepted && load_wait >= 4'd4;
  assign load_alone        = ring_running && load_pending && !strobe_accepted && load_wait == 4'd11;
  assign load_pending_next = ring_running && (update_rise || (load_pending && !load_issue && !load_alone));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_pending <= 1'b0;
      load_wait    <= '0;
      config_load  <= 1'b0;
    end else begin
      load_pending <= load_pending_next;
      load_wait    <= (load_pending && !load_issue && !load_alone) ? load_wait + 4'd1 : 4'd1;
      config_load  <= load_issue || load_alone;
    end
  end

  // The top copies its held register one edge after a load with a crossing,
  // and at once for a load without one, so that a strobe accepted right
  // after it finds the new enable.
  assign held_load = (config_load && crossing_start) || load_alone;

  // Load under way
  // The partitions copy the ring three edges after a load with a crossing
  // and one edge after a load without one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_active <= 1'b0;
    end else begin
      load_active <= load_pending_next || load_issue || load_alone || config_load
                     || load_age == 4'd1 || load_age == 4'd2;
    end
  end

  // Lane count load, nine edges after config_load
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_age <= '0;
    end else if (config_load) begin
      load_age <= 4'd1;
    end else if (load_age == 4'd8) begin
      load_age <= '0;
    end else if (load_age != 4'd0) begin
      load_age <= load_age + 4'd1;
    end
  end

  assign lane_count_load = load_age == 4'd8;

  // Datapath gate enable
  // The gate stays open until the first lane load after the enable falls, so
  // the lanes take their zeros and every valid bit is clear before it closes.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_gate_enable <= 1'b0;
    end else begin
      datapath_gate_enable <= held_enable || (datapath_gate_enable && !strobe_accepted);
    end
  end

endmodule
