// Harris response

module kpd_harris_response #(
  parameter int STEP_CYCLES = 4,
  parameter int SUM_DELAY = 6,
  parameter int LATENCY = 23
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               centre,
  input  logic [31:0]        jacobian,
  input  logic [7:0]         harris_k,
  input  logic [21:0]        window_xx,
  input  logic [21:0]        window_yy,
  input  logic [23:0]        window_sum,
  output logic               response_valid,
  output logic signed [33:0] response
);

  // Schedule, in cycles after the centre step
  // Centre steps are at least STEP_CYCLES apart, so a multiplier takes one
  // product of a centre per cycle for up to STEP_CYCLES cycles, and a
  // register loaded for a centre stays valid for STEP_CYCLES cycles.
  // Products P00, P10, P01, P11 of M J come first, then a, c and b of J^T P,
  // then k s with s = a + c, a c, b b and s (k s) for the response.
  localparam int PRODUCT_LANES = (4 + STEP_CYCLES - 1) / STEP_CYCLES;
  localparam int CORRECT_LANES = (3 + STEP_CYCLES - 1) / STEP_CYCLES;
  localparam bit SHARED = STEP_CYCLES >= 4;

  function automatic int product_issue (input int op);
    return SUM_DELAY + 1 + op / PRODUCT_LANES;
  endfunction

  function automatic int correct_issue (input int op);
    return product_issue(3) + 3 + op / CORRECT_LANES;
  endfunction

  localparam int R_START = correct_issue(1) + 3;
  localparam int AC_ISSUE = SHARED ? R_START + 1 : R_START + 2;
  localparam int BB_ISSUE = AC_ISSUE + 1;
  localparam int ST_ISSUE = R_START + 3;
  localparam int E_READY = R_START + 5;

  // Copies a hold chain needs, and the copy to read in a cycle
  function automatic int copies (input int loaded, input int last_read);
    return (last_read - loaded - 1) / STEP_CYCLES + 1;
  endfunction

  function automatic int copy (input int loaded, input int cycle);
    return (cycle - loaded - 1) / STEP_CYCLES;
  endfunction

  // Follow each centre through the schedule
  logic [LATENCY:0] phase;

  assign phase[0] = centre;

  always_ff @(posedge clk) begin
    if (rst)
      phase[LATENCY:1] <= '0;
    else
      phase[LATENCY:1] <= phase[LATENCY-1:0];
  end

  // The response leaves E_READY + 1 cycles after the step, or a cycle later
  // where three multipliers have to be summed first.
  assign response_valid = phase[LATENCY];

  // Check the centre spacing
  always @(posedge clk)
    if (!rst && centre)
      assert (!(|phase[STEP_CYCLES-1:1]));

  // Hold the Jacobian and k of the centre
  localparam int JACOBIAN_COPIES = copies(0, correct_issue(2));
  localparam int K_COPIES = copies(0, R_START);

  logic [JACOBIAN_COPIES-1:0]    jacobian_load;
  logic [JACOBIAN_COPIES*32-1:0] jacobian_copies;
  logic [K_COPIES-1:0]           k_load;
  logic [K_COPIES*8-1:0]         k_copies;

  for (genvar i = 0; i < JACOBIAN_COPIES; i++) begin : g_jacobian_load
    assign jacobian_load[i] = phase[i * STEP_CYCLES];
  end

  for (genvar i = 0; i < K_COPIES; i++) begin : g_k_load
    assign k_load[i] = phase[i * STEP_CYCLES];
  end

  kpd_harris_hold #(.WIDTH(32), .COPIES(JACOBIAN_COPIES)) u_jacobian_hold (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (jacobian_load),
    .data        (jacobian),
    .copies      (jacobian_copies)
  );

  kpd_harris_hold #(.WIDTH(8), .COPIES(K_COPIES)) u_k_hold (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (k_load),
    .data        (harris_k),
    .copies      (k_copies)
  );

  // Scale the tensor
  // B is (Suu - Sxx - Syy) >> 8, with Suu the sum of (Ix + Iy)^2. The sum
  // Sxx + Syy + ~Suu is -2 Sxy - 1, so B is its inverse shifted. It is held
  // in carry-save form and added in front of the multiplier, which leaves the
  // capture cycle free of the adder.
  logic [23:0] difference_sum;
  logic [23:0] difference_carry;
  logic [23:0] difference;
  logic [14:0] tensor_a;
  logic [15:0] tensor_b;
  logic [14:0] tensor_c;
  logic        tensor_clk;

  kpd_clock_gate u_tensor_gate (
    .clk         (clk),
    .enable      (phase[SUM_DELAY]),
    .test_enable (test_enable),
    .gated_clk   (tensor_clk)
  );

  always_ff @(posedge tensor_clk) begin
    logic [23:0] u;
    u = ~window_sum;
    tensor_a <= window_xx[21:7];
    tensor_c <= window_yy[21:7];
    difference_sum <= 24'(window_xx) ^ 24'(window_yy) ^ u;
    difference_carry <= (24'(window_xx) & 24'(window_yy)) | (24'(window_xx) & u) | (24'(window_yy) & u);
  end

  kpd_harris_add #(.WIDTH(24)) u_difference (
    .a        (difference_sum),
    .b        ({difference_carry[22:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (difference)
  );

  assign tensor_b = ~difference[23:8];

  // Form M J, one product per lane and cycle
  logic [17:0] product [4];

  for (genvar lane = 0; lane < PRODUCT_LANES; lane++) begin : g_product
    logic [31:0] multiplicand;
    logic [17:0] multiplier;
    logic [24:0] sum;
    logic [24:0] carry;
    logic [24:0] total;

    always_comb begin
      multiplicand = '0;
      multiplier = '0;
      for (int op = lane; op < 4; op += PRODUCT_LANES) begin
        logic [31:0] j;
        j = jacobian_copies[copy(0, product_issue(op)) * 32 +: 32];
        if (phase[product_issue(op)]) begin
          multiplicand = multiplicand | ((op % 2 == 0) ? {tensor_b, 1'b0, tensor_a} : {1'b0, tensor_c, tensor_b});
          multiplier = multiplier | ((op < 2) ? {j[23:16], 1'b0, j[7:0], 1'b0} : {j[31:24], 1'b0, j[15:8], 1'b0});
        end
      end
    end

    kpd_harris_multiply #(.TERMS(2), .WIDTH(16), .DIGITS(4), .OUT(25)) u_multiply (
      .clk          (clk),
      .multiplicand (multiplicand),
      .multiplier   (multiplier),
      .accumulate   (1'b0),
      .bias         (1'b0),
      .sum          (sum),
      .carry        (carry)
    );

    kpd_harris_add #(.WIDTH(25)) u_add (
      .a        (sum),
      .b        (carry),
      .carry_in (1'b0),
      .sum      (total)
    );
  end

  // Keep P00, P10, P01 and P11
  for (genvar op = 0; op < 4; op++) begin : g_product_hold
    localparam int LOADED = product_issue(op) + 2;
    localparam int COPIES = copies(LOADED, (op < 2) ? correct_issue(0) : correct_issue(2));
    logic [COPIES-1:0]    load;
    logic [COPIES*18-1:0] values;

    for (genvar i = 0; i < COPIES; i++) begin : g_load
      assign load[i] = phase[LOADED + i * STEP_CYCLES];
    end

    kpd_harris_hold #(.WIDTH(18), .COPIES(COPIES)) u_hold (
      .clk         (clk),
      .test_enable (test_enable),
      .load        (load),
      .data        (g_product[op % PRODUCT_LANES].total[23:6]),
      .copies      (values)
    );
  end

  // Form J^T P for a, c and b
  for (genvar lane = 0; lane < CORRECT_LANES; lane++) begin : g_correct
    logic [35:0] multiplicand;
    logic [17:0] multiplier;
    logic [25:0] sum;
    logic [25:0] carry;
    logic [25:0] total;

    always_comb begin
      multiplicand = '0;
      multiplier = '0;
      for (int op = lane; op < 3; op += CORRECT_LANES) begin
        logic [31:0] j;
        logic [17:0] p00;
        logic [17:0] p10;
        logic [17:0] p01;
        logic [17:0] p11;
        j = jacobian_copies[copy(0, correct_issue(op)) * 32 +: 32];
        p00 = g_product_hold[0].values[copy(product_issue(0) + 2, correct_issue(op)) * 18 +: 18];
        p10 = g_product_hold[1].values[copy(product_issue(1) + 2, correct_issue(op)) * 18 +: 18];
        p01 = g_product_hold[2].values[copy(product_issue(2) + 2, correct_issue(op)) * 18 +: 18];
        p11 = g_product_hold[3].values[copy(product_issue(3) + 2, correct_issue(op)) * 18 +: 18];
        if (phase[correct_issue(op)]) begin
          multiplicand = multiplicand | ((op == 0) ? {p10, p00} : {p11, p01});
          multiplier = multiplier | ((op == 1) ? {j[31:24], 1'b0, j[15:8], 1'b0} : {j[23:16], 1'b0, j[7:0], 1'b0});
        end
      end
    end

    kpd_harris_multiply #(.TERMS(2), .WIDTH(18), .DIGITS(4), .OUT(26)) u_multiply (
      .clk          (clk),
      .multiplicand (multiplicand),
      .multiplier   (multiplier),
      .accumulate   (1'b0),
      .bias         (1'b0),
      .sum          (sum),
      .carry        (carry)
    );

    kpd_harris_add #(.WIDTH(26)) u_add (
      .a        (sum),
      .b        (carry),
      .carry_in (1'b0),
      .sum      (total)
    );
  end

  // Keep a, c and b
  for (genvar op = 0; op < 3; op++) begin : g_correct_hold
    localparam int LOADED = correct_issue(op) + 2;
    localparam int COPIES = copies(LOADED, (op == 2) ? BB_ISSUE : AC_ISSUE);
    logic [COPIES-1:0]    load;
    logic [COPIES*16-1:0] values;

    for (genvar i = 0; i < COPIES; i++) begin : g_load
      assign load[i] = phase[LOADED + i * STEP_CYCLES];
    end

    kpd_harris_hold #(.WIDTH(16), .COPIES(COPIES)) u_hold (
      .clk         (clk),
      .test_enable (test_enable),
      .load        (load),
      .data        (g_correct[op % CORRECT_LANES].total[25:10]),
      .copies      (values)
    );
  end

  // Trace s = a + c
  logic [15:0] trace_a;
  logic [15:0] trace_c;
  logic [16:0] trace;
  logic [16:0] trace_total;

  assign trace_a = g_correct_hold[0].values[copy(correct_issue(0) + 2, R_START) * 16 +: 16];
  assign trace_c = g_correct_hold[1].values[copy(correct_issue(1) + 2, R_START) * 16 +: 16];

  kpd_harris_add #(.WIDTH(17)) u_trace (
    .a        ({trace_a[15], trace_a}),
    .b        ({trace_c[15], trace_c}),
    .carry_in (1'b0),
    .sum      (trace_total)
  );

  localparam int TRACE_COPIES = copies(R_START, ST_ISSUE);
  logic [TRACE_COPIES-1:0]    trace_load;
  logic [TRACE_COPIES*17-1:0] trace_copies;

  for (genvar i = 0; i < TRACE_COPIES; i++) begin : g_trace_load
    assign trace_load[i] = phase[R_START + i * STEP_CYCLES];
  end

  kpd_harris_hold #(.WIDTH(17), .COPIES(TRACE_COPIES)) u_trace_hold (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (trace_load),
    .data        (trace_total),
    .copies      (trace_copies)
  );

  assign trace = trace_copies[copy(R_START, ST_ISSUE) * 17 +: 17];

  // Operands of the response products
  // The response is ceil((256 (a c - b b) - s (k s)) / 256), which is
  // a c - b b - ((k s s) >> 8). Adding 255 before the shift gives the ceiling,
  // and a negative factor enters as its inverted field with the bit below set.
  logic [7:0]  k;
  logic [15:0] a_term;
  logic [15:0] c_term;
  logic [15:0] b_term;
  logic [24:0] scaled_trace;
  logic [25:0] trace_operand;
  logic [18:0] k_field;
  logic [25:0] ac_operand;
  logic [18:0] ac_field;
  logic [25:0] bb_operand;
  logic [18:0] bb_field;
  logic [25:0] st_operand;
  logic [18:0] st_field;

  assign k = k_copies[copy(0, R_START) * 8 +: 8];
  assign a_term = g_correct_hold[0].values[copy(correct_issue(0) + 2, AC_ISSUE) * 16 +: 16];
  assign c_term = g_correct_hold[1].values[copy(correct_issue(1) + 2, AC_ISSUE) * 16 +: 16];
  assign b_term = g_correct_hold[2].values[copy(correct_issue(2) + 2, BB_ISSUE) * 16 +: 16];
  assign trace_operand = 26'(signed'(trace_total));
  assign k_field = {10'b0, k, 1'b0};
  assign ac_operand = {{2{a_term[15]}}, a_term, 8'b0};
  assign ac_field = {{2{c_term[15]}}, c_term, 1'b0};
  assign bb_operand = {{2{b_term[15]}}, b_term, 8'b0};
  assign bb_field = ~{{2{b_term[15]}}, b_term, 1'b0};
  assign st_operand = {scaled_trace[24], scaled_trace};
  assign st_field = ~{trace[16], trace, 1'b0};

  logic [41:0] response_sum;
  logic [41:0] response_carry;
  logic        scaled_clk;

  kpd_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (phase[R_START + 2]),
    .test_enable (test_enable),
    .gated_clk   (scaled_clk)
  );

  if (SHARED) begin : g_shared
    // One multiplier takes k s, then sums a c, b b and s (k s)
    logic [25:0] multiplicand;
    logic [18:0] multiplier;
    logic        accumulate;
    logic        bias;
    logic [41:0] sum;
    logic [41:0] carry;
    logic [24:0] scaled;

    always_comb begin
      multiplicand = '0;
      multiplier = '0;
      if (phase[R_START]) begin
        multiplicand = multiplicand | trace_operand;
        multiplier = multiplier | k_field;
      end
      if (phase[AC_ISSUE]) begin
        multiplicand = multiplicand | ac_operand;
        multiplier = multiplier | ac_field;
      end
      if (phase[BB_ISSUE]) begin
        multiplicand = multiplicand | bb_operand;
        multiplier = multiplier | bb_field;
      end
      if (phase[ST_ISSUE]) begin
        multiplicand = multiplicand | st_operand;
        multiplier = multiplier | st_field;
      end
    end

    assign accumulate = phase[BB_ISSUE] | phase[ST_ISSUE];
    assign bias = phase[AC_ISSUE];

    kpd_harris_multiply #(.TERMS(1), .WIDTH(26), .DIGITS(9), .OUT(42), .ACCUMULATE(1)) u_multiply (
      .clk          (clk),
      .multiplicand (multiplicand),
      .multiplier   (multiplier),
      .accumulate   (accumulate),
      .bias         (bias),
      .sum          (sum),
      .carry        (carry)
    );

    kpd_harris_add #(.WIDTH(25)) u_scaled (
      .a        (sum[24:0]),
      .b        (carry[24:0]),
      .carry_in (1'b0),
      .sum      (scaled)
    );

    always_ff @(posedge scaled_clk)
      scaled_trace <= scaled;

    assign response_sum = sum;
    assign response_carry = carry;
  end else begin : g_parallel
    // Three multipliers: k s, then a c with b b, and s (k s)
    logic [24:0] trace_sum;
    logic [24:0] trace_carry;
    logic [24:0] scaled;
    logic [41:0] det_sum;
    logic [41:0] det_carry;
    logic [41:0] square_sum;
    logic [41:0] square_carry;
    logic [41:0] total_sum;
    logic [41:0] total_carry;

    kpd_harris_multiply #(.TERMS(1), .WIDTH(17), .DIGITS(5), .OUT(25)) u_scale (
      .clk          (clk),
      .multiplicand (trace_total),
      .multiplier   ({2'b0, k, 1'b0}),
      .accumulate   (1'b0),
      .bias         (1'b0),
      .sum          (trace_sum),
      .carry        (trace_carry)
    );

    kpd_harris_add #(.WIDTH(25)) u_scaled (
      .a        (trace_sum),
      .b        (trace_carry),
      .carry_in (1'b0),
      .sum      (scaled)
    );

    always_ff @(posedge scaled_clk)
      scaled_trace <= scaled;

    kpd_harris_multiply #(.TERMS(1), .WIDTH(26), .DIGITS(9), .OUT(42), .ACCUMULATE(1)) u_determinant (
      .clk          (clk),
      .multiplicand (phase[BB_ISSUE] ? bb_operand : ac_operand),
      .multiplier   (phase[BB_ISSUE] ? bb_field : ac_field),
      .accumulate   (phase[BB_ISSUE]),
      .bias         (phase[AC_ISSUE]),
      .sum          (det_sum),
      .carry        (det_carry)
    );

    kpd_harris_multiply #(.TERMS(1), .WIDTH(26), .DIGITS(9), .OUT(42)) u_square (
      .clk          (clk),
      .multiplicand (st_operand),
      .multiplier   (st_field),
      .accumulate   (1'b0),
      .bias         (1'b0),
      .sum          (square_sum),
      .carry        (square_carry)
    );

    kpd_harris_tree #(.WIDTH(42), .ROWS(4)) u_total (
      .clk   (clk),
      .rows  ({square_carry, square_sum, det_carry, det_sum}),
      .sum   (total_sum),
      .carry (total_carry)
    );

    always_ff @(posedge clk) begin
      response_sum <= total_sum;
      response_carry <= total_carry;
    end
  end

  // Resolve the response
  logic [41:0] total;

  kpd_harris_add #(.WIDTH(42)) u_total (
    .a        (response_sum),
    .b        (response_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    response <= total[41:8];
  end

endmodule
