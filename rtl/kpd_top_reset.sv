// Top reset distribution

module kpd_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       core_rst_async,
  output logic       core_rst,
  output logic [1:0] band_rst,
  output logic [7:0] lane_rst,
  output logic [7:0] lane_rst_n,
  output logic       credit_rst,
  output logic       apb_rst_async,
  output logic       apb_rst,
  output logic       core_rst_in_pclk,
  output logic       apb_rst_in_clk,
  output logic       reset_handshake,
  output logic       apb_reset_handshake
);

  // Synchronize both resets
  kpd_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (core_rst_async)
  );

  kpd_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst    (apb_rst_async)
  );

  // Stretch the core reset by 16 cycles
  logic [3:0] stretch_count;

  always_ff @(posedge clk) begin
    if (core_rst_async) begin
      stretch_count <= '0;
    end else if (stretch_count != 4'd15) begin
      stretch_count <= stretch_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_rst <= core_rst_async | (stretch_count != 4'd15);
  end

  // Pipe the core reset through the band to the lane edges
  always_ff @(posedge clk) begin
    band_rst <= {2{core_rst}};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= ~band_rst[(lane >> 1) & 1];
    end
  end

  assign lane_rst = ~lane_rst_n;

  // Return the lane-edge copies to release the credit counters
  logic [1:0] return_rst;

  always_ff @(posedge clk) begin
    return_rst[0] <= lane_rst[0] | lane_rst[1] | lane_rst[4] | lane_rst[5];
    return_rst[1] <= lane_rst[2] | lane_rst[3] | lane_rst[6] | lane_rst[7];
    credit_rst    <= core_rst | return_rst[0] | return_rst[1];
  end

  // Register the APB reset so that it leads every APB flop it clears
  always_ff @(posedge pclk) begin
    apb_rst <= apb_rst_async;
  end

  // Tell the APB side of a core reset and wait for its echo
  // The flag rises one edge before the acknowledge toggle is cleared and
  // stays up until the APB side has seen it, even with pclk stopped, so
  // that the APB side clears its request toggle after every core reset.
  logic core_reset_flag;
  logic core_reset_echo;

  always_ff @(posedge clk) begin
    if (core_rst_async || core_rst) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  kpd_sync #(.WIDTH(1)) u_core_reset_to_pclk (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_reset_flag),
    .sync_out (core_rst_in_pclk)
  );

  kpd_sync #(.WIDTH(1)) u_core_reset_echo (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_rst_in_pclk),
    .sync_out (core_reset_echo)
  );

  assign reset_handshake = core_reset_flag | core_reset_echo;

  // Tell the core side of an APB reset and wait for its echo
  // The flag stays up until the core side has seen it, even with clk
  // stopped, so that the core clears its acknowledge toggle before the APB
  // side issues a new request. A bare level could end before clk runs
  // again, and the core would then perform the abandoned access.
  logic apb_reset_flag;
  logic apb_reset_echo;

  always_ff @(posedge pclk) begin
    if (apb_rst_async || apb_rst) begin
      apb_reset_flag <= 1'b1;
    end else if (apb_reset_echo) begin
      apb_reset_flag <= 1'b0;
    end
  end

  kpd_sync #(.WIDTH(1)) u_apb_reset_to_clk (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (apb_reset_flag),
    .sync_out (apb_rst_in_clk)
  );

  kpd_sync #(.WIDTH(1)) u_apb_reset_echo (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (apb_rst_in_clk),
    .sync_out (apb_reset_echo)
  );

  assign apb_reset_handshake = apb_reset_flag | apb_reset_echo;

endmodule
