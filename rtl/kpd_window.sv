// 9x9 pixel window

module kpd_window (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         shift,
  input  logic [71:0]  column,
  output logic [647:0] window
);

  logic       gated_clk;
  logic [7:0] pixel [9][9];

  kpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Shift one column, newest at column 8
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 9; r++) begin
      for (int c = 0; c < 8; c++)
        pixel[r][c] <= pixel[r][c + 1];
      pixel[r][8] <= column[8 * r +: 8];
    end
  end

  always_comb begin
    for (int r = 0; r < 9; r++)
      for (int c = 0; c < 9; c++)
        window[(9 * r + c) * 8 +: 8] = pixel[r][c];
  end

endmodule
