// Lane record egress

module kpd_lane_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  lane_id,
  input  logic        reserve,
  input  logic        push,
  input  logic        push_done,
  input  logic [1:0]  push_level,
  input  logic [10:0] push_x,
  input  logic [10:0] push_row,
  input  logic [7:0]  push_score,
  input  logic [7:0]  push_region,
  output logic [4:0]  fifo_free,
  output logic        kp_valid,
  output logic [63:0] kp_data,
  output logic        kp_last,
  input  logic        kp_credit
);

  logic        head_valid;
  logic [40:0] head;
  logic        head_done;
  logic [1:0]  head_level;
  logic [10:0] head_x;
  logic [10:0] head_row;
  logic [7:0]  head_score;
  logic [7:0]  head_region;
  logic        credit_return;
  logic [1:0]  credits;
  logic        send;

  kpd_record_fifo #(
    .WIDTH (41)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data ({push_done, push_level, push_x, push_row, push_score, push_region}),
    .pop       (send),
    .not_empty (head_valid),
    .head_data (head)
  );

  assign {head_done, head_level, head_x, head_row, head_score, head_region} = head;

  // Count entries not yet reserved
  // A record takes its entry when it is decided, several cycles before it is
  // pushed, so that fifo_free already covers the records in the region pipeline.
  always_ff @(posedge clk) begin
    if (rst)
      fifo_free <= 5'd16;
    else
      fifo_free <= fifo_free - 5'(reserve) + 5'(send);
  end

  // Track record credits
  assign send = head_valid && credits != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= 2'd2;
    end else begin
      credit_return <= kp_credit;
      credits <= credits - 2'(send) + 2'(credit_return);
    end
  end

  // Drive the record port
  always_ff @(posedge clk) begin
    if (rst) begin
      kp_valid <= 1'b0;
      kp_last <= 1'b0;
    end else begin
      kp_valid <= send;
      kp_last <= send && head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      kp_data <= {lane_id, head_level, head_x, head_row, head_score, 16'd0, head_region, 1'b0, head_done, 3'd0};
  end

  // Check reservations and credits
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(reserve && !send && fifo_free == 5'd0));
      assert (!(credit_return && !send && credits == 2'd2));
    end
  end

endmodule
