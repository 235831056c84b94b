// Configuration chain and APB reset review bench
// Run: tests/review/run_review.sh (Verilator, prints PASS or FAIL per case)

`timescale 1ns/1ps

module kpd_review_tb;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real PCLK_PERIOD_NS = 5.13;
  localparam int  TIMEOUT_PCLK   = 256;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  bit          clk_run = 1'b1;
  bit          pclk_run = 1'b1;
  real         pclk_last_rise = 0.0;

  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic [8:0]  scan_out;

  kpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (64'd0),
    .s_axis_tdest  (3'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Clocks, held low while stopped
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    #0.237;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      if (pclk_run || pclk) begin
        pclk = ~pclk;
        if (pclk)
          pclk_last_rise = $realtime;
      end
    end
  end

  // Results
  int failures = 0;
  int cases = 0;

  function automatic void fail(string what);
    failures++;
    $display("%0t FAIL %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("%0t      %s", $realtime, what);
  endfunction

  // Addresses
  function automatic logic [15:0] lane_register(int lane, int word);
    return 16'h4000 | 16'(lane << 11) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] table_word(int lane, int entry, int word);
    return 16'h8000 | 16'(lane << 12) | 16'((4 * entry + word) << 2);
  endfunction

  localparam int GRID_L0 = 1;
  localparam int GRID_L1 = 2;
  localparam int LANE_STATUS = 4;

  // Chain monitors
  // Every lane access gets exactly one answer before the next is issued, two
  // answers never meet in a port, and no port takes an access in reset.
  // Latency counts from the engine's bus register to the answer at its input.
  int issue_cycle = 0;
  int cycle = 0;
  int chain_answers = 0;
  int lane_issues = 0;
  int latency_max = 0;
  int last_latency = 0;
  bit lane_pending = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!dut.core_rst) begin
      if (dut.chain_valid[0]) begin
        if (lane_pending)
          fail("lane access issued while the previous one is unanswered");
        lane_pending <= 1'b1;
        issue_cycle <= cycle;
        lane_issues <= lane_issues + 1;
      end
      if (dut.chain_answer_valid[0]) begin
        if (!lane_pending)
          fail("answer on the chain without a lane access");
        lane_pending <= 1'b0;
        chain_answers <= chain_answers + 1;
        last_latency <= cycle - issue_cycle;
        if (cycle - issue_cycle > latency_max)
          latency_max <= cycle - issue_cycle;
      end
    end else begin
      lane_pending <= 1'b0;
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_port_check
    localparam int LANE = (position % 2) * 4 + position / 2;

    always @(posedge clk) begin
      if (dut.g_config_port[position].u_config_port.answer_valid_in
          && dut.g_config_port[position].u_config_port.cfg_rvalid)
        fail($sformatf("two answers meet at chain position %0d", position));
      if (dut.chain_valid[position] && dut.lane_rst[LANE] && !dut.core_rst)
        fail($sformatf("access reaches chain position %0d while lane %0d is in reset", position, LANE));
    end
  end

  // APB master
  // The transfer is sampled at the falling edge before the rising edge that
  // ends it. A falling presetn abandons the transfer.
  logic [31:0] result_data;
  bit          result_error;
  bit          result_abandoned;
  int          result_waits;

  task automatic apb(bit write, logic [15:0] address, logic [31:0] data);
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    result_waits = 0;
    result_abandoned = 1'b0;
    result_error = 1'b0;
    forever begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        result_abandoned = 1'b1;
        break;
      end
      if (apb_pready) begin
        result_data = apb_prdata;
        result_error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      result_waits++;
      if (result_waits > TIMEOUT_PCLK + 20) begin
        fail("APB access got no pready");
        break;
      end
    end
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data, string what);
    apb(1'b1, address, data);
    if (result_error || result_abandoned)
      fail($sformatf("%s: write %h ended with pslverr %b abandoned %b", what, address, result_error,
                     result_abandoned));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, string what);
    apb(1'b0, address, 32'h0);
    if (result_error || result_abandoned)
      fail($sformatf("%s: read %h ended with pslverr %b abandoned %b", what, address, result_error,
                     result_abandoned));
    else if (result_data !== value)
      fail($sformatf("%s: read %h gave %h, expected %h", what, address, result_data, value));
  endtask

  // Wait until both sides are out of reset and the handshakes are down
  task automatic settle();
    while (!(rst_n && presetn))
      #1;
    repeat (40)
      @(posedge clk);
    while (dut.core_rst_in_pclk || dut.reset_handshake || dut.apb_reset_handshake || dut.credit_rst)
      @(posedge pclk);
    repeat (4)
      @(posedge pclk);
  endtask

  function automatic logic [31:0] grid_value(int lane, int salt);
    return 32'(((lane * 37 + salt * 11) & 8'hFF) | (((lane + salt) & 8'hFF) << 8)
               | ((salt & 4'hF) << 16) | (((lane * 101 + salt) & 11'h7FF) << 20));
  endfunction

  //--------------------------------------------------------------------------
  // Case 1: every lane through the chain, back to back
  task automatic case_chain();
    int latency [8];
    int waits [8];
    logic [127:0] entry;
    cases++;
    note("chain: write and read GRID_L0 of every lane, back to back");
    for (int lane = 0; lane < 8; lane++)
      write_ok(lane_register(lane, GRID_L0), grid_value(lane, 1), "chain");
    for (int lane = 0; lane < 8; lane++) begin
      expect_read(lane_register(lane, GRID_L0), grid_value(lane, 1), "chain");
      expect_read(lane_register(lane, LANE_STATUS), 32'(lane), "chain");
      latency[lane] = last_latency;
      waits[lane] = result_waits;
    end
    for (int position = 0; position < 8; position++) begin
      int lane = (position % 2) * 4 + position / 2;
      note($sformatf("chain: lane %0d at position %0d, bus register to answer %0d clk, %0d pclk wait states",
                     lane, position, latency[lane], waits[lane]));
      if (latency[lane] != 4 + 2 * position)
        fail($sformatf("chain: lane %0d register read took %0d clk, expected %0d", lane, latency[lane],
                       4 + 2 * position));
    end

    note("chain: table entry of lane 7 written and read word by word");
    entry = {32'h0000_00A5, 32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC};
    for (int word = 0; word < 4; word++)
      write_ok(table_word(7, 9, word), entry[32 * word +: 32], "chain table");
    for (int word = 0; word < 4; word++)
      expect_read(table_word(7, 9, word), entry[32 * word +: 32], "chain table");
    note($sformatf("chain: lane 7 table read, bus register to answer %0d clk, %0d pclk wait states", last_latency,
                   result_waits));
    if (lane_issues != chain_answers + (lane_pending ? 1 : 0))
      fail($sformatf("chain: %0d lane accesses, %0d answers", lane_issues, chain_answers));
  endtask

  //--------------------------------------------------------------------------
  // Case 2: first access to lane 7 after a core reset
  task automatic case_after_core_reset();
    int errors_before;
    int tries;
    cases++;
    note("after core reset: rst_n low for 4 ns, lane 7 read from the first pclk edge after");
    @(negedge clk);
    rst_n = 1'b0;
    #4;
    rst_n = 1'b1;
    errors_before = 0;
    tries = 0;
    do begin
      apb(1'b0, lane_register(7, LANE_STATUS), 32'h0);
      tries++;
      if (result_error)
        errors_before++;
    end while (result_error && tries < 40);
    if (result_error)
      fail("after core reset: lane 7 never answered");
    else if (result_data !== 32'd7)
      fail($sformatf("after core reset: first answer from lane 7 reads %h", result_data));
    note($sformatf("after core reset: %0d accesses ended with pslverr, then LANE_STATUS %h after %0d waits",
                   errors_before, result_data, result_waits));
    write_ok(lane_register(7, GRID_L0), grid_value(7, 2), "after core reset");
    expect_read(lane_register(7, GRID_L0), grid_value(7, 2), "after core reset");
    expect_read(lane_register(3, GRID_L0), 32'h0, "after core reset, registers cleared");
  endtask

  //--------------------------------------------------------------------------
  // Case 3: presetn in the access phase of a lane write, clk stopped
  // clk stops after the request has reached the given stage of the core's
  // synchronizer (0: before it, 1: first flop, 2: second flop), presetn
  // pulses, and clk runs again only afterwards. The abandoned write must not
  // be performed.
  task automatic case_presetn_clk_stopped(int stage);
    logic request_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;
    cases++;
    what = $sformatf("presetn with clk stopped, request in stage %0d", stage);
    old_value = grid_value(7, 10 + stage);
    new_value = grid_value(7, 20 + stage);
    write_ok(lane_register(7, GRID_L1), old_value, what);
    expect_read(lane_register(7, GRID_L1), old_value, what);
    request_before = dut.u_apb_slave.request;
    fork
      apb(1'b1, lane_register(7, GRID_L1), new_value);
      begin
        if (stage == 0) begin
          wait (apb_psel);
          @(negedge clk);
        end else if (stage == 1) begin
          wait (dut.u_config_engine.u_request_sync.stage1 != request_before);
          @(negedge clk);
        end else begin
          wait (dut.u_config_engine.u_request_sync.stage2 != request_before);
          @(negedge clk);
        end
        clk_run = 1'b0;
        note($sformatf("%s: clk stopped, request %b, sync stages %b %b, engine busy %b", what,
                       dut.u_apb_slave.request, dut.u_config_engine.u_request_sync.stage1,
                       dut.u_config_engine.u_request_sync.stage2, dut.u_config_engine.busy));
        wait (apb_penable);
        #(PCLK_PERIOD_NS);
        presetn = 1'b0;
        #10;
        presetn = 1'b1;
        note($sformatf("%s: presetn pulsed for 10 ns in the access phase", what));
      end
    join
    if (!result_abandoned)
      fail($sformatf("%s: write completed with clk stopped", what));
    #200;
    clk_run = 1'b1;
    note($sformatf("%s: clk restarted", what));
    settle();
    apb(1'b0, lane_register(7, GRID_L1), 32'h0);
    if (result_error)
      fail($sformatf("%s: read-back ended with pslverr", what));
    else if (result_data === new_value)
      fail($sformatf("%s: abandoned write was performed once clk ran (GRID_L1 of lane 7 reads %h, old %h)",
                     what, result_data, old_value));
    else if (result_data !== old_value)
      fail($sformatf("%s: GRID_L1 of lane 7 reads %h, neither old nor new", what, result_data));
    else
      note($sformatf("%s: abandoned write not performed", what));
  endtask

  //--------------------------------------------------------------------------
  // Case 4: time-out, then presetn, then clk runs again
  task automatic case_timeout_then_presetn();
    logic [31:0] old_value;
    logic [31:0] new_value;
    cases++;
    old_value = grid_value(6, 30);
    new_value = grid_value(6, 31);
    write_ok(lane_register(6, GRID_L1), old_value, "time-out then presetn");
    @(negedge clk);
    clk_run = 1'b0;
    note("time-out then presetn: clk stopped before a lane 6 write");
    apb(1'b1, lane_register(6, GRID_L1), new_value);
    if (!result_error)
      fail("time-out then presetn: write to a stopped core ended without pslverr");
    note($sformatf("time-out then presetn: write ended with pslverr after %0d wait states", result_waits));
    apb(1'b0, lane_register(6, GRID_L1), 32'h0);
    if (!result_error || result_waits > 2)
      fail("time-out then presetn: access after the time-out did not fail at once");
    presetn = 1'b0;
    #10;
    presetn = 1'b1;
    #50;
    clk_run = 1'b1;
    settle();
    expect_read(lane_register(6, GRID_L1), old_value, "time-out then presetn");
    note("time-out then presetn: timed-out write not performed, next access served");
  endtask

  //--------------------------------------------------------------------------
  // Case 5: presetn in each APB phase with clk running, access at release
  task automatic case_presetn_running();
    logic [31:0] value;
    logic [31:0] previous;
    cases++;
    apb(1'b0, lane_register(5, GRID_L0), 32'h0);
    previous = result_data;
    for (int phase = 0; phase < 3; phase++) begin
      fork
        apb(1'b1, lane_register(5, GRID_L0), grid_value(5, 40 + phase));
        begin
          if (phase == 0) begin
            wait (apb_psel);
            #1;
          end else if (phase == 1) begin
            wait (apb_penable);
            #1;
          end else begin
            wait (dut.u_config_engine.busy);
          end
          presetn = 1'b0;
          #10;
          presetn = 1'b1;
        end
      join
      apb(1'b0, lane_register(5, GRID_L0), 32'h0);
      if (result_error || result_abandoned)
        fail($sformatf("presetn, phase %0d: first access after the release failed", phase));
      value = result_data;
      if (value !== grid_value(5, 40 + phase) && value !== previous)
        fail($sformatf("presetn, phase %0d: GRID_L0 of lane 5 reads %h", phase, value));
      note($sformatf("presetn with clk running, phase %0d: first access served after %0d waits, reads %h",
                     phase, result_waits, value));
      write_ok(lane_register(5, GRID_L0), grid_value(5, 50 + phase), "presetn running");
      expect_read(lane_register(5, GRID_L0), grid_value(5, 50 + phase), "presetn running");
      previous = grid_value(5, 50 + phase);
    end
  endtask

  //--------------------------------------------------------------------------
  // Case 6: both resets with clk stopped, in both orders
  task automatic case_both_clk_stopped();
    cases++;
    for (int order = 0; order < 2; order++) begin
      write_ok(lane_register(4, GRID_L0), grid_value(4, 60 + order), "both resets");
      @(negedge clk);
      clk_run = 1'b0;
      if (order == 0) begin
        rst_n = 1'b0;
        #2;
        presetn = 1'b0;
        #10;
        rst_n = 1'b1;
        #3;
        presetn = 1'b1;
      end else begin
        presetn = 1'b0;
        #2;
        rst_n = 1'b0;
        #10;
        presetn = 1'b1;
        #3;
        rst_n = 1'b1;
      end
      apb(1'b0, lane_register(4, LANE_STATUS), 32'h0);
      note($sformatf("both resets, order %0d, clk stopped: access ended with pslverr %b after %0d waits",
                     order, result_error, result_waits));
      if (!result_error)
        fail("both resets with clk stopped: access to a stopped core did not fail");
      #20;
      clk_run = 1'b1;
      settle();
      expect_read(lane_register(4, LANE_STATUS), 32'd4, "both resets");
      expect_read(lane_register(4, GRID_L0), 32'h0, "both resets, registers cleared");
    end
  endtask

  //--------------------------------------------------------------------------
  // Case 7: rst_n just after the core has answered
  // The access is still under way at the APB, so it must end with pslverr.
  // The pclk edge that follows the acknowledge decides whether the answer
  // overtakes the reset flag, so the try is repeated over the clock phases.
  task automatic case_core_reset_after_answer();
    int served;
    int failed;
    real offset;
    cases++;
    served = 0;
    failed = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      fork
        apb(1'b0, lane_register(5, LANE_STATUS), 32'h0);
        begin
          @(dut.u_config_engine.acknowledge);
          offset = pclk_last_rise + PCLK_PERIOD_NS - $realtime;
          #0.2;
          rst_n = 1'b0;
          #4;
          rst_n = 1'b1;
        end
      join
      if (result_error) begin
        failed++;
      end else begin
        served++;
        note($sformatf("core reset after the answer: ended without pslverr, data %h, pclk edge %0.3f ns after the acknowledge",
                       result_data, offset));
      end
      settle();
    end
    note($sformatf("core reset after the answer: %0d of 16 under way at rst_n ended without pslverr",
                   served));
    if (served > 0)
      fail($sformatf("core reset after the answer: %0d accesses under way when rst_n fell ended without pslverr",
                     served));
  endtask

  //--------------------------------------------------------------------------
  initial begin
    string only;
    if (!$value$plusargs("case=%s", only))
      only = "all";
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20;
    presetn = 1'b1;
    #3;
    rst_n = 1'b1;
    settle();
    note("out of reset");

    if (only == "all" || only == "chain")
      case_chain();
    if (only == "all" || only == "core_reset")
      case_after_core_reset();
    if (only == "all" || only == "presetn_running")
      case_presetn_running();
    if (only == "all" || only == "timeout")
      case_timeout_then_presetn();
    if (only == "all" || only == "both_stopped")
      case_both_clk_stopped();
    if (only == "all" || only == "presetn_stopped") begin
      case_presetn_clk_stopped(0);
      case_presetn_clk_stopped(1);
      case_presetn_clk_stopped(2);
    end
    if (only == "all" || only == "answer_reset")
      case_core_reset_after_answer();

    note($sformatf("chain: longest bus register to answer %0d clk over %0d lane accesses", latency_max, lane_issues));
    if (failures == 0)
      $display("PASS %0d cases", cases);
    else
      $display("FAIL %0d failures in %0d cases", failures, cases);
    $finish;
  end

endmodule
