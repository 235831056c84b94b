// Harris window sums

module kpd_harris_tensor (
  input  logic        clk,
  input  logic        rst,
  input  logic        column_valid,
  input  logic [18:0] column_xx,
  input  logic [18:0] column_yy,
  input  logic [20:0] column_sum,
  output logic        window_valid,
  output logic [21:0] window_xx,
  output logic [21:0] window_yy,
  output logic [23:0] window_sum
);

  logic [18:0] history_xx [7];
  logic [18:0] history_yy [7];
  logic [20:0] history_sum [7];
  logic [2:0]  fill;
  logic        full;

  // Keep the last seven column sums
  always_ff @(posedge clk) begin
    if (column_valid) begin
      history_xx[0] <= column_xx;
      history_yy[0] <= column_yy;
      history_sum[0] <= column_sum;
      for (int i = 1; i < 7; i++) begin
        history_xx[i] <= history_xx[i - 1];
        history_yy[i] <= history_yy[i - 1];
        history_sum[i] <= history_sum[i - 1];
      end
    end
  end

  // Count columns since reset
  // The column leaving the window is subtracted only once seven columns have
  // entered since reset, so the sums start clean without clearing the history.
  assign full = (fill == 3'd7);

  always_ff @(posedge clk) begin
    if (rst)
      fill <= 3'd0;
    else if (column_valid && !full)
      fill <= fill + 3'd1;
  end

  // Form entering minus leaving column
  logic        change_valid;
  logic signed [19:0] change_xx;
  logic signed [19:0] change_yy;
  logic signed [21:0] change_sum;

  always_ff @(posedge clk) begin
    change_xx <= $signed({1'b0, column_xx}) - $signed({1'b0, history_xx[6] & {19{full}}});
    change_yy <= $signed({1'b0, column_yy}) - $signed({1'b0, history_yy[6] & {19{full}}});
    change_sum <= $signed({1'b0, column_sum}) - $signed({1'b0, history_sum[6] & {21{full}}});
  end

  always_ff @(posedge clk) begin
    if (rst)
      change_valid <= 1'b0;
    else
      change_valid <= column_valid;
  end

  // Slide the window sums
  // The sums are exact modulo their width, and the true sums fit that width.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_xx <= '0;
      window_yy <= '0;
      window_sum <= '0;
    end else if (change_valid) begin
      window_xx <= window_xx + 22'(change_xx);
      window_yy <= window_yy + 22'(change_yy);
      window_sum <= window_sum + 24'(change_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= change_valid;
  end

endmodule
