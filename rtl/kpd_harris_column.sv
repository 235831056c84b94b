// Harris column sums

module kpd_harris_column (
  input  logic         clk,
  input  logic         rst,
  input  logic         step_valid,
  input  logic [647:0] window,
  output logic         column_valid,
  output logic [18:0]  column_xx,
  output logic [18:0]  column_yy,
  output logic [20:0]  column_sum
);

  // Square of (y + s) with y the ones' complement magnitude and s its sign
  function automatic logic [17:0] square (input logic [8:0] y, input logic s);
    logic [17:0] total;
    total = 18'({y, 1'b1} & {10{s}});
    for (int i = 0; i < 9; i++) begin
      logic [17:0] row;
      row = '0;
      row[2 * i] = y[i];
      for (int j = i + 1; j < 9; j++)
        row[i + j + 1] = y[i] & y[j];
      total = total + row;
    end
    return total;
  endfunction

  function automatic logic [7:0] pixel (input logic [647:0] data, input int row, input int column);
    return data[(9 * row + column) * 8 +: 8];
  endfunction

  logic        gradient_valid;
  logic [7:0]  x_magnitude [1:7];
  logic [7:0]  y_magnitude [1:7];
  logic [8:0]  u_magnitude [1:7];
  logic [7:1]  x_sign;
  logic [7:1]  y_sign;
  logic [7:1]  u_sign;

  // Take gradients of inner column 7
  always_ff @(posedge clk) begin
    for (int r = 1; r <= 7; r++) begin
      logic signed [9:0] gx;
      logic signed [9:0] gy;
      logic signed [9:0] gu;
      gx = $signed({2'b0, pixel(window, r, 8)}) - $signed({2'b0, pixel(window, r, 6)});
      gy = $signed({2'b0, pixel(window, r + 1, 7)}) - $signed({2'b0, pixel(window, r - 1, 7)});
      gu = gx + gy;
      x_sign[r] <= gx[9];
      y_sign[r] <= gy[9];
      u_sign[r] <= gu[9];
      x_magnitude[r] <= gx[7:0] ^ {8{gx[9]}};
      y_magnitude[r] <= gy[7:0] ^ {8{gy[9]}};
      u_magnitude[r] <= gu[8:0] ^ {9{gu[9]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      gradient_valid <= 1'b0;
    else
      gradient_valid <= step_valid;
  end

  // Sum squares in three row groups
  logic        group_valid;
  logic [17:0] group_xx [3];
  logic [17:0] group_yy [3];
  logic [19:0] group_sum [3];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [17:0] xx;
      logic [17:0] yy;
      logic [19:0] uu;
      xx = '0;
      yy = '0;
      uu = '0;
      for (int r = 1; r <= 7; r++) begin
        if ((r - 1) / 3 == g) begin
          xx = xx + square({1'b0, x_magnitude[r]}, x_sign[r]);
          yy = yy + square({1'b0, y_magnitude[r]}, y_sign[r]);
          uu = uu + 20'(square(u_magnitude[r], u_sign[r]));
        end
      end
      group_xx[g] <= xx;
      group_yy[g] <= yy;
      group_sum[g] <= uu;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= gradient_valid;
  end

  // Add the groups
  always_ff @(posedge clk) begin
    column_xx <= 19'(group_xx[0]) + 19'(group_xx[1]) + 19'(group_xx[2]);
    column_yy <= 19'(group_yy[0]) + 19'(group_yy[1]) + 19'(group_yy[2]);
    column_sum <= 21'(group_sum[0]) + 21'(group_sum[1]) + 21'(group_sum[2]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= group_valid;
  end

endmodule
