// Non-maximum suppression and records

module kpd_nms (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       lane_id,
  input  logic [1:0]       level,
  input  logic             score_valid,
  input  logic [7:0]       score_value,
  input  logic [10:0]      score_x,
  input  logic [10:0]      score_y,
  input  logic             score_first,
  input  logic             score_last,
  input  logic             score_flush,
  input  logic             image_done,
  input  logic [10:0]      image_rows_m1,
  input  logic             image_start,
  input  logic [2:0][7:0]  grid_base,
  input  logic [2:0][7:0]  grid_columns,
  input  logic [2:0][3:0]  grid_shift,
  input  logic [2:0][10:0] grid_x0,
  output logic [4:0]       fifo_free,
  output logic             kp_valid,
  output logic [63:0]      kp_data,
  output logic             kp_last,
  input  logic             kp_credit
);

  logic        item_valid;
  logic        item_done;
  logic [7:0]  item_score;
  logic [10:0] item_x;
  logic [10:0] item_row;
  logic        item_first;
  logic        item_last;
  logic [9:0]  item_column;
  logic        item_centre_live;
  logic        item_above_live;
  logic [9:0]  column_count;
  logic [1:0]  row_level;
  logic [7:0]  row_base;
  logic [7:0]  row_columns;
  logic [3:0]  row_shift;
  logic [10:0] row_x0;

  logic [10:0] half_width;
  logic [6:0]  last_word;
  logic [2:0]  slot;
  logic [6:0]  word;
  logic        word_start;
  logic        row_end;
  logic [63:0] centre_current;
  logic [63:0] centre_next;
  logic [63:0] above_current;
  logic [63:0] above_next;
  logic [63:0] centre_word;
  logic [63:0] above_word;
  logic [7:0]  centre_pick;
  logic [7:0]  above_pick;
  logic [63:0] below_word;
  logic        x_below_half;
  logic        x_at_half;

  logic        write_pending;
  logic [7:0]  write_address;
  logic        read_centre_pending;
  logic        read_above_pending;
  logic [6:0]  read_word;
  logic        read_centre_parity;
  logic        centre_returning;
  logic        above_returning;
  logic        sb_enable;
  logic [7:0]  sb_address;
  logic [63:0] sb_read_data;

  logic [2:0][7:0] above_window;
  logic [2:0][7:0] centre_window;
  logic [2:0][7:0] below_window;
  logic        window_valid;
  logic        window_done;
  logic        window_first;
  logic        window_last;
  logic [10:0] window_x;
  logic [10:0] window_row;
  logic        window_previous_inside;
  logic        window_last_inside;

  logic [7:0]  centre_left;
  logic [7:0]  centre_middle;
  logic [7:0]  centre_right;
  logic        peak_previous;
  logic        peak_last;
  logic        keep_previous;
  logic        keep_last;
  logic        decide_valid;
  logic [7:0]  decide_score;

  logic        record_valid;
  logic        record_done;
  logic [1:0]  record_level;
  logic [10:0] record_x;
  logic [10:0] record_row;
  logic [7:0]  record_score;
  logic [7:0]  record_region;

  // Register the score stream
  // An end-of-image token travels in the item slot with row = H - 1, so it
  // stays behind every record of the image. Rows restart on score_first and
  // the first rows of an image are masked by number, so an image cut short
  // needs no clearing and image_start is not used.
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      item_done <= 1'b0;
    end else begin
      item_valid <= score_valid;
      item_done <= image_done;
    end
  end

  always_ff @(posedge clk) begin
    item_score <= score_value;
    item_x <= score_x;
    item_first <= score_first;
    item_last <= score_last;
    item_column <= score_first ? 10'd0 : column_count;
    item_centre_live <= score_y >= 11'd5;
    item_above_live <= score_y >= 11'd6;
    item_row <= image_done ? image_rows_m1 : score_y - 11'd1;
    if (score_valid)
      column_count <= score_first ? 10'd1 : column_count + 10'd1;
  end

  // Hold the grid of the row
  // The region pipeline runs a few cycles behind the items, so it takes the
  // grid from these copies and the next image may change the inputs at once.
  always_ff @(posedge clk) begin
    if (score_valid && score_first) begin
      row_level <= level;
      row_base <= grid_base[level];
      row_columns <= grid_columns[level];
      row_shift <= grid_shift[level];
      row_x0 <= grid_x0[level];
    end
  end

  // Look up the row geometry
  always_comb begin
    case (row_level)
      2'd0: begin
        half_width = 11'd960;
        last_word = 7'd119;
      end
      2'd1: begin
        half_width = 11'd480;
        last_word = 7'd59;
      end
      default: begin
        half_width = 11'd240;
        last_word = 7'd29;
      end
    endcase
  end

  assign slot = item_column[2:0];
  assign word = item_column[9:3];
  assign word_start = slot == 3'd0;
  assign row_end = word == last_word;

  // Pick the score buffer columns
  // The next-word registers are loaded ahead, and at the last word of a row
  // they receive word 0 of the following row. Rows before row 4 read as zero
  // by row number, because the macro is not cleared between images.
  assign centre_word = word_start ? centre_next : centre_current;
  assign above_word = word_start ? above_next : above_current;
  assign centre_pick = item_centre_live ? centre_word[8*slot +: 8] : 8'd0;
  assign above_pick = item_above_live ? above_word[8*slot +: 8] : 8'd0;

  always_ff @(posedge clk) begin
    if (item_valid) begin
      centre_current <= centre_word;
      above_current <= above_word;
      for (int column = 0; column < 8; column++) begin
        if (slot == 3'(column))
          below_word[8 * column +: 8] <= item_score;
      end
    end
  end

  // Find the stripe side of both candidates
  assign x_below_half = item_x < half_width;
  assign x_at_half = item_x == half_width;

  // Shift the 3 x 3 window
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_valid <= item_valid;
      window_done <= item_done;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      above_window <= {above_pick, item_first ? 16'd0 : above_window[2:1]};
      centre_window <= {centre_pick, item_first ? 16'd0 : centre_window[2:1]};
      below_window <= {item_score, item_first ? 16'd0 : below_window[2:1]};
    end
    window_first <= item_first;
    window_last <= item_last;
    window_x <= item_x;
    window_row <= item_row;
    window_previous_inside <= (x_below_half || x_at_half) ^ lane_id[0];
    window_last_inside <= x_below_half ^ lane_id[0];
  end

  // Request score buffer accesses
  // Each word of eight columns needs one write of the new row and one read of
  // each older row. The write goes first because its data register is reused
  // by the next item.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      read_centre_pending <= 1'b0;
      read_above_pending <= 1'b0;
      centre_returning <= 1'b0;
      above_returning <= 1'b0;
    end else begin
      write_pending <= item_valid && (slot == 3'd7 || item_last);
      read_centre_pending <= (item_valid && word_start) || (read_centre_pending && write_pending);
      read_above_pending <= (item_valid && word_start) || (read_above_pending && (write_pending || read_centre_pending));
      centre_returning <= read_centre_pending && !write_pending;
      above_returning <= read_above_pending && !write_pending && !read_centre_pending;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {~item_row[0], word};
    if (item_valid && word_start) begin
      read_word <= row_end ? 7'd0 : word + 7'd1;
      read_centre_parity <= row_end ? ~item_row[0] : item_row[0];
    end
  end

  // Access the score buffer
  assign sb_enable = write_pending || read_centre_pending || read_above_pending;

  always_comb begin
    if (write_pending)
      sb_address = write_address;
    else if (read_centre_pending)
      sb_address = {read_centre_parity, read_word};
    else
      sb_address = {~read_centre_parity, read_word};
  end

  kpd_sram_256x64 u_sb (
    .clk        (clk),
    .enable     (sb_enable),
    .write      (write_pending),
    .address    (sb_address),
    .write_data (below_word),
    .read_data  (sb_read_data)
  );

  always_ff @(posedge clk) begin
    if (centre_returning)
      centre_next <= sb_read_data;
    if (above_returning)
      above_next <= sb_read_data;
  end

  // Decide the candidates
  // The previous candidate is (x - 1, y - 1). At the row end the last column
  // is also decided, against zero scores to its right. At most one of the two
  // can be a keypoint, because each excludes the other.
  assign centre_left = centre_window[0];
  assign centre_middle = centre_window[1];
  assign centre_right = centre_window[2];

  assign peak_previous = centre_middle != 8'd0
                      && centre_middle > above_window[0]
                      && centre_middle > above_window[1]
                      && centre_middle > above_window[2]
                      && centre_middle > centre_left
                      && centre_middle >= centre_right
                      && centre_middle >= below_window[0]
                      && centre_middle >= below_window[1]
                      && centre_middle >= below_window[2];

  assign peak_last = centre_right != 8'd0
                  && centre_right > above_window[1]
                  && centre_right > above_window[2]
                  && centre_right > centre_middle
                  && centre_right >= below_window[1]
                  && centre_right >= below_window[2];

  assign keep_previous = window_valid && !window_first && window_previous_inside && peak_previous;
  assign keep_last = window_valid && window_last && window_last_inside && peak_last;
  assign decide_valid = keep_previous || keep_last || window_done;
  assign decide_score = window_last && centre_right > centre_middle ? centre_right : centre_middle;

  // Form the record
  kpd_record_region u_region (
    .clk             (clk),
    .rst             (rst),
    .decide_valid    (decide_valid),
    .decide_done     (window_done),
    .decide_previous (!window_last || !(centre_right > centre_middle)),
    .decide_x        (window_x),
    .decide_row      (window_row),
    .decide_score    (decide_score),
    .decide_level    (row_level),
    .grid_base       (row_base),
    .grid_columns    (row_columns),
    .grid_shift      (row_shift),
    .grid_x0         (row_x0),
    .record_valid    (record_valid),
    .record_done     (record_done),
    .record_level    (record_level),
    .record_x        (record_x),
    .record_row      (record_row),
    .record_score    (record_score),
    .record_region   (record_region)
  );

  kpd_lane_egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .lane_id     (lane_id),
    .reserve     (decide_valid),
    .push        (record_valid),
    .push_done   (record_done),
    .push_level  (record_level),
    .push_x      (record_x),
    .push_row    (record_row),
    .push_score  (record_score),
    .push_region (record_region),
    .fifo_free   (fifo_free),
    .kp_valid    (kp_valid),
    .kp_data     (kp_data),
    .kp_last     (kp_last),
    .kp_credit   (kp_credit)
  );

  // Check the stream
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(score_valid && image_done));
      assert (!(score_valid && score_flush && score_value != 8'd0));
      assert (!(item_valid && item_last && item_column != 10'(half_width - 11'd4)));
      assert (!(keep_previous && keep_last));
    end
  end

endmodule
