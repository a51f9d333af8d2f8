// Router: physical cell sel[j] goes to logical slot j
module tcs_cell_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         load,
  input  logic [127:0] link_words,
  input  logic [63:0]  routing,
  output logic [111:0] slots
);

  // Physical cells
  // Cell 4k+i is cell i of link k.
  logic [6:0] physical [16];

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      for (int word_cell = 0; word_cell < 4; word_cell++) begin
        physical[4*link + word_cell] = link_words[32*link + 7*word_cell +: 7];
      end
    end
  end

  // Slot registers
  logic slot_clk;

  tcs_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        slots[7*slot +: 7] <= physical[routing[4*slot +: 4]];
      end
    end
  end

endmodule
