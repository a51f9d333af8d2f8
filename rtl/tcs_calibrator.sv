// Calibrator of one partition. CAL_LANES lanes take the 16 slots in two
// groups: slots 0 to CAL_LANES-1 enter at t+2 and the rest at t+3. Each lane
// registers its scaled value, and the slot's code register takes the encoded
// result one edge later, at t+3 and t+4. Each of these four register groups
// has its own clock gate, opened by its phases.
module tcs_calibrator #(
  parameter int CAL_LANES = 8  // 8 to 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         phase_2,
  input  logic         phase_3,
  input  logic         phase_4,
  input  logic [111:0] cells,
  input  logic [175:0] calibration,
  output logic [127:0] codes
);

  localparam int SECOND_GROUP = 16 - CAL_LANES;

  // Clock gates
  logic single_lane_clk;
  logic shared_lane_clk;
  logic code_clk;
  logic second_code_clk;

  tcs_clock_gate u_single_lane_gate (
    .clk        (clk),
    .enable     (phase_2 | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (single_lane_clk)
  );

  tcs_clock_gate u_shared_lane_gate (
    .clk        (clk),
    .enable     (phase_2 | phase_3 | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (shared_lane_clk)
  );

  tcs_clock_gate u_code_gate (
    .clk        (clk),
    .enable     (phase_3 | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (code_clk)
  );

  tcs_clock_gate u_second_code_gate (
    .clk        (clk),
    .enable     (phase_4 | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk  (second_code_clk)
  );

  for (genvar lane = 0; lane < CAL_LANES; lane++) begin : g_lane
    logic [6:0]  lane_cell;
    logic [10:0] constant_k;
    logic        lane_clk;
    logic [7:0]  code;

    // Slot select
    if (lane < SECOND_GROUP) begin : g_shared
      assign lane_clk   = shared_lane_clk;
      assign lane_cell  = phase_2 ? cells[7*lane +: 7] : cells[7*(lane+CAL_LANES) +: 7];
      assign constant_k = phase_2 ? calibration[11*lane +: 11] : calibration[11*(lane+CAL_LANES) +: 11];
    end else begin : g_single
      assign lane_clk   = single_lane_clk;
      assign lane_cell  = cells[7*lane +: 7];
      assign constant_k = calibration[11*lane +: 11];
    end

    tcs_calibrator_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (rst_n),
      .lane_cell  (lane_cell),
      .calibration(constant_k),
      .code       (code)
    );

    // Code registers
    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        codes[8*lane +: 8] <= '0;
      end else begin
        codes[8*lane +: 8] <= code;
      end
    end

    if (lane < SECOND_GROUP) begin : g_second
      always_ff @(posedge second_code_clk or negedge rst_n) begin
        if (!rst_n) begin
          codes[8*(lane+CAL_LANES) +: 8] <= '0;
        end else begin
          codes[8*(lane+CAL_LANES) +: 8] <= code;
        end
      end
    end
  end

endmodule
