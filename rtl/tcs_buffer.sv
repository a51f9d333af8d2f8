// Crossing buffer and cutoff table of one partition. Three 64x64 macros hold
// one 192-bit word per crossing at the crossing index modulo 64. In every
// crossing the macros read at t+2 (the word of index-6) and write at t+3 (the
// word of the previous crossing), so one port serves both. The eight-entry
// cutoff table is written by the top. Each entry is read at t+3 of the
// crossing that reads its word, so the selector finds it in a register.
module tcs_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         datapath_enable,
  input  logic         phase_1,
  input  logic         phase_2,
  input  logic         phase_3,
  input  logic         phase_5,
  input  logic [7:0]   crossing_index,
  input  logic [127:0] codes,
  input  logic         cutoff_valid,
  input  logic [2:0]   cutoff_index,
  input  logic [4:0]   cutoff_bin,
  input  logic [3:0]   cutoff_allowance,
  output logic [127:0] read_codes,
  output logic [15:0]  parity_good,
  output logic         word_good,
  output logic [4:0]   entry_bin,
  output logic [3:0]   entry_allowance,
  output logic         entry_good
);

  localparam int WORD_BITS = 147;

  // Crossing index
  logic [7:0] write_index;
  logic [7:0] read_crossing;
  logic [1:0] read_tag;
  logic [2:0] read_entry;

  assign read_crossing = crossing_index - 8'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_tag    <= '0;
      read_entry  <= '0;
    end else if (phase_1) begin
      write_index <= crossing_index;
      read_tag    <= read_crossing[7:6];
      read_entry  <= read_crossing[2:0];
    end
  end

  // Write data
  logic [143:0] slot_word;
  logic [143:0] write_slots;
  logic         write_valid;
  logic [1:0]   write_tag;
  logic [1:0]   write_word_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
    end else if (phase_2) begin
      write_tag <= write_index[7:6];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_word[9*slot +: 9] = {^codes[8*slot +: 8], codes[8*slot +: 8]};
    end
  end

  logic write_clk;

  tcs_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (phase_5 | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slots    <= '0;
      write_word_tag <= '0;
    end else begin
      write_slots    <= slot_word;
      write_word_tag <= write_tag;
    end
  end

  // The valid bit is cleared whenever the datapath is off, so the first word
  // written after an enable is marked missing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (!datapath_enable) begin
      write_valid <= 1'b0;
    end else if (phase_5) begin
      write_valid <= 1'b1;
    end
  end

  // Address and command
  logic [5:0] address;
  logic       memory_enable;
  logic       memory_write;
  logic       memory_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address       <= '0;
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
    end else begin
      memory_enable <= phase_1 | phase_2;
      memory_read   <= phase_1;
      memory_write  <= phase_2;
      if (phase_1) begin
        address <= read_crossing[5:0];
      end else if (phase_2) begin
        address <= write_index[5:0] - 6'd1;
      end
    end
  end

  // Macros
  logic [191:0] memory_in;
  logic [191:0] memory_out;

  assign memory_in = {{(192 - WORD_BITS){1'b0}}, write_word_tag, write_valid, write_slots};

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    tcs_sram_64x64 u_sram (
      .clk       (clk),
      .enable    (memory_enable),
      .write     (memory_write),
      .read      (memory_read),
      .address   (address),
      .write_data(memory_in[64*bank +: 64]),
      .read_data (memory_out[64*bank +: 64])
    );
  end

  // Read register
  // Its clock is gated instead of its data being muxed, so nothing sits
  // between A_DOUT and the flip-flops on the macros' long read path. It
  // loads only at t+3, one edge after the read.
  logic                 read_capture;
  logic                 read_clk;
  logic [WORD_BITS-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= memory_read;
    end
  end

  tcs_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_capture | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_out[WORD_BITS-1:0];
    end
  end

  // Word checks
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      read_codes[8*slot +: 8] = read_data[9*slot +: 8];
      parity_good[slot]       = ~^read_data[9*slot +: 9];
    end
  end

  assign word_good = read_data[144] & (read_data[146:145] == read_tag);

  // Cutoff table
  logic [4:0] table_bin       [8];
  logic [3:0] table_allowance [8];
  logic [7:0] table_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        table_bin[entry]       <= '0;
        table_allowance[entry] <= '0;
      end
    end else if (cutoff_valid) begin
      table_bin[cutoff_index]       <= cutoff_bin;
      table_allowance[cutoff_index] <= cutoff_allowance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else if (!datapath_enable) begin
      table_valid <= '0;
    end else begin
      if (phase_3) begin
        table_valid[read_entry] <= 1'b0;
      end
      if (cutoff_valid) begin
        table_valid[cutoff_index] <= 1'b1;
      end
    end
  end

  // Entry of the word in the read register
  // The entry of crossing N is written long before t+3 of crossing N+6, and
  // reading it there keeps the table mux out of the selector's first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bin       <= '0;
      entry_allowance <= '0;
    end else if (phase_3) begin
      entry_bin       <= table_bin[read_entry];
      entry_allowance <= table_allowance[read_entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_good <= 1'b0;
    end else if (!datapath_enable) begin
      entry_good <= 1'b0;
    end else if (phase_3) begin
      entry_good <= table_valid[read_entry];
    end
  end

endmodule
