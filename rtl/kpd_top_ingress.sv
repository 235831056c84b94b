// Pixel ingress

module kpd_top_ingress (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            core_rst_async,
  input  logic            credit_rst,

  input  logic [63:0]     s_axis_tdata,
  input  logic [2:0]      s_axis_tdest,
  input  logic [3:0]      s_axis_tuser,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  output logic [1:0][3:0]  bus_valid,
  output logic [1:0]       bus_right,
  output logic [1:0]       bus_sof,
  output logic [1:0]       bus_eol,
  output logic [1:0]       bus_eoi,
  output logic [1:0]       bus_copy_sof,
  output logic [1:0]       bus_copy_eoi,
  output logic [1:0][1:0]  bus_level,
  output logic [1:0][63:0] bus_data,

  input  logic [7:0]      credit_return,
  output logic [3:0]      order_error
);

  // Acceptance register
  logic        ready;
  logic        accept_valid;
  logic [63:0] accept_data;
  logic [2:0]  accept_dest;
  logic [3:0]  accept_user;
  logic        accept_last;

  assign s_axis_tready = ready & ~core_rst_async;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accept_data <= s_axis_tdata;
      accept_dest <= s_axis_tdest;
      accept_user <= s_axis_tuser;
      accept_last <= s_axis_tlast;
    end
  end

  // Check the order of each camera
  logic [3:0]      forward;
  logic [3:0]      copy;
  logic [3:0]      lane_sof;
  logic [3:0]      lane_eol;
  logic [3:0]      lane_eoi;
  logic [3:0]      copy_sof;
  logic [3:0]      copy_eoi;
  logic [3:0][1:0] lane_level;

  for (genvar camera = 0; camera < 4; camera++) begin : g_camera
    kpd_stripe_order u_order (
      .clk         (clk),
      .rst         (core_rst),
      .beat_valid  (accept_valid && accept_dest[2:1] == 2'(camera)),
      .beat_right  (accept_dest[0]),
      .beat_sof    (accept_user[0]),
      .beat_eoi    (accept_user[1]),
      .beat_last   (accept_last),
      .beat_level  (accept_user[3:2]),
      .forward     (forward[camera]),
      .copy        (copy[camera]),
      .lane_sof    (lane_sof[camera]),
      .lane_eol    (lane_eol[camera]),
      .lane_eoi    (lane_eoi[camera]),
      .copy_sof    (copy_sof[camera]),
      .copy_eoi    (copy_eoi[camera]),
      .lane_level  (lane_level[camera]),
      .order_error (order_error[camera])
    );
  end

  // Band register, one pixel bus per half
  // Cameras 0 and 2 use the west half, 1 and 3 the east half. Position
  // 2 x slot + side on a bus is lane 4 x slot + 2 x half + side.
  for (genvar half = 0; half < 2; half++) begin : g_half
    localparam int LOWER = half;
    localparam int UPPER = half + 2;

    logic [3:0] target;

    assign target[0] = (forward[LOWER] & ~accept_dest[0]) | (copy[LOWER] & accept_dest[0]);
    assign target[1] = (forward[LOWER] & accept_dest[0]) | (copy[LOWER] & ~accept_dest[0]);
    assign target[2] = (forward[UPPER] & ~accept_dest[0]) | (copy[UPPER] & accept_dest[0]);
    assign target[3] = (forward[UPPER] & accept_dest[0]) | (copy[UPPER] & ~accept_dest[0]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        bus_valid[half] <= '0;
      end else begin
        bus_valid[half] <= target;
      end
    end

    always_ff @(posedge clk) begin
      if (|target) begin
        bus_right[half]    <= accept_dest[0];
        bus_sof[half]      <= lane_sof[LOWER] | lane_sof[UPPER];
        bus_eol[half]      <= lane_eol[LOWER] | lane_eol[UPPER];
        bus_eoi[half]      <= lane_eoi[LOWER] | lane_eoi[UPPER];
        bus_copy_sof[half] <= copy_sof[LOWER] | copy_sof[UPPER];
        bus_copy_eoi[half] <= copy_eoi[LOWER] | copy_eoi[UPPER];
        bus_level[half]    <= accept_dest[2] ? lane_level[UPPER] : lane_level[LOWER];
        bus_data[half]     <= accept_data;
      end
    end
  end

  // Count pixel credits, four per lane
  logic [7:0]      debit;
  logic [7:0]      in_acceptance;
  logic [7:0][2:0] credit;
  logic [7:0]      credit_enough;

  for (genvar lane = 0; lane < 8; lane++) begin : g_credit
    localparam int HALF     = (lane >> 1) & 1;
    localparam int POSITION = 2 * (lane >> 2) + (lane & 1);
    localparam int CAMERA   = lane >> 1;

    logic [2:0] need;

    assign debit[lane]         = bus_valid[HALF][POSITION];
    assign in_acceptance[lane] = accept_valid && accept_dest[2:1] == 2'(CAMERA);

    always_ff @(posedge clk) begin
      if (credit_rst) begin
        credit[lane] <= 3'd4;
      end else begin
        credit[lane] <= credit[lane] - {2'b00, debit[lane]} + {2'b00, credit_return[lane]};
      end
    end

    // Count every beat that may still take a credit: the band register,
    // the acceptance register, the port in this cycle and the next one
    assign need = 3'd1 + {2'b00, debit[lane]} + {2'b00, in_acceptance[lane]} + {2'b00, ready};
    assign credit_enough[lane] = credit[lane] >= need;
  end

  // Clear ready from the synchronizer as well, because after a reset with
  // clk stopped the registered resets assert only as clk restarts.
  always_ff @(posedge clk) begin
    if (credit_rst || core_rst_async) begin
      ready <= 1'b0;
    end else begin
      ready <= &credit_enough;
    end
  end

  // Check the credits
  for (genvar lane = 0; lane < 8; lane++) begin : g_credit_check
    always @(posedge clk) begin
      if (!credit_rst && !core_rst_async) begin
        credit_underflow: assert (credit[lane] != 3'd0 || !debit[lane]);
        credit_overflow: assert (credit[lane] != 3'd4 || !credit_return[lane] || debit[lane]);
      end
    end
  end

endmodule
