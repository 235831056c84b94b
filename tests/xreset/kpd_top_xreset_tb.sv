// Four-state reset check of kpd_top

`timescale 1ns/1ps

module kpd_top_xreset_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [63:0] s_axis_tdata;
  logic [2:0]  s_axis_tdest;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  integer unknown_count = 0;
  integer checked_cycles = 0;

  kpd_top dut (.*);

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // Count unknown control outputs on every core edge
  task automatic check_core(input string phase);
    if ((^{s_axis_tready, m_axis_tvalid}) === 1'bx) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("XRESET unknown at %0t (%s): s_axis_tready=%b m_axis_tvalid=%b",
                 $time, phase, s_axis_tready, m_axis_tvalid);
    end
  endtask

  task automatic check_apb(input string phase);
    if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("XRESET unknown at %0t (%s): apb_pready=%b apb_pslverr=%b",
                 $time, phase, apb_pready, apb_pslverr);
    end
  endtask

  initial begin
    // Hold every input idle and both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("XRESET both resets asserted");

    // Check the gated handshakes while in reset
    repeat (8) @(posedge pclk);
    check_core("in reset");
    check_apb("in reset");

    // Release at the specified minimum lengths have passed
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XRESET resets released at %0t", $time);

    // Wait for the stretch and the lane reset pipeline
    repeat (64) @(posedge clk);
    $display("XRESET checking control outputs for 400 core cycles");
    repeat (400) begin
      @(negedge clk);
      check_core("after reset");
      checked_cycles = checked_cycles + 1;
      if (checked_cycles % 5 == 0)
        check_apb("after reset");
    end

    if (unknown_count == 0)
      $display("XRESET PASS: no unknown control output in %0d cycles", checked_cycles);
    else
      $display("XRESET FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
