// Lane front end unit testbench

`timescale 1ns/1ps

module kpd_lane_front_tb;

  localparam int MAX_ROWS = 40;
  localparam int MAX_WIDTH = 1920;
  localparam int CFG_LIMIT = 16;

  typedef struct {
    int x;
    int y;
    int score;
    bit first;
    bit last;
    bit flush;
    bit done;
  } item_t;

  // Lane ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  lane_id = 3'd0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eoi = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_seam = 1'b0;
  logic [1:0]  pix_level = 2'd0;
  logic        pix_credit;
  logic        kp_valid;
  logic [63:0] kp_data;
  logic        kp_last;
  logic        kp_credit = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  kpd_lane dut (.*);

  always #0.5 clk = ~clk;

  // Settings
  int seed = 1;
  int side = 0;
  int level = 2;
  int rows = 14;
  int gap = 0;
  int samples_per_cycle;
  int width;
  int half;
  int lane_columns;

  // Image and configuration of each image
  byte unsigned image [2][MAX_ROWS][MAX_WIDTH];
  logic [127:0] table_entry [256];
  int           harris_k [2];
  int           score_shift [2];
  logic [31:0]  grid_word [2];

  // Run state
  longint cycle = 0;
  int     errors = 0;
  int     pix_credits = 4;
  int     image_number = 0;
  int     step_row = 0;
  int     step_column = 0;
  int     steps_checked = 0;
  int     items_checked = 0;
  int     scored = 0;
  int     records = 0;
  longint row_start [MAX_ROWS];
  item_t  expected [$];
  bit     cfg_busy = 1'b0;
  int     rvalid_count = 0;
  int     images_done = 0;
  bit     region_used [256];
  int     go_row = 0;
  int     go_column = 0;
  int     go_image = 0;
  bit     write_pending = 1'b0;
  int     write_index = 0;
  logic [127:0] write_old;
  int     old_entries_taken = 0;
  int     traffic_phase = 0;
  int     traffic_finished = 0;
  int     refetches = 0;
  logic [31:0] rvalid_data;

  // Random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Geometry
  function automatic int lane_x(int column);
    return side ? half - 5 + column : column;
  endfunction

  // Reference detection
  function automatic int region_of(int number, int x, int y);
    int base = grid_word[number][7:0];
    int columns = grid_word[number][15:8];
    int shift = grid_word[number][19:16];
    int x0 = grid_word[number][30:20];
    return (base + (y >> shift) * columns + (((x - x0) & 2047) >> shift)) & 255;
  endfunction

  function automatic int clamp_offset(logic [3:0] value);
    int v = $signed(value);
    return v < -4 ? -4 : (v > 4 ? 4 : v);
  endfunction

  function automatic bit arc(logic [15:0] mask);
    for (int i = 0; i < 16; i++) begin
      bit run = 1'b1;
      for (int m = 0; m < 9; m++)
        run = run & mask[(i + m) % 16];
      if (run)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint response_of(int number, int x, int y, logic [31:0] jacobian);
    longint sxx = 0;
    longint syy = 0;
    longint sxy = 0;
    longint a, b, c, j00, j01, j10, j11, p00, p01, p10, p11, ta, tb, tc;
    for (int r = -3; r <= 3; r++) begin
      for (int q = -3; q <= 3; q++) begin
        longint ix = longint'(image[number][y + r][x + q + 1]) - longint'(image[number][y + r][x + q - 1]);
        longint iy = longint'(image[number][y + r + 1][x + q]) - longint'(image[number][y + r - 1][x + q]);
        sxx += ix * ix;
        syy += iy * iy;
        sxy += ix * iy;
      end
    end
    a = sxx >>> 7;
    c = syy >>> 7;
    b = sxy >>> 7;
    j00 = longint'($signed(jacobian[7:0]));
    j01 = longint'($signed(jacobian[15:8]));
    j10 = longint'($signed(jacobian[23:16]));
    j11 = longint'($signed(jacobian[31:24]));
    p00 = (a * j00 + b * j10) >>> 6;
    p01 = (a * j01 + b * j11) >>> 6;
    p10 = (b * j00 + c * j10) >>> 6;
    p11 = (b * j01 + c * j11) >>> 6;
    ta = ((j00 * p00 + j10 * p10) >>> 6) >>> 4;
    tb = ((j00 * p01 + j10 * p11) >>> 6) >>> 4;
    tc = ((j01 * p01 + j11 * p11) >>> 6) >>> 4;
    return ta * tc - tb * tb - ((longint'(harris_k[number]) * (ta + tc) * (ta + tc)) >>> 8);
  endfunction

  function automatic int score_of(int number, int x, int y, logic [103:0] entry);
    int centre = image[number][y][x];
    int threshold = entry[103:96];
    logic [15:0] bright;
    logic [15:0] dark;
    longint shifted;
    for (int k = 0; k < 8; k++) begin
      int dy = clamp_offset(entry[8 * k + 4 +: 4]);
      int dx = clamp_offset(entry[8 * k +: 4]);
      int near = image[number][y + dy][x + dx];
      int far = image[number][y - dy][x - dx];
      bright[k] = near - centre > threshold;
      dark[k] = centre - near > threshold;
      bright[k + 8] = far - centre > threshold;
      dark[k + 8] = centre - far > threshold;
    end
    if (!arc(bright) && !arc(dark))
      return 0;
    shifted = response_of(number, x, y, entry[95:64]) >>> score_shift[number];
    return shifted < 1 ? 1 : (shifted > 255 ? 255 : int'(shifted));
  endfunction

  // Expected score stream, built as steps start
  // Each centre step must take the entry of its own region, and the table
  // content of the last finished write to it; a step during that write may
  // take the old content instead. The expected score uses the entry taken.
  always @(posedge clk) begin
    if (rst_n && dut.step_go) begin
      if (dut.centre_go) begin
        automatic int x = lane_x(go_column) - 4;
        automatic int y = go_row - 4;
        automatic int index = region_of(go_image, x, y);
        automatic logic [103:0] used = dut.entry;
        if (dut.u_region.fetch_index != 8'(index))
          error($sformatf("centre x %0d y %0d took entry %0d, expected %0d", x, y, dut.u_region.fetch_index, index));
        if (used != table_entry[index][103:0] && !(write_pending && write_index == index && used == write_old[103:0]))
          error($sformatf("centre x %0d y %0d took a stale or wrong entry %0d", x, y, index));
        if (write_pending && write_index == index && used == write_old[103:0] && used != table_entry[index][103:0])
          old_entries_taken++;
        expected.push_back('{x, y, score_of(go_image, x, y, used), go_column == 8, go_column == lane_columns - 1, 1'b0, 1'b0});
      end
      if (go_row == rows - 1 && go_column == lane_columns - 1) begin
        for (int j = 8; j < lane_columns; j++)
          expected.push_back('{lane_x(j) - 4, rows - 4, 0, j == 8, j == lane_columns - 1, 1'b1, 1'b0});
        expected.push_back('{0, rows - 1, 0, 1'b0, 1'b0, 1'b0, 1'b1});
      end
      go_column++;
      if (go_column == lane_columns) begin
        go_column = 0;
        go_row++;
        if (go_row == rows) begin
          go_row = 0;
          go_image++;
        end
      end
    end
  end

  // Check every window against the image
  always @(posedge clk) begin
    if (rst_n && dut.harris_valid) begin
      for (int r = 0; r < 9; r++) begin
        for (int c = 0; c < 9; c++) begin
          automatic int row = step_row - 8 + r;
          automatic int column = step_column - 8 + c;
          automatic int want = (row < 0) ? 0 : image[image_number][row][lane_x(column)];
          automatic int have = dut.window[(9 * r + c) * 8 +: 8];
          if (column >= 0 && have != want)
            error($sformatf("image %0d step row %0d column %0d: window P(%0d,%0d) is %0d, expected %0d",
                            image_number, step_row, step_column, r, c, have, want));
        end
      end
      if (dut.harris_centre != (step_row >= 8 && step_column >= 8))
        error($sformatf("step row %0d column %0d: centre flag %0b", step_row, step_column, dut.harris_centre));
      if (step_column == 0)
        row_start[step_row] = cycle;
      steps_checked++;
      step_column++;
      if (step_column == lane_columns) begin
        step_column = 0;
        step_row++;
      end
    end
  end

  // Check the score stream
  always @(posedge clk) begin
    if (rst_n && (dut.score_valid || dut.image_done)) begin
      item_t want;
      if (expected.size() == 0) begin
        error("score item with none expected");
      end else begin
        want = expected.pop_front();
        if (dut.image_done) begin
          images_done++;
          if (!want.done || dut.image_rows_m1 != 11'(want.y))
            error($sformatf("image_done with rows %0d, expected item x %0d y %0d done %0b", dut.image_rows_m1, want.x, want.y, want.done));
        end else if (want.done || dut.score_x != 11'(want.x) || dut.score_y != 11'(want.y) || dut.score_value != 8'(want.score)
                     || dut.score_first != want.first || dut.score_last != want.last || dut.score_flush != want.flush) begin
          error($sformatf("item x %0d y %0d score %0d first %0b last %0b flush %0b, expected x %0d y %0d score %0d first %0b last %0b flush %0b%s",
                          dut.score_x, dut.score_y, dut.score_value, dut.score_first, dut.score_last, dut.score_flush,
                          want.x, want.y, want.score, want.first, want.last, want.flush, want.done ? " done" : ""));
        end
        if (dut.score_valid && dut.score_value != 0)
          scored++;
        items_checked++;
      end
      if (dut.score_valid && dut.image_done)
        error("score_valid and image_done together");
    end
  end

  // Writes that hit the fetched entry
  always @(posedge clk)
    if (rst_n && dut.u_region.stale && (dut.u_region.pending || dut.u_region.entry_ready))
      refetches++;

  // Credits and records
  always @(posedge clk) begin
    if (pix_credit)
      pix_credits++;
    kp_credit <= kp_valid;
    if (kp_valid)
      records++;
  end

  // Configuration accesses
  always @(posedge clk)
    if (rst_n && cfg_rvalid) begin
      rvalid_count++;
      rvalid_data = cfg_rdata;
      if (!cfg_busy)
        error("cfg_rvalid without an access");
    end

  task automatic cfg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result);
    int waited = 0;
    int answers_seen;
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    @(negedge clk);
    answers_seen = rvalid_count;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = 12'(random_word());
    cfg_wdata = random_word();
    while (rvalid_count == answers_seen) begin
      @(posedge clk);
      #0.1;
      waited++;
      if (waited > CFG_LIMIT + 4)
        break;
    end
    result = rvalid_data;
    if (address[11:10] == 2'b10 && address[1:0] == 2'd3)
      write_pending = 1'b0;
    if (waited > CFG_LIMIT)
      error($sformatf("access to %03h answered after %0d cycles", address, waited));
    if (write && result != 0)
      error($sformatf("write to %03h answered with data %08h", address, result));
    repeat (3) @(negedge clk);
    if (rvalid_count != answers_seen + 1)
      error($sformatf("access to %03h gave %0d answers", address, rvalid_count - answers_seen));
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_check(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== want)
      error($sformatf("%s: word %03h reads %08h, expected %08h", what, address, value, want));
  endtask

  task automatic cfg_put(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  function automatic logic [127:0] random_entry();
    logic [127:0] entry;
    for (int w = 0; w < 4; w++)
      entry[32 * w +: 32] = random_word();
    entry[71:64] = 8'(48 + random_below(40));
    entry[95:88] = 8'(48 + random_below(40));
    entry[103:96] = 8'(4 + random_below(30));
    return entry;
  endfunction

  task automatic write_entry(int entry, logic [127:0] content);
    logic [31:0] ignored;
    for (int w = 0; w < 3; w++)
      cfg_put(12'h800 + 12'(4 * entry + w), content[32 * w +: 32]);
    wait (!cfg_busy);
    write_old = table_entry[entry];
    write_index = entry;
    write_pending = 1'b1;
    table_entry[entry] = content;
    cfg_access(1'b1, 12'h800 + 12'(4 * entry + 3), content[127:96], ignored);
    write_pending = 1'b0;
  endtask

  // Registers, staging register and table
  task automatic check_registers();
    logic [11:0] unlisted [4] = '{12'h005, 12'h7ff, 12'hc00, 12'hfff};
    logic [31:0] words [4];
    int entry = random_below(256);
    int other = (entry + 1 + random_below(255)) % 256;
    $display("cycle %0d: registers after reset", cycle);
    cfg_check(12'h000, 32'h0000_0610, "LANE_CTRL reset");
    for (int l = 1; l <= 3; l++)
      cfg_check(12'(l), 32'h0, "GRID reset");
    cfg_check(12'h004, {29'd0, lane_id}, "LANE_STATUS idle");

    // Word 3 alone after reset writes zero staging
    cfg_put(12'h800 + 12'(4 * entry + 3), 32'h1234_5678);
    for (int w = 0; w < 3; w++)
      cfg_check(12'h800 + 12'(4 * entry + w), 32'h0, "staging after reset");
    cfg_check(12'h800 + 12'(4 * entry + 3), 32'h1234_5678, "word 3");

    // Writable bits and unlisted words
    cfg_put(12'h000, 32'hffff_ffff);
    cfg_check(12'h000, 32'h0000_1fff, "LANE_CTRL bits");
    cfg_put(12'h002, 32'hffff_ffff);
    cfg_check(12'h002, 32'h7fff_ffff, "GRID bits");
    cfg_put(12'h004, 32'hffff_ffff);
    cfg_check(12'h004, {29'd0, lane_id}, "LANE_STATUS after write");
    foreach (unlisted[i]) begin
      cfg_put(unlisted[i], 32'hffff_ffff);
      cfg_check(unlisted[i], 32'h0, "unlisted word");
    end

    // A full entry, then words 0 to 2 without word 3, then word 3 alone
    for (int w = 0; w < 4; w++)
      words[w] = random_word();
    for (int w = 0; w < 4; w++)
      cfg_put(12'h800 + 12'(4 * entry + w), words[w]);
    for (int w = 0; w < 3; w++)
      cfg_put(12'h800 + 12'(4 * other + w), ~words[w]);
    for (int w = 0; w < 4; w++)
      cfg_check(12'h800 + 12'(4 * entry + w), words[w], "entry written whole");
    cfg_put(12'h800 + 12'(4 * entry + 3), 32'hcafe_f00d);
    for (int w = 0; w < 3; w++)
      cfg_check(12'h800 + 12'(4 * entry + w), ~words[w], "word 3 alone takes the staging register");
  endtask

  // Pixel beats of one image
  task automatic send_beat(logic [63:0] data, bit sof, bit eol, bit eoi, bit seam);
    while (pix_credits == 0 || (gap > 0 && random_below(100) < gap)) begin
      pix_valid = 1'b0;
      pix_data = {random_word(), random_word()};
      @(negedge clk);
    end
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    pix_eoi = eoi;
    pix_seam = seam;
    pix_level = 2'(level);
    pix_credits--;
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eoi = 1'b0;
    pix_seam = 1'b0;
  endtask

  function automatic logic [63:0] pixels(int number, int row, int x);
    logic [63:0] data;
    for (int p = 0; p < 8; p++)
      data[8 * p +: 8] = image[number][row][x + p];
    return data;
  endfunction

  task automatic send_image(int number);
    int beats = width / 16;
    for (int r = 0; r < rows; r++) begin
      if (side) begin
        send_beat(pixels(number, r, half - 8), r == 0, 1'b0, 1'b0, 1'b1);
        for (int b = 0; b < beats; b++)
          send_beat(pixels(number, r, half + 8 * b), 1'b0, b == beats - 1, r == rows - 1 && b == beats - 1, 1'b0);
      end else begin
        for (int b = 0; b < beats; b++)
          send_beat(pixels(number, r, 8 * b), r == 0 && b == 0, 1'b0, 1'b0, 1'b0);
        send_beat(pixels(number, r, half), 1'b0, 1'b1, r == rows - 1, 1'b1);
      end
    end
  endtask

  // Image content: noise with bright and dark squares
  task automatic make_image(int number);
    for (int r = 0; r < rows; r++)
      for (int x = 0; x < width; x++)
        image[number][r][x] = 8'(60 + random_below(40));
    repeat (width / 6) begin
      int size = 1 + random_below(4);
      int top = random_below(rows);
      int left = random_below(width);
      int value = random_below(2) ? 200 + random_below(56) : random_below(20);
      for (int r = top; r < top + size && r < rows; r++)
        for (int x = left; x < left + size && x < width; x++)
          image[number][r][x] = 8'(value);
    end
  endtask

  function automatic logic [31:0] random_grid();
    logic [31:0] value;
    value[7:0] = 8'(random_word());
    value[15:8] = 8'(1 + random_below(40));
    value[19:16] = 4'(2 + random_below(5));
    value[30:20] = 11'(random_below(2) ? random_below(64) : 2048 - random_below(64));
    value[31] = 1'b0;
    return value;
  endfunction

  // Row timing without gaps
  task automatic check_row_timing();
    int step_cycles = 16 / samples_per_cycle;
    int edge_rows = half + 5;
    int centre_rows = 8 + (half - 3) * step_cycles;
    for (int r = 2; r < 8; r++)
      if (row_start[r] - row_start[r - 1] != edge_rows)
        error($sformatf("row %0d took %0d cycles, expected %0d", r - 1, row_start[r] - row_start[r - 1], edge_rows));
    for (int r = 10; r < rows; r++)
      if (row_start[r] - row_start[r - 1] != centre_rows)
        error($sformatf("row %0d took %0d cycles, expected %0d", r - 1, row_start[r] - row_start[r - 1], centre_rows));
    $display("cycle %0d: rows took %0d cycles without centres and %0d with centres (2W - 4 = %0d)",
             cycle, row_start[7] - row_start[6], row_start[rows - 1] - row_start[rows - 2], 2 * width - 4);
  endtask

  // Accesses during image 0
  task automatic traffic_image_0();
    wait (step_row == 2);
    cfg_check(12'h004, {23'd0, 1'b1, 5'd0, lane_id}, "LANE_STATUS in an image");
    // Table traffic in row 9 must cost no step, so writes go to entries that
    // image 0 does not use; reads go anywhere
    wait (step_row == 9);
    for (int i = 0; i < 40; i++) begin
      int e = random_below(256);
      int w = random_below(4);
      if (!region_used[e])
        write_entry(e, random_entry());
      else
        cfg_check(12'h800 + 12'(4 * e + w), table_entry[e][32 * w +: 32], "table during traffic");
    end
    cfg_put(12'h000, 32'(harris_k[1] | (score_shift[1] << 8)));
    cfg_put(12'(level + 1), grid_word[1]);
    $display("cycle %0d: next image's registers written during image 0", cycle);
  endtask

  // Accesses during image 1
  task automatic traffic_image_1();
    wait (step_row == 9);
    for (int r = 8; r < rows; r++)
      for (int j = 8; j < lane_columns; j += 5)
        if (step_row < rows - 1)
          write_entry(region_of(1, lane_x(j) - 4, r - 4), random_entry());
    $display("cycle %0d: entries in use rewritten during image 1", cycle);
  endtask

  initial begin
    wait (traffic_phase == 1);
    traffic_image_0();
    traffic_finished = 1;
    wait (traffic_phase == 2);
    traffic_image_1();
    traffic_finished = 2;
  end

  initial begin
    logic [31:0] status;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("side=%d", side));
    void'($value$plusargs("level=%d", level));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("gap=%d", gap));
    random_state = random_state ^ longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    samples_per_cycle = dut.SAMPLES_PER_CYCLE;
    width = 1920 >> level;
    half = width / 2;
    lane_columns = half + 5;
    lane_id = 3'(2 * random_below(4) + side);
    $display("kpd_lane_front_tb: seed %0d, lane %0d, level %0d, %0d rows, gap %0d%%, %0d samples per cycle",
             seed, lane_id, level, rows, gap, samples_per_cycle);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_registers();

    // Configuration of image 0
    for (int e = 0; e < 256; e++)
      table_entry[e] = random_entry();
    for (int n = 0; n < 2; n++) begin
      make_image(n);
      harris_k[n] = random_below(64);
      score_shift[n] = 4 + random_below(12);
      grid_word[n] = random_grid();
    end
    for (int e = 0; e < 256; e++)
      write_entry(e, table_entry[e]);
    cfg_put(12'h000, 32'(harris_k[0] | (score_shift[0] << 8)));
    cfg_put(12'(level + 1), grid_word[0]);
    $display("cycle %0d: table and registers loaded", cycle);

    // Image 0 with table traffic and next-image registers written during it
    for (int r = 8; r < rows; r++)
      for (int j = 8; j < lane_columns; j++)
        region_used[region_of(0, lane_x(j) - 4, r - 4)] = 1'b1;
    traffic_phase = 1;
    send_image(0);
    wait (traffic_finished == 1);
    wait (images_done == 1);
    if (gap == 0)
      check_row_timing();
    cfg_check(12'h004, {29'd0, lane_id}, "LANE_STATUS after an image");

    // Image 1 with the new registers
    image_number = 1;
    step_row = 0;
    step_column = 0;
    // Rewrite the entries in use with new content while image 1 runs
    traffic_phase = 2;
    send_image(1);
    wait (traffic_finished == 2);
    for (int waited = 0; expected.size() != 0 && waited < 20000; waited++)
      @(negedge clk);
    if (expected.size() != 0)
      error($sformatf("%0d score items never came", expected.size()));
    repeat (50) @(negedge clk);
    if (pix_credits != 4)
      error($sformatf("%0d of 4 pixel credits returned", pix_credits));

    $display("kpd_lane_front_tb: %0d steps and %0d score items checked, %0d non-zero scores, %0d records, %0d refetched entries, %0d old entries taken during a write, %0d cycles",
             steps_checked, items_checked, scored, records, refetches, old_entries_taken, cycle);
    if (steps_checked != 2 * rows * lane_columns)
      error($sformatf("%0d steps seen, expected %0d", steps_checked, 2 * rows * lane_columns));
    if (scored == 0)
      error("no centre passed the segment test, so the scores were not exercised");
    if (refetches == 0)
      error("no table write hit the fetched entry, so the refetch was not exercised");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
