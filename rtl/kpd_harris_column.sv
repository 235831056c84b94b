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

  localparam int XX_WIDTH = 19;
  localparam int SUM_WIDTH = 21;

  function automatic logic [7:0] pixel (input logic [647:0] data, input int row, input int column);
    return data[(9 * row + column) * 8 +: 8];
  endfunction

  // Partial product rows of seven squares
  // A square of the signed value x = -2^w x[w] + u is formed as u * u,
  // minus 2^(w+1) x[w] u, plus 2^(2w) x[w]. The subtracted row goes in as
  // inverted bits and the constant 2^(w+1) - 2^(2w+1) per square, so no
  // magnitude has to be formed first. Each square takes w rows. With shape
  // set, the function marks every bit that can be set, for the tree's plan.
  function automatic int square_row (input int bits, input int square, input int row);
    return square * (bits - 1) + row;
  endfunction

  function automatic logic [7*(SUM_WIDTH+2)*SUM_WIDTH-1:0] square_rows (
    input int              bits,
    input int              width,
    input logic [7*10-1:0] values,
    input logic            shape
  );
    logic [7*(SUM_WIDTH+2)*SUM_WIDTH-1:0] result;
    logic [SUM_WIDTH-1:0]                 offset;
    int                                   w;
    w = bits - 1;
    result = '0;
    offset = '0;
    for (int n = 0; n < 7; n++) begin
      logic [9:0] x;
      x = shape ? '1 : values[10 * n +: 10];
      // Diagonal, with each square bit merged with the cross term below it
      result[square_row(bits, n, 0) * width] = x[0];
      for (int k = 1; k < w; k++) begin
        result[square_row(bits, n, 0) * width + 2 * k] = shape ? 1'b1 : x[k] & ~x[k - 1];
        result[square_row(bits, n, 0) * width + 2 * k + 1] = x[k] & x[k - 1];
      end
      // Remaining cross terms
      for (int i = 0; i < w - 2; i++)
        for (int j = i + 2; j < w; j++)
          if (i + j + 1 < width)
            result[square_row(bits, n, 1 + i) * width + i + j + 1] = x[i] & x[j];
      // Sign terms
      for (int i = 0; i < w; i++)
        if (w + 1 + i < width)
          result[square_row(bits, n, w - 1) * width + w + 1 + i] = shape ? 1'b1 : ~(x[w] & x[i]);
      if (2 * w < width)
        result[square_row(bits, n, 1) * width + 2 * w] = x[w];
      offset = offset + (SUM_WIDTH'(1) << (w + 1)) - (SUM_WIDTH'(1) << (2 * w + 1));
    end
    result[square_row(bits, 7, 0) * width +: SUM_WIDTH] = offset;
    return result;
  endfunction

  localparam int XX_ROWS = 7 * 8 + 1;
  localparam int SUM_ROWS = 7 * 9 + 1;
  localparam logic [XX_ROWS*XX_WIDTH-1:0] XX_LIVE = (XX_ROWS*XX_WIDTH)'(square_rows(9, XX_WIDTH, '0, 1'b1));
  localparam logic [SUM_ROWS*SUM_WIDTH-1:0] SUM_LIVE = (SUM_ROWS*SUM_WIDTH)'(square_rows(10, SUM_WIDTH, '0, 1'b1));

  // Take gradients of inner column 7
  logic [69:0] gradient_x;
  logic [69:0] gradient_y;
  logic [69:0] gradient_sum;

  always_ff @(posedge clk) begin
    for (int r = 1; r <= 7; r++) begin
      logic [9:0] gx;
      logic [9:0] gy;
      gx = 10'(pixel(window, r, 8)) - 10'(pixel(window, r, 6));
      gy = 10'(pixel(window, r + 1, 7)) - 10'(pixel(window, r - 1, 7));
      gradient_x[10 * (r - 1) +: 10] <= gx;
      gradient_y[10 * (r - 1) +: 10] <= gy;
      gradient_sum[10 * (r - 1) +: 10] <= 10'(pixel(window, r, 8)) + 10'(pixel(window, r + 1, 7)) - 10'(pixel(window, r, 6)) - 10'(pixel(window, r - 1, 7));
    end
  end

  // Sum the squares in carry-save form over two cycles
  logic [XX_WIDTH-1:0]  xx_sum;
  logic [XX_WIDTH-1:0]  xx_carry;
  logic [XX_WIDTH-1:0]  yy_sum;
  logic [XX_WIDTH-1:0]  yy_carry;
  logic [SUM_WIDTH-1:0] uu_sum;
  logic [SUM_WIDTH-1:0] uu_carry;

  kpd_harris_tree #(.WIDTH(XX_WIDTH), .ROWS(XX_ROWS), .LIVE(XX_LIVE), .SPLIT(5)) u_tree_xx (
    .clk   (clk),
    .rows  ((XX_ROWS*XX_WIDTH)'(square_rows(9, XX_WIDTH, gradient_x, 1'b0))),
    .sum   (xx_sum),
    .carry (xx_carry)
  );

  kpd_harris_tree #(.WIDTH(XX_WIDTH), .ROWS(XX_ROWS), .LIVE(XX_LIVE), .SPLIT(5)) u_tree_yy (
    .clk   (clk),
    .rows  ((XX_ROWS*XX_WIDTH)'(square_rows(9, XX_WIDTH, gradient_y, 1'b0))),
    .sum   (yy_sum),
    .carry (yy_carry)
  );

  kpd_harris_tree #(.WIDTH(SUM_WIDTH), .ROWS(SUM_ROWS), .LIVE(SUM_LIVE), .SPLIT(5)) u_tree_uu (
    .clk   (clk),
    .rows  ((SUM_ROWS*SUM_WIDTH)'(square_rows(10, SUM_WIDTH, gradient_sum, 1'b0))),
    .sum   (uu_sum),
    .carry (uu_carry)
  );

  logic [XX_WIDTH-1:0]  xx_sum_q;
  logic [XX_WIDTH-1:0]  xx_carry_q;
  logic [XX_WIDTH-1:0]  yy_sum_q;
  logic [XX_WIDTH-1:0]  yy_carry_q;
  logic [SUM_WIDTH-1:0] uu_sum_q;
  logic [SUM_WIDTH-1:0] uu_carry_q;

  always_ff @(posedge clk) begin
    xx_sum_q <= xx_sum;
    xx_carry_q <= xx_carry;
    yy_sum_q <= yy_sum;
    yy_carry_q <= yy_carry;
    uu_sum_q <= uu_sum;
    uu_carry_q <= uu_carry;
  end

  // Resolve the column sums
  logic [XX_WIDTH-1:0]  xx_total;
  logic [XX_WIDTH-1:0]  yy_total;
  logic [SUM_WIDTH-1:0] uu_total;

  kpd_harris_add #(.WIDTH(XX_WIDTH)) u_add_xx (.a(xx_sum_q), .b(xx_carry_q), .carry_in(1'b0), .sum(xx_total));
  kpd_harris_add #(.WIDTH(XX_WIDTH)) u_add_yy (.a(yy_sum_q), .b(yy_carry_q), .carry_in(1'b0), .sum(yy_total));
  kpd_harris_add #(.WIDTH(SUM_WIDTH)) u_add_uu (.a(uu_sum_q), .b(uu_carry_q), .carry_in(1'b0), .sum(uu_total));

  always_ff @(posedge clk) begin
    column_xx <= xx_total;
    column_yy <= yy_total;
    column_sum <= uu_total;
  end

  // Valid along the four stages
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      column_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], step_valid};
      column_valid <= valid[2];
    end
  end

endmodule
