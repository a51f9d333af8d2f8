`timescale 1ns/1ps

// Top-level testbench of tcs_top, checked against tcs_model_pkg
module tcs_tb;
  import tcs_model_pkg::*;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic crossing_strobe = 0;
  logic counter_reset = 0;
  logic [511:0] link_data = '0;
  wire [223:0] lane_data;
  wire lane_strobe;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic ring_in = 0;
  logic ring_shift = 0;
  logic ring_update = 0;
  wire ring_out;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  tcs_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .crossing_strobe(crossing_strobe),
    .counter_reset(counter_reset),
    .link_data(link_data),
    .lane_data(lane_data),
    .lane_strobe(lane_strobe),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  // +test takes one name or several separated by commas, run one after the other.
  string test_list = "workload";
  string test_name = "";
  int seed = 1;
  real period_ns = 7.299;
  real core_high_ns;
  realtime last_core_edge = 0;
  tcs_random rng;
  int errors = 0;
  realtime watchdog_at = 1_000_000;

  // Stimulus settings, read by the traffic process at each crossing
  typedef enum {LENGTH_THREE, LENGTH_FOUR, LENGTH_REAL, LENGTH_MIXED, LENGTH_GAP} length_mode_t;
  typedef enum {CELLS_IDLE, CELLS_RANDOM, CELLS_TIES, CELLS_ONE_BIN, CELLS_SPARSE, CELLS_ZERO, CELLS_FEW,
                CELLS_BLEND, CELLS_TIE_BLEND, CELLS_SPARSE_BLEND} cells_mode_t;

  length_mode_t length_mode = LENGTH_MIXED;
  cells_mode_t cells_mode = CELLS_IDLE;
  int gap_percent = 0;
  int short_percent = 0;
  int header_fault_percent = 0;
  bit vote_patterns = 0;
  int parity_percent = 0;
  int stretch_request = 0;
  int stretch_now = 0;
  bit hold_strobes = 0;
  bit traffic_on = 0;
  bit traffic_parked = 0;
  int release_edge = 0;
  int gap_script [$];
  bit last_long = 0;
  bit request_counter_reset_strobe = 0;
  bit request_counter_reset_alone = 0;
  int request_core_reset_cycles = 0;
  int request_core_reset_kind = 0;
  bit core_reset_done = 0;

  // Link words need only be stable in the strobe cycle and the next, so other cycles carry random words.
  // The workload keeps its words for the whole crossing because its activity gives the power figures.
  bit junk_links = 1;
  bit boundary_gaps = 0;

  // Configurations. A crossing refers to a slot, which is either one configuration or a choice
  // between two slots that stays open until a frame tells them apart. Once decided, a choice
  // holds for every crossing that refers to it.
  typedef struct {
    int config_index;
    int first;
    int second;
    int choice;
  } slot_t;

  tcs_config_t configs [$];
  slot_t slots [$];
  int slot_current = 0;
  int no_open [$];

  // Model state, core domain
  typedef struct {
    logic [511:0] words;
    logic [11:0] number;
    bit short_crossing;
    int slot;
    int stretch;
    logic [3:0][15:0] failed;
    logic [3:0] missing;
    int cleared;
  } crossing_t;

  crossing_t record [64];
  int cycle = 0;
  bit checking = 0;
  bit core_in_reset = 0;
  int core_release_edges = 0;
  bit any_accepted = 0;
  int last_accept_cycle = 0;
  logic [11:0] next_number = 0;
  bit cleared_between = 0;
  int crossing_count = 0;
  int accepted_total = 0;
  bit capture_pending = 0;
  bit load_pending = 0;
  int pending_crossing = 0;
  logic [223:0] lanes_held = '0;

  // Ring update in flight, counted in core edges from the rise of ring_update at the port.
  // The synchronizer output rises at edge 2 or 3 (e), so crossing M is the first accepted
  // at edge 6 or 7 or later, and a load without a crossing lands at edge 14 or 15.
  // State 1 waits for the switch; state 2 follows a crossing at edge 6, after which the
  // next crossing runs on either configuration.
  int update_state = 0;
  realtime update_time = 0;
  realtime update_first_edge = 0;
  int update_edges = 0;
  int update_slot = 0;
  int update_first_crossing = 0;
  int update_issue_early = 0;
  int update_issue_late = 0;
  int updates_ambiguous = 0;
  int updates_plain = 0;
  int updates_alone = 0;

  // Model state, ring domain
  logic [RING_BITS-1:0] ring_model = '0;
  bit ring_checking = 0;
  bit ring_in_reset = 0;
  int ring_release_edges = 0;

  // Cases reached, counted over the frames that matched
  int seen_cutoff_zero = 0;
  int seen_empty = 0;
  int seen_tie_split = 0;
  int seen_one_bin = 0;
  int seen_full = 0;
  int seen_vote_fail = 0;
  int seen_short = 0;
  int seen_number_zero = 0;
  int seen_orbit_wraps = 0;
  int seen_orbit_resets [2][2];
  int last_framed = -1;
  logic [11:0] last_framed_number = 0;
  bit [7:0] seen_lanes = '0;
  int seen_all_sent = 0;
  int seen_odd_decisive [4][4];
  int seen_split_decisive [4];
  bit [15:0] seen_exponents [64];
  int seen_small_shifted [64];
  int seen_tag_wraps = 0;
  int boundary_long = 0;
  int core_resets_done [4] = '{0, 0, 0, 0};
  int frames_after_reset = 0;
  int ring_release_shifts = 0;
  int seen_spread [4];
  int seen_pairs [4];
  int seen_one_off [4];
  bit [23:0] seen_spread_orders [4];
  int seen_vote_held_beside_spread = 0;
  int seen_buffer_error = 0;
  int parity_kinds [5] = '{0, 0, 0, 0, 0};
  int parity_replaced = 0;
  int loads_dropped = 0;
  int loads_taken = 0;
  int loads_either = 0;
  int gate_checks = 0;
  int first_frame_checks = 0;
  int long_after_short = 0;

  // Results
  int frames_seen = 0;
  int zero_loads = 0;
  int latency_min = 1000;
  int latency_max = -1;
  int latency_frames [17];
  int stretch_frames [3] = '{0, 0, 0};
  int stretch_crossings [3] = '{0, 0, 0};
  int stretch_first_cycle [3] = '{0, 0, 0};
  int test_start_cycle = 0;
  int test_start_accepted = 0;

  // Clocks
  task automatic start_clocks();
    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(period_ns - core_high_ns);
        core_clk = 1;
        last_core_edge = $realtime;
        #(core_high_ns);
        core_clk = 0;
      end
      begin
        #3;
        forever begin
          #25 ring_clk = 1;
          #25 ring_clk = 0;
        end
      end
    join_none
  endtask

  // Watchdog, set again by each test
  initial begin
    forever begin
      #10_000;
      if ($realtime > watchdog_at) begin
        $display("BENCH FAIL watchdog at %0t in %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // Scan ports stay in functional mode
  always @(posedge core_clk)
    if (scan_en !== 1'b0 || scan_mode !== 1'b0 || scan_in !== '0) begin
      $display("BENCH FAIL scan inputs left functional mode at %0t", $realtime);
      errors++;
    end

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL %0t: %s: %s", $realtime, test_name, message);
  endfunction

  // Slots
  function automatic int leaf_slot(tcs_config_t config_value);
    slot_t slot;
    configs.push_back(config_value);
    slot.config_index = configs.size() - 1;
    slot.first = -1;
    slot.second = -1;
    slot.choice = -1;
    slots.push_back(slot);
    return slots.size() - 1;
  endfunction

  function automatic int choice_slot(int first, int second);
    slot_t slot;
    slot.config_index = -1;
    slot.first = first;
    slot.second = second;
    slot.choice = -1;
    slots.push_back(slot);
    return slots.size() - 1;
  endfunction

  function automatic void collect_open(int start, ref int open [$]);
    int pending [$];
    int slot;
    bit known;
    pending.push_back(start);
    while (pending.size() > 0) begin
      slot = pending.pop_back();
      if (slots[slot].config_index >= 0)
        continue;
      if (slots[slot].choice >= 0) begin
        pending.push_back(slots[slot].choice ? slots[slot].second : slots[slot].first);
        continue;
      end
      known = 0;
      foreach (open[i])
        known |= (open[i] == slot);
      if (!known)
        open.push_back(slot);
      pending.push_back(slots[slot].first);
      pending.push_back(slots[slot].second);
    end
  endfunction

  // An open choice not in the list takes its second, newer side
  function automatic int config_of_slot(int slot, int combination, ref int open [$]);
    int pick;
    while (slots[slot].config_index < 0) begin
      pick = slots[slot].choice;
      if (pick < 0) begin
        pick = 1;
        foreach (open[i])
          if (open[i] == slot)
            pick = (combination >> i) & 1;
      end
      slot = pick ? slots[slot].second : slots[slot].first;
    end
    return slots[slot].config_index;
  endfunction

  function automatic tcs_config_t slot_config(int slot);
    return configs[config_of_slot(slot, 0, no_open)];
  endfunction

  // Buffer words and clock gates, seen from inside the design. These probes are built only with
  // TCS_INTERNAL_PROBES, because the sign-off bench must run on netlists and stay at the ports.
  // Each pair of gates below is a datapath gate and a held-copy gate, top first.
  localparam logic [9:0] DATAPATH_GATES = 10'b1010101010;

`ifdef TCS_INTERNAL_PROBES
  localparam bit PROBES = 1;

  `define TCS_BANK(P, B) dut.u_partition_``P.u_buffer.g_bank[B].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define TCS_FLIP(P, B) `TCS_BANK(P, B)[address][position] = ~`TCS_BANK(P, B)[address][position]

  function automatic void flip_buffer_bit(int p, int address, int bit_index);
    int position = bit_index % 64;
    case (3*p + bit_index / 64)
      0: `TCS_FLIP(0, 0);
      1: `TCS_FLIP(0, 1);
      2: `TCS_FLIP(0, 2);
      3: `TCS_FLIP(1, 0);
      4: `TCS_FLIP(1, 1);
      5: `TCS_FLIP(1, 2);
      6: `TCS_FLIP(2, 0);
      7: `TCS_FLIP(2, 1);
      8: `TCS_FLIP(2, 2);
      9: `TCS_FLIP(3, 0);
      10: `TCS_FLIP(3, 1);
      default: `TCS_FLIP(3, 2);
    endcase
  endfunction

  wire [9:0] gate_enables = {
    dut.u_datapath_gate.enable, dut.u_ring.u_held_gate.enable,
    dut.u_partition_0.u_datapath_gate.enable, dut.u_partition_0.u_ring.u_held_gate.enable,
    dut.u_partition_1.u_datapath_gate.enable, dut.u_partition_1.u_ring.u_held_gate.enable,
    dut.u_partition_2.u_datapath_gate.enable, dut.u_partition_2.u_ring.u_held_gate.enable,
    dut.u_partition_3.u_datapath_gate.enable, dut.u_partition_3.u_ring.u_held_gate.enable};
  wire [9:0] gated_clocks = {
    dut.u_datapath_gate.gated_clk, dut.u_ring.u_held_gate.gated_clk,
    dut.u_partition_0.u_datapath_gate.gated_clk, dut.u_partition_0.u_ring.u_held_gate.gated_clk,
    dut.u_partition_1.u_datapath_gate.gated_clk, dut.u_partition_1.u_ring.u_held_gate.gated_clk,
    dut.u_partition_2.u_datapath_gate.gated_clk, dut.u_partition_2.u_ring.u_held_gate.gated_clk,
    dut.u_partition_3.u_datapath_gate.gated_clk, dut.u_partition_3.u_ring.u_held_gate.gated_clk};
`else
  localparam bit PROBES = 0;

  function automatic void flip_buffer_bit(int p, int address, int bit_index);
  endfunction

  wire [9:0] gate_enables = '0;
  wire [9:0] gated_clocks = '0;
`endif

  // Code table of the configuration the generator aims at
  logic [7:0] code_table [4][16][128];
  int table_config = -1;

  function automatic void build_table();
    int index = config_of_slot(slot_current, 0, no_open);
    tcs_config_t config_value = configs[index];
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        for (int v = 0; v < 128; v++)
          code_table[p][j][v] = cell_code(7'(v), config_value.constant[p][j]);
    table_config = index;
  endfunction

  // A cell value that puts every slot reading physical cell q of partition p into bin target or code 0
  function automatic logic [6:0] aimed_cell(int p, int q, int target, bit strict);
    tcs_config_t config_value = slot_config(slot_current);
    int start = rng.below(127);
    int first_slot = -1;
    logic [6:0] fallback = 0;
    for (int j = 0; j < 16; j++)
      if (config_value.select[p][j] == 4'(q) && first_slot < 0)
        first_slot = j;
    if (first_slot < 0)
      return 7'(rng.below(128));
    for (int step = 0; step < 127; step++) begin
      int v = 1 + (start + step) % 127;
      bit hit = 0;
      bit clash = 0;
      for (int j = 0; j < 16; j++) begin
        logic [7:0] code;
        if (config_value.select[p][j] != 4'(q))
          continue;
        code = code_table[p][j][v];
        if (code != 0 && int'(code[7:3]) == target)
          hit = 1;
        else if (code != 0)
          clash = 1;
      end
      if (hit && !clash)
        return 7'(v);
      if (hit && fallback == 0)
        fallback = 7'(v);
    end
    return strict ? 7'd0 : fallback;
  endfunction

  // Four headers of one partition: agreeing, one odd link, a 2:2 split, all different, or agreeing on another value
  function automatic logic [3:0][3:0] partition_pattern(logic [3:0] bunch);
    logic [3:0][3:0] header;
    logic [3:0] wrong = bunch ^ 4'(rng.range(1, 15));
    int odd = rng.below(4);
    int partner = (odd + rng.range(1, 3)) % 4;
    for (int k = 0; k < 4; k++)
      header[k] = bunch;
    case (rng.below(10))
      0, 1, 2: ;
      3, 4, 5: header[odd] = wrong;
      6: begin
        header[odd] = wrong;
        header[partner] = wrong;
      end
      7: for (int k = 0; k < 4; k++)
        header[k] = bunch ^ 4'(((k + odd) % 4) * 5);
      8: begin
        header[odd] = wrong;
        header[partner] = wrong ^ 4'(rng.range(1, 15));
        if (header[partner] == bunch)
          header[partner] = ~bunch;
      end
      default: for (int k = 0; k < 4; k++)
        if (k != odd || rng.chance(50))
          header[k] = wrong;
    endcase
    return header;
  endfunction

  // Headers 0, 1, 2 and 4 in some order, which a bitwise majority would read as 0, three links
  // agreeing, two pairs, or all four agreeing
  function automatic logic [3:0][3:0] vote_pattern(logic [3:0] bunch);
    logic [3:0][3:0] header;
    logic [3:0] other = bunch ^ 4'(rng.range(1, 15));
    int roll = rng.below(100);
    for (int k = 0; k < 4; k++)
      header[k] = bunch;
    if (roll < 40) begin
      logic [3:0] spread [4] = '{4'd0, 4'd1, 4'd2, 4'd4};
      for (int k = 3; k > 0; k--) begin
        int swap = rng.below(k + 1);
        logic [3:0] value = spread[k];
        spread[k] = spread[swap];
        spread[swap] = value;
      end
      for (int k = 0; k < 4; k++)
        header[k] = spread[k];
    end else if (roll < 60)
      header[rng.below(4)] = other;
    else if (roll < 80) begin
      int partner = rng.range(1, 3);
      header[0] = other;
      header[partner] = other;
    end
    return header;
  endfunction

  // At most B candidates, so every one is sent. Half the cells have exponents 4 to 7, which with
  // small constants give codes below 16 reached through a shift.
  function automatic logic [511:0] few_cells();
    tcs_config_t config_value = slot_config(slot_current);
    int limit = budget(config_value.lanes);
    int target = (limit > 0) ? rng.range(1, limit) : 0;
    int candidates = 0;
    logic [511:0] words = '0;
    bit [3:0][15:0] read_by_slot = '0;

    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        read_by_slot[p][config_value.select[p][j]] = 1;

    for (int attempt = 0; attempt < 64 && candidates < target; attempt++) begin
      int p = rng.below(4);
      int q = rng.below(16);
      int added = 0;
      logic [6:0] value = rng.chance(50) ? 7'(rng.range(32, 63)) : 7'(rng.range(1, 127));
      if (words[32*(4*p + q/4) + 7*(q%4) +: 7] != 0)
        continue;
      for (int j = 0; j < 16; j++)
        added += (config_value.select[p][j] == 4'(q) && code_table[p][j][value] != 0);
      if (candidates + added > limit)
        continue;
      words[32*(4*p + q/4) + 7*(q%4) +: 7] = value;
      candidates += added;
    end

    // Cells that no slot reads carry anything
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 16; q++)
        if (!read_by_slot[p][q])
          words[32*(4*p + q/4) + 7*(q%4) +: 7] = 7'(rng.below(128));
    return words;
  endfunction

  function automatic logic [511:0] junk_words();
    logic [511:0] words;
    for (int b = 0; b < 512; b += 32)
      words[b +: 32] = rng.next();
    return words;
  endfunction

  function automatic logic [511:0] make_words();
    logic [511:0] words = '0;
    logic [15:0][3:0] header;
    cells_mode_t mode = cells_mode;
    int tie_bin;
    int candidates;
    logic [3:0] bunch;

    if (table_config != config_of_slot(slot_current, 0, no_open))
      build_table();

    if (mode == CELLS_BLEND) begin
      case (rng.below(10))
        0, 1, 2, 3: mode = CELLS_RANDOM;
        4, 5: mode = CELLS_TIES;
        6: mode = CELLS_ONE_BIN;
        7, 8: mode = CELLS_SPARSE;
        default: mode = CELLS_ZERO;
      endcase
    end else if (mode == CELLS_TIE_BLEND)
      mode = rng.chance(65) ? CELLS_TIES : CELLS_ONE_BIN;
    else if (mode == CELLS_SPARSE_BLEND)
      mode = rng.chance(75) ? CELLS_SPARSE : CELLS_ZERO;

    if (mode == CELLS_IDLE)
      return '0;

    // Cells
    tie_bin = rng.range(0, 27);
    candidates = rng.range(0, 7);
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 16; q++) begin
        logic [6:0] value = 0;
        int roll = rng.below(100);
        case (mode)
          CELLS_RANDOM:
            value = (roll < 10) ? 7'd0 : 7'(rng.below(128));
          CELLS_TIES:
            if (roll < 55)
              value = aimed_cell(p, q, tie_bin, 0);
            else if (roll < 60)
              value = aimed_cell(p, q, tie_bin + rng.range(1, 4), 0);
            else if (roll < 85 && tie_bin > 0)
              value = aimed_cell(p, q, rng.below(tie_bin), 0);
          CELLS_ONE_BIN:
            if (roll < 70)
              value = aimed_cell(p, q, tie_bin, 1);
          default:
            value = 0;
        endcase
        words[32*(4*p + q/4) + 7*(q%4) +: 7] = value;
      end
    end
    if (mode == CELLS_FEW)
      words = few_cells();
    if (mode == CELLS_SPARSE) begin
      for (int c = 0; c < candidates; c++) begin
        int p = rng.below(4);
        int q = rng.below(16);
        int target = rng.chance(40) ? 0 : rng.below(32);
        logic [6:0] value = rng.chance(20) ? 7'(rng.below(8)) : aimed_cell(p, q, target, 0);
        words[32*(4*p + q/4) + 7*(q%4) +: 7] = value;
      end
    end

    // Bunch-counter headers, with faults that test both votes
    bunch = 4'(rng.below(16));
    for (int l = 0; l < 16; l++)
      header[l] = bunch;
    if (rng.chance(header_fault_percent))
      for (int p = 0; p < 4; p++)
        header[4*p +: 4] = partition_pattern(bunch);
    if (vote_patterns)
      for (int p = 0; p < 4; p++)
        header[4*p +: 4] = vote_pattern(bunch);
    for (int l = 0; l < 16; l++)
      words[32*l + 28 +: 4] = header[l];
    return words;
  endfunction

  // Traffic, driven 1 ns after each rising edge of core_clk
  task automatic core_wait();
    @(posedge core_clk);
    #1;
  endtask

  function automatic int crossing_length(int index);
    int length = 3;
    case (length_mode)
      LENGTH_THREE: length = 3;
      LENGTH_FOUR: length = 4;
      LENGTH_REAL: length = ((index * 17) % 40 < 17) ? 4 : 3;
      LENGTH_GAP: begin
        // A long crossing only after a short one
        if (gap_script.size() > 0)
          length = gap_script.pop_front();
        else if (last_long || rng.chance(40))
          length = rng.range(3, 4);
        else
          length = rng.range(5, 40);
        long_after_short += (length > 4 && !last_long);
        last_long = (length > 4);
      end
      default: length = rng.chance(50) ? 4 : 3;
    endcase
    if (rng.chance(gap_percent))
      length = rng.range(9, 45);
    return length;
  endfunction

  task automatic core_reset_in_traffic();
    int cycles = request_core_reset_cycles;
    int kind = request_core_reset_kind;
    int quiet = (kind == 1) ? 2 : (kind == 2) ? 1 : 0;

    // Start a crossing, then reset inside it
    crossing_strobe = 1;
    link_data = make_words();
    core_wait();
    crossing_strobe = 0;
    core_rst_n = 0;

    // Strobes, counter resets and words go on and must be ignored
    for (int c = 0; c < cycles; c++) begin
      crossing_strobe = (c == cycles - 1) || rng.chance(40);
      counter_reset = rng.chance(30);
      link_data = junk_words();
      core_wait();
    end
    core_rst_n = 1;

    // The synchronizer holds the core for two more edges, and strobes there are still ignored
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      crossing_strobe = (kind == 3) ? 1'b0 : (edge_number == 2 || kind == 0 || rng.chance(50));
      counter_reset = (kind == 3 && edge_number == 2) || rng.chance(30);
      link_data = junk_words();
      core_wait();
    end
    crossing_strobe = 0;
    counter_reset = 0;

    // Kinds 0 and 3 strobe at the first edge after release, the others one or two edges later.
    // A strobe taken at a held edge would then add a crossing and move every later number.
    repeat (quiet) begin
      link_data = junk_words();
      core_wait();
    end
    core_resets_done[kind]++;
    request_core_reset_cycles = 0;
    core_reset_done = 1;
  endtask

  task automatic traffic();
    int index = 0;
    core_wait();
    forever begin
      int length;
      int short_kind;
      bit counter_alone;

      // Held strobes may be released so that the next one is sampled at a given edge after
      // ring_update rose
      while (hold_strobes || !traffic_on) begin
        traffic_parked = 1;
        core_wait();
        if (junk_links)
          link_data = junk_words();
        if (release_edge > 0 && traffic_on && update_edges == release_edge - 1) begin
          hold_strobes = 0;
          release_edge = 0;
        end
      end
      traffic_parked = 0;
      if (request_core_reset_cycles > 0) begin
        core_reset_in_traffic();
        continue;
      end

      stretch_now = stretch_request;
      length = crossing_length(index);
      index++;

      // Crossings around a change of the buffer tag, which is index bits 7:6
      if (boundary_gaps && (crossing_count + 4) % 64 < 8) begin
        length = rng.chance(50) ? rng.range(9, 45) : rng.range(3, 4);
        boundary_long += (length > 4);
      end

      short_kind = rng.chance(short_percent) ? rng.range(1, 3) : 0;
      counter_alone = request_counter_reset_alone;
      request_counter_reset_alone = 0;

      crossing_strobe = 1;
      counter_reset = request_counter_reset_strobe;
      request_counter_reset_strobe = 0;
      link_data = make_words();
      core_wait();
      crossing_strobe = 0;
      counter_reset = 0;

      for (int c = 1; c < length; c++) begin
        crossing_strobe = (c == 1 && short_kind[0]) || (c == 2 && short_kind[1]);
        counter_reset = (c == 1 && counter_alone);
        core_wait();
        crossing_strobe = 0;
        counter_reset = 0;
        if (junk_links)
          link_data = junk_words();
      end
    end
  endtask


  // Expected lanes for a lane load at s(K) + 1, for one combination of the open choices
  function automatic void expected_load(int K, int combination, ref int open [$],
                                        output logic [223:0] lanes, output logic strobe);
    int N = K - 9;
    bit valid = (N >= 0);
    for (int X = N; X <= K && valid; X++)
      if (!configs[config_of_slot(record[X % 64].slot, combination, open)].enable)
        valid = 0;
    lanes = '0;
    strobe = 0;
    if (valid) begin
      crossing_t entry = record[N % 64];
      lanes = expected_lanes(entry.words, configs[config_of_slot(entry.slot, combination, open)],
                             entry.number, entry.short_crossing, entry.failed, entry.missing);
      strobe = 1;
    end
  endfunction

  function automatic bit frame_of(int N);
    crossing_t entry = record[N % 64];
    int open [$];
    collect_open(entry.slot, open);
    for (int combination = 0; combination < (1 << open.size()); combination++)
      if (lane_data === expected_lanes(entry.words, configs[config_of_slot(entry.slot, combination, open)],
                                       entry.number, entry.short_crossing, entry.failed, entry.missing))
        return 1;
    return 0;
  endfunction

  function automatic int measure_latency(int K);
    if (K >= 9 && frame_of(K - 9))
      return 9;
    for (int distance = 1; distance <= 16 && distance <= K; distance++)
      if (frame_of(K - distance))
        return distance;
    return -1;
  endfunction

  function automatic void count_cases(int N);
    crossing_t entry = record[N % 64];
    tcs_config_t config_value = slot_config(entry.slot);
    tcs_result_t result = evaluate(entry.words, config_value, entry.number, entry.short_crossing,
                                   entry.failed, entry.missing);
    int bins_used = 0;
    int partitions_in_cutoff = 0;
    logic [63:0] sent = '0;

    // The split by partition must send the set that the rule over all 64 cells gives
    for (int i = 0; i < result.count; i++)
      sent[result.frame[195 - 14*i -: 6]] = 1;
    if (entry.failed == 0 && entry.missing == 0 && sent !== global_selection(result.code, budget(config_value.lanes)))
      fail($sformatf("model split and selection rule disagree on crossing %0d", N));

    for (int b = 0; b < 32; b++)
      bins_used += (result.histogram[b] != 0);
    for (int p = 0; p < 4; p++) begin
      int in_bin = 0;
      for (int j = 0; j < 16; j++)
        in_bin += (result.code[16*p + j] != 0 && result.code[16*p + j][7:3] == result.cutoff);
      partitions_in_cutoff += (in_bin > 0);
    end
    seen_cutoff_zero += (result.cutoff == 0 && result.count != 0);
    seen_empty += (result.count == 0 && budget(config_value.lanes) > 0);
    seen_tie_split += (result.histogram[result.cutoff] > result.allowance && result.allowance > 0
                       && partitions_in_cutoff >= 2);
    seen_one_bin += (bins_used == 1 && result.count != 0);
    seen_full += (result.count == 14);
    seen_vote_fail += result.vote_fail;
    seen_short += entry.short_crossing;
    seen_number_zero += (entry.number == 0);

    // Neighbouring frames across the end of an orbit, plain or with counter_reset with the
    // strobe (index 0) or between strobes (index 1), after the last crossing or the one before
    if (N > 0 && last_framed == N - 1 && entry.number == 0 && last_framed_number >= ORBIT_LAST - 1) begin
      if (entry.cleared == 0)
        seen_orbit_wraps += (last_framed_number == ORBIT_LAST);
      else
        seen_orbit_resets[last_framed_number == ORBIT_LAST][entry.cleared - 1]++;
    end
    last_framed = N;
    last_framed_number = entry.number;
    seen_lanes[config_value.lanes] = 1;
    seen_tag_wraps += (N % 64 == 0 && N > 0);
    seen_buffer_error += result.frame[197];

    // Codes seen in every slot, with the exponent of the cell behind each
    begin
      int candidates = 0;
      for (int b = 0; b < 32; b++)
        candidates += result.histogram[b];
      seen_all_sent += (result.count > 0 && result.count == candidates);
    end
    for (int i = 0; i < result.count; i++) begin
      int address = result.frame[195 - 14*i -: 6];
      logic [7:0] code = result.frame[189 - 14*i -: 8];
      logic [6:0] cell_bits = link_cell(entry.words, address / 16, int'(config_value.select[address / 16][address % 16]));
      seen_exponents[address][code[7:4]] = 1;
      seen_small_shifted[address] += (code < 16 && cell_bits[6:3] >= 4 && cell_bits[6:3] <= 7);
    end

    // Partition votes that decide the top vote, so that a wrong one changes the frame
    begin
      logic [4:0] top = bunch_vote(entry.words);
      logic [3:0][4:0] vote;
      int agreeing = 0;
      bit any_spread = 0;
      for (int p = 0; p < 4; p++) begin
        vote[p] = partition_vote(entry.words, p);
        agreeing += (vote[p][4] && vote[p][3:0] == top[3:0]);
      end
      for (int p = 0; p < 4; p++) begin
        logic [3:0][3:0] header = partition_headers(entry.words, p);
        logic [3:0] second = header[0];
        int first_count = 0;
        int second_count = 0;
        logic [15:0] values = '0;
        for (int k = 0; k < 4; k++)
          if (top[4] && agreeing == 3 && vote[p][4] && vote[p][3:0] == top[3:0] && header[k] != top[3:0])
            seen_odd_decisive[p][k]++;

        // A 2:2 split in p beside exactly two partitions that agree on one of its values
        for (int k = 1; k < 4; k++)
          if (header[k] != header[0])
            second = header[k];
        for (int k = 0; k < 4; k++) begin
          first_count += (header[k] == header[0]);
          second_count += (header[k] == second);
          values[header[k]] = 1;
        end
        if (first_count == 2 && second_count == 2 && !top[4])
          for (int pick = 0; pick < 2; pick++) begin
            logic [3:0] value = pick ? second : header[0];
            int matching = 0;
            for (int r = 0; r < 4; r++)
              matching += (r != p && vote[r][4] && vote[r][3:0] == value);
            seen_split_decisive[p] += (matching == 2);
          end

        // Vote patterns: 0, 1, 2 and 4 in some order, two pairs, one link off
        if (values == 16'h0017) begin
          seen_spread[p]++;
          seen_spread_orders[p][spread_order(header)] = 1;
          any_spread = 1;
        end
        seen_pairs[p] += (first_count == 2 && second_count == 2);
        seen_one_off[p] += ((first_count == 3 && second_count == 1) || (first_count == 1 && second_count == 3));
      end
      seen_vote_held_beside_spread += (any_spread && top[4]);
    end
  endfunction

  // Index of one of the 24 orders of the headers 0, 1, 2 and 4
  function automatic int spread_order(logic [3:0][3:0] header);
    int order = 0;
    int left [$] = '{0, 1, 2, 4};
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < left.size(); i++)
        if (left[i] == int'(header[k])) begin
          order = order * (4 - k) + i;
          left.delete(i);
          break;
        end
    return order;
  endfunction

  function automatic void lane_load(int K);
    int open [$];
    bit matched = 0;
    bit seen_first [$];
    bit seen_second [$];
    logic [223:0] lanes;
    logic strobe;
    logic [223:0] first_lanes;
    logic first_strobe;
    int N = K - 9;

    for (int X = (N < 0 ? 0 : N); X <= K; X++)
      collect_open(record[X % 64].slot, open);
    if (open.size() > 6) begin
      fail($sformatf("lane load after strobe %0d: %0d open configuration choices", K, open.size()));
      return;
    end
    foreach (open[i]) begin
      seen_first.push_back(0);
      seen_second.push_back(0);
    end

    for (int combination = 0; combination < (1 << open.size()); combination++) begin
      expected_load(K, combination, open, lanes, strobe);
      if (combination == 0) begin
        first_lanes = lanes;
        first_strobe = strobe;
      end
      if (lane_data === lanes && lane_strobe === strobe) begin
        matched = 1;
        foreach (open[i])
          if ((combination >> i) & 1)
            seen_second[i] = 1;
          else
            seen_first[i] = 1;
      end
    end

    // A choice is decided once only one of its sides explains the lanes
    foreach (open[i])
      if (seen_first[i] != seen_second[i])
        slots[open[i]].choice = seen_second[i];

    if (!matched) begin
      string crossing_text = (N >= 0) ? $sformatf("crossing %0d", N) : "no crossing";
      fail($sformatf("lane load after strobe %0d (%s):\n  expected strobe %b lanes %h\n  seen     strobe %b lanes %h\n  expected %s",
                     K, crossing_text, first_strobe, first_lanes, lane_strobe, lane_data,
                     header_text({first_lanes[31:0], 192'd0})));
      if (errors <= 12)
        $display("  seen     %s", header_text({lane_data[31:0], 192'd0}));
    end

    // Latency of every frame seen, in strobes from its own
    if (lane_strobe === 1'b1) begin
      int latency = measure_latency(K);
      if (!matched && errors <= 12)
        $display("  seen frame matches the crossing %0d strobes back", latency);
      if (latency >= 0) begin
        int stretch = record[(K - latency) % 64].stretch;
        if (stretch > 0) begin
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
          latency_frames[latency]++;
        end
        if (matched)
          stretch_frames[stretch]++;
      end
      if (matched) begin
        frames_seen++;
        count_cases(K - 9);
      end
    end else if (matched)
      zero_loads++;
    lanes_held = lane_data;
  endfunction

  function automatic void check_idle_lanes(string where);
    if (lane_strobe !== 1'b0 || lane_data !== lanes_held)
      fail($sformatf("%s: lane_strobe %b lanes %h, expected held %h", where, lane_strobe, lane_data, lanes_held));
  endfunction

  function automatic void model_core_reset();
    crossing_count = 0;
    any_accepted = 0;
    next_number = 0;
    cleared_between = 0;
    last_framed = -1;
    capture_pending = 0;
    load_pending = 0;
    slot_current = 0;
    update_state = 0;
    lanes_held = '0;
  endfunction

  // Configuration switch for a load without a crossing, at edge 14 or 15
  function automatic void switch_alone();
    if (update_state == 1) begin
      update_issue_early = 14;
      updates_alone++;
    end else
      updates_ambiguous++;
    update_issue_late = 15;
    slot_current = update_slot;
    update_first_crossing = crossing_count;
    update_state = 0;
  endfunction

  function automatic void switch_after(int N);
    slot_current = update_slot;
    update_first_crossing = N + 1;
    update_state = 0;
  endfunction

  function automatic void accept_crossing(logic counter_clear);
    int N = crossing_count;
    crossing_t entry;
    entry.words = '0;
    entry.number = counter_clear ? 12'd0 : next_number;
    entry.cleared = counter_clear ? 1 : cleared_between ? 2 : 0;
    next_number = number_after(entry.number);
    cleared_between = 0;
    entry.short_crossing = 0;
    entry.slot = slot_current;
    entry.stretch = stretch_now;
    entry.failed = '0;
    entry.missing = '0;

    // Configuration switch after crossing M, the first accepted at edge e + 4 or later
    if (update_state == 1 && update_edges == 6) begin
      update_issue_early = 7;
      update_state = 2;
    end else if (update_state == 1 && update_edges >= 7 && update_edges <= 13) begin
      update_issue_early = update_edges + 1;
      update_issue_late = update_edges + 1;
      updates_plain++;
      switch_after(N);
    end else if (update_state == 1 && update_edges == 14) begin
      entry.slot = choice_slot(entry.slot, update_slot);
      update_issue_early = 14;
      update_issue_late = 15;
      updates_ambiguous++;
      switch_after(N);
      update_first_crossing = N;
    end else if (update_state == 2) begin
      entry.slot = choice_slot(entry.slot, update_slot);
      update_issue_late = update_edges + 1;
      updates_ambiguous++;
      switch_after(N);
    end

    // The datapath gates stay open until the lanes have loaded their zeros at s(N) + 1
    if (PROBES && N > 0 && N == update_first_crossing && !slot_config(entry.slot).enable
        && slot_config(record[(N - 1) % 64].slot).enable && (gate_enables & DATAPATH_GATES) != DATAPATH_GATES)
      fail($sformatf("a datapath gate closed before the lanes loaded their zeros: enables %b", gate_enables));

    record[N % 64] = entry;
    if (stretch_now > 0) begin
      if (stretch_crossings[stretch_now] == 0)
        stretch_first_cycle[stretch_now] = cycle;
      stretch_crossings[stretch_now]++;
    end
    crossing_count++;
    accepted_total++;
    any_accepted = 1;
    last_accept_cycle = cycle;
    capture_pending = 1;
    load_pending = 1;
    pending_crossing = N;
    if (parity_percent > 0)
      spoil_buffer_word(N - 3);
  endfunction

  // Core-domain model and checks, half a nanosecond after each rising edge
  function automatic void core_step();
    realtime edge_time = $realtime - 0.5;
    logic strobe = crossing_strobe;
    cycle++;
    if (edge_time > update_time + 0.001) begin
      update_edges++;
      if (update_edges == 1)
        update_first_edge = edge_time;
    end
    if (!checking)
      return;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset)
        model_core_reset();
      core_in_reset = 1;
      core_release_edges = 0;
      check_idle_lanes("core reset");
      return;
    end
    if (core_in_reset) begin
      core_release_edges++;
      if (core_release_edges < 3) begin
        check_idle_lanes("core reset release");
        return;
      end
      core_in_reset = 0;
    end

    if (update_state != 0 && update_edges >= 15)
      switch_alone();

    // Link words of the crossing accepted at the last edge
    if (capture_pending) begin
      record[pending_crossing % 64].words = link_data;
      capture_pending = 0;
    end

    // Lanes load at the edge after an accepted strobe and hold otherwise
    if (load_pending) begin
      lane_load(pending_crossing);
      load_pending = 0;
    end else
      check_idle_lanes($sformatf("cycle %0d between loads", cycle));

    if (strobe === 1'b1 && (!any_accepted || cycle - last_accept_cycle >= 3))
      accept_crossing(counter_reset);
    else begin
      if (strobe === 1'b1 && any_accepted)
        record[(crossing_count - 1) % 64].short_crossing = 1;
      if (counter_reset === 1'b1) begin
        next_number = 0;
        cleared_between = 1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    #0.5;
    core_step();
  end

  // Every gate closed while the datapath is off and no load runs
  bit gates_closed_expected = 0;

  always @(posedge core_clk) begin
    #0.5;
    if (gates_closed_expected) begin
      if (gate_enables !== '0 || gated_clocks !== '0)
        fail($sformatf("clock gates open while idle: enables %b, gated clocks %b", gate_enables, gated_clocks));
      gate_checks++;
    end
  end

  // Parity faults in the buffer word of crossing N, between its write at t(N+1) + 3 and its read
  // at t(N+6) + 2. Bits 9j to 9j+8 hold slot j with its parity, bit 144 the valid bit and bits
  // 145 and 146 the tag.
  function automatic void spoil_buffer_word(int N);
    crossing_t entry;
    tcs_config_t config_value;
    tcs_result_t result;
    int open [$];
    int kind;
    int p;
    int slot;
    int bit_index;
    int picks [$];
    if (N < 0 || !rng.chance(parity_percent))
      return;
    entry = record[N % 64];
    collect_open(entry.slot, open);
    if (open.size() != 0)
      return;
    config_value = slot_config(entry.slot);
    if (!config_value.enable)
      return;
    result = evaluate(entry.words, config_value, entry.number, entry.short_crossing);
    kind = rng.below(5);

    // Candidate cells of each kind, as 16p + j
    for (int q = 0; q < 4; q++) begin
      int ties = 0;
      int rank = 0;
      for (int j = 0; j < 16; j++)
        ties += (result.code[16*q + j] != 0 && result.code[16*q + j][7:3] == result.cutoff);
      for (int j = 0; j < 16; j++) begin
        logic [7:0] code = result.code[16*q + j];
        bit tie = (code != 0 && code[7:3] == result.cutoff);
        case (kind)
          0: if (tie && rank == 0 && result.partition_allowance[q] >= 1)
               picks.push_back(16*q + j);
          1: if (code != 0 && code[7:3] > result.cutoff)
               picks.push_back(16*q + j);
          2: if (code != 0 && (code[7:3] < result.cutoff || (tie && rank >= result.partition_allowance[q])))
               picks.push_back(16*q + j);
          3: if (code == 0)
               picks.push_back(16*q + j);
          default: picks.push_back(16*q + j);
        endcase
        rank += tie;
      end
    end
    if (picks.size() == 0)
      return;
    slot = picks[rng.below(picks.size())];
    p = slot / 16;
    slot = slot % 16;

    // A code or parity bit of the cell, or for the last kind the valid bit or the tag
    bit_index = 9*slot + rng.below(9);
    if (kind == 4)
      bit_index = 144 + rng.below(3);
    flip_buffer_bit(p, N % 64, bit_index);
    if (kind == 4)
      entry.missing[p] = 1;
    else
      entry.failed[p][slot] = 1;
    record[N % 64] = entry;
    parity_kinds[kind]++;

    // A failed first tie with more ties behind it, which one of them replaces
    if (kind == 0) begin
      int ties = 0;
      for (int j = 0; j < 16; j++)
        ties += (result.code[16*p + j] != 0 && result.code[16*p + j][7:3] == result.cutoff);
      parity_replaced += (ties > result.partition_allowance[p] && result.partition_allowance[p] >= 2);
    end
  endfunction

  // Ring-domain model and checks
  always @(posedge ring_clk) begin
    #0.5;
    if (ring_checking) begin
      if (ring_rst_n !== 1'b1) begin
        ring_model = '0;
        ring_in_reset = 1;
        ring_release_edges = 0;
      end else if (ring_in_reset) begin
        ring_release_edges++;
        if (ring_release_edges >= 3)
          ring_in_reset = 0;
      end
      if (!ring_in_reset && ring_shift === 1'b1)
        ring_model = {ring_model[RING_BITS-2:0], ring_in};
      if (ring_out !== ring_model[RING_BITS-1])
        fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[RING_BITS-1]));
    end
  end

  // Ring operations, driven 1 ns after each rising edge of ring_clk
  task automatic ring_wait();
    @(posedge ring_clk);
    #1;
  endtask

  // A random ring image whose lane count and enable take entry i after 4*i shifts
  function automatic logic [RING_BITS-1:0] plan_vector(int lanes [], bit enable []);
    logic [RING_BITS-1:0] vector;
    for (int b = 0; b < RING_BITS; b += 32)
      vector[b +: 32] = rng.next();
    foreach (lanes[i])
      vector[963 - 4*i -: 4] = {3'(lanes[i]), enable[i]};
    return vector;
  endfunction

  // Random routing with constants of 16 to 255, smaller ones more often, which keep many codes below 16
  function automatic logic [RING_BITS-1:0] small_constant_vector(int lanes);
    logic [RING_BITS-1:0] vector = plan_vector('{lanes}, '{1});
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        vector[240*p + 64 + 11*j +: 11] = 11'(rng.range(16, (1 << rng.range(5, 8)) - 1));
    return vector;
  endfunction

  // Every routing select and constant differs from the reference and is not zero. Bits that
  // the plan's later steps fix are kept.
  function automatic logic [RING_BITS-1:0] distinct_vector(tcs_config_t reference, int lanes [], bit enable []);
    logic [RING_BITS-1:0] vector = plan_vector(lanes, enable);
    int planned = RING_BITS - 4 * lanes.size();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        for (int tries = 0; tries < 64; tries++) begin
          logic [3:0] select = vector[240*p + 4*j +: 4];
          logic [10:0] constant = vector[240*p + 64 + 11*j +: 11];
          if (select != 0 && select != reference.select[p][j] && constant != 0 && constant != reference.constant[p][j])
            break;
          for (int b = 240*p + 4*j; b < 240*p + 4*j + 4; b++)
            vector[b] = rng.chance(50);
          for (int b = 240*p + 64 + 11*j; b < 240*p + 75 + 11*j; b++)
            if (b < planned)
              vector[b] = rng.chance(50);
        end
    return vector;
  endfunction

  task automatic ring_load(logic [RING_BITS-1:0] vector, bit at_once = 0);
    if (!at_once)
      ring_wait();
    for (int b = RING_BITS - 1; b >= 0; b--) begin
      ring_shift = 1;
      ring_in = vector[b];
      ring_wait();
    end
    ring_shift = 0;
    ring_in = 0;
    ring_wait();
  endtask

  task automatic ring_shift_random(int count, bit at_once = 0);
    if (!at_once)
      ring_wait();
    for (int b = 0; b < count; b++) begin
      ring_shift = 1;
      ring_in = rng.next() >> 31;
      ring_wait();
    end
    ring_shift = 0;
    ring_in = 0;
    ring_wait();
  endtask

  // Raise ring_update, clear of any core edge so that the two synchronizer outcomes stay the
  // ones allowed. The delay stands for the port's input budget. An update that a ring reset may
  // drop gets a choice between the held configuration and the ring's.
  task automatic ring_update_raise(bit may_drop = 0, real delay = 0.0);
    real phase;
    int loaded;
    if (delay > 0.0)
      #(delay);
    phase = ($realtime - last_core_edge) / period_ns;
    if (phase < 0.02 || phase > 0.98)
      #0.3;
    if (update_state != 0)
      fail("bench: ring_update raised while the last update is still pending");
    loaded = leaf_slot(config_from_ring(ring_model));
    update_slot = may_drop ? choice_slot(slot_current, loaded) : loaded;
    update_edges = 0;
    update_time = $realtime;
    update_state = 1;
    ring_update = 1;
  endtask

  // The ring must stand still for four ring_clk cycles from the edge that raised ring_update.
  // This returns after the third, so a shift driven at once is taken at the edge 200 ns after it.
  task automatic ring_update_end();
    ring_wait();
    ring_update = 0;
    ring_wait();
    ring_wait();
  endtask

  task automatic ring_update_pulse(real delay = 0.0);
    ring_wait();
    ring_update_raise(0, delay);
    ring_update_end();
  endtask

  task automatic wait_crossings(int count);
    int target = accepted_total + count;
    while (accepted_total < target)
      core_wait();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) core_wait();
  endtask

  task automatic park_strobes();
    hold_strobes = 1;
    wait (traffic_parked);
  endtask

  // Reset, first ring load and update, with traffic running
  task automatic start_up(logic [RING_BITS-1:0] vector);
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
    #1;
    checking = 1;
    ring_checking = 1;
    repeat (6) core_wait();
    core_rst_n = 1;
    repeat (4) ring_wait();
    ring_rst_n = 1;
    ring_wait();
    ring_wait();
    traffic_on = 1;
    ring_load(vector);
    ring_update_pulse();
  endtask

  task automatic drain();
    wait_crossings(12);
    hold_strobes = 1;
    wait_core_cycles(20);
  endtask

  // Update with a ring reset asserted a given number of core cycles after ring_update rose, with
  // strobes running or stopped. The core drops the load when it sees the reset before the edge
  // that issues it, and either outcome is allowed within three cycles of that edge. The next
  // configuration is then shifted in, which also shifts out the cleared stages.
  task automatic update_with_ring_reset(real offset, bit strobes_running, bit reload);
    int outcome_slot;
    realtime reset_time;
    realtime issue_early;
    realtime issue_late;
    int expected;
    int outcome;
    string expected_text;

    if (!strobes_running)
      park_strobes();
    ring_wait();
    ring_update_raise(1);
    outcome_slot = update_slot;
    fork
      begin
        ring_wait();
        ring_update = 0;
      end
      begin
        #(offset * period_ns);
        ring_rst_n = 0;
        reset_time = $realtime;
        #0.2;
        if (ring_out !== 1'b0)
          fail("ring_out still high 0.2 ns after the ring reset");
        #150;
        ring_wait();
        ring_rst_n = 1;
      end
    join
    if (update_state != 0)
      fail("bench: update still pending after the ring reset");
    issue_early = update_first_edge + (update_issue_early - 1) * period_ns;
    issue_late = update_first_edge + (update_issue_late - 1) * period_ns;
    hold_strobes = 0;
    wait_crossings(14);

    expected = -1;
    if (reset_time + 3 * period_ns < issue_early)
      expected = 0;
    else if (reset_time > issue_late + 3 * period_ns)
      expected = 1;
    expected_text = (expected == 0) ? "dropped" : (expected == 1) ? "loaded" : "either";
    outcome = slots[outcome_slot].choice;
    if (outcome < 0)
      fail($sformatf("ring reset %.2f cycles after ring_update: no frame told the outcome", offset));
    else if (expected >= 0 && outcome != expected)
      fail($sformatf("ring reset %.2f cycles after ring_update, %.2f cycles before the issuing edge: load %s, expected %s",
                     offset, (issue_early - reset_time) / period_ns, outcome ? "loaded" : "dropped", expected_text));
    $display("ring reset %5.2f cycles after ring_update (%s), issued at edge %0d or %0d: %s, allowed %s",
             offset, strobes_running ? "strobes running" : "no strobes", update_issue_early, update_issue_late,
             (outcome < 0) ? "unknown" : outcome ? "loaded" : "dropped", expected_text);
    loads_dropped += (expected == 0);
    loads_taken += (expected == 1);
    loads_either += (expected < 0);

    if (reload) begin
      int lanes = int'(slot_config(slot_current).lanes) ^ 1;
      park_strobes();
      ring_wait();
      ring_wait();
      ring_load(distinct_vector(slot_config(slot_current), '{lanes}, '{1}));
      hold_strobes = 0;
      wait_crossings(4);
    end
  endtask

  // Tests

  task automatic test_workload();
    int idle_start;
    junk_links = 0;
    start_up(plan_vector('{7, 7}, '{0, 1}));

    // Datapath off, ring still, idle words
    cells_mode = CELLS_IDLE;
    length_mode = LENGTH_THREE;
    idle_start = $rtoi($realtime);
    wait_core_cycles(300);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));

    ring_shift_random(4);
    ring_update_pulse();
    $display("FIGURE busy_start_ns %0d", $rtoi($realtime));

    // Strobe every third cycle, then the real pattern
    cells_mode = CELLS_RANDOM;
    header_fault_percent = 5;
    stretch_request = 1;
    wait_crossings(400);
    length_mode = LENGTH_REAL;
    stretch_request = 2;
    wait_crossings(520);
    stretch_request = 0;
    length_mode = LENGTH_THREE;
    drain();
    $display("FIGURE busy_end_ns %0d", $rtoi($realtime));

    // First stretch: crossings with frames seen, over the cycles it spans
    begin
      int span = stretch_first_cycle[2] - stretch_first_cycle[1];
      real throughput = (span > 0) ? 192.0 * stretch_frames[1] / span : 0.0;
      int latency_total = 0;
      $display("stretch 1: %0d crossings, %0d frames, %0d cycles; stretch 2: %0d crossings, %0d frames",
               stretch_crossings[1], stretch_frames[1], span, stretch_crossings[2], stretch_frames[2]);
      $display("FIGURE throughput %0.2f", throughput);
      $display("FIGURE latency_min_crossings %0d", latency_min);
      $display("FIGURE latency_max_crossings %0d", latency_max);

      // Frames per latency
      foreach (latency_frames[latency])
        if (latency_frames[latency] > 0) begin
          $display("FIGURE frames_latency_%0d %0d", latency, latency_frames[latency]);
          latency_total += latency_frames[latency];
        end
      $display("FIGURE frames_latency_total %0d", latency_total);

      if (stretch_frames[1] != stretch_crossings[1] || stretch_frames[2] != stretch_crossings[2])
        fail("a crossing of the workload left no frame");
      if (latency_min != 9 || latency_max != 9)
        fail("latency is not 9 crossings for every frame");
    end
  endtask

  task automatic test_mixed();
    start_up(plan_vector('{7, 6}, '{1, 1}));
    cells_mode = CELLS_BLEND;
    header_fault_percent = 30;
    length_mode = LENGTH_MIXED;
    wait_crossings(120);
    length_mode = LENGTH_FOUR;
    wait_crossings(60);
    length_mode = LENGTH_THREE;
    wait_crossings(30);
    length_mode = LENGTH_MIXED;
    gap_percent = 25;
    wait_crossings(40);
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(30);
    gap_percent = 0;
    drain();
  endtask

  task automatic test_core_reset();
    start_up(plan_vector('{7}, '{1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    gap_percent = 5;
    wait_crossings(50);

    // One reset of each kind in mid-traffic, with strobes up to the synchronizer's release
    for (int kind = 0; kind < 4; kind++) begin
      int frames_before;
      core_reset_done = 0;
      request_core_reset_kind = kind;
      request_core_reset_cycles = 4 + 3 * kind;
      wait (core_reset_done);
      wait_crossings(12);

      // The ring kept its stages, so one update restores the tables
      frames_before = frames_seen;
      ring_wait();
      ring_update_pulse();
      wait_crossings(30);
      frames_after_reset = (kind == 0 || frames_seen - frames_before < frames_after_reset)
                           ? frames_seen - frames_before : frames_after_reset;
    end
    drain();
  endtask

  function automatic int orbit_cases(int clear_kind);
    return (clear_kind == 0) ? seen_orbit_wraps : seen_orbit_resets[clear_kind >= 3][(clear_kind - 1) % 2];
  endfunction

  // The number counts on while the datapath is off, so most of the orbit runs off at three-cycle
  // crossings and the datapath comes on again some 60 crossings before the orbit's last one.
  // Kind 1 raises counter_reset with the strobe that would take the last number, kind 2 between
  // that strobe and the one before, kind 3 with the strobe after the last number, and kind 4
  // between the last number's strobe and that one.
  task automatic approach_orbit_end(int clear_kind);
    int cases_before = orbit_cases(clear_kind);
    length_mode = LENGTH_THREE;
    cells_mode = CELLS_IDLE;
    junk_links = 0;
    ring_shift_random(4);
    ring_update_pulse();
    ring_shift_random(4);
    if (slot_config(slot_current).enable)
      fail("bench: the datapath is still on before the orbit's end");
    wait (next_number == ORBIT_LAST - 60);
    ring_update_pulse();
    cells_mode = CELLS_BLEND;
    junk_links = 1;

    case (clear_kind)
      1: begin
        wait (next_number == ORBIT_LAST);
        request_counter_reset_strobe = 1;
      end
      2: begin
        wait (next_number == ORBIT_LAST - 1);
        request_counter_reset_alone = 1;
      end
      3: begin
        wait (next_number == 0);
        request_counter_reset_strobe = 1;
      end
      4: begin
        wait (next_number == ORBIT_LAST);
        request_counter_reset_alone = 1;
      end
      default: ;
    endcase
    wait (next_number == 20);
    wait_crossings(12);
    if (orbit_cases(clear_kind) == cases_before)
      fail($sformatf("no pair of frames checked across the orbit's end of kind %0d", clear_kind));
  endtask

  task automatic test_ring_reset();
    logic [RING_BITS-1:0] second;
    start_up(plan_vector('{7, 5}, '{1, 1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(40);

    // Ring reset alone, with shifts attempted inside it
    ring_wait();
    ring_rst_n = 0;
    ring_shift = 1;
    ring_in = 1;
    repeat (3) ring_wait();
    ring_rst_n = 1;

    // Shifts at the two edges that the synchronizer still holds are ignored
    repeat (2) begin
      ring_in = rng.next() >> 31;
      ring_wait();
      ring_release_shifts++;
    end

    // First shift at the first edge after the synchronizer releases. The image's later steps
    // turn the datapath off and on for each approach to the orbit's end.
    second = plan_vector('{6, 7, 4, 7, 5, 7, 3, 7, 6, 7, 2}, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1});
    second[963] = 1;
    ring_load(second, 1);
    if (ring_out !== 1'b1)
      fail("ring_out does not show the first bit shifted after the ring reset");
    ring_update_pulse();

    // Orbit's end, plain and then with each kind of counter_reset around it
    for (int clear_kind = 0; clear_kind < 5; clear_kind++)
      approach_orbit_end(clear_kind);
    length_mode = LENGTH_MIXED;

    // A ring reset right after ring_update rises drops the load, and one long after it lets the
    // load finish. Both clear the stages.
    park_strobes();
    ring_load(distinct_vector(slot_config(slot_current), '{4}, '{1}));
    hold_strobes = 0;
    wait_crossings(6);
    update_with_ring_reset(0.3, 0, 1);
    update_with_ring_reset(21.6, 1, 0);
    drain();
  endtask

  task automatic test_ring_update();
    int lanes [] = '{7, 7, 5, 3, 7, 6, 2, 4, 7, 1, 6, 7};
    bit enable [] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_BLEND;
    for (int step = 1; step < 11; step++) begin
      length_mode = (step < 4) ? LENGTH_THREE : (step < 7) ? LENGTH_FOUR : LENGTH_MIXED;
      wait_crossings(rng.range(8, 14));
      if (step == 5)
        ring_update_pulse();
      else begin
        ring_shift_random((step == 8) ? 8 : 4);
        ring_update_pulse();
      end
    end
    wait_crossings(20);
    drain();
    $display("updates: %0d at a fixed crossing, %0d at either of two", updates_plain, updates_ambiguous);
  endtask

  task automatic test_lanes();
    int lanes [] = '{7, 0, 3, 6, 1, 5, 2, 4, 7};
    bit enable [] = '{1, 1, 1, 1, 1, 1, 1, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    for (int step = 1; step < 9; step++) begin
      wait_crossings(14);
      ring_shift_random(4);
      ring_update_pulse();
    end
    wait_crossings(14);
    drain();
  endtask

  task automatic test_ties();
    int lanes [] = '{7, 4, 6, 2, 5};
    bit enable [] = '{1, 1, 1, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_TIE_BLEND;
    header_fault_percent = 80;
    length_mode = LENGTH_MIXED;
    for (int step = 1; step < 5; step++) begin
      wait_crossings(80);
      ring_shift_random(4);
      ring_update_pulse();
    end
    wait_crossings(80);
    drain();
  endtask

  task automatic test_sparse();
    int lanes [] = '{7, 3, 6, 5};
    bit enable [] = '{1, 1, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_SPARSE_BLEND;
    length_mode = LENGTH_MIXED;
    for (int step = 1; step < 4; step++) begin
      wait_crossings(40);
      ring_shift_random(4);
      ring_update_pulse();
    end
    wait_crossings(40);

    // Every candidate sent, first with the full range of constants while small ones are loaded
    cells_mode = CELLS_FEW;
    ring_load(small_constant_vector(7));
    ring_update_pulse();
    ring_load(small_constant_vector(6));
    ring_update_pulse();
    wait_crossings(300);
    drain();
  endtask

  task automatic test_enable();
    int lanes [] = '{7, 7, 7, 6, 6, 6};
    bit enable [] = '{1, 0, 1, 0, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(30);

    // Off for longer than the pipeline, then on
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(15);
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(25);

    // Off and straight back on
    ring_shift_random(4);
    ring_update_pulse();
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(25);

    // Off with the strobes stopped, the next strobe sampled at edge k after ring_update rose, on
    // both sides of the edge that issues a load without a crossing (14 or 15), then on again. The
    // lanes load zeros with lane_strobe low at the edge after the first strobe of the off stretch.
    begin
      int sweep_lanes [] = new[18];
      bit sweep_enable [] = new[18];
      foreach (sweep_lanes[i]) begin
        sweep_lanes[i] = rng.range(2, 7);
        sweep_enable[i] = i % 2;
      end
      ring_load(plan_vector(sweep_lanes, sweep_enable));
      for (int edge_number = 10; edge_number <= 18; edge_number++) begin
        park_strobes();
        ring_wait();
        ring_update_raise(0, (edge_number % 3 == 0) ? 12.0 : 0.0);
        release_edge = edge_number;
        ring_update_end();
        ring_shift_random(4, 1);
        wait_crossings(12);
        ring_update_pulse();
        ring_shift_random(4, 1);
        wait_crossings(14);
      end
    end
    drain();
  endtask

  task automatic test_counter_reset();
    start_up(plan_vector('{7}, '{1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(30);

    request_counter_reset_strobe = 1;
    wait_crossings(2);
    request_counter_reset_alone = 1;
    wait_crossings(20);

    request_counter_reset_alone = 1;
    wait_crossings(4);
    request_counter_reset_strobe = 1;
    wait_crossings(20);
    drain();
  endtask

  task automatic test_short();
    start_up(plan_vector('{7}, '{1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    short_percent = 40;
    wait_crossings(150);
    short_percent = 0;
    drain();
  endtask

  task automatic test_buffer_fill();
    start_up(plan_vector('{7, 7}, '{0, 1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(20);
    ring_shift_random(4);
    ring_update_pulse();

    // Several changes of the buffer tag, with long crossings next to them
    gap_percent = 10;
    boundary_gaps = 1;
    wait_crossings(600);
    gap_percent = 0;
    boundary_gaps = 0;
    drain();
  endtask

  // A long crossing after a short one, at full load. Every crossing of the stretch must leave
  // a frame nine crossings later.
  task automatic test_gap();
    start_up(plan_vector('{7, 7}, '{1, 1}));
    cells_mode = CELLS_RANDOM;
    header_fault_percent = 5;
    length_mode = LENGTH_THREE;
    wait_crossings(12);

    // Strobes at cycles 0, 3 and 20 first, then long crossings of 5 to 40 cycles after short ones
    gap_script = '{3, 17, 3, 17, 4, 17, 3, 5, 4, 5, 3, 6, 3, 40, 3, 3, 7, 4, 4, 12, 3, 9, 4, 40};
    last_long = 0;
    length_mode = LENGTH_GAP;
    stretch_request = 1;
    wait_crossings(200);
    stretch_request = 0;
    length_mode = LENGTH_THREE;
    drain();
  endtask

  // Ring resets from just after ring_update rises to 24 cycles later, first with strobes running
  // and then with the strobes stopped, where the load goes without a crossing. Up to 15 cycles,
  // which covers the issuing edge, the steps are a little over one cycle with the fraction
  // moving on each time. Every step costs a whole ring load, so later ones are sparse.
  task automatic test_load_reset();
    real later [] = '{17.3, 20.55, 23.8};
    real stopped [] = '{0.4, 10.9, 12.3, 13.9, 15.6, 21.4};
    tcs_config_t first;
    watchdog_at = $realtime + 3_000_000;
    start_up(distinct_vector('0, '{7}, '{1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(10);

    park_strobes();
    first = slot_config(slot_current);
    ring_load(distinct_vector(first, '{6}, '{1}));
    hold_strobes = 0;
    wait_crossings(6);

    for (int step = 0; step < 15; step++)
      update_with_ring_reset(step + 0.05 + 0.25 * (step % 4), 1, 1);
    foreach (later[i])
      update_with_ring_reset(later[i], 1, 1);

    // Strobes stopped, so the load goes without a crossing at edge e + 12
    foreach (stopped[i])
      update_with_ring_reset(stopped[i], 0, i + 1 < stopped.size());
    drain();
  endtask

  // Core reset in mid-traffic, then one update that starts the datapath on a configuration
  // with no field in common with the reset one, once with strobes running and once in a gap.
  // Then the datapath goes off, its gates must close, and it comes on again.
  task automatic test_load_idle();
    logic [RING_BITS-1:0] fresh;
    tcs_config_t first;
    start_up(distinct_vector('0, '{7}, '{1}));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(20);

    for (int round = 0; round < 2; round++) begin
      int frames_before;

      // New configuration in the ring, not yet loaded; its next steps disable and enable again
      park_strobes();
      first = slot_config(slot_current);
      fresh = distinct_vector(first, '{5 + round, 3, 6}, '{1, 0, 1});
      ring_load(fresh);
      hold_strobes = 0;
      wait_crossings(10);

      core_reset_done = 0;
      request_core_reset_kind = round;
      request_core_reset_cycles = 5;
      wait (core_reset_done);
      wait_crossings(12);

      frames_before = frames_seen;
      if (round == 1)
        park_strobes();
      ring_update_pulse();
      hold_strobes = 0;
      wait_crossings(30);
      if (frames_seen - frames_before < 18)
        fail($sformatf("only %0d frames after the update that enabled the datapath", frames_seen - frames_before));
      first_frame_checks++;
    end

    // Off, with idle links and strobes running. The lanes load zeros at s(M+1) + 1 and the gates
    // close one crossing later, so they are checked from the second edge after s(M+2) on.
    ring_shift_random(4);
    ring_update_pulse();
    cells_mode = CELLS_IDLE;
    junk_links = 0;
    while (crossing_count < update_first_crossing + 2)
      core_wait();
    core_wait();
    gates_closed_expected = 1;
    wait_crossings(120);
    gates_closed_expected = 0;
    if (slot_config(slot_current).enable)
      fail("bench: the datapath was not off during the idle check");

    // On again
    cells_mode = CELLS_BLEND;
    junk_links = 1;
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(30);
    drain();
  endtask

  // Updates at the start of a strobe gap. The bench keeps only the stated wait before it shifts
  // the ring again, so a unit that loaded late would take the later values.
  task automatic test_load_gap();
    int lanes [] = '{7, 5, 6, 3, 7, 4, 6, 2, 5, 7, 3, 6, 4, 7, 5, 6, 2, 7, 4, 6, 5, 7, 6};
    bit enable [] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    int gap_lanes [] = '{6, 3, 7};
    bit gap_enable [] = '{0, 1, 1};
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_BLEND;
    length_mode = LENGTH_MIXED;
    wait_crossings(12);
    ring_shift_random(4);

    // Gaps of 2 to 5 us. Rounds 0 and 3 then shift a whole new image, which is still shifting
    // when the strobes return. Rounds 1 and 2 shift four bits, which changes every field, and
    // turn the datapath off and on again, each by a load without a crossing.
    for (int round = 0; round < 4; round++) begin
      realtime gap_end;
      park_strobes();
      ring_wait();
      ring_update_raise(0, (round % 2) ? 24.0 : 0.0);
      gap_end = update_time + 2000 + 1000 * round;
      ring_update_end();
      if (round == 0 || round == 3)
        fork
          ring_load((round == 0) ? plan_vector(gap_lanes, gap_enable) : plan_vector(lanes, enable), 1);
          begin
            #(gap_end - $realtime);
            hold_strobes = 0;
            wait_crossings(14);
            hold_strobes = 1;
          end
        join
      else begin
        ring_shift_random(4, 1);
        #(gap_end - $realtime);
      end
      hold_strobes = 0;
      wait_crossings(14);
    end

    // Gaps of 10 to 20 cycles, the next strobe sampled at edge k after ring_update rose, across
    // the window of crossing M (edges 6 to 14) and just after a load without a crossing
    for (int edge_number = 4; edge_number <= 21; edge_number++) begin
      park_strobes();
      ring_wait();
      ring_update_raise(0, (edge_number % 3 == 0) ? 12.0 : 0.0);
      release_edge = edge_number;
      ring_update_end();
      ring_shift_random(4, 1);
      wait_crossings(12);
    end
    drain();
    $display("updates: %0d with a crossing, %0d without, %0d at either of two", updates_plain, updates_alone,
             updates_ambiguous);
  endtask

  // Every partition sees headers 0, 1, 2 and 4, two pairs, one odd link or full agreement
  task automatic test_vote();
    start_up(plan_vector('{7, 5}, '{1, 1}));
    cells_mode = CELLS_RANDOM;
    length_mode = LENGTH_MIXED;
    vote_patterns = 1;
    wait_crossings(300);
    ring_shift_random(4);
    ring_update_pulse();
    wait_crossings(30);
    drain();
  endtask

  // Parity and word faults flipped into the SRAM model between the write and the read
  task automatic test_parity();
    int lanes [] = '{7, 2, 3, 5, 4, 7};
    bit enable [] = '{1, 1, 1, 1, 1, 1};
`ifndef TCS_INTERNAL_PROBES
    fail("parity needs the bench built with TCS_INTERNAL_PROBES");
`else
    start_up(plan_vector(lanes, enable));
    cells_mode = CELLS_TIE_BLEND;
    header_fault_percent = 10;
    length_mode = LENGTH_MIXED;
    for (int step = 1; step < 6; step++) begin
      parity_percent = 60;
      wait_crossings(60);
      parity_percent = 0;
      wait_crossings(4);
      ring_shift_random(4);
      ring_update_pulse();
      wait_crossings(4);
    end
    drain();
`endif
  endtask

  // Test sequence
  task automatic begin_test(string name);
    test_name = name;
    watchdog_at = $realtime + 1_000_000;
    if (checking) begin
      traffic_on = 0;
      hold_strobes = 0;
      wait (traffic_parked);
    end

    length_mode = LENGTH_MIXED;
    cells_mode = CELLS_IDLE;
    gap_percent = 0;
    short_percent = 0;
    header_fault_percent = 0;
    vote_patterns = 0;
    parity_percent = 0;
    stretch_request = 0;
    junk_links = 1;
    boundary_gaps = 0;
    release_edge = 0;
    gap_script.delete();
    gates_closed_expected = 0;

    seen_cutoff_zero = 0;
    seen_empty = 0;
    seen_tie_split = 0;
    seen_one_bin = 0;
    seen_full = 0;
    seen_vote_fail = 0;
    seen_short = 0;
    seen_number_zero = 0;
    seen_orbit_wraps = 0;
    seen_orbit_resets = '{'{0, 0}, '{0, 0}};
    seen_lanes = '0;
    seen_all_sent = 0;
    seen_tag_wraps = 0;
    boundary_long = 0;
    frames_after_reset = 0;
    ring_release_shifts = 0;
    seen_vote_held_beside_spread = 0;
    seen_buffer_error = 0;
    parity_replaced = 0;
    loads_dropped = 0;
    loads_taken = 0;
    loads_either = 0;
    gate_checks = 0;
    first_frame_checks = 0;
    long_after_short = 0;
    updates_ambiguous = 0;
    updates_plain = 0;
    updates_alone = 0;
    frames_seen = 0;
    zero_loads = 0;
    latency_min = 1000;
    latency_max = -1;
    foreach (latency_frames[latency])
      latency_frames[latency] = 0;
    for (int i = 0; i < 3; i++) begin
      stretch_frames[i] = 0;
      stretch_crossings[i] = 0;
      stretch_first_cycle[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      parity_kinds[i] = 0;
    for (int p = 0; p < 4; p++) begin
      core_resets_done[p] = 0;
      seen_split_decisive[p] = 0;
      seen_spread[p] = 0;
      seen_pairs[p] = 0;
      seen_one_off[p] = 0;
      seen_spread_orders[p] = '0;
      for (int k = 0; k < 4; k++)
        seen_odd_decisive[p][k] = 0;
    end
    for (int a = 0; a < 64; a++) begin
      seen_exponents[a] = '0;
      seen_small_shifted[a] = 0;
    end
    test_start_cycle = cycle;
    test_start_accepted = accepted_total;
  endtask

  task automatic end_test();
    int exponents_least = 16;
    int small_least = 1 << 30;
    int odd_least = 1 << 30;
    int split_least = 1 << 30;
    int spread_least = 1 << 30;
    int pairs_least = 1 << 30;
    int one_off_least = 1 << 30;
    int orders_least = 24;
    int parity_least = 1 << 30;

    $display("%s: %0d crossings, %0d frames, %0d empty loads, %0d cycles", test_name,
             accepted_total - test_start_accepted, frames_seen, zero_loads, cycle - test_start_cycle);
    $display("cases: cutoff 0 %0d, empty %0d, tie split %0d, one bin %0d, full %0d, vote fail %0d, short %0d, number 0 %0d, lane counts %b",
             seen_cutoff_zero, seen_empty, seen_tie_split, seen_one_bin, seen_full, seen_vote_fail,
             seen_short, seen_number_zero, seen_lanes);
    for (int a = 0; a < 64; a++) begin
      exponents_least = ($countones(seen_exponents[a]) < exponents_least) ? $countones(seen_exponents[a]) : exponents_least;
      small_least = (seen_small_shifted[a] < small_least) ? seen_small_shifted[a] : small_least;
    end
    for (int p = 0; p < 4; p++) begin
      split_least = (seen_split_decisive[p] < split_least) ? seen_split_decisive[p] : split_least;
      spread_least = (seen_spread[p] < spread_least) ? seen_spread[p] : spread_least;
      pairs_least = (seen_pairs[p] < pairs_least) ? seen_pairs[p] : pairs_least;
      one_off_least = (seen_one_off[p] < one_off_least) ? seen_one_off[p] : one_off_least;
      orders_least = ($countones(seen_spread_orders[p]) < orders_least) ? $countones(seen_spread_orders[p]) : orders_least;
      for (int k = 0; k < 4; k++)
        odd_least = (seen_odd_decisive[p][k] < odd_least) ? seen_odd_decisive[p][k] : odd_least;
    end
    for (int i = 0; i < 5; i++)
      parity_least = (parity_kinds[i] < parity_least) ? parity_kinds[i] : parity_least;
    $display("more cases: all sent %0d, least per address: exponents %0d, small codes after a shift %0d; least deciding votes: odd link %0d, split %0d; tag wraps %0d, long crossings at wraps %0d; core resets %0d %0d %0d %0d, least frames after one %0d; ring shifts held by the synchronizer %0d",
             seen_all_sent, exponents_least, small_least, odd_least, split_least, seen_tag_wraps, boundary_long,
             core_resets_done[0], core_resets_done[1], core_resets_done[2], core_resets_done[3],
             frames_after_reset, ring_release_shifts);

    // Each test must have reached its own cases
    if (frames_seen < 40)
      fail($sformatf("only %0d frames seen", frames_seen));
    case (test_name)
      "workload": ;
      "sparse": begin
        if (seen_all_sent < 1000 || exponents_least < 10 || small_least < 4)
          fail("too few codes seen in some address");
        if (seen_cutoff_zero < 30 || seen_empty < 10)
          fail("cases not reached");
      end
      "ties": begin
        if (odd_least < 4 || split_least < 4)
          fail("some partition vote never decided the top vote");
        if (seen_tie_split < 30 || seen_one_bin < 10 || seen_vote_fail < 5)
          fail("cases not reached");
      end
      "buffer_fill": if (seen_tag_wraps < 6 || boundary_long < 20)
        fail("too few tag changes");
      "core_reset": if (core_resets_done[0] != 1 || core_resets_done[1] != 1 || core_resets_done[2] != 1
                        || core_resets_done[3] != 1 || frames_after_reset < 15)
        fail("resets not all done");
      "ring_reset": begin
        $display("ring_reset: orbit ends %0d plain, with counter_reset at the last crossing %0d %0d and after it %0d %0d",
                 seen_orbit_wraps, seen_orbit_resets[0][0], seen_orbit_resets[0][1], seen_orbit_resets[1][0],
                 seen_orbit_resets[1][1]);
        if (ring_release_shifts != 2 || loads_dropped != 1 || loads_taken != 1)
          fail("ring reset cases not all done");
      end
      "lanes": if (seen_lanes != 8'hff)
        fail("not every lane count seen");
      "short": if (seen_short < 20)
        fail("too few short crossings");
      "counter_reset": if (seen_number_zero < 4)
        fail("too few crossings numbered 0");
      "ring_update": begin
        $display("updates: %0d at a fixed crossing, %0d at either of two", updates_plain, updates_ambiguous);
        if (updates_ambiguous + updates_plain < 9)
          fail("too few updates");
      end
      "gap": begin
        $display("gap: %0d long crossings after short ones, %0d crossings and %0d frames in the stretch, latency %0d to %0d",
                 long_after_short, stretch_crossings[1], stretch_frames[1], latency_min, latency_max);
        if (stretch_frames[1] != stretch_crossings[1] || latency_min != 9 || latency_max != 9)
          fail("a crossing of the stretch left no frame nine crossings later");
        if (long_after_short < 40)
          fail("too few long crossings after short ones");
      end
      "load_reset": begin
        $display("load_reset: %0d resets that must drop the load, %0d that must not, %0d that may do either",
                 loads_dropped, loads_taken, loads_either);
        if (loads_dropped < 3 || loads_taken < 5 || loads_either < 3)
          fail("too few ring resets on each side of the issuing edge");
      end
      "load_idle": begin
        if (PROBES)
          $display("load_idle: %0d enables checked, %0d cycles of closed gates checked", first_frame_checks, gate_checks);
        else
          $display("load_idle: %0d enables checked, gates not probed in this build", first_frame_checks);
        if (first_frame_checks != 2 || (PROBES && gate_checks < 300))
          fail("idle cases not all done");
      end
      "load_gap": if (updates_alone < 6 || updates_plain < 8 || updates_ambiguous < 2)
        fail("too few updates on each side of the window");
      "vote": begin
        $display("vote: least per partition: headers 0, 1, 2, 4 %0d in %0d orders, pairs %0d, one off %0d; held beside a failed partition %0d",
                 spread_least, orders_least, pairs_least, one_off_least, seen_vote_held_beside_spread);
        if (spread_least < 20 || orders_least < 16 || pairs_least < 10 || one_off_least < 10
            || seen_vote_fail < 50 || seen_vote_held_beside_spread < 5)
          fail("vote cases not reached");
      end
      "parity": begin
        $display("parity: faults by kind %0d %0d %0d %0d %0d, first ties replaced %0d, frames with a buffer error %0d",
                 parity_kinds[0], parity_kinds[1], parity_kinds[2], parity_kinds[3], parity_kinds[4],
                 parity_replaced, seen_buffer_error);
        if (parity_least < 5 || parity_replaced < 3 || seen_buffer_error < 50)
          fail("parity cases not reached");
      end
      default: ;
    endcase
  endtask

  task automatic run_test(string name);
    begin_test(name);
    case (name)
      "workload": test_workload();
      "mixed": test_mixed();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_update": test_ring_update();
      "lanes": test_lanes();
      "ties": test_ties();
      "sparse": test_sparse();
      "enable": test_enable();
      "counter_reset": test_counter_reset();
      "short": test_short();
      "buffer_fill": test_buffer_fill();
      "gap": test_gap();
      "load_reset": test_load_reset();
      "load_idle": test_load_idle();
      "load_gap": test_load_gap();
      "vote": test_vote();
      "parity": test_parity();
      default: fail($sformatf("unknown test %s", name));
    endcase
    end_test();
  endtask

  initial begin
    logic [63:0] name_hash;
    int start;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    name_hash = 64'd5381;
    for (int i = 0; i < test_list.len(); i++)
      name_hash = name_hash * 64'd33 + 64'(test_list.getc(i));
    rng = new(name_hash ^ (64'(seed) << 32));
    void'(leaf_slot('0));
    start_clocks();
    fork
      traffic();
    join_none

    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        run_test(test_list.substr(start, i - 1));
        start = i + 1;
      end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
