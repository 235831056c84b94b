// Top scan shift testbench

`timescale 1ns/1ps

module kpd_top_scan_tb;

  logic clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // Both clocks shift at 100 MHz in phase
  always #5 clk = ~clk;

  kpd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tdest(3'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .apb_paddr(16'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kpd_scan_checker #(.CHAINS(9)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
