// Back end unit testbench

`timescale 1ns/1ps

module kpd_nms_tb;

  localparam int MAX_ROWS = 48;
  localparam int STEP_DELAY = 10;
  localparam int RESERVE = 8;

  typedef struct {
    int x;
    int y;
    int score;
    bit first;
    bit last;
    bit flush;
  } item_t;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [2:0]       lane_id = 3'd0;
  logic [1:0]       level = 2'd0;
  logic             score_valid = 1'b0;
  logic [7:0]       score_value = 8'd0;
  logic [10:0]      score_x = 11'd0;
  logic [10:0]      score_y = 11'd0;
  logic             score_first = 1'b0;
  logic             score_last = 1'b0;
  logic             score_flush = 1'b0;
  logic             image_done = 1'b0;
  logic [10:0]      image_rows_m1 = 11'd0;
  logic             image_start = 1'b0;
  logic [2:0][7:0]  grid_base = '0;
  logic [2:0][7:0]  grid_columns = '0;
  logic [2:0][3:0]  grid_shift = '0;
  logic [2:0][10:0] grid_x0 = '0;
  logic [4:0]       fifo_free;
  logic             kp_valid;
  logic [63:0]      kp_data;
  logic             kp_last;
  logic             kp_credit = 1'b0;

  kpd_nms dut (.*);

  always #0.5 clk = ~clk;

  // Image under test
  int          image_level;
  int          width;
  int          height;
  int          half;
  int          side;
  byte unsigned score_map [MAX_ROWS][1920];
  item_t       items [$];
  logic [63:0] expected [$];
  string       pattern_name;

  // Run state
  longint cycle = 0;
  int     errors = 0;
  int     received = 0;
  int     held = 0;
  int     stall_mode = 0;
  int     stall_left = 0;
  int     drain_left = 0;
  int     gap_mode = 0;
  int     held_off = 0;
  int     lattice_parity = 0;
  int     min_free = 16;
  int     max_stored = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Score and neighbours of the whole image
  function automatic int score_at(int x, int y);
    if (x < 0 || x >= width || y < 0 || y >= height)
      return 0;
    return int'(score_map[y][x]);
  endfunction

  function automatic bit is_keypoint(int x, int y);
    int s;
    s = score_at(x, y);
    if (s == 0)
      return 1'b0;
    if (!(s > score_at(x - 1, y - 1) && s > score_at(x, y - 1) && s > score_at(x + 1, y - 1) && s > score_at(x - 1, y)))
      return 1'b0;
    if (!(s >= score_at(x + 1, y) && s >= score_at(x - 1, y + 1) && s >= score_at(x, y + 1) && s >= score_at(x + 1, y + 1)))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_stripe(int x);
    if (side == 0)
      return x <= half - 1;
    return x >= half;
  endfunction

  function automatic int region_of(int x, int y);
    int base;
    int columns;
    int shift;
    int x0;
    base = int'(grid_base[image_level]);
    columns = int'(grid_columns[image_level]);
    shift = int'(grid_shift[image_level]);
    x0 = int'(grid_x0[image_level]);
    return (base + (y >> shift) * columns + (((x - x0) & 2047) >> shift)) & 255;
  endfunction

  function automatic logic [63:0] record_of(int x, int y);
    return {lane_id, 2'(image_level), 11'(x), 11'(y), score_map[y][x], 16'd0, 8'(region_of(x, y)), 1'b0, 1'b0, 3'd0};
  endfunction

  function automatic logic [63:0] end_record();
    return {lane_id, 2'(image_level), 11'd0, 11'(height - 1), 8'd0, 16'd0, 8'd0, 1'b0, 1'b1, 3'd0};
  endfunction

  // Fill the score map with one pattern
  task automatic fill_map(int pattern);
    int value;
    int block_width;
    int block_height;
    for (int y = 0; y < MAX_ROWS; y++)
      for (int x = 0; x < 1920; x++)
        score_map[y][x] = 8'd0;
    case (pattern)
      0: begin
        pattern_name = "sparse";
        for (int y = 4; y <= height - 5; y++)
          for (int x = 4; x <= width - 5; x++)
            if ($urandom_range(15) == 0)
              score_map[y][x] = 8'($urandom_range(255, 1));
      end
      1: begin
        pattern_name = "ties";
        for (int y = 4; y <= height - 5; y++)
          for (int x = 4; x <= width - 5; x++)
            score_map[y][x] = 8'($urandom_range(3));
      end
      2: begin
        pattern_name = "lattice";
        for (int y = 4; y <= height - 5; y++)
          for (int x = 4; x <= width - 5; x++)
            score_map[y][x] = (x % 2 == 0 && y % 2 == lattice_parity) ? 8'd200 : 8'($urandom_range(199, 1));
      end
      3: begin
        pattern_name = "plateaus";
        for (int y = 4; y <= height - 5; y += block_height) begin
          block_height = $urandom_range(5, 1);
          for (int x = 4; x <= width - 5; x += block_width) begin
            block_width = $urandom_range(6, 1);
            value = 50 * $urandom_range(3);
            for (int yy = y; yy < y + block_height && yy <= height - 5; yy++)
              for (int xx = x; xx < x + block_width && xx <= width - 5; xx++)
                score_map[yy][xx] = 8'(value);
          end
        end
      end
      4: begin
        pattern_name = "seam";
        for (int y = 4; y <= height - 5; y++)
          for (int x = half - 3; x <= half + 2; x++)
            if ($urandom_range(2) != 0)
              score_map[y][x] = 8'(100 + 10 * $urandom_range(2));
      end
      5: begin
        pattern_name = "flat";
        for (int y = 4; y <= height - 5; y++)
          for (int x = 4; x <= width - 5; x++)
            score_map[y][x] = 8'd77;
      end
      6: begin
        pattern_name = "zero";
      end
      default: begin
        pattern_name = "dense";
        for (int y = 4; y <= height - 5; y++)
          for (int x = 4; x <= width - 5; x++)
            score_map[y][x] = 8'($urandom_range(255));
      end
    endcase
  endtask

  // List the items of the lane, flush row included
  task automatic build_items();
    int first_x;
    int last_x;
    item_t item;
    first_x = side == 0 ? 4 : half - 1;
    last_x = side == 0 ? half : width - 5;
    items.delete();
    for (int y = 4; y <= height - 4; y++)
      for (int x = first_x; x <= last_x; x++) begin
        item.x = x;
        item.y = y;
        item.flush = y == height - 4;
        item.score = item.flush ? 0 : int'(score_map[y][x]);
        item.first = x == first_x;
        item.last = x == last_x;
        items.push_back(item);
      end
  endtask

  // Expect the keypoints decided by the first count items
  // Item (x, y) decides (x - 1, y - 1), and the last item of a row also
  // decides (x, y - 1).
  function automatic int expect_decided(int count);
    int found;
    found = 0;
    for (int i = 0; i < count; i++) begin
      if (!items[i].first && in_stripe(items[i].x - 1) && is_keypoint(items[i].x - 1, items[i].y - 1)) begin
        expected.push_back(record_of(items[i].x - 1, items[i].y - 1));
        found++;
      end
      if (items[i].last && in_stripe(items[i].x) && is_keypoint(items[i].x, items[i].y - 1)) begin
        expected.push_back(record_of(items[i].x, items[i].y - 1));
        found++;
      end
    end
    return found;
  endfunction

  // Count keypoints of the stripe straight from the map
  function automatic int count_keypoints();
    int found;
    found = 0;
    for (int y = 4; y <= height - 5; y++)
      for (int x = 4; x <= width - 5; x++)
        if (in_stripe(x) && is_keypoint(x, y))
          found++;
    return found;
  endfunction

  // Model the top: a two-entry buffer that returns credits
  // Stall mode 3 withholds credits until the front end has been held off for
  // a while, so the record FIFO fills at the highest rate again and again.
  function automatic bit drain_now();
    case (stall_mode)
      0: return 1'b1;
      1: return $urandom_range(2) == 0;
      3: begin
        if (int'(fifo_free) <= RESERVE)
          held_off++;
        if (held_off >= 40) begin
          held_off = 0;
          drain_left = $urandom_range(30, 2);
        end
        if (drain_left > 0) begin
          drain_left--;
          return 1'b1;
        end
        return 1'b0;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (drain_left > 0) begin
          drain_left--;
          return 1'b1;
        end
        stall_left = $urandom_range(3000, 300);
        drain_left = $urandom_range(200, 20);
        return 1'b0;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    kp_credit = 1'b0;
    if (!rst) begin
      if (int'(fifo_free) < min_free)
        min_free = int'(fifo_free);
      if (16 - int'(fifo_free) > max_stored)
        max_stored = 16 - int'(fifo_free);
      if (kp_last && !kp_valid) begin
        errors++;
        $display("ERROR cycle %0d: kp_last without kp_valid", cycle);
      end
      if (kp_valid) begin
        received++;
        if (held >= 2) begin
          errors++;
          $display("ERROR cycle %0d: record sent without a credit", cycle);
        end
        held++;
        if (kp_last != kp_data[3]) begin
          errors++;
          $display("ERROR cycle %0d: kp_last %0b with record %h", cycle, kp_last, kp_data);
        end
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: unexpected record %h", cycle, kp_data);
        end else begin
          if (kp_data !== expected[0]) begin
            errors++;
            if (errors <= 20)
              $display("ERROR cycle %0d: record %h, expected %h (x %0d row %0d)", cycle, kp_data, expected[0], expected[0][58:48], expected[0][47:37]);
          end
          void'(expected.pop_front());
        end
      end
      if (held > 0 && drain_now()) begin
        held--;
        kp_credit = 1'b1;
      end
    end
  end

  // Model the front end
  // A step starts only while fifo_free is above the reserve and presents its
  // item STEP_DELAY cycles later, at most one a cycle, which is the largest
  // number of items in flight that the back end allows for.
  task automatic drive_items(int count);
    item_t line [$];
    longint due [$];
    int next;
    longint last_start;
    int last_row;
    next = 0;
    last_start = 0;
    last_row = -1;
    while (next < count || line.size() > 0) begin
      @(negedge clk);
      score_valid = 1'b0;
      if (line.size() > 0 && due[0] == cycle) begin
        score_valid = 1'b1;
        score_value = 8'(line[0].score);
        score_x = 11'(line[0].x);
        score_y = 11'(line[0].y);
        score_first = line[0].first;
        score_last = line[0].last;
        score_flush = line[0].flush;
        void'(line.pop_front());
        void'(due.pop_front());
      end
      if (next < count && int'(fifo_free) > RESERVE && may_start(items[next], last_start, last_row)) begin
        line.push_back(items[next]);
        due.push_back(cycle + STEP_DELAY);
        last_start = cycle;
        last_row = items[next].y;
        next++;
      end
    end
    @(negedge clk);
    score_valid = 1'b0;
  endtask

  function automatic bit may_start(item_t item, longint last_start, int last_row);
    case (gap_mode)
      0: return 1'b1;
      1: return $urandom_range(1) == 0;
      default: begin
        if (item.flush)
          return 1'b1;
        if (item.y != last_row)
          return cycle - last_start >= 12;
        return cycle - last_start >= 4;
      end
    endcase
  endfunction

  // Run one image, complete or cut short
  task automatic run_image(int number, bit cut_short, bit worst);
    int pattern;
    int count;
    int found;
    int direct;
    string cut;
    image_level = $urandom_range(2);
    width = 1920 >> image_level;
    half = width / 2;
    case (image_level)
      0: height = $urandom_range(14, 9);
      1: height = $urandom_range(26, 9);
      default: height = $urandom_range(MAX_ROWS - 4, 9);
    endcase
    pattern = $urandom_range(7);
    stall_mode = $urandom_range(3);
    gap_mode = $urandom_range(2);
    lattice_parity = $urandom_range(1);
    if (worst) begin
      pattern = 2;
      stall_mode = 3;
      gap_mode = 0;
      lattice_parity = (height - 5) % 2;
    end

    // Start the image with fresh grid values
    @(negedge clk);
    level = 2'(image_level);
    for (int l = 0; l < 3; l++) begin
      grid_base[l] = 8'($urandom);
      grid_columns[l] = 8'($urandom);
      grid_shift[l] = 4'($urandom_range(15));
      grid_x0[l] = 11'($urandom);
    end
    image_start = 1'b1;
    @(negedge clk);
    image_start = 1'b0;

    fill_map(pattern);
    build_items();
    count = items.size();
    cut = "";
    if (cut_short) begin
      count = $urandom_range(items.size() - 1, 1);
      cut = $sformatf(", cut after row %0d column %0d", items[count - 1].y, items[count - 1].x);
    end
    found = expect_decided(count);
    if (!cut_short) begin
      direct = count_keypoints();
      if (direct != found) begin
        errors++;
        $display("ERROR image %0d: %0d keypoints in the map, %0d by decision", number, direct, found);
      end
      expected.push_back(end_record());
    end
    $display("image %0d: level %0d, %0d x %0d, %s lane, pattern %s, stall mode %0d, gap mode %0d, %0d keypoints%s",
             number, image_level, width, height, side == 0 ? "left" : "right", pattern_name, stall_mode, gap_mode, found, cut);

    drive_items(count);

    // End the image, or leave it cut short
    repeat ($urandom_range(3, 1)) @(negedge clk);
    if (!cut_short) begin
      image_done = 1'b1;
      image_rows_m1 = 11'(height - 1);
      @(negedge clk);
      image_done = 1'b0;
    end
  endtask

  // Wait until every expected record has arrived
  task automatic drain(int limit);
    int waited;
    waited = 0;
    stall_mode = 0;
    while ((expected.size() > 0 || held > 0 || fifo_free != 5'd16) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0 || fifo_free != 5'd16) begin
      errors++;
      $display("ERROR: %0d records missing, fifo_free %0d after %0d cycles", expected.size(), fifo_free, waited);
    end
  endtask

  initial begin
    int seed;
    int images;
    int lane;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("images=%d", images))
      images = 10;
    if (!$value$plusargs("side=%d", side))
      side = 0;
    void'($urandom(seed));
    lane = 2 * $urandom_range(3) + side;
    lane_id = 3'(lane);
    $display("kpd_nms_tb: seed %0d, lane %0d, %0d images", seed, lane, images);

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int number = 0; number < images; number++) begin
      run_image(number, number % 4 == 3, number % 4 == 0);
      if ($urandom_range(2) == 0)
        drain(100000);
    end
    drain(1000000);

    $display("kpd_nms_tb: %0d records received, lowest fifo_free %0d, most entries in use %0d, %0d cycles",
             received, min_free, max_stored, cycle);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #50000000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
