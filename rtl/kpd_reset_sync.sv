// Reset synchronizer

module kpd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // Assert at once, release two edges after arst_n rises
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst = ~stage2_n;

endmodule
