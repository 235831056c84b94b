// Harris response unit

module kpd_harris #(
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable = 1'b0,
  input  logic               step_valid,
  input  logic               step_centre,
  input  logic [647:0]       window,
  input  logic [31:0]        jacobian,
  input  logic [7:0]         harris_k,
  output logic               response_valid,
  output logic signed [33:0] response
);

  // Centre steps come at least STEP_CYCLES apart, as the lane's step engine
  // spends that long on each; the response stage shares its multipliers
  // over those cycles. Other steps may come every cycle.
  // The held registers sit behind clock gates. Tie test_enable to scan_en,
  // or their scan chains stall in shift; the default keeps older lane tops
  // building.
  localparam int STEP_CYCLES = 16 / SAMPLES_PER_CYCLE;

  // Cycles from a step to its window sums, and from a centre step to its
  // response_valid
  localparam int SUM_DELAY = 6;
  localparam int LATENCY = SUM_DELAY + ((STEP_CYCLES >= 4) ? 17 : 15);

  // Column sums of every step
  logic        column_valid;
  logic [18:0] column_xx;
  logic [18:0] column_yy;
  logic [20:0] column_sum;

  kpd_harris_column u_column (
    .clk          (clk),
    .rst          (rst),
    .step_valid   (step_valid),
    .window       (window),
    .column_valid (column_valid),
    .column_xx    (column_xx),
    .column_yy    (column_yy),
    .column_sum   (column_sum)
  );

  // Window sums
  logic [21:0] window_xx;
  logic [21:0] window_yy;
  logic [23:0] window_sum;

  kpd_harris_tensor u_tensor (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .column_valid (column_valid),
    .column_xx    (column_xx),
    .column_yy    (column_yy),
    .column_sum   (column_sum),
    .window_xx    (window_xx),
    .window_yy    (window_yy),
    .window_sum   (window_sum)
  );

  // Response of each centre
  kpd_harris_response #(
    .STEP_CYCLES (STEP_CYCLES),
    .SUM_DELAY   (SUM_DELAY),
    .LATENCY     (LATENCY)
  ) u_response (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .centre         (step_valid & step_centre),
    .jacobian       (jacobian),
    .harris_k       (harris_k),
    .window_xx      (window_xx),
    .window_yy      (window_yy),
    .window_sum     (window_sum),
    .response_valid (response_valid),
    .response       (response)
  );

endmodule
