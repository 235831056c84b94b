// Stripe order of one camera

module kpd_stripe_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       beat_valid,
  input  logic       beat_right,
  input  logic       beat_sof,
  input  logic       beat_eoi,
  input  logic       beat_last,
  input  logic [1:0] beat_level,
  output logic       forward,
  output logic       copy,
  output logic       lane_sof,
  output logic       lane_eol,
  output logic       lane_eoi,
  output logic       copy_sof,
  output logic       copy_eoi,
  output logic [1:0] lane_level,
  output logic       order_error
);

  logic       in_step;
  logic [1:0] level;
  logic       left_ahead;
  logic       left_active;
  logic       left_first_row;
  logic       left_done;
  logic [6:0] left_beat;
  logic       left_at_start;
  logic       left_at_end;
  logic       right_active;
  logic       right_wait;
  logic [6:0] right_beat;
  logic       right_at_start;
  logic       right_at_end;

  // Beat index before the last of a row
  logic [6:0] next_to_last;

  always_comb begin
    case (level)
      2'd0:    next_to_last = 7'd118;
      2'd1:    next_to_last = 7'd58;
      default: next_to_last = 7'd28;
    endcase
  end

  // Classify the beat
  logic left_beat_in;
  logic right_beat_in;
  logic clean_start;
  logic right_idle;
  logic right_last_row;
  logic right_in_row;

  assign left_beat_in   = beat_valid & ~beat_right;
  assign right_beat_in  = beat_valid & beat_right;
  assign clean_start    = beat_sof & ~beat_eoi & ~beat_last;
  assign right_idle     = ~right_active & ~right_wait;
  assign right_last_row = left_done & left_ahead;
  assign right_in_row   = right_active & ~right_at_start;

  // Check the left stripe
  logic left_resync;
  logic left_start;
  logic left_running;
  logic left_error;
  logic left_begin;
  logic left_continue;
  logic left_row_end;

  assign left_resync   = left_beat_in & ~in_step & beat_sof;
  assign left_start    = left_beat_in & in_step & ~left_active;
  assign left_running  = left_beat_in & in_step & left_active;
  assign left_begin    = (left_resync | (left_start & right_idle)) & clean_start & (beat_level != 2'd3);
  assign left_error    = ((left_resync | left_start) & ~left_begin)
                       | (left_running & (beat_sof
                                          | (beat_last != left_at_end)
                                          | (beat_eoi & ~left_at_end)
                                          | (left_at_start & left_ahead & ~right_in_row)
                                          | (left_at_end & left_ahead)));
  assign left_continue = left_running & ~left_error;
  assign left_row_end  = left_continue & left_at_end;

  // Check the right stripe
  logic right_start;
  logic right_running;
  logic right_error;
  logic right_begin;
  logic right_continue;
  logic right_row_start;
  logic right_row_end;

  assign right_start     = right_beat_in & in_step & ~right_active & (beat_sof | ~right_wait);
  assign right_running   = right_beat_in & in_step & right_active;
  assign right_begin     = right_start & clean_start & (beat_level == level) & left_ahead;
  assign right_error     = (right_start & ~right_begin)
                         | (right_running & (beat_sof
                                             | (beat_last != right_at_end)
                                             | (beat_eoi & ~(right_at_end & right_last_row))
                                             | ~left_ahead));
  assign right_continue  = right_running & ~right_error;
  assign right_row_start = right_begin | (right_continue & right_at_start);
  assign right_row_end   = right_continue & right_at_end;

  // Forward, copy and rebuild the lane flags
  assign forward     = left_begin | left_continue | right_begin | right_continue;
  assign copy        = left_row_end | right_row_start;
  assign lane_sof    = left_begin;
  assign lane_eol    = right_row_end;
  assign lane_eoi    = right_row_end & right_last_row;
  assign copy_sof    = left_row_end & left_first_row;
  assign copy_eoi    = right_row_start & right_last_row;
  assign lane_level  = left_begin ? beat_level : level;
  assign order_error = left_error | right_error;

  // Track the images of both stripes
  always_ff @(posedge clk) begin
    if (rst || order_error) begin
      in_step      <= 1'b0;
      left_ahead   <= 1'b0;
      left_active  <= 1'b0;
      left_done    <= 1'b0;
      right_active <= 1'b0;
      right_wait   <= 1'b0;
    end else begin
      if (left_begin) begin
        in_step     <= 1'b1;
        left_ahead  <= 1'b0;
        left_active <= 1'b1;
        left_done   <= 1'b0;
        right_wait  <= ~in_step;
      end

      if (left_row_end) begin
        left_ahead <= 1'b1;
        if (beat_eoi) begin
          left_active <= 1'b0;
          left_done   <= 1'b1;
        end
      end

      if (right_begin) begin
        right_active <= 1'b1;
        right_wait   <= 1'b0;
      end

      if (right_row_end) begin
        left_ahead <= 1'b0;
        if (right_last_row) begin
          right_active <= 1'b0;
        end
      end
    end
  end

  // Count beats along the rows
  always_ff @(posedge clk) begin
    if (left_begin) begin
      level          <= beat_level;
      left_first_row <= 1'b1;
      left_beat      <= 7'd1;
      left_at_start  <= 1'b0;
      left_at_end    <= 1'b0;
    end else if (left_continue) begin
      if (left_at_end) begin
        left_first_row <= 1'b0;
        left_beat      <= 7'd0;
        left_at_start  <= 1'b1;
        left_at_end    <= 1'b0;
      end else begin
        left_beat     <= left_beat + 7'd1;
        left_at_start <= 1'b0;
        left_at_end   <= (left_beat == next_to_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (right_begin) begin
      right_beat     <= 7'd1;
      right_at_start <= 1'b0;
      right_at_end   <= 1'b0;
    end else if (right_continue) begin
      if (right_at_end) begin
        right_beat     <= 7'd0;
        right_at_start <= 1'b1;
        right_at_end   <= 1'b0;
      end else begin
        right_beat     <= right_beat + 7'd1;
        right_at_start <= 1'b0;
        right_at_end   <= (right_beat == next_to_last);
      end
    end
  end

endmodule
