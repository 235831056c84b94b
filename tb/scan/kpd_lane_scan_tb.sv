// Lane scan shift testbench

`timescale 1ns/1ps

module kpd_lane_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  kpd_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_id(3'd0),
    .pix_valid(1'b0),
    .pix_data(64'd0),
    .pix_sof(1'b0),
    .pix_eoi(1'b0),
    .pix_eol(1'b0),
    .pix_seam(1'b0),
    .pix_level(2'd0),
    .pix_credit(),
    .kp_valid(),
    .kp_data(),
    .kp_last(),
    .kp_credit(1'b0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_rvalid(),
    .cfg_rdata(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kpd_scan_checker #(.CHAINS(4)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
