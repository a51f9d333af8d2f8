// Cell selection of one partition. The first stage compares every slot of the
// read word with the cutoff entry and registers the selection mask: all good
// candidates above the cutoff bin, and the first allowance-many good
// candidates in the bin itself. The second stage packs the chosen slots in
// slot order into 14 places, with zeros after the count.
module tcs_selector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         select,
  input  logic         pack,
  input  logic [127:0] read_codes,
  input  logic [15:0]  parity_good,
  input  logic         word_good,
  input  logic [4:0]   entry_bin,
  input  logic [3:0]   entry_allowance,
  input  logic         entry_good,
  output logic [167:0] packed_cells,
  output logic [3:0]   packed_count,
  output logic         packed_error
);

  // Bit count of the slots below one slot
  function automatic logic [4:0] count_below(input logic [15:0] bits, input int slot);
    logic [4:0] count;
    count = '0;
    for (int lower = 0; lower < slot; lower++) begin
      count = count + 5'(bits[lower]);
    end
    return count;
  endfunction

  // Candidates
  logic [15:0] above;
  logic [15:0] tied;
  logic [15:0] allowed;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      logic [7:0] code;
      logic       good;
      code        = read_codes[8*slot +: 8];
      good        = (code != 8'd0) & parity_good[slot];
      above[slot] = good & (code[7:3] > entry_bin);
      tied[slot]  = good & (code[7:3] == entry_bin);
    end
  end

  // Tie rank
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      allowed[slot] = tied[slot] & (count_below(tied, slot) < {1'b0, entry_allowance});
    end
  end

  // Stage 1: selection mask
  logic [15:0] chosen;
  logic        error;

  logic select_clk;

  tcs_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      error  <= 1'b0;
    end else begin
      chosen <= (above | allowed) & {16{word_good & entry_good}};
      error  <= ~word_good | ~entry_good | ~&parity_good;
    end
  end

  // Stage 2: packing
  logic [167:0] packed_next;
  logic [4:0]   chosen_total;

  always_comb begin
    packed_next = '0;
    for (int slot = 0; slot < 16; slot++) begin
      logic [4:0] place;
      place = count_below(chosen, slot);
      for (int index = 0; index < 14; index++) begin
        if (chosen[slot] && place == 5'(index)) begin
          packed_next[12*index +: 12] = packed_next[12*index +: 12] | {4'(slot), read_codes[8*slot +: 8]};
        end
      end
    end
  end

  // The top never asks for more than 14 cells, but a count of 15 or 16 would
  // not fit the field, so it is held at 14 like the places.
  assign chosen_total = count_below(chosen, 16);

  logic pack_clk;

  tcs_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (pack | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_cells <= '0;
      packed_count <= '0;
      packed_error <= 1'b0;
    end else begin
      packed_cells <= packed_next;
      packed_count <= (chosen_total > 5'd14) ? 4'd14 : chosen_total[3:0];
      packed_error <= error;
    end
  end

endmodule
