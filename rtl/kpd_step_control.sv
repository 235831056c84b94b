// Lane step sequencer

module kpd_step_control #(
  parameter int SAMPLES_PER_CYCLE = 4,
  parameter int EVENT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_side,
  input  logic [1:0]  active_level,

  // Ingress head
  input  logic        head_valid,
  input  logic        head_sof,
  input  logic        head_eol,
  input  logic        head_eoi,
  input  logic        head_seam,
  output logic        beat_load,
  output logic        image_begin,

  // Line store
  input  logic        prefetch_ready,
  output logic [2:0]  load_row,
  output logic [6:0]  load_address,
  output logic [2:0]  next_row,
  output logic [6:0]  next_address,
  output logic [7:0]  load_row_mask,
  output logic [2:0]  column_pixel,

  // Steps
  input  logic        entry_ready,
  input  logic [4:0]  fifo_free,
  output logic        step_go,
  output logic        step_centre,

  // Score events
  input  logic [4:0]  event_count,
  input  logic        score_idle,
  output logic        event_push,
  output logic [1:0]  event_kind,
  output logic        event_first,
  output logic        event_last,

  // Image state
  output logic        image_active,
  output logic [10:0] image_rows_m1
);

  localparam int STEP_CYCLES = 16 / SAMPLES_PER_CYCLE;
  localparam logic [1:0] EVENT_CENTRE = 2'd0;
  localparam logic [1:0] EVENT_FLUSH = 2'd1;
  localparam logic [1:0] EVENT_DONE = 2'd2;

  logic        current_valid;
  logic        current_eol;
  logic        current_eoi;
  logic [2:0]  pixel;
  logic [2:0]  pixel_end;
  logic [10:0] row;
  logic [6:0]  beat;
  logic [9:0]  column;
  logic        row_centres;
  logic        column_centres;
  logic [2:0]  busy_count;
  logic        flushing;
  logic        flush_first;
  logic [9:0]  flush_left;
  logic        done_pending;

  logic        fifo_room;
  logic        event_room;
  logic        centre;
  logic        last_column;
  logic        beat_done;
  logic        load_allowed;
  logic        flush_go;
  logic        done_go;
  logic        new_row;
  logic [10:0] head_row;
  logic [6:0]  head_beat;
  logic [9:0]  half_width;

  // Readiness
  assign fifo_room = fifo_free > 5'd8;
  assign event_room = event_count < 5'(EVENT_DEPTH);
  assign centre = row_centres && column_centres;
  assign last_column = pixel == pixel_end;

  // Pixel step
  assign step_go = current_valid && (busy_count == 3'd0) && fifo_room && (!centre || (entry_ready && event_room));
  assign step_centre = centre;
  assign beat_done = step_go && last_column;
  assign column_pixel = pixel;

  // Beat load
  // A start of image waits for an idle score path, because the image's
  // snapshot of the lane registers replaces the one in use there.
  always_comb begin
    if (head_sof)
      load_allowed = !current_valid && !flushing && !done_pending && busy_count == 3'd0 && score_idle;
    else if (current_valid)
      load_allowed = beat_done && !current_eoi;
    else
      load_allowed = !flushing && !done_pending;
  end

  assign beat_load = head_valid && prefetch_ready && load_allowed;
  assign image_begin = beat_load && head_sof;

  // Position of the loaded beat and of the one after it
  assign new_row = head_sof || current_eol;
  assign head_row = head_sof ? 11'd0 : (current_eol ? row + 11'd1 : row);
  assign head_beat = new_row ? 7'd0 : beat + 7'd1;
  assign load_row = head_row[2:0];
  assign load_address = head_beat;
  assign next_row = head_eol ? head_row[2:0] + 3'd1 : head_row[2:0];
  assign next_address = head_eol ? 7'd0 : head_beat + 7'd1;

  // Mask rows above the image
  always_comb begin
    for (int i = 0; i < 8; i++)
      load_row_mask[i] = (head_row[10:3] != 8'd0) || ({1'b0, head_row[2:0]} + 4'(i) >= 4'd8);
  end

  // Current beat and columns
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_eol <= 1'b1;
      current_eoi <= 1'b0;
      pixel <= '0;
      pixel_end <= '0;
      row <= '0;
      beat <= '0;
      column <= '0;
      row_centres <= 1'b0;
      column_centres <= 1'b0;
      busy_count <= '0;
    end else begin
      if (step_go) begin
        pixel <= pixel + 3'd1;
        column <= column + 10'd1;
        if (column == 10'd7)
          column_centres <= 1'b1;
        if (beat_done)
          current_valid <= 1'b0;
      end

      if (step_go && centre)
        busy_count <= 3'(STEP_CYCLES - 1);
      else if (busy_count != 3'd0)
        busy_count <= busy_count - 3'd1;

      if (beat_load) begin
        current_valid <= 1'b1;
        current_eol <= head_eol;
        current_eoi <= head_eoi;
        pixel <= (head_seam && lane_side) ? 3'd3 : 3'd0;
        pixel_end <= (head_seam && !lane_side) ? 3'd4 : 3'd7;
        row <= head_row;
        beat <= head_beat;
        row_centres <= head_row >= 11'd8;
        if (new_row) begin
          column <= '0;
          column_centres <= 1'b0;
        end
      end
    end
  end

  // Flush pass and end of image
  assign half_width = 10'd960 >> active_level;
  assign flush_go = flushing && fifo_room && event_count <= 5'd1;
  assign done_go = done_pending && fifo_room && event_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_first <= 1'b0;
      flush_left <= '0;
      done_pending <= 1'b0;
      image_active <= 1'b0;
      image_rows_m1 <= '0;
    end else begin
      if (beat_done && current_eoi) begin
        flushing <= 1'b1;
        flush_first <= 1'b1;
        flush_left <= half_width - 10'd4;
        image_rows_m1 <= row;
      end

      if (flush_go) begin
        flush_first <= 1'b0;
        flush_left <= flush_left - 10'd1;
        if (flush_left == 10'd0) begin
          flushing <= 1'b0;
          done_pending <= 1'b1;
        end
      end

      if (done_go) begin
        done_pending <= 1'b0;
        image_active <= 1'b0;
      end

      if (image_begin)
        image_active <= 1'b1;
    end
  end

  // Score events
  always_comb begin
    event_push = 1'b0;
    event_kind = EVENT_CENTRE;
    event_first = 1'b0;
    event_last = 1'b0;
    if (step_go && centre) begin
      event_push = 1'b1;
      event_first = column == 10'd8;
      event_last = last_column && current_eol;
    end else if (flush_go) begin
      event_push = 1'b1;
      event_kind = EVENT_FLUSH;
      event_first = flush_first;
      event_last = flush_left == 10'd0;
    end else if (done_go) begin
      event_push = 1'b1;
      event_kind = EVENT_DONE;
    end
  end

endmodule
