`timescale 1ns/1ps

// Clock gate activity of tcs_top against the crossing phases, on the bench's own runs.
// The reference follows the bench's ports and never a signal inside the core, so
// that it also runs on a flattened core. The verdict ends the run with $fatal.
module gate_activity_tb;
  tcs_tb bench ();

  localparam int MAX_GATES = 192;
  localparam int TOP = 4;

  // Load conditions, as the specification states them
  typedef enum int {
    LOAD_RING, LOAD_HELD, LOAD_TOP_DATAPATH, LOAD_PARTITION_DATAPATH, LOAD_LINK,
    LOAD_PHASE_1, LOAD_PHASE_2, LOAD_PHASE_2_3, LOAD_PHASE_3, LOAD_PHASE_4, LOAD_PHASE_5, LOAD_READ,
    LOAD_STAGE_3, LOAD_STAGE_6, LOAD_STAGE_7, LOAD_STAGE_8, LOAD_STAGE_9, LOAD_STAGE_10,
    LOAD_START, LOAD_ACCEPT, LOAD_COUNT
  } load_t;

  // Gate list: name below its level, level, load condition, new in release 1.1
  string spec_name [$];
  bit    spec_partition [$];
  load_t spec_load [$];
  bit    spec_added [$];

  function automatic void add_spec(string name, bit partition, load_t load, bit added);
    spec_name.push_back(name);
    spec_partition.push_back(partition);
    spec_load.push_back(load);
    spec_added.push_back(added);
  endfunction

  function automatic void build_specs();
    add_spec("u_datapath_gate", 1, LOAD_PARTITION_DATAPATH, 0);
    add_spec("u_ring.u_held_gate", 1, LOAD_HELD, 0);
    add_spec("u_ring.u_shift_gate", 1, LOAD_RING, 0);
    add_spec("u_buffer.u_read_gate", 1, LOAD_READ, 0);
    add_spec("u_link_input.u_link_gate", 1, LOAD_LINK, 1);
    add_spec("u_router.u_slot_gate", 1, LOAD_PHASE_1, 1);
    add_spec("u_calibrator.u_single_lane_gate", 1, LOAD_PHASE_2, 1);
    add_spec("u_calibrator.u_shared_lane_gate", 1, LOAD_PHASE_2_3, 1);
    add_spec("u_calibrator.u_code_gate", 1, LOAD_PHASE_3, 1);
    add_spec("u_calibrator.u_second_code_gate", 1, LOAD_PHASE_4, 1);
    add_spec("u_histogram.u_bin_gate", 1, LOAD_PHASE_5, 1);
    add_spec("u_buffer.u_write_gate", 1, LOAD_PHASE_5, 1);
    add_spec("u_selector.u_select_gate", 1, LOAD_PHASE_1, 1);
    add_spec("u_selector.u_pack_gate", 1, LOAD_PHASE_2, 1);
    add_spec("u_datapath_gate", 0, LOAD_TOP_DATAPATH, 0);
    add_spec("u_ring.u_held_gate", 0, LOAD_HELD, 0);
    add_spec("u_ring.u_shift_gate", 0, LOAD_RING, 0);
    add_spec("u_pair_west.u_hist_gate", 0, LOAD_STAGE_6, 1);
    add_spec("u_pair_west.u_hold_gate", 0, LOAD_STAGE_8, 1);
    add_spec("u_pair_west.u_list_gate", 0, LOAD_ACCEPT, 1);
    add_spec("u_pair_east.u_hist_gate", 0, LOAD_STAGE_6, 1);
    add_spec("u_pair_east.u_hold_gate", 0, LOAD_STAGE_8, 1);
    add_spec("u_pair_east.u_list_gate", 0, LOAD_ACCEPT, 1);
    add_spec("u_cutoff.u_window_gate", 0, LOAD_STAGE_7, 1);
    add_spec("u_cutoff.u_suffix_gate", 0, LOAD_STAGE_8, 1);
    add_spec("u_cutoff.u_result_gate", 0, LOAD_STAGE_9, 1);
    add_spec("u_frame.u_number_gate", 0, LOAD_STAGE_3, 1);
    add_spec("u_frame.u_vote_gate", 0, LOAD_STAGE_6, 1);
    add_spec("u_frame.u_cutoff_gate", 0, LOAD_STAGE_10, 1);
    add_spec("u_frame.u_frame_gate", 0, LOAD_START, 1);
    add_spec("u_frame.u_lane_gate", 0, LOAD_ACCEPT, 1);
  endfunction

  // Edges at which a gate passes taken crossing N, bit i for t(N) + i. The
  // partitions see crossing_start after t(N), and phase k and stage k load at
  // t(N) + k.
  function automatic logic [10:0] load_offsets(load_t load);
    case (load)
      LOAD_PHASE_1, LOAD_START: return 11'b00000000010;
      LOAD_PHASE_2:             return 11'b00000000100;
      LOAD_PHASE_2_3:           return 11'b00000001100;
      LOAD_PHASE_3, LOAD_READ:  return 11'b00000001000;
      LOAD_PHASE_4:             return 11'b00000010000;
      LOAD_PHASE_5:             return 11'b00000100000;
      LOAD_STAGE_3:             return 11'b00000001000;
      LOAD_STAGE_6:             return 11'b00001000000;
      LOAD_STAGE_7:             return 11'b00010000000;
      LOAD_STAGE_8:             return 11'b00100000000;
      LOAD_STAGE_9:             return 11'b01000000000;
      LOAD_STAGE_10:            return 11'b10000000000;
      LOAD_ACCEPT:              return 11'b00000000001;
      default:                  return 11'b00000000000;
    endcase
  endfunction

  // Second copy of the core for the scan and reset checks. The bench fails
  // every cycle with scan_mode high, so its own copy stays in functional mode.
  logic scan_copy_core_rst_n = 0;
  logic scan_copy_ring_rst_n = 0;
  logic scan_copy_mode = 0;
  wire [223:0] scan_copy_lanes;
  wire scan_copy_strobe;
  wire scan_copy_ring_out;
  wire [19:0] scan_copy_scan_out;

  tcs_top scan_copy (
    .core_clk(bench.core_clk),
    .core_rst_n(scan_copy_core_rst_n),
    .crossing_strobe(1'b0),
    .counter_reset(1'b0),
    .link_data(512'd0),
    .lane_data(scan_copy_lanes),
    .lane_strobe(scan_copy_strobe),
    .ring_clk(bench.ring_clk),
    .ring_rst_n(scan_copy_ring_rst_n),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(scan_copy_ring_out),
    .scan_en(1'b0),
    .scan_mode(scan_copy_mode),
    .scan_in(20'd0),
    .scan_out(scan_copy_scan_out)
  );

  // Gate registry, filled by the monitor bound into every tcs_clock_gate
  int gates = 0;
  string gate_path [MAX_GATES];
  int gate_level [MAX_GATES];
  int gate_spec [MAX_GATES];
  bit gate_in_copy [MAX_GATES];
  int unknown_gates = 0;

  function automatic int find_text(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic int register_gate(string monitor_path);
    int index = gates;
    int at;
    string path;
    if (spec_name.size() == 0)
      build_specs();
    if (index >= MAX_GATES)
      $fatal(1, "gate-activity: more than %0d clock gates", MAX_GATES);
    gates++;

    // Path below the core copy, without the cell and the monitor. A flattened
    // core names the cell with an escaped identifier.
    path = "";
    for (int i = 0; i < monitor_path.len(); i++)
      if (monitor_path[i] != "\\" && monitor_path[i] != " ")
        path = {path, monitor_path.substr(i, i)};
    monitor_path = path;
    at = find_text(monitor_path, "bench.dut.");
    gate_in_copy[index] = 0;
    if (at >= 0) begin
      path = monitor_path.substr(at + 10, monitor_path.len() - 1);
    end else begin
      at = find_text(monitor_path, "scan_copy.");
      gate_in_copy[index] = 1;
      path = (at >= 0) ? monitor_path.substr(at + 10, monitor_path.len() - 1) : monitor_path;
    end
    at = find_text(path, ".u_monitor");
    if (at > 0)
      path = path.substr(0, at - 1);
    at = find_text(path, ".u_gate");
    if (at > 0 && at + 7 == path.len())
      path = path.substr(0, at - 1);
    gate_path[index] = path;

    gate_level[index] = TOP;
    for (int p = 0; p < 4; p++)
      if (find_text(path, $sformatf("u_partition_%0d.", p)) == 0)
        gate_level[index] = p;

    gate_spec[index] = -1;
    foreach (spec_name[s]) begin
      string full = (spec_partition[s]) ? "" : spec_name[s];
      if (spec_partition[s] && gate_level[index] != TOP)
        full = $sformatf("u_partition_%0d.%s", gate_level[index], spec_name[s]);
      if (full == path && spec_partition[s] == (gate_level[index] != TOP))
        gate_spec[index] = s;
    end
    if (gate_spec[index] < 0)
      unknown_gates++;
    return index;
  endfunction

  // Samples from the monitors
  logic sampled_enable [MAX_GATES];
  realtime pulse_time [MAX_GATES];
  int pulses_total [MAX_GATES];

  // Open-gate phases of the copy: 1 both resets asserted, 2 scan_mode high
  int open_phase = 0;
  int open_clock [MAX_GATES][3];
  int open_gated [MAX_GATES][3];

  function automatic void sample_enable(int index, logic enable);
    sampled_enable[index] = enable;
  endfunction

  function automatic void note_pulse(int index);
    pulse_time[index] = $realtime;
    pulses_total[index]++;
    open_gated[index][open_phase]++;
  endfunction

  function automatic void note_clock(int index);
    open_clock[index][open_phase]++;
  endfunction

  // Bound into the kit's gate cell, which every tcs_clock_gate holds and
  // which a flattened core keeps
  bind sg13g2_slgcp_1 gate_activity_monitor u_monitor (
    .clk(CLK),
    .enable(GATE),
    .gated_clk(GCLK)
  );

  // Windows of the workload run, in ns; edges count when start < t <= end.
  // They are found from the bench's own steps, at the times that its FIGURE
  // lines give: the idle stretch starts when the workload sets three-cycle
  // crossings after its start-up and lasts 300 core cycles, and the busy one
  // starts when random cells begin and ends 20 cycles after the strobes stop.
  localparam int LENGTH_THREE = 0;
  localparam int CELLS_RANDOM = 1;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 20;

  string test_list = "workload";
  bit windows_wanted = 0;
  real idle_start = -1.0;
  real idle_end = -1.0;
  real busy_start = -1.0;
  real busy_end = -1.0;
  realtime idle_start_time = -1.0;
  realtime drain_time = -1.0;
  int idle_edges_seen = 0;
  int drain_edges_seen = 0;

  function automatic bit in_window(realtime edge_time, real start, real stop);
    return start >= 0.0 && edge_time > start && (stop < 0.0 || edge_time <= stop);
  endfunction

  function automatic bit has_test(string list, string name);
    int from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(from, i - 1) == name)
          return 1;
        from = i + 1;
      end
    return 0;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_list));
    windows_wanted = has_test(test_list, "workload");
  end

  always @(bench.length_mode)
    if (windows_wanted && idle_start_time < 0.0 && bench.test_name == "workload"
        && int'(bench.length_mode) == LENGTH_THREE) begin
      idle_start_time = $realtime;
      idle_start = $rtoi($realtime);
    end

  always @(bench.cells_mode)
    if (idle_end >= 0.0 && busy_start < 0.0 && bench.test_name == "workload"
        && int'(bench.cells_mode) == CELLS_RANDOM)
      busy_start = $rtoi($realtime);

  always @(posedge bench.hold_strobes)
    if (busy_start >= 0.0 && drain_time < 0.0 && bench.test_name == "workload")
      drain_time = $realtime;

  // The bench waits one ns after each edge that it counts
  always @(posedge bench.core_clk) begin
    if (idle_start_time >= 0.0 && idle_end < 0.0 && $realtime > idle_start_time)
      if (++idle_edges_seen == IDLE_CYCLES)
        idle_end = $rtoi($realtime + 1.0);
    if (drain_time >= 0.0 && busy_end < 0.0 && $realtime > drain_time)
      if (++drain_edges_seen == DRAIN_CYCLES)
        busy_end = $rtoi($realtime + 1.0);
  end

  // Crossing control and the reset synchronizers, rebuilt from the bench's
  // ports as the specification states them. The enable is bit 0 of the
  // top's ring segment, which the bench's ring image holds at bit 960.
  localparam int ENABLE_BIT = 960;

  bit reset_meta = 0;
  bit reset_released = 0;
  bit ring_reset_meta = 0;
  bit ring_reset_released = 0;
  bit running_meta = 0;
  bit ring_running = 0;
  bit strobe_sampled = 0;
  bit [1:0] edges_since_accept = 2'd3;
  bit start_flag = 0;
  bit update_meta = 0;
  bit update_synced = 0;
  bit update_previous = 0;
  bit load_pending = 0;
  bit [3:0] load_wait = 0;
  bit config_load = 0;
  bit held_enable = 0;
  bit partition_load_delayed = 0;
  bit partition_load_now = 0;

  function automatic void clear_control();
    reset_meta = 0;
    reset_released = 0;
    running_meta = 0;
    ring_running = 0;
    strobe_sampled = 0;
    edges_since_accept = 2'd3;
    start_flag = 0;
    update_meta = 0;
    update_synced = 0;
    update_previous = 0;
    load_pending = 0;
    load_wait = 0;
    config_load = 0;
    held_enable = 0;
    partition_load_delayed = 0;
    partition_load_now = 0;
  endfunction

  always @(negedge bench.core_rst_n)
    clear_control();

  always @(negedge bench.ring_rst_n) begin
    ring_reset_meta = 0;
    ring_reset_released = 0;
  end

  always @(posedge bench.ring_clk)
    if (bench.ring_rst_n === 1'b1) begin
      ring_reset_released <= ring_reset_meta;
      ring_reset_meta <= 1;
    end

  // Reference state per level
  bit checking = 0;
  int edge_index = 0;
  bit [4:0] level_reset_n;
  bit top_datapath;
  bit [3:0] partition_datapath;
  bit [3:0][5:2] phase;
  bit [3:0] memory_read;
  bit [3:0] read_capture;
  bit [10:2] stage;
  bit previous_enable = 0;
  bit [4:0] previous_open = '0;

  // Per-edge expectations and results
  bit [LOAD_COUNT-1:0] condition [5];
  bit [4:0] parent_open;
  bit expected_enable [MAX_GATES];
  bit expected_pulse [MAX_GATES];
  bit [15:0] history [MAX_GATES];
  bit [15:0] parent_history [5];
  int wrong [MAX_GATES];
  int missed [MAX_GATES];
  int closed_pulses [MAX_GATES];
  int enable_extra [MAX_GATES];
  int edge_pulses [MAX_GATES];
  int reset_edges [MAX_GATES];
  int reset_pulses [MAX_GATES];
  int idle_pulses [MAX_GATES];
  int idle_enable [MAX_GATES];
  int busy_pulses [MAX_GATES];
  int busy_expected [MAX_GATES];
  int first_checked [MAX_GATES];
  int first_wrong [MAX_GATES];
  int idle_edges = 0;
  int busy_edges = 0;
  int idle_closed_edges = 0;
  int busy_crossings = 0;
  int cut_crossings = 0;
  int enables_seen = 0;
  int closings_seen [5] = '{0, 0, 0, 0, 0};
  int first_pending = -1;
  int first_check_edge = -1;
  int first_crossing_edge [$];
  int busy_first_edge = -1;
  int busy_last_edge = -1;
  int taken_edges [$];

  // Bit i of a pattern taken to bit 10 - i
  function automatic logic [10:0] reversed(logic [10:0] pattern);
    logic [10:0] result;
    for (int i = 0; i < 11; i++)
      result[10 - i] = pattern[i];
    return result;
  endfunction

  // Gates checked at every core edge: all but the shift gates on ring_clk
  function automatic bit is_datapath_side(int g);
    return gate_spec[g] >= 0 && spec_load[gate_spec[g]] != LOAD_RING;
  endfunction

  function automatic bit is_datapath_gate(int g);
    return gate_spec[g] >= 0 && (spec_load[gate_spec[g]] == LOAD_TOP_DATAPATH
                                 || spec_load[gate_spec[g]] == LOAD_PARTITION_DATAPATH);
  endfunction

  // Gates on the datapath branch, behind their level's datapath gate
  function automatic bit is_behind_datapath(int g);
    return is_datapath_side(g) && !is_datapath_gate(g) && spec_load[gate_spec[g]] != LOAD_HELD;
  endfunction

  // Crossing control and resets, as they were before each edge
  realtime edge_time;
  bit start;
  bit enable;
  bit accepted;
  bit phase_1;
  bit taken;
  bit update_rise;
  bit load_issue;
  bit load_alone;
  bit load_pending_next;
  bit held_load;
  bit partition_held_load;

  always @(posedge bench.core_clk) begin
    edge_time = $realtime;
    edge_index++;
    start = start_flag;
    enable = held_enable;
    accepted = strobe_sampled && edges_since_accept == 2'd3;
    level_reset_n = {5{reset_released}};
    update_rise = update_synced && !update_previous;
    load_issue = ring_running && load_pending && accepted && load_wait >= 4'd4;
    load_alone = ring_running && load_pending && !accepted && load_wait == 4'd11;
    load_pending_next = ring_running && (update_rise || (load_pending && !load_issue && !load_alone));
    held_load = (config_load && start) || load_alone;
    partition_held_load = partition_load_now || (config_load && !start);

    // Control after this edge
    if (bench.core_rst_n === 1'b1) begin
      if (reset_released) begin
        strobe_sampled = bench.crossing_strobe;
        if (accepted)
          edges_since_accept = 2'd1;
        else if (edges_since_accept != 2'd3)
          edges_since_accept++;
        start_flag = accepted;
        update_previous = update_synced;
        update_synced = update_meta;
        update_meta = bench.ring_update;
        ring_running = running_meta;
        running_meta = ring_reset_released;
        load_wait = (load_pending && !load_issue && !load_alone) ? load_wait + 4'd1 : 4'd1;
        load_pending = load_pending_next;
        partition_load_now = partition_load_delayed;
        partition_load_delayed = start && config_load;
        config_load = load_issue || load_alone;
        if (held_load)
          held_enable = bench.ring_model[ENABLE_BIT];
      end
      reset_released = reset_meta;
      reset_meta = 1;
    end else begin
      clear_control();
    end

    if (!checking && !level_reset_n[TOP]) begin
      checking = 1;
      top_datapath = 0;
      partition_datapath = '0;
      phase = '0;
      memory_read = '0;
      read_capture = '0;
      stage = '0;
    end
    taken = 0;

    if (checking) begin
      taken = start & enable & level_reset_n[TOP];
      phase_1 = start & enable;

      // Conditions before this edge
      for (int p = 0; p < 4; p++) begin
        condition[p] = '0;
        condition[p][LOAD_PARTITION_DATAPATH] = partition_datapath[p] | enable;
        condition[p][LOAD_LINK] = ~(phase_1 | phase[p][2]);
        condition[p][LOAD_PHASE_1] = phase_1;
        condition[p][LOAD_PHASE_2] = phase[p][2];
        condition[p][LOAD_PHASE_2_3] = phase[p][2] | phase[p][3];
        condition[p][LOAD_PHASE_3] = phase[p][3];
        condition[p][LOAD_PHASE_4] = phase[p][4];
        condition[p][LOAD_PHASE_5] = phase[p][5];
        condition[p][LOAD_READ] = read_capture[p];
        condition[p][LOAD_HELD] = partition_held_load;
        if (!level_reset_n[p])
          condition[p] = '1;
        parent_open[p] = condition[p][LOAD_PARTITION_DATAPATH];
      end
      condition[TOP] = '0;
      condition[TOP][LOAD_TOP_DATAPATH] = top_datapath;
      condition[TOP][LOAD_STAGE_3] = stage[3];
      condition[TOP][LOAD_STAGE_6] = stage[6];
      condition[TOP][LOAD_STAGE_7] = stage[7];
      condition[TOP][LOAD_STAGE_8] = stage[8];
      condition[TOP][LOAD_STAGE_9] = stage[9];
      condition[TOP][LOAD_STAGE_10] = stage[10];
      condition[TOP][LOAD_START] = start;
      condition[TOP][LOAD_ACCEPT] = accepted;
      condition[TOP][LOAD_HELD] = held_load;
      if (!level_reset_n[TOP])
        condition[TOP] = '1;
      parent_open[TOP] = condition[TOP][LOAD_TOP_DATAPATH];

      for (int g = 0; g < gates; g++)
        if (!gate_in_copy[g] && is_datapath_side(g)) begin
          automatic int level = gate_level[g];
          expected_enable[g] = condition[level][spec_load[gate_spec[g]]];
          expected_pulse[g] = expected_enable[g] & (!is_behind_datapath(g) || parent_open[level]);
        end

      // State after this edge
      for (int p = 0; p < 4; p++)
        if (!level_reset_n[p]) begin
          partition_datapath[p] = 0;
          phase[p] = '0;
          memory_read[p] = 0;
          read_capture[p] = 0;
        end else begin
          partition_datapath[p] = enable | (partition_datapath[p] & ~start);
          read_capture[p] = memory_read[p];
          memory_read[p] = start & enable;
          phase[p] = {phase[p][4:3] & {2{enable}}, phase[p][2] & enable, start & enable};
        end
      if (!level_reset_n[TOP]) begin
        top_datapath = 0;
        stage = '0;
      end else begin
        top_datapath = enable | (top_datapath & ~accepted);
        stage = {stage[9:2], start} & {9{enable}};
      end

      // Enable and disable events
      if (enable && !previous_enable) begin
        enables_seen++;
        first_pending = 1;
      end
      previous_enable = enable;
      for (int level = 0; level <= TOP; level++) begin
        if (previous_open[level] && !parent_open[level])
          closings_seen[level]++;
        previous_open[level] = parent_open[level];
      end
    end

    #0.5;
    if (checking)
      check_edge(edge_time, taken);
  end

  // Every datapath-side gate against its expectation at this edge
  function automatic void check_edge(realtime edge_time, logic taken);
    bit idle = in_window(edge_time, idle_start, idle_end);
    bit busy = in_window(edge_time, busy_start, busy_end);
    idle_edges += idle;
    busy_edges += busy;
    idle_closed_edges += (idle && parent_open == '0);
    for (int level = 0; level <= TOP; level++)
      parent_history[level] = {parent_history[level][14:0], parent_open[level]};

    for (int g = 0; g < gates; g++)
      if (!gate_in_copy[g] && is_datapath_side(g)) begin
        bit pulsed = (pulse_time[g] == edge_time);
        int level = gate_level[g];
        edge_pulses[g] += pulsed;
        history[g] = {history[g][14:0], pulsed};
        if (pulsed && !expected_pulse[g])
          wrong[g]++;
        if (!pulsed && expected_pulse[g])
          missed[g]++;
        if (pulsed && is_behind_datapath(g) && !parent_open[level])
          closed_pulses[g]++;
        if (sampled_enable[g] !== 1'b0 && !expected_enable[g])
          enable_extra[g]++;
        if (!level_reset_n[level]) begin
          reset_edges[g]++;
          reset_pulses[g] += pulsed;
        end
        if (idle) begin
          idle_pulses[g] += pulsed;
          idle_enable[g] += (sampled_enable[g] !== 1'b0);
        end
        if (busy) begin
          busy_pulses[g] += pulsed;
          busy_expected[g] += expected_pulse[g];
        end
      end

    // Taken crossings, by their edge t(N) + 1
    if (taken) begin
      taken_edges.push_back(edge_index);
      if (first_pending == 1) begin
        first_pending = 0;
        first_check_edge = edge_index + 9;
        first_crossing_edge.push_back(edge_index);
      end
    end
    if (busy) begin
      if (busy_first_edge < 0)
        busy_first_edge = edge_index;
      busy_last_edge = edge_index;
    end

    // First crossing after an enable: each gate passes it at its own offsets
    if (edge_index == first_check_edge) begin
      first_check_edge = -1;
      for (int g = 0; g < gates; g++)
        if (!gate_in_copy[g] && is_behind_datapath(g)) begin
          load_t load = spec_load[gate_spec[g]];
          logic [10:0] seen = history[g][10:0];
          logic [10:0] parent = parent_history[gate_level[g]][10:0];
          logic [10:0] wanted;
          logic [10:0] care;
          // Bit 10 of the history is t(N) and bit 0 is t(N) + 10
          wanted = reversed(load_offsets(load)) & parent;
          care = reversed(load_offsets(load));
          if (load == LOAD_LINK) begin
            wanted = 11'b00010000000 & parent;
            care = 11'b01110000000;
          end
          first_checked[g]++;
          if (((seen ^ wanted) & care) != '0)
            first_wrong[g]++;
        end
    end
  endfunction

  // Copy of the core: both resets, then scan mode
  initial begin
    repeat (2) @(posedge bench.core_clk);
    #1 open_phase = 1;
    repeat (40) @(posedge bench.core_clk);
    #1 open_phase = 0;
    scan_copy_core_rst_n = 1;
    scan_copy_ring_rst_n = 1;
    repeat (30) @(posedge bench.core_clk);
    #1 scan_copy_mode = 1;
    repeat (3) @(posedge bench.core_clk);
    #1 open_phase = 2;
    repeat (40) @(posedge bench.core_clk);
    #1 open_phase = 0;
    scan_copy_mode = 0;
  end

  // Edges of the busy window at which the taken crossings pass a gate with these offsets
  function automatic int busy_passes(logic [10:0] offsets);
    int count = 0;
    foreach (taken_edges[i])
      for (int j = -1; j <= 9; j++)
        if (offsets[j + 1] && taken_edges[i] + j >= busy_first_edge && taken_edges[i] + j <= busy_last_edge)
          count++;
    return count;
  endfunction

  // Verdicts
  final begin
    automatic int failed = 0;
    automatic int checked = 0;
    automatic int copy_gates = 0;
    automatic int bench_gates = 0;
    automatic string failed_names = "";
    bit windows;

    windows = windows_wanted && idle_start >= 0.0 && idle_end > idle_start && busy_start >= idle_end
              && busy_end > busy_start;

    // Crossings whose t(N) + 1 lies in the busy window
    busy_crossings = 0;
    cut_crossings = 0;
    foreach (taken_edges[i]) begin
      automatic bit in_busy = taken_edges[i] >= busy_first_edge && taken_edges[i] <= busy_last_edge;
      automatic bit whole = taken_edges[i] - 1 >= busy_first_edge && taken_edges[i] + 9 <= busy_last_edge;
      busy_crossings += in_busy;
      cut_crossings += !whole && taken_edges[i] + 9 >= busy_first_edge && taken_edges[i] - 1 <= busy_last_edge;
    end

    for (int g = 0; g < gates; g++) begin
      string problems;
      string line;
      int copy;
      problems = "";
      copy = -1;
      if (gate_in_copy[g]) begin
        copy_gates++;
        continue;
      end
      bench_gates++;
      for (int c = 0; c < gates; c++)
        if (gate_in_copy[c] && gate_path[c] == gate_path[g])
          copy = c;

      if (gate_spec[g] < 0)
        problems = {problems, " not_in_gate_list"};

      // Open in reset and in scan mode, on the copy
      if (copy < 0)
        problems = {problems, " no_copy"};
      else begin
        if (open_clock[copy][1] == 0 || open_gated[copy][1] != open_clock[copy][1])
          problems = {problems, $sformatf(" closed_in_reset(%0d_of_%0d)", open_gated[copy][1], open_clock[copy][1])};
        if (open_clock[copy][2] == 0 || open_gated[copy][2] != open_clock[copy][2])
          problems = {problems, $sformatf(" closed_in_scan(%0d_of_%0d)", open_gated[copy][2], open_clock[copy][2])};
      end

      line = $sformatf("%s level=%s", gate_path[g], (gate_level[g] == TOP) ? "top" : $sformatf("partition_%0d", gate_level[g]));
      if (copy >= 0)
        line = {line, $sformatf(" reset_open=%0d/%0d scan_open=%0d/%0d", open_gated[copy][1], open_clock[copy][1],
                                open_gated[copy][2], open_clock[copy][2])};

      if (is_datapath_side(g)) begin
        automatic load_t load = spec_load[gate_spec[g]];
        automatic int per_crossing = $countones(load_offsets(load));
        int wanted;
        checked++;
        line = {line, $sformatf(" kind=%s load=%s", spec_added[gate_spec[g]] ? "new" : "old", load.name())};
        line = {line, $sformatf(" edges=%0d wrong=%0d missed=%0d closed_pulses=%0d enable_extra=%0d reset=%0d/%0d",
                                edge_pulses[g], wrong[g], missed[g], closed_pulses[g], enable_extra[g],
                                reset_pulses[g], reset_edges[g])};
        if (wrong[g] > 0)
          problems = {problems, " pulse_without_load"};
        if (missed[g] > 0)
          problems = {problems, " load_without_pulse"};
        if (closed_pulses[g] > 0)
          problems = {problems, " pulse_behind_closed_datapath_gate"};
        if (enable_extra[g] > 0)
          problems = {problems, " enable_high_without_load"};
        if (reset_edges[g] == 0 || reset_pulses[g] != reset_edges[g])
          problems = {problems, " closed_in_core_reset"};
        if (pulses_total[g] != edge_pulses[g])
          problems = {problems, $sformatf(" pulses_off_core_edges(%0d)", pulses_total[g] - edge_pulses[g])};

        // Idle and busy windows of the workload
        if (windows) begin
          line = {line, $sformatf(" idle_edges=%0d idle_enable=%0d", idle_pulses[g], idle_enable[g])};
          if (idle_pulses[g] != 0)
            problems = {problems, " pulses_in_idle"};
          if (!is_behind_datapath(g)) begin
            wanted = -1;
          end else if (load == LOAD_LINK) begin
            automatic int parent = -1;
            for (int d = 0; d < gates; d++)
              if (!gate_in_copy[d] && is_datapath_gate(d) && gate_level[d] == gate_level[g])
                parent = d;
            wanted = (parent >= 0) ? busy_pulses[parent] - busy_passes(11'b00000000110) : -1;
          end else begin
            wanted = busy_passes(load_offsets(load));
          end
          line = {line, $sformatf(" busy_edges=%0d busy_expected=%0d/%0d crossings=%0d", busy_pulses[g],
                                  wanted, busy_expected[g], busy_crossings)};
          if (is_behind_datapath(g) && (busy_pulses[g] != wanted || busy_expected[g] != wanted))
            problems = {problems, " busy_count"};
        end
        if (spec_added[gate_spec[g]]) begin
          line = {line, $sformatf(" first=%0d/%0d", first_checked[g] - first_wrong[g], first_checked[g])};
          if (first_wrong[g] > 0)
            problems = {problems, " first_crossing_wrong_cycle"};
        end
      end else begin
        line = {line, " kind=ring"};
      end

      if (problems == "") begin
        $display("GATE PASS %s", line);
      end else begin
        failed++;
        failed_names = {failed_names, " ", gate_path[g]};
        $display("GATE FAIL %s problems=%s", line, problems.substr(1, problems.len() - 1));
      end
    end

    // Summary
    $display("gate-activity: %0d gates, %0d checked at every core edge over %0d edges; %0d enables, %0d first crossings checked; datapath gate closings: top %0d, partitions %0d %0d %0d %0d",
             bench_gates, checked, edge_index, enables_seen, first_crossing_edge.size(), closings_seen[TOP],
             closings_seen[0], closings_seen[1], closings_seen[2], closings_seen[3]);
    if (windows)
      $display("gate-activity: windows idle_start_ns %0.0f idle_end_ns %0.0f busy_start_ns %0.0f busy_end_ns %0.0f",
               idle_start, idle_end, busy_start, busy_end);
    if (windows)
      $display("gate-activity: idle window %0d edges, %0d with every datapath gate closed; busy window %0d edges, %0d crossings, %0d of them cut by its ends",
               idle_edges, idle_closed_edges, busy_edges, busy_crossings, cut_crossings);
    if (bench_gates != 73 || copy_gates != bench_gates || unknown_gates != 0) begin
      failed++;
      $display("gate-activity: FAIL, %0d gates in the core and %0d in its copy, 73 expected, %0d not in the list",
               bench_gates, copy_gates, unknown_gates / 2);
    end
    if (!checking || edge_index < 100) begin
      failed++;
      $display("gate-activity: FAIL, the run checked no edges");
    end
    if (first_crossing_edge.size() == 0) begin
      failed++;
      $display("gate-activity: FAIL, no first crossing after an enable was checked");
    end
    if (windows_wanted && !windows) begin
      failed++;
      $display("gate-activity: FAIL, the workload's windows were not found: idle %0.0f to %0.0f, busy %0.0f to %0.0f ns",
               idle_start, idle_end, busy_start, busy_end);
    end

    // The workload's busy window ends where the bench stops
    if (windows && test_list == "workload" && busy_end != $rtoi($realtime)) begin
      failed++;
      $display("gate-activity: FAIL, the busy window ends at %0.0f ns but the bench stopped at %0t", busy_end, $realtime);
    end
    if (windows && (idle_edges < 100 || idle_closed_edges != idle_edges || busy_crossings < 100)) begin
      failed++;
      $display("gate-activity: FAIL, the windows do not hold an idle stretch with the datapath off and a busy one");
    end

    // A failed check ends the run with an error, after the bench's own verdict
    if (failed != 0) begin
      $display("BENCH FAIL gate-activity: %0d failed:%s", failed, failed_names);
      $fatal(1, "gate-activity: FAIL, %0d failed:%s", failed, failed_names);
    end else begin
      $display("gate-activity: PASS, %0d gates", bench_gates);
      if (bench.errors == 0 && $realtime <= bench.watchdog_at)
        $display("BENCH PASS");
    end
  end
endmodule

// Monitor bound into every clock gate
module gate_activity_monitor (
  input logic clk,
  input logic enable,
  input logic gated_clk
);
  int index = -1;

  initial
    index = gate_activity_tb.register_gate($sformatf("%m"));

  always @(posedge gate_activity_tb.bench.core_clk)
    gate_activity_tb.sample_enable(index, enable);

  always @(posedge gated_clk)
    gate_activity_tb.note_pulse(index);

  always @(posedge clk)
    gate_activity_tb.note_clock(index);
endmodule
