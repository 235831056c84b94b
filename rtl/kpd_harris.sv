// Harris response unit

module kpd_harris (
  input  logic               clk,
  input  logic               rst,
  input  logic               step_valid,
  input  logic               step_centre,
  input  logic [647:0]       window,
  input  logic [31:0]        jacobian,
  input  logic [7:0]         harris_k,
  output logic               response_valid,
  output logic signed [33:0] response
);

  // Cycles from a centre step to its response_valid
  localparam int LATENCY = 16;
  localparam int SUM_STAGES = 5;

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
  logic        window_valid;
  logic [21:0] window_xx;
  logic [21:0] window_yy;
  logic [23:0] window_sum;

  kpd_harris_tensor u_tensor (
    .clk          (clk),
    .rst          (rst),
    .column_valid (column_valid),
    .column_xx    (column_xx),
    .column_yy    (column_yy),
    .column_sum   (column_sum),
    .window_valid (window_valid),
    .window_xx    (window_xx),
    .window_yy    (window_yy),
    .window_sum   (window_sum)
  );

  // Delay centre flag, Jacobian and k to the window sums
  logic [SUM_STAGES:1] centre;
  logic [31:0]         jacobian_delay [1:SUM_STAGES];
  logic [7:0]          k_delay [1:SUM_STAGES];

  always_ff @(posedge clk) begin
    if (rst)
      centre <= '0;
    else
      centre <= {centre[SUM_STAGES-1:1], step_valid & step_centre};
  end

  always_ff @(posedge clk) begin
    jacobian_delay[1] <= jacobian;
    k_delay[1] <= harris_k;
    for (int i = 2; i <= SUM_STAGES; i++) begin
      jacobian_delay[i] <= jacobian_delay[i - 1];
      k_delay[i] <= k_delay[i - 1];
    end
  end

  // Response of each centre
  kpd_harris_response u_response (
    .clk            (clk),
    .rst            (rst),
    .window_valid   (window_valid & centre[SUM_STAGES]),
    .window_xx      (window_xx),
    .window_yy      (window_yy),
    .window_sum     (window_sum),
    .jacobian       (jacobian_delay[SUM_STAGES]),
    .harris_k       (k_delay[SUM_STAGES]),
    .response_valid (response_valid),
    .response       (response)
  );

endmodule
