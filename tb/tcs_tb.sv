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
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.299;
  real core_high_ns;
  realtime last_core_edge = 0;
  tcs_random rng;
  int errors = 0;

  localparam realtime WATCHDOG_NS = 1_000_000;

  // Stimulus settings, read by the traffic process at each crossing
  typedef enum {LENGTH_THREE, LENGTH_FOUR, LENGTH_REAL, LENGTH_MIXED} length_mode_t;
  typedef enum {CELLS_IDLE, CELLS_RANDOM, CELLS_TIES, CELLS_ONE_BIN, CELLS_SPARSE, CELLS_ZERO, CELLS_FEW,
                CELLS_BLEND, CELLS_TIE_BLEND, CELLS_SPARSE_BLEND} cells_mode_t;

  length_mode_t length_mode = LENGTH_MIXED;
  cells_mode_t cells_mode = CELLS_IDLE;
  int gap_percent = 0;
  int short_percent = 0;
  int header_fault_percent = 0;
  int stretch_request = 0;
  int stretch_now = 0;
  bit hold_strobes = 0;
  bit traffic_on = 0;
  bit request_counter_reset_strobe = 0;
  bit request_counter_reset_alone = 0;
  int request_core_reset_cycles = 0;
  int request_core_reset_kind = 0;
  bit core_reset_done = 0;

  // Link words need only be stable in the strobe cycle and the next, so other cycles carry random words.
  // The workload keeps its words for the whole crossing because its activity gives the power figures.
  bit junk_links = 1;
  bit boundary_gaps = 0;

  // Model state, core domain
  typedef struct {
    logic [511:0] words;
    logic [11:0] number;
    bit short_crossing;
    int config_old;
    int config_new;
    bit ambiguous;
    int choice;
    int stretch;
  } crossing_t;

  crossing_t record [64];
  tcs_config_t configs [$];
  int config_current = 0;
  int cycle = 0;
  bit checking = 0;
  bit core_in_reset = 0;
  int core_release_edges = 0;
  bit any_accepted = 0;
  int last_accept_cycle = 0;
  logic [11:0] next_number = 0;
  int crossing_count = 0;
  int accepted_total = 0;
  bit capture_pending = 0;
  bit load_pending = 0;
  int pending_crossing = 0;
  logic [223:0] lanes_held = '0;

  // Ring update tracking: 1 counting edges, 2 waiting for the later candidate, 3 waiting for the load
  int update_stage = 0;
  realtime update_time = 0;
  int update_edges = 0;
  int update_config = 0;
  int update_done_cycle = 0;
  bit ambiguous_next = 0;
  int ambiguous_old = 0;
  int updates_ambiguous = 0;
  int updates_plain = 0;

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

  // Results
  int frames_seen = 0;
  int zero_loads = 0;
  int latency_min = 1000;
  int latency_max = -1;
  int stretch_frames [3] = '{0, 0, 0};
  int stretch_crossings [3] = '{0, 0, 0};
  int stretch_first_cycle [3] = '{0, 0, 0};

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

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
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
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endfunction

  // Code table of the configuration the generator aims at
  logic [7:0] code_table [4][16][128];
  int table_config = -1;

  function automatic void build_table();
    tcs_config_t config_value = configs[config_current];
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 16; j++)
        for (int v = 0; v < 128; v++)
          code_table[p][j][v] = cell_code(7'(v), config_value.constant[p][j]);
    table_config = config_current;
  endfunction

  // A cell value that puts every slot reading physical cell q of partition p into bin target or code 0
  function automatic logic [6:0] aimed_cell(int p, int q, int target, bit strict);
    tcs_config_t config_value = configs[config_current];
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

  // At most B candidates, so every one is sent. Half the cells have exponents 4 to 7, which with
  // small constants give codes below 16 reached through a shift.
  function automatic logic [511:0] few_cells();
    tcs_config_t config_value = configs[config_current];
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

    if (table_config != config_current)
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

      while (hold_strobes || !traffic_on) begin
        core_wait();
        if (junk_links)
          link_data = junk_words();
      end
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

  // Expected lanes for a lane load at s(K) + 1
  function automatic int config_of(int crossing, int combination, ref int open [$]);
    crossing_t entry = record[crossing % 64];
    if (!entry.ambiguous)
      return entry.config_new;
    if (entry.choice >= 0)
      return entry.choice ? entry.config_new : entry.config_old;
    foreach (open[i])
      if (open[i] == crossing)
        return combination[i] ? entry.config_new : entry.config_old;
    return entry.config_new;
  endfunction

  function automatic void expected_load(int K, int combination, ref int open [$],
                                        output logic [223:0] lanes, output logic strobe);
    int N = K - 9;
    bit valid = (N >= 0);
    for (int X = N; X <= K && valid; X++)
      if (!configs[config_of(X, combination, open)].enable)
        valid = 0;
    lanes = '0;
    strobe = 0;
    if (valid) begin
      crossing_t entry = record[N % 64];
      lanes = expected_lanes(entry.words, configs[config_of(N, combination, open)],
                             entry.number, entry.short_crossing);
      strobe = 1;
    end
  endfunction

  function automatic bit frame_of(int N);
    crossing_t entry = record[N % 64];
    return lane_data === expected_lanes(entry.words, configs[entry.config_new], entry.number, entry.short_crossing)
        || lane_data === expected_lanes(entry.words, configs[entry.config_old], entry.number, entry.short_crossing);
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
    tcs_config_t config_value = configs[entry.choice == 0 ? entry.config_old : entry.config_new];
    tcs_result_t result = evaluate(entry.words, config_value, entry.number, entry.short_crossing);
    int bins_used = 0;
    int partitions_in_cutoff = 0;
    logic [63:0] sent = '0;

    // The split by partition must send the set that the rule over all 64 cells gives
    for (int i = 0; i < result.count; i++)
      sent[result.frame[195 - 14*i -: 6]] = 1;
    if (sent !== global_selection(result.code, budget(config_value.lanes)))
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
    seen_lanes[config_value.lanes] = 1;
    seen_tag_wraps += (N % 64 == 0 && N > 0);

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
      for (int p = 0; p < 4; p++) begin
        vote[p] = partition_vote(entry.words, p);
        agreeing += (vote[p][4] && vote[p][3:0] == top[3:0]);
      end
      for (int p = 0; p < 4; p++) begin
        logic [3:0][3:0] header = partition_headers(entry.words, p);
        logic [3:0] second = header[0];
        int first_count = 0;
        int second_count = 0;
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
        end
        if (first_count == 2 && second_count == 2 && !top[4])
          for (int pick = 0; pick < 2; pick++) begin
            logic [3:0] value = pick ? second : header[0];
            int matching = 0;
            for (int r = 0; r < 4; r++)
              matching += (r != p && vote[r][4] && vote[r][3:0] == value);
            seen_split_decisive[p] += (matching == 2);
          end
      end
    end
  endfunction

  function automatic void lane_load(int K);
    int open [$];
    bit matched = 0;
    bit seen_old [$];
    bit seen_new [$];
    logic [223:0] lanes;
    logic strobe;
    logic [223:0] first_lanes;
    logic first_strobe;
    int N = K - 9;

    for (int X = (N < 0 ? 0 : N); X <= K; X++)
      if (record[X % 64].ambiguous && record[X % 64].choice < 0) begin
        open.push_back(X);
        seen_old.push_back(0);
        seen_new.push_back(0);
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
          if (combination[i])
            seen_new[i] = 1;
          else
            seen_old[i] = 1;
      end
    end

    foreach (open[i])
      if (seen_old[i] != seen_new[i])
        record[open[i] % 64].choice = seen_new[i];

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
    capture_pending = 0;
    load_pending = 0;
    config_current = 0;
    update_stage = 0;
    ambiguous_next = 0;
    lanes_held = '0;
  endfunction

  function automatic void accept_crossing(logic counter_clear);
    int N = crossing_count;
    crossing_t entry;
    entry.words = '0;
    entry.number = counter_clear ? 12'd0 : next_number;
    next_number = entry.number + 12'd1;
    entry.short_crossing = 0;
    entry.config_old = config_current;
    entry.config_new = config_current;
    entry.ambiguous = 0;
    entry.choice = 0;
    entry.stretch = stretch_now;

    // Configuration switch: M is the first crossing accepted after the synchronizer rises
    if (ambiguous_next) begin
      entry.config_old = ambiguous_old;
      entry.ambiguous = 1;
      entry.choice = -1;
      ambiguous_next = 0;
      update_stage = 3;
      update_done_cycle = cycle + 18;
    end else if (update_stage == 1 && update_edges >= 4) begin
      config_current = update_config;
      updates_plain++;
      update_stage = 3;
      update_done_cycle = cycle + 18;
    end else if (update_stage == 1 && update_edges == 3) begin
      ambiguous_old = config_current;
      config_current = update_config;
      ambiguous_next = 1;
      update_stage = 2;
      updates_ambiguous++;
    end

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
  endfunction

  // Core-domain model and checks, half a nanosecond after each rising edge
  function automatic void core_step();
    realtime edge_time = $realtime - 0.5;
    logic strobe = crossing_strobe;
    cycle++;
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

    if (update_stage == 1 && edge_time > update_time + 0.001)
      update_edges++;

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
      if (counter_reset === 1'b1)
        next_number = 0;
    end

    if (update_stage == 3 && cycle >= update_done_cycle)
      update_stage = 0;
  endfunction

  always @(posedge core_clk) begin
    #0.5;
    core_step();
  end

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

  task automatic ring_shift_random(int count);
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

  // Raise ring_update, clear of any core edge so that the two synchronizer outcomes stay the ones allowed
  task automatic ring_update_raise();
    real phase = ($realtime - last_core_edge) / period_ns;
    if (phase < 0.02 || phase > 0.98)
      #0.3;
    configs.push_back(config_from_ring(ring_model));
    update_config = configs.size() - 1;
    update_edges = 0;
    update_time = $realtime;
    update_stage = 1;
    ring_update = 1;
  endtask

  task automatic ring_update_pulse();
    ring_wait();
    ring_update_raise();
    ring_wait();
    ring_update = 0;
    repeat (4) ring_wait();
    while (update_stage != 0)
      ring_wait();
  endtask

  task automatic wait_crossings(int count);
    int target = accepted_total + count;
    while (accepted_total < target)
      core_wait();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) core_wait();
  endtask

  // Reset, first ring load and update, with traffic running
  task automatic start_up(logic [RING_BITS-1:0] vector);
    configs.push_back('0);
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
    #1;
    checking = 1;
    ring_checking = 1;
    repeat (6) core_wait();
    core_rst_n = 1;
    repeat (3) ring_wait();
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
      $display("stretch 1: %0d crossings, %0d frames, %0d cycles; stretch 2: %0d crossings, %0d frames",
               stretch_crossings[1], stretch_frames[1], span, stretch_crossings[2], stretch_frames[2]);
      $display("FIGURE throughput %0.2f", throughput);
      $display("FIGURE latency_min_crossings %0d", latency_min);
      $display("FIGURE latency_max_crossings %0d", latency_max);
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

    // First shift at the first edge after the synchronizer releases
    second = plan_vector('{6, 4}, '{1, 1});
    second[963] = 1;
    ring_load(second, 1);
    if (ring_out !== 1'b1)
      fail("ring_out does not show the first bit shifted after the ring reset");
    ring_update_pulse();

    // Run on past crossing number 4095
    while (accepted_total < 4150)
      core_wait();

    // A load pending when the core sees the ring reset is dropped
    hold_strobes = 1;
    ring_shift_random(4);
    ring_wait();
    ring_update_raise();
    ring_wait();
    ring_update = 0;
    ring_wait();
    if (update_stage != 1 || update_edges < 4)
      fail("pending update not set up for the drop case");
    ring_rst_n = 0;
    update_stage = 0;
    wait_core_cycles(8);
    hold_strobes = 0;
    wait_crossings(20);
    ring_wait();
    ring_rst_n = 1;
    wait_crossings(10);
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

  initial begin
    logic [63:0] name_hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    name_hash = 64'd5381;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 64'd33 + 64'(test_name.getc(i));
    rng = new(name_hash ^ (64'(seed) << 32));
    start_clocks();
    fork
      traffic();
    join_none

    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d crossings, %0d frames, %0d empty loads, %0d cycles", test_name, accepted_total,
             frames_seen, zero_loads, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("cases: cutoff 0 %0d, empty %0d, tie split %0d, one bin %0d, full %0d, vote fail %0d, short %0d, number 0 %0d, lane counts %b",
             seen_cutoff_zero, seen_empty, seen_tie_split, seen_one_bin, seen_full, seen_vote_fail,
             seen_short, seen_number_zero, seen_lanes);
    begin
      int exponents_least;
      int small_least;
      int odd_least;
      int split_least;
      exponents_least = 16;
      small_least = 1 << 30;
      odd_least = 1 << 30;
      split_least = 1 << 30;
      for (int a = 0; a < 64; a++) begin
        exponents_least = ($countones(seen_exponents[a]) < exponents_least) ? $countones(seen_exponents[a]) : exponents_least;
        small_least = (seen_small_shifted[a] < small_least) ? seen_small_shifted[a] : small_least;
      end
      for (int p = 0; p < 4; p++) begin
        split_least = (seen_split_decisive[p] < split_least) ? seen_split_decisive[p] : split_least;
        for (int k = 0; k < 4; k++)
          odd_least = (seen_odd_decisive[p][k] < odd_least) ? seen_odd_decisive[p][k] : odd_least;
      end
      $display("more cases: all sent %0d, least per address: exponents %0d, small codes after a shift %0d; least deciding votes: odd link %0d, split %0d; tag wraps %0d, long crossings at wraps %0d; core resets %0d %0d %0d %0d, least frames after one %0d; ring shifts held by the synchronizer %0d",
               seen_all_sent, exponents_least, small_least, odd_least, split_least, seen_tag_wraps, boundary_long,
               core_resets_done[0], core_resets_done[1], core_resets_done[2], core_resets_done[3],
               frames_after_reset, ring_release_shifts);
      case (test_name)
        "sparse": if (seen_all_sent < 1000 || exponents_least < 10 || small_least < 4)
          fail("sparse: too few codes seen in some address");
        "ties": if (odd_least < 4 || split_least < 4)
          fail("ties: some partition vote never decided the top vote");
        "buffer_fill": if (seen_tag_wraps < 6 || boundary_long < 20)
          fail("buffer_fill: too few tag changes");
        "core_reset": if (core_resets_done[0] != 1 || core_resets_done[1] != 1 || core_resets_done[2] != 1
                          || core_resets_done[3] != 1 || frames_after_reset < 15)
          fail("core_reset: resets not all done");
        "ring_reset": if (ring_release_shifts != 2)
          fail("ring_reset: no shifts while the synchronizer held");
        default: ;
      endcase
    end

    // Each run must have reached its own cases
    if (frames_seen < 40)
      fail($sformatf("only %0d frames seen", frames_seen));
    case (test_name)
      "ties": if (seen_tie_split < 30 || seen_one_bin < 10 || seen_vote_fail < 5) fail("ties: cases not reached");
      "sparse": if (seen_cutoff_zero < 30 || seen_empty < 10) fail("sparse: cases not reached");
      "lanes": if (seen_lanes != 8'hff) fail("lanes: not every lane count seen");
      "short": if (seen_short < 20) fail("short: too few short crossings");
      "counter_reset": if (seen_number_zero < 4) fail("counter_reset: too few crossings numbered 0");
      "ring_update": if (updates_ambiguous + updates_plain < 9) fail("ring_update: too few updates");
      default: ;
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
