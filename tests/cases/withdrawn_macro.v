// Names the macro that the SRAM release withdraws; it must fail to link
module withdrawn_macro (
  input  wire        clk,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_MEN  (1'b1),
    .A_WEN  (1'b0),
    .A_REN  (1'b1),
    .A_ADDR (address),
    .A_DIN  (32'd0),
    .A_DLY  (1'b1),
    .A_DOUT (read_data),
    .B_CLK  (clk),
    .B_MEN  (1'b1),
    .B_WEN  (1'b1),
    .B_REN  (1'b0),
    .B_ADDR (address),
    .B_DIN  (write_data),
    .B_DLY  (1'b1)
  );

endmodule
