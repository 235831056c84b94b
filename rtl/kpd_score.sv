// Score pairing and score stream

module kpd_score #(
  parameter int EVENT_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               lane_side,
  input  logic [1:0]         level,
  input  logic [4:0]         score_shift,

  // Events from the step sequencer
  input  logic               event_push,
  input  logic [1:0]         event_kind,
  input  logic               event_first,
  input  logic               event_last,
  output logic [4:0]         event_count,
  output logic               idle,
  input  logic               image_begin,

  // Segment test and Harris results, both in step order
  input  logic               pass_valid,
  input  logic               pass,
  input  logic               response_valid,
  input  logic signed [33:0] response,

  // Score stream
  output logic               score_valid,
  output logic [7:0]         score_value,
  output logic [10:0]        score_x,
  output logic [10:0]        score_y,
  output logic               score_first,
  output logic               score_last,
  output logic               score_flush,
  output logic               image_done,
  output logic               image_start
);

  localparam logic [1:0] EVENT_CENTRE = 2'd0;
  localparam logic [1:0] EVENT_FLUSH = 2'd1;
  localparam logic [1:0] EVENT_DONE = 2'd2;

  localparam int POINTER = $clog2(EVENT_DEPTH);

  logic [3:0]         event_entry [EVENT_DEPTH];
  logic [POINTER-1:0] event_write;
  logic [POINTER-1:0] event_read;
  logic [EVENT_DEPTH-1:0] pass_entry;
  logic [POINTER-1:0] pass_write;
  logic [POINTER-1:0] pass_read;
  logic [4:0]         pass_count;

  logic [3:0]  head;
  logic        head_valid;
  logic        head_centre;
  logic        pop;

  logic              stage_valid;
  logic [1:0]        stage_kind;
  logic              stage_first;
  logic              stage_last;
  logic              stage_pass;
  logic              stage_high;
  logic              stage_low;
  logic [7:0]        stage_byte;
  logic signed [33:0] shifted;

  logic [10:0] row_y;
  logic [9:0]  half_width;
  logic [10:0] first_x;

  // Event queue
  assign head = event_entry[event_read];
  assign head_valid = event_count != 5'd0;
  assign head_centre = head[1:0] == EVENT_CENTRE;
  assign pop = head_valid && (!head_centre || response_valid);

  always_ff @(posedge clk)
    if (event_push)
      event_entry[event_write] <= {event_last, event_first, event_kind};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write <= '0;
      event_read <= '0;
      event_count <= '0;
    end else begin
      if (event_push)
        event_write <= event_write + 1'b1;
      if (pop)
        event_read <= event_read + 1'b1;
      event_count <= event_count + 5'(event_push) - 5'(pop);
    end
  end

  // Segment test results
  always_ff @(posedge clk)
    if (pass_valid)
      pass_entry[pass_write] <= pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_write <= '0;
      pass_read <= '0;
      pass_count <= '0;
    end else begin
      if (pass_valid)
        pass_write <= pass_write + 1'b1;
      if (response_valid)
        pass_read <= pass_read + 1'b1;
      pass_count <= pass_count + 5'(pass_valid) - 5'(response_valid);
    end
  end

  // A response pairs with the oldest centre, whose test is already done
  always @(posedge clk)
    if (!rst && response_valid)
      assert (head_valid && head_centre && pass_count != 5'd0);

  // Shift and range
  assign shifted = response >>> score_shift;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_kind <= head[1:0];
      stage_first <= head[2];
      stage_last <= head[3];
      stage_pass <= head_centre && pass_entry[pass_read];
      stage_high <= !shifted[33] && (shifted[32:8] != '0);
      stage_low <= shifted[33] || (shifted[32:0] == '0);
      stage_byte <= shifted[7:0];
    end
  end

  // Stream registers
  assign half_width = 10'd960 >> level;
  assign first_x = lane_side ? {1'b0, half_width} - 11'd1 : 11'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      image_done <= 1'b0;
      image_start <= 1'b0;
      row_y <= 11'd4;
    end else begin
      score_valid <= stage_valid && stage_kind != EVENT_DONE;
      image_done <= stage_valid && stage_kind == EVENT_DONE;
      image_start <= image_begin;
      if (image_begin)
        row_y <= 11'd4;
      else if (stage_valid && stage_kind != EVENT_DONE && stage_last)
        row_y <= row_y + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_kind != EVENT_DONE) begin
      score_x <= stage_first ? first_x : score_x + 11'd1;
      score_y <= row_y;
      score_first <= stage_first;
      score_last <= stage_last;
      score_flush <= stage_kind == EVENT_FLUSH;
      if (!stage_pass)
        score_value <= 8'd0;
      else if (stage_high)
        score_value <= 8'd255;
      else if (stage_low)
        score_value <= 8'd1;
      else
        score_value <= stage_byte;
    end
  end

  assign idle = event_count == 5'd0 && !stage_valid && !score_valid && !image_done;

endmodule
