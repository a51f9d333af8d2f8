// Names the macro that the design uses; it must link against the SRAM release
module release_macro (
  input  wire        clk,
  input  wire [5:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_MEN  (1'b1),
    .A_WEN  (1'b1),
    .A_REN  (1'b0),
    .A_ADDR (address),
    .A_DIN  (write_data),
    .A_DLY  (1'b1),
    .A_DOUT (read_data)
  );

endmodule
