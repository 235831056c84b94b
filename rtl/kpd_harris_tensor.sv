// Harris window sums

module kpd_harris_tensor (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        column_valid,
  input  logic [18:0] column_xx,
  input  logic [18:0] column_yy,
  input  logic [20:0] column_sum,
  output logic [21:0] window_xx,
  output logic [21:0] window_yy,
  output logic [23:0] window_sum
);

  logic [18:0] history_xx [7];
  logic [18:0] history_yy [7];
  logic [20:0] history_sum [7];
  logic [2:0]  fill;
  logic        leaving;
  logic        history_clk;

  // Keep the last seven column sums
  // The oldest entry is cleared by reset and holds zero until seven columns
  // have entered, so the sums start clean without clearing the others.
  assign leaving = (fill >= 3'd6);

  kpd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (column_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_xx[0] <= column_xx;
    history_yy[0] <= column_yy;
    history_sum[0] <= column_sum;
    for (int i = 1; i < 6; i++) begin
      history_xx[i] <= history_xx[i - 1];
      history_yy[i] <= history_yy[i - 1];
      history_sum[i] <= history_sum[i - 1];
    end
    if (rst) begin
      history_xx[6] <= '0;
      history_yy[6] <= '0;
      history_sum[6] <= '0;
    end else begin
      history_xx[6] <= history_xx[5] & {19{leaving}};
      history_yy[6] <= history_yy[5] & {19{leaving}};
      history_sum[6] <= history_sum[5] & {21{leaving}};
    end
  end

  // Count columns since reset
  always_ff @(posedge clk) begin
    if (rst)
      fill <= 3'd0;
    else if (column_valid && fill != 3'd7)
      fill <= fill + 3'd1;
  end

  // Form entering minus leaving column
  logic [21:0] change_xx;
  logic [21:0] change_yy;
  logic [23:0] change_sum;
  logic [21:0] change_xx_q;
  logic [21:0] change_yy_q;
  logic [23:0] change_sum_q;
  logic        change_valid;

  kpd_harris_add #(.WIDTH(22)) u_change_xx (
    .a        (22'(column_xx)),
    .b        (~22'(history_xx[6])),
    .carry_in (1'b1),
    .sum      (change_xx)
  );

  kpd_harris_add #(.WIDTH(22)) u_change_yy (
    .a        (22'(column_yy)),
    .b        (~22'(history_yy[6])),
    .carry_in (1'b1),
    .sum      (change_yy)
  );

  kpd_harris_add #(.WIDTH(24)) u_change_sum (
    .a        (24'(column_sum)),
    .b        (~24'(history_sum[6])),
    .carry_in (1'b1),
    .sum      (change_sum)
  );

  always_ff @(posedge clk) begin
    change_xx_q <= change_xx;
    change_yy_q <= change_yy;
    change_sum_q <= change_sum;
  end

  always_ff @(posedge clk) begin
    if (rst)
      change_valid <= 1'b0;
    else
      change_valid <= column_valid;
  end

  // Slide the window sums
  // The sums are exact modulo their width, and the true sums fit that width.
  logic [21:0] next_xx;
  logic [21:0] next_yy;
  logic [23:0] next_sum;

  kpd_harris_add #(.WIDTH(22)) u_window_xx (.a(window_xx), .b(change_xx_q), .carry_in(1'b0), .sum(next_xx));
  kpd_harris_add #(.WIDTH(22)) u_window_yy (.a(window_yy), .b(change_yy_q), .carry_in(1'b0), .sum(next_yy));
  kpd_harris_add #(.WIDTH(24)) u_window_sum (.a(window_sum), .b(change_sum_q), .carry_in(1'b0), .sum(next_sum));

  logic window_clk;

  kpd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (change_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_xx <= '0;
      window_yy <= '0;
      window_sum <= '0;
    end else begin
      window_xx <= next_xx;
      window_yy <= next_yy;
      window_sum <= next_sum;
    end
  end

endmodule
