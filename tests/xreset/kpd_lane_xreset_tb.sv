// Four-state reset check of kpd_lane

`timescale 1ns/1ps

module kpd_lane_xreset_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [2:0]  lane_id;
  logic        pix_valid;
  logic [63:0] pix_data;
  logic        pix_sof;
  logic        pix_eoi;
  logic        pix_eol;
  logic        pix_seam;
  logic [1:0]  pix_level;
  logic        pix_credit;
  logic        kp_valid;
  logic [63:0] kp_data;
  logic        kp_last;
  logic        kp_credit;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  integer unknown_count = 0;
  integer checked_cycles = 0;

  kpd_lane dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    // Hold every input idle with reset asserted
    rst_n = 1'b0;
    lane_id = 3'd5;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_eoi = 1'b0;
    pix_eol = 1'b0;
    pix_seam = 1'b0;
    pix_level = '0;
    kp_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("XRESET lane reset asserted for 8 cycles");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // Check every control output after release
    repeat (4) @(posedge clk);
    $display("XRESET checking control outputs for 400 cycles");
    repeat (400) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if ((^{pix_credit, kp_valid, kp_last, cfg_rvalid}) === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("XRESET unknown at %0t: pix_credit=%b kp_valid=%b kp_last=%b cfg_rvalid=%b",
                   $time, pix_credit, kp_valid, kp_last, cfg_rvalid);
      end
    end

    if (unknown_count == 0)
      $display("XRESET PASS: no unknown control output in %0d cycles", checked_cycles);
    else
      $display("XRESET FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

  initial begin
    #5000;
    $display("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
