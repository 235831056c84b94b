// Harris response

module kpd_harris_response (
  input  logic               clk,
  input  logic               rst,
  input  logic               window_valid,
  input  logic [21:0]        window_xx,
  input  logic [21:0]        window_yy,
  input  logic [23:0]        window_sum,
  input  logic [31:0]        jacobian,
  input  logic [7:0]         harris_k,
  output logic               response_valid,
  output logic signed [33:0] response
);

  localparam int STAGES = 11;

  // Square of an 8-bit value
  function automatic logic [15:0] square (input logic [7:0] y);
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] row;
      row = '0;
      row[2 * i] = y[i];
      for (int j = i + 1; j < 8; j++)
        row[i + j + 1] = y[i] & y[j];
      total = total + row;
    end
    return total;
  endfunction

  function automatic logic signed [4:0] low_nibble (input logic [7:0] value);
    return $signed({1'b0, value[3:0]});
  endfunction

  function automatic logic signed [3:0] high_nibble (input logic [7:0] value);
    return $signed(value[7:4]);
  endfunction

  // Carry valid, Jacobian and k along
  logic [STAGES:1] valid;
  logic [31:0]     jacobian_stage [1:3];
  logic [7:0]      k_stage [1:8];

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], window_valid};
  end

  always_ff @(posedge clk) begin
    jacobian_stage[1] <= jacobian;
    jacobian_stage[2] <= jacobian_stage[1];
    jacobian_stage[3] <= jacobian_stage[2];
    k_stage[1] <= harris_k;
    for (int i = 2; i <= 8; i++)
      k_stage[i] <= k_stage[i - 1];
  end

  assign response_valid = valid[STAGES];

  // Scale the tensor
  logic signed [15:0] tensor_a;
  logic signed [15:0] tensor_b;
  logic signed [15:0] tensor_c;

  always_ff @(posedge clk) begin
    logic signed [24:0] twice_xy;
    twice_xy = $signed({1'b0, window_sum}) - $signed({3'b0, window_xx}) - $signed({3'b0, window_yy});
    tensor_a <= $signed({1'b0, window_xx[21:7]});
    tensor_c <= $signed({1'b0, window_yy[21:7]});
    tensor_b <= twice_xy[23:8];
  end

  // Form M J by nibbles of J
  logic [7:0] j00;
  logic [7:0] j01;
  logic [7:0] j10;
  logic [7:0] j11;

  assign j00 = jacobian_stage[1][7:0];
  assign j01 = jacobian_stage[1][15:8];
  assign j10 = jacobian_stage[1][23:16];
  assign j11 = jacobian_stage[1][31:24];

  logic signed [20:0] first_low [4];
  logic signed [20:0] first_high [4];

  always_ff @(posedge clk) begin
    first_low[0] <= tensor_a * low_nibble(j00) + tensor_b * low_nibble(j10);
    first_low[1] <= tensor_a * low_nibble(j01) + tensor_b * low_nibble(j11);
    first_low[2] <= tensor_b * low_nibble(j00) + tensor_c * low_nibble(j10);
    first_low[3] <= tensor_b * low_nibble(j01) + tensor_c * low_nibble(j11);
    first_high[0] <= tensor_a * high_nibble(j00) + tensor_b * high_nibble(j10);
    first_high[1] <= tensor_a * high_nibble(j01) + tensor_b * high_nibble(j11);
    first_high[2] <= tensor_b * high_nibble(j00) + tensor_c * high_nibble(j10);
    first_high[3] <= tensor_b * high_nibble(j01) + tensor_c * high_nibble(j11);
  end

  // Round the first product
  logic signed [17:0] product [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [25:0] total;
      total = (26'(first_high[i]) <<< 4) + 26'(first_low[i]);
      product[i] <= total[23:6];
    end
  end

  // Form J^T P by nibbles of J
  logic [7:0] k00;
  logic [7:0] k01;
  logic [7:0] k10;
  logic [7:0] k11;

  assign k00 = jacobian_stage[3][7:0];
  assign k01 = jacobian_stage[3][15:8];
  assign k10 = jacobian_stage[3][23:16];
  assign k11 = jacobian_stage[3][31:24];

  logic signed [23:0] second_low [3];
  logic signed [23:0] second_high [3];

  always_ff @(posedge clk) begin
    second_low[0] <= product[0] * low_nibble(k00) + product[2] * low_nibble(k10);
    second_low[1] <= product[1] * low_nibble(k00) + product[3] * low_nibble(k10);
    second_low[2] <= product[1] * low_nibble(k01) + product[3] * low_nibble(k11);
    second_high[0] <= product[0] * high_nibble(k00) + product[2] * high_nibble(k10);
    second_high[1] <= product[1] * high_nibble(k00) + product[3] * high_nibble(k10);
    second_high[2] <= product[1] * high_nibble(k01) + product[3] * high_nibble(k11);
  end

  // Round to a, b and c
  logic signed [15:0] corrected [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic signed [27:0] total;
      total = (28'(second_high[i]) <<< 4) + 28'(second_low[i]);
      corrected[i] <= total[25:10];
    end
  end

  // Form a + c and a - c
  // The determinant is taken as ((a + c)^2 - (a - c)^2) / 4 so that one
  // square serves both the determinant and the trace term.
  logic [15:0] magnitude [3];
  logic [2:0]  negative;

  always_ff @(posedge clk) begin
    logic signed [16:0] sum;
    logic signed [16:0] difference;
    sum = 17'(corrected[0]) + 17'(corrected[2]);
    difference = 17'(corrected[0]) - 17'(corrected[2]);
    negative[0] <= sum[16];
    negative[1] <= difference[16];
    negative[2] <= corrected[1][15];
    magnitude[0] <= sum[15:0] ^ {16{sum[16]}};
    magnitude[1] <= difference[15:0] ^ {16{difference[16]}};
    magnitude[2] <= corrected[1] ^ {16{corrected[1][15]}};
  end

  // Square by bytes
  logic [15:0] square_high [3];
  logic [15:0] square_cross [3];
  logic [17:0] square_low [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      square_high[i] <= square(magnitude[i][15:8]);
      square_cross[i] <= magnitude[i][15:8] * magnitude[i][7:0];
      square_low[i] <= 18'(square(magnitude[i][7:0])) + 18'({magnitude[i], 1'b1} & {17{negative[i]}});
    end
  end

  // Assemble the squares
  logic [31:0] square_total [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      square_total[i] <= {square_high[i], 16'b0} + {7'b0, square_cross[i], 9'b0} + 32'(square_low[i]);
  end

  // Scale the trace term by k
  logic [23:0]        trace_low;
  logic [23:0]        trace_high;
  logic signed [30:0] determinant;
  logic [29:0]        b_square;

  always_ff @(posedge clk) begin
    trace_low <= k_stage[8] * square_total[0][15:0];
    trace_high <= k_stage[8] * square_total[0][31:16];
    determinant <= $signed({1'b0, square_total[0][31:2]}) - $signed({1'b0, square_total[1][31:2]});
    b_square <= square_total[2][29:0];
  end

  // Sum the subtracted terms
  logic signed [30:0] determinant_late;
  logic [32:0]        subtracted;

  always_ff @(posedge clk) begin
    determinant_late <= determinant;
    subtracted <= 33'(b_square) + {1'b0, trace_high, 8'b0} + 33'(trace_low[23:8]);
  end

  // Form the response
  always_ff @(posedge clk) begin
    response <= 34'(determinant_late) - $signed({1'b0, subtracted});
  end

endmodule
