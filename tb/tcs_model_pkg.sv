// Reference model of the trigger-cell selection, one crossing at a time
`timescale 1ns/1ps

package tcs_model_pkg;

  localparam int RING_BITS = 964;
  localparam int FRAME_BITS = 224;

  typedef struct packed {
    logic [2:0] lanes;
    logic enable;
    logic [3:0][15:0][10:0] constant;
    logic [3:0][15:0][3:0] select;
  } tcs_config_t;

  typedef struct packed {
    logic [63:0][7:0] code;
    logic [31:0][6:0] histogram;
    logic [4:0] cutoff;
    logic [3:0] allowance;
    logic [3:0][3:0] partition_allowance;
    logic [3:0] count;
    logic [3:0] bunch;
    logic vote_fail;
    logic [FRAME_BITS-1:0] frame;
  } tcs_result_t;

  // Ring fields
  function automatic tcs_config_t config_from_ring(logic [RING_BITS-1:0] ring);
    tcs_config_t config_value;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 16; j++) begin
        config_value.select[p][j] = ring[240*p + 4*j +: 4];
        config_value.constant[p][j] = ring[240*p + 64 + 11*j +: 11];
      end
    end
    config_value.enable = ring[960];
    config_value.lanes = ring[963:961];
    return config_value;
  endfunction

  // Crossing number, which wraps after the orbit's last crossing
  localparam logic [11:0] ORBIT_LAST = 12'd3563;

  function automatic logic [11:0] number_after(logic [11:0] number);
    return (number == ORBIT_LAST) ? 12'd0 : number + 12'd1;
  endfunction

  function automatic int lanes_used(logic [2:0] lanes);
    return (lanes == 0) ? 1 : int'(lanes);
  endfunction

  function automatic int budget(logic [2:0] lanes);
    return (32 * lanes_used(lanes) - 28) / 14;
  endfunction

  // Cell arithmetic
  function automatic logic [17:0] cell_value(logic [6:0] cell_bits);
    logic [3:0] exponent;
    logic [2:0] mantissa;
    exponent = cell_bits[6:3];
    mantissa = cell_bits[2:0];
    if (exponent == 0)
      return {15'd0, mantissa};
    return ({14'd0, 1'b1, mantissa}) << (exponent - 1);
  endfunction

  function automatic logic [18:0] calibrate(logic [17:0] value, logic [10:0] constant);
    logic [28:0] product;
    product = 29'(value) * 29'(constant);
    return product[28:10];
  endfunction

  function automatic logic [7:0] log_code(logic [18:0] w);
    int lead = 0;
    if (w < 16)
      return w[7:0];
    for (int b = 4; b < 19; b++)
      if (w[b])
        lead = b;
    return {4'(lead - 3), 4'((w >> (lead - 4)) & 19'hf)};
  endfunction

  function automatic logic [7:0] cell_code(logic [6:0] cell_bits, logic [10:0] constant);
    return log_code(calibrate(cell_value(cell_bits), constant));
  endfunction

  function automatic logic [6:0] link_cell(logic [511:0] words, int p, int physical);
    int link = 4*p + physical / 4;
    int position = physical % 4;
    return words[32*link + 7*position +: 7];
  endfunction

  // Bunch-counter vote, three of four at both levels
  function automatic logic [4:0] vote4(logic [3:0][3:0] value, logic [3:0] present);
    for (int a = 0; a < 4; a++) begin
      int agree;
      agree = 0;
      if (!present[a])
        continue;
      for (int b = 0; b < 4; b++)
        if (present[b] && value[b] == value[a])
          agree++;
      if (agree >= 3)
        return {1'b1, value[a]};
    end
    return 5'd0;
  endfunction

  function automatic logic [3:0][3:0] partition_headers(logic [511:0] words, int p);
    logic [3:0][3:0] header;
    for (int k = 0; k < 4; k++)
      header[k] = words[32*(4*p + k) + 28 +: 4];
    return header;
  endfunction

  function automatic logic [4:0] partition_vote(logic [511:0] words, int p);
    return vote4(partition_headers(words, p), 4'hf);
  endfunction

  function automatic logic [4:0] bunch_vote(logic [511:0] words);
    logic [3:0][3:0] partition_value;
    logic [3:0] partition_ok;
    for (int p = 0; p < 4; p++) begin
      logic [4:0] vote = partition_vote(words, p);
      partition_ok[p] = vote[4];
      partition_value[p] = vote[3:0];
    end
    return vote4(partition_value, partition_ok);
  endfunction

  // Cutoff and allowances from a histogram
  function automatic void find_cutoff(input logic [31:0][6:0] histogram, input int cells_budget,
                                      output int cutoff, output int allowance);
    int above = 0;
    int suffix = 0;
    cutoff = 0;
    allowance = 0;
    for (int b = 31; b >= 0; b--) begin
      suffix = above + histogram[b];
      if (suffix >= cells_budget) begin
        cutoff = b;
        allowance = cells_budget - above;
        return;
      end
      above = suffix;
    end
    cutoff = 0;
    allowance = cells_budget - (above - histogram[0]);
  endfunction

  // Frame of one crossing
  // A slot marked failed lost its parity in the buffer, and a partition marked missing lost its word
  function automatic tcs_result_t evaluate(logic [511:0] words, tcs_config_t config_value,
                                           logic [11:0] number, logic short_crossing,
                                           logic [3:0][15:0] failed = '0, logic [3:0] missing = '0);
    tcs_result_t result;
    int cutoff;
    int allowance;
    int remaining;
    int count = 0;
    logic [4:0] vote;

    result = '0;

    // Codes and histogram
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 16; j++) begin
        logic [7:0] code;
        code = cell_code(link_cell(words, p, int'(config_value.select[p][j])), config_value.constant[p][j]);
        result.code[16*p + j] = code;
        if (code != 0)
          result.histogram[code[7:3]] += 7'd1;
      end
    end

    find_cutoff(result.histogram, budget(config_value.lanes), cutoff, allowance);
    result.cutoff = 5'(cutoff);
    result.allowance = 4'(allowance);

    // Allowance split by partition, then selection in slot order. The split follows the
    // histograms, so a cell lost in the buffer still counts there but takes no allowance.
    remaining = allowance;
    for (int p = 0; p < 4; p++) begin
      int in_cutoff_bin;
      int taken;
      in_cutoff_bin = 0;
      taken = 0;
      result.partition_allowance[p] = 4'(remaining);
      for (int j = 0; j < 16; j++) begin
        logic [7:0] code;
        logic send;
        logic good;
        code = result.code[16*p + j];
        good = !failed[p][j] && !missing[p];
        send = 0;
        if (code == 0)
          continue;
        if (code[7:3] > cutoff)
          send = good;
        else if (code[7:3] == cutoff) begin
          send = good && (taken < remaining);
          taken += send;
          in_cutoff_bin++;
        end
        if (send) begin
          result.frame[195 - 14*count -: 14] = {6'(16*p + j), code};
          count++;
        end
      end
      remaining = (remaining > in_cutoff_bin) ? remaining - in_cutoff_bin : 0;
    end
    result.count = 4'(count);

    // Header
    vote = bunch_vote(words);
    result.bunch = vote[3:0];
    result.vote_fail = !vote[4];
    result.frame[223:212] = number;
    result.frame[211:207] = 5'(cutoff);
    result.frame[206:203] = 4'(count);
    result.frame[202:199] = vote[4] ? vote[3:0] : 4'd0;
    result.frame[198] = !vote[4];
    result.frame[197] = (failed != 0) || (missing != 0);
    result.frame[196] = short_crossing;
    return result;
  endfunction

  // Lane j carries frame[223-32j -: 32], lanes from n on are zero
  function automatic logic [223:0] frame_to_lanes(logic [FRAME_BITS-1:0] frame, logic [2:0] lanes);
    logic [223:0] lane_data = '0;
    for (int j = 0; j < 7; j++)
      if (j < lanes_used(lanes))
        lane_data[32*j +: 32] = frame[223 - 32*j -: 32];
    return lane_data;
  endfunction

  function automatic logic [223:0] expected_lanes(logic [511:0] words, tcs_config_t config_value,
                                                  logic [11:0] number, logic short_crossing,
                                                  logic [3:0][15:0] failed = '0, logic [3:0] missing = '0);
    tcs_result_t result = evaluate(words, config_value, number, short_crossing, failed, missing);
    return frame_to_lanes(result.frame, config_value.lanes);
  endfunction

  // The selection rule as stated over all 64 cells, for cross-checking the split
  function automatic logic [63:0] global_selection(logic [63:0][7:0] code, int cells_budget);
    logic [31:0][6:0] histogram = '0;
    logic [63:0] chosen = '0;
    int cutoff;
    int allowance;
    int taken = 0;
    for (int a = 0; a < 64; a++)
      if (code[a] != 0)
        histogram[code[a][7:3]] += 7'd1;
    find_cutoff(histogram, cells_budget, cutoff, allowance);
    for (int a = 0; a < 64; a++) begin
      if (code[a] == 0)
        continue;
      if (code[a][7:3] > cutoff)
        chosen[a] = 1;
      else if (code[a][7:3] == cutoff && taken < allowance) begin
        chosen[a] = 1;
        taken++;
      end
    end
    return chosen;
  endfunction

  // Frame fields for messages
  function automatic string header_text(logic [FRAME_BITS-1:0] frame);
    return $sformatf("number %0d cutoff %0d count %0d bunch %0d vote_fail %0d buffer_error %0d short %0d",
                     frame[223:212], frame[211:207], frame[206:203], frame[202:199],
                     frame[198], frame[197], frame[196]);
  endfunction

  // Small generator with a fixed sequence for every simulator
  class tcs_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
