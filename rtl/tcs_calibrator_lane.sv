// One calibration lane: scale a cell by its constant, then encode the log code.
// Its clock is gated, so the stage loads at every edge it sees.
module tcs_calibrator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  lane_cell,
  input  logic [10:0] calibration,
  output logic [7:0]  code
);

  // Expand and multiply
  // The expanded value is the 4-bit significand shifted left by the
  // exponent, so we register the short product and the shift, and apply the
  // shift in the encoder. The scaled value is w = (product << shift) >> 10.
  logic [3:0]  exponent;
  logic [3:0]  significand;
  logic [3:0]  shift_next;
  logic [14:0] product_next;

  assign exponent     = lane_cell[6:3];
  assign significand  = {exponent != 4'd0, lane_cell[2:0]};
  assign shift_next   = (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;
  assign product_next = 15'(significand) * 15'(calibration);

  // Stage 1
  logic [14:0] product;
  logic [3:0]  shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      shift   <= '0;
    end else begin
      product <= product_next;
      shift   <= shift_next;
    end
  end

  // Leading one of the product
  // Shifting moves the leading one of w but not the four bits below it, so
  // the mantissa comes from the product and the exponent from its leading
  // one plus the shift.
  logic [14:0] higher;
  logic [14:0] leading;
  logic [3:0]  leading_position;
  logic [3:0]  mantissa;

  assign higher[14] = 1'b0;

  for (genvar position = 0; position < 14; position++) begin : g_higher
    assign higher[position] = |product[14:position+1];
  end

  assign leading = product & ~higher;

  always_comb begin
    logic [18:0] extended;
    extended         = {product, 4'd0};
    leading_position = '0;
    mantissa         = '0;
    for (int position = 0; position < 15; position++) begin
      leading_position = leading_position | ({4{leading[position]}} & 4'(position));
      mantissa         = mantissa | ({4{leading[position]}} & extended[position+3 -: 4]);
    end
  end

  // Log code
  // w is at least 16 exactly when its leading one, at leading_position +
  // shift - 10, is at bit 4 or above.
  logic [4:0] top_bit;
  logic [3:0] small_code;

  assign top_bit    = 5'(leading_position) + 5'(shift);
  assign small_code = 4'((29'(product) << shift) >> 10);

  always_comb begin
    if ((product != 15'd0) && (top_bit >= 5'd14)) begin
      code = {4'(top_bit - 5'd13), mantissa};
    end else begin
      code = {4'd0, small_code};
    end
  end

endmodule
