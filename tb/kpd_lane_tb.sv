// Lane testbench

`timescale 1ns/1ps

module kpd_lane_tb;

  localparam int BEAT_DEPTH = 65536;
  localparam int CONFIG_DEPTH = 4096;
  localparam int RECORD_DEPTH = 16384;
  localparam int META_DEPTH = 64;
  localparam int MAX_IMAGES = 64;
  localparam int PIX_CREDITS = 4;
  localparam int KP_CREDITS = 2;
  localparam int CFG_LIMIT = 16;
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 30000;
  localparam int MAX_ERRORS = 10;
  localparam logic [11:0] LANE_CTRL = 12'h000;
  localparam logic [11:0] LANE_STATUS = 12'h004;
  localparam logic [11:0] TABLE_BASE = 12'h800;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_0610;
  localparam logic [31:0] LANE_CTRL_MASK = 32'h0000_1fff;
  localparam logic [31:0] GRID_MASK = 32'h7fff_ffff;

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

  kpd_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_id    (lane_id),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eoi    (pix_eoi),
    .pix_eol    (pix_eol),
    .pix_seam   (pix_seam),
    .pix_level  (pix_level),
    .pix_credit (pix_credit),
    .kp_valid   (kp_valid),
    .kp_data    (kp_data),
    .kp_last    (kp_last),
    .kp_credit  (kp_credit),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "basic_left";
  string case_name = "";
  real   period_ns = 1.0;
  int    seed = 1;
  int    cycle_limit = 400000;
  int    error_count = 0;
  bit    finished = 1'b0;

  // Case files
  logic [79:0] beat_file [0:BEAT_DEPTH-1];
  logic [43:0] config_file [0:CONFIG_DEPTH-1];
  logic [43:0] update_file [0:CONFIG_DEPTH-1];
  logic [63:0] record_file [0:RECORD_DEPTH-1];
  logic [31:0] meta_file [0:META_DEPTH-1];
  int          beat_count = 0;
  int          config_count = 0;
  int          update_count = 0;
  int          update_beat = 0;
  int          record_count = 0;
  int          meta_count = 0;
  logic [2:0]  case_lane = 3'd0;

  // Images of the case
  int image_count = 0;
  int image_first_beat [MAX_IMAGES];
  int image_beats [MAX_IMAGES];
  int image_first_record [MAX_IMAGES];
  int image_records [MAX_IMAGES];
  int image_level [MAX_IMAGES];
  int image_rows [MAX_IMAGES];
  int image_row_beats [MAX_IMAGES];
  bit image_complete [MAX_IMAGES];

  // Register and table model
  logic [31:0]  model_ctrl = LANE_CTRL_RESET;
  logic [31:0]  model_grid [3] = '{32'd0, 32'd0, 32'd0};
  logic [95:0]  model_staging = '0;
  logic [127:0] model_table [256];
  bit           model_known [256];
  bit           case_entry [256];
  logic [31:0]  case_ctrl = LANE_CTRL_RESET;
  logic [31:0]  case_grid [3] = '{32'd0, 32'd0, 32'd0};

  // Cycle count and reset history
  int cycle = 0;
  bit reset_previous = 1'b1;
  bit reset_before = 1'b1;
  bit was_quiet = 1'b0;
  int last_activity = 0;
  int garbage_first = -1;
  int garbage_last = -1;

  // Credits and records
  int pix_credits = PIX_CREDITS;
  int kp_held = 0;
  int kp_held_peak = 0;
  int pix_credits_low = PIX_CREDITS;
  bit pixels_done = 1'b0;
  int kp_to_return = 0;
  int kp_policy = 0;
  int kp_phase_left = 0;
  bit kp_phase_hold = 1'b0;
  int kp_return_percent = 100;
  int records_seen = 0;
  int last_record_cycle = 0;
  int beats_sent = 0;
  int credit_cycles [$];

  // Record scoreboard
  logic [63:0] expected [$];
  int          segment_end [$];
  bit          segment_prefix [$];
  int          alive [$] = '{0};

  // Configuration access state
  bit          cfg_pending = 1'b0;
  bit          cfg_pending_write = 1'b0;
  logic [11:0] cfg_pending_address = '0;
  int          cfg_issue_cycle = 0;
  logic [31:0] cfg_result = '0;
  int          cfg_count = 0;

  // Random numbers, one stream for the main sequence and one for the credit driver
  longint unsigned random_state [2] = '{64'h9e37_79b9_7f4a_7c15, 64'hd1b5_4a32_d192_ed03};

  function automatic int unsigned random_word(int stream);
    longint unsigned value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state[stream] = value;
    return value[63:32] ^ value[31:0];
  endfunction

  function automatic int random_below(int stream, int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word(stream) % limit);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  // Report and finish
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (finished)
      return;
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // Print a progress line, unless the verdict is out
  function automatic void note(string text);
    if (!finished)
      $display("%s", text);
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("%016h (lane %0d level %0d x %0d y %0d score %0d region %0d eoi %0d)",
                     record, record[63:61], record[60:59], record[58:48], record[47:37],
                     record[36:29], record[12:5], record[3]);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (!finished && cycle > cycle_limit) begin
      report_error($sformatf("watchdog, the run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
    if (!finished && cycle - last_activity > STALL_LIMIT) begin
      report_error($sformatf("watchdog, nothing moved at the ports for %0d cycles (%0d beats sent, %0d pixel credits held, %0d records, %0d record credits out, access open %0d)",
                             STALL_LIMIT, beats_sent, pix_credits, records_seen, kp_held, cfg_pending));
      finish_run();
    end
  end

  // Scoreboard of records
  function automatic bit holds(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int segment_of(int position);
    foreach (segment_end[s])
      if (position < segment_end[s])
        return s;
    return segment_end.size();
  endfunction

  function automatic int segment_start(int segment);
    return (segment == 0) ? 0 : segment_end[segment - 1];
  endfunction

  // Let a state inside a prefix segment skip the rest of it
  function automatic void close_alive();
    int index = 0;
    while (index < alive.size()) begin
      int segment = segment_of(alive[index]);
      if (segment < segment_end.size() && segment_prefix[segment] && !holds(alive, segment_end[segment]))
        alive.push_back(segment_end[segment]);
      index++;
    end
  endfunction

  function automatic void add_records(int image, bit prefix, bit drop_last);
    int count = image_records[image] - (drop_last ? 1 : 0);
    for (int i = 0; i < count; i++)
      expected.push_back(record_file[1 + image_first_record[image] + i]);
    segment_end.push_back(expected.size());
    segment_prefix.push_back(prefix);
  endfunction

  function automatic void match_record(logic [63:0] record);
    int next [$];
    int furthest = 0;
    close_alive();
    foreach (alive[i]) begin
      if (alive[i] > furthest)
        furthest = alive[i];
      if (alive[i] < expected.size() && expected[alive[i]] == record && !holds(next, alive[i] + 1))
        next.push_back(alive[i] + 1);
    end
    if (next.size() == 0) begin
      if (furthest < expected.size())
        report_error($sformatf("record %0d is %s, expected %s", records_seen, describe(record),
                               describe(expected[furthest])));
      else
        report_error($sformatf("record %0d is %s, no record expected", records_seen, describe(record)));
      return;
    end
    alive = next;
  endfunction

  function automatic bit records_complete();
    close_alive();
    return holds(alive, expected.size());
  endfunction

  // Close every segment at a reset; records of the image in reset may no longer come
  function automatic void seal_records();
    int last_start;
    close_alive();
    if (segment_end.size() > 0) begin
      last_start = segment_start(segment_end.size() - 1);
      if (!segment_prefix[segment_end.size() - 1])
        last_start = expected.size();
      foreach (alive[i])
        if (alive[i] >= last_start) begin
          alive.delete();
          alive.push_back(expected.size());
          return;
        end
      report_error("records of a finished image were missing when reset came");
    end
    alive.delete();
    alive.push_back(expected.size());
  endfunction

  // Port monitor
  //
  // Outputs are taken at the rising edge that ends their cycle. Ports must be
  // quiet from the second cycle of a reset through the first cycle after it,
  // which allows the lane one register on its reset input.
  always @(posedge clk) begin
    bit quiet;
    bit grace;
    quiet = !reset_previous && !reset_before;
    grace = !quiet && (!rst_n || !reset_previous);

    if (quiet && !was_quiet)
      seal_records();
    was_quiet = quiet;

    // Pixel credits
    if (pix_credit) begin
      last_activity = cycle;
      if (quiet)
        report_error("pix_credit during reset");
      else if (!grace) begin
        pix_credits++;
        credit_cycles.push_back(cycle);
        if (pix_credits > PIX_CREDITS)
          report_error("pix_credit returned more credits than beats sent");
      end
    end

    // Records and their credits
    if (kp_valid) begin
      last_activity = cycle;
      if (quiet)
        report_error($sformatf("kp_valid during reset with %s", describe(kp_data)));
      else if (!grace) begin
        if (kp_held >= KP_CREDITS)
          report_error($sformatf("kp_valid without a record credit, %s", describe(kp_data)));
        if (kp_last != kp_data[3])
          report_error($sformatf("kp_last is %0d with %s", kp_last, describe(kp_data)));
        kp_held++;
        kp_to_return++;
        if (kp_held > kp_held_peak)
          kp_held_peak = kp_held;
        match_record(kp_data);
        records_seen++;
        last_record_cycle = cycle;
      end
    end
    if (kp_credit && rst_n && !quiet && !grace)
      kp_held--;

    // Configuration answers
    if (cfg_rvalid) begin
      last_activity = cycle;
      if (quiet)
        report_error("cfg_rvalid during reset");
      else if (grace)
        cfg_pending = 1'b0;
      else if (!cfg_pending)
        report_error("cfg_rvalid without an access");
      else begin
        if (cycle - cfg_issue_cycle > CFG_LIMIT)
          report_error($sformatf("cfg_rvalid came %0d cycles after the access", cycle - cfg_issue_cycle));
        if (cycle <= cfg_issue_cycle)
          report_error("cfg_rvalid in the cycle of the access");
        if (cfg_pending_write && cfg_rdata != 32'd0)
          report_error($sformatf("write answered with cfg_rdata %08h", cfg_rdata));
        cfg_result = cfg_rdata;
        cfg_pending = 1'b0;
      end
    end else if (cfg_pending && !quiet && !grace && cycle - cfg_issue_cycle >= CFG_LIMIT) begin
      report_error($sformatf("no cfg_rvalid within %0d cycles of the access to %03h", CFG_LIMIT, cfg_pending_address));
      cfg_pending = 1'b0;
    end

    // Clear the bench's side of every handshake while in reset
    if (!rst_n) begin
      pix_credits = PIX_CREDITS;
      kp_held = 0;
      kp_to_return = 0;
      cfg_pending = 1'b0;
    end
    reset_before = reset_previous;
    reset_previous = rst_n;
  end

  // Record credit driver
  //
  // Policy 0 returns a credit in every cycle, 1 at random, and 2 withholds
  // credits for long stretches and then returns them at random.
  always @(negedge clk) begin
    kp_credit = 1'b0;
    if (cycle >= garbage_first && cycle <= garbage_last)
      kp_credit = chance(1, 50);
    else if (kp_to_return > 0) begin
      if (kp_policy == 2) begin
        if (kp_phase_left == 0) begin
          kp_phase_hold = chance(1, 50);
          kp_phase_left = kp_phase_hold ? random_range(1, 500, 4000) : random_range(1, 100, 1500);
        end
        kp_phase_left--;
        kp_credit = !kp_phase_hold && chance(1, 30);
      end else if (kp_policy == 1)
        kp_credit = chance(1, kp_return_percent);
      else
        kp_credit = 1'b1;
      if (kp_credit)
        kp_to_return--;
    end
  end

  // Case loading
  task automatic load_case(string name);
    string prefix = {"tests/cases/lane_", name};
    int record_image;
    foreach (beat_file[i])
      beat_file[i] = '0;
    foreach (record_file[i])
      record_file[i] = '0;
    foreach (config_file[i])
      config_file[i] = '0;
    foreach (meta_file[i])
      meta_file[i] = '0;

    // Fill each count with ones, so that a missing file leaves an impossible count
    beat_file[0] = '1;
    config_file[0] = '1;
    record_file[0] = '1;
    meta_file[0] = '1;
    $readmemh({prefix, "_beats.hex"}, beat_file);
    $readmemh({prefix, "_config.hex"}, config_file);
    $readmemh({prefix, "_records.hex"}, record_file);
    $readmemh({prefix, "_meta.hex"}, meta_file);
    beat_count = int'(beat_file[0]);
    config_count = int'(config_file[0]);
    record_count = int'(record_file[0]);
    meta_count = int'(meta_file[0]);
    case_lane = meta_file[1][2:0];
    if (beat_count <= 0 || beat_count >= BEAT_DEPTH || record_count <= 0 || record_count >= RECORD_DEPTH ||
        config_count < 0 || config_count >= CONFIG_DEPTH || meta_count <= 0) begin
      report_error($sformatf("case files %s_*.hex are missing or unusable: %0d beats, %0d writes, %0d records, %0d meta words",
                             prefix, beat_count, config_count, record_count, meta_count));
      finish_run();
      return;
    end

    // Split the beats into images
    image_count = 0;
    for (int i = 1; i <= beat_count; i++) begin
      if (beat_file[i][64]) begin
        if (image_count == MAX_IMAGES) begin
          report_error("case has too many images");
          finish_run();
          return;
        end
        image_first_beat[image_count] = i;
        image_beats[image_count] = 0;
        image_level[image_count] = int'(beat_file[i][69:68]);
        image_rows[image_count] = 0;
        image_row_beats[image_count] = 0;
        image_complete[image_count] = 1'b0;
        image_count++;
      end
      if (image_count == 0) begin
        report_error("case beats do not start with pix_sof");
        finish_run();
        return;
      end
      image_beats[image_count - 1]++;
      if (beat_file[i][66])
        image_complete[image_count - 1] = 1'b1;
      if (beat_file[i][65]) begin
        if (image_rows[image_count - 1] == 0)
          image_row_beats[image_count - 1] = image_beats[image_count - 1];
        image_rows[image_count - 1]++;
      end
    end

    // Give each record to its image; an image cut by the next pix_sof has no
    // end-of-image record, so its records are told from the next image's by level
    record_image = 0;
    for (int i = 0; i < image_count; i++) begin
      image_first_record[i] = 0;
      image_records[i] = 0;
    end
    for (int i = 0; i < record_count; i++) begin
      logic [63:0] record = record_file[1 + i];
      while (record_image < image_count && !image_complete[record_image] &&
             int'(record[60:59]) != image_level[record_image]) begin
        record_image++;
        if (record_image < image_count)
          image_first_record[record_image] = i;
      end
      if (record_image >= image_count) begin
        report_error($sformatf("case record %0d belongs to no image", i));
        finish_run();
        return;
      end
      image_records[record_image]++;
      if (record[3]) begin
        if (!image_complete[record_image]) begin
          report_error($sformatf("case has an end-of-image record for cut image %0d", record_image));
          finish_run();
          return;
        end
        record_image++;
        if (record_image < image_count)
          image_first_record[record_image] = i + 1;
      end
    end
    for (int i = 0; i < image_count; i++)
      if (image_complete[i] && (image_records[i] == 0 || !record_file[image_first_record[i] + image_records[i]][3])) begin
        report_error($sformatf("case image %0d has no end-of-image record", i));
        finish_run();
        return;
      end
    if (meta_count < 5 || int'(meta_file[2]) != beat_count || int'(meta_file[3]) != record_count) begin
      report_error("case meta does not match its beats and records");
      finish_run();
      return;
    end

    // Writes for the pause after beat word 5, when the case has one
    update_beat = (meta_count >= 6) ? int'(meta_file[6]) : 0;
    update_count = 0;
    if (update_beat > 0) begin
      foreach (update_file[i])
        update_file[i] = '0;
      update_file[0] = '1;
      $readmemh({prefix, "_update.hex"}, update_file);
      update_count = int'(update_file[0]);
      if (update_beat >= beat_count || update_count <= 0 || update_count >= CONFIG_DEPTH) begin
        report_error($sformatf("case %s has a pause after beat %0d of %0d with %0d writes",
                               name, update_beat, beat_count, update_count));
        finish_run();
        return;
      end
    end

    // Take the register and table content that the case loads
    for (int i = 0; i < 256; i++)
      case_entry[i] = 1'b0;
    for (int i = 1; i <= config_count; i++) begin
      logic [11:0] address = config_file[i][43:32];
      logic [31:0] data = config_file[i][31:0];
      if (address >= TABLE_BASE && address < 12'hc00)
        case_entry[address[9:2]] = 1'b1;
      else if (address == LANE_CTRL)
        case_ctrl = data & LANE_CTRL_MASK;
      else if (address >= 12'h001 && address <= 12'h003)
        case_grid[address - 1] = data & GRID_MASK;
    end

    note($sformatf("case %s: lane %0d, %0d images, %0d beats, %0d writes, %0d records, %0d step cycles",
             name, case_lane, image_count, beat_count, config_count, record_count, meta_file[5]));
    for (int i = 0; i < image_count; i++) begin
      string cut_mark = image_complete[i] ? "" : ", cut";
      note($sformatf("  image %0d: level %0d, %0d rows of %0d beats, %0d records%s",
               i, image_level[i], image_rows[i], image_row_beats[i], image_records[i], cut_mark));
    end
  endtask

  // Register model
  task automatic model_reset();
    model_ctrl = LANE_CTRL_RESET;
    model_grid = '{32'd0, 32'd0, 32'd0};
    model_staging = '0;
  endtask

  task automatic model_write(logic [11:0] address, logic [31:0] data);
    if (address == LANE_CTRL)
      model_ctrl = data & LANE_CTRL_MASK;
    else if (address >= 12'h001 && address <= 12'h003)
      model_grid[address - 1] = data & GRID_MASK;
    else if (address >= TABLE_BASE && address < 12'hc00) begin
      case (address[1:0])
        2'd0: model_staging[31:0] = data;
        2'd1: model_staging[63:32] = data;
        2'd2: model_staging[95:64] = data;
        default: begin
          model_table[address[9:2]] = {data, model_staging};
          model_known[address[9:2]] = 1'b1;
        end
      endcase
    end
  endtask

  // Expected read data and the bits that are known
  task automatic model_read(logic [11:0] address, output logic [31:0] data, output logic [31:0] known);
    data = '0;
    known = '1;
    if (address == LANE_CTRL)
      data = model_ctrl;
    else if (address >= 12'h001 && address <= 12'h003)
      data = model_grid[address - 1];
    else if (address == LANE_STATUS) begin
      data = {29'd0, lane_id};
      known = ~32'h0000_0100;
    end else if (address >= TABLE_BASE && address < 12'hc00) begin
      data = model_table[address[9:2]][32 * address[1:0] +: 32];
      if (!model_known[address[9:2]])
        known = '0;
    end
  endtask

  // Pixel driver
  task automatic pixels_idle();
    pix_valid = 1'b0;
    pix_data = {random_word(0), random_word(0)};
    {pix_sof, pix_eoi, pix_eol, pix_seam} = 4'(random_word(0));
    pix_level = 2'(random_word(0));
  endtask

  task automatic drive_beat(int index);
    logic [79:0] beat = beat_file[index];
    pix_valid = 1'b1;
    pix_data = beat[63:0];
    pix_sof = beat[64];
    pix_eol = beat[65];
    pix_eoi = beat[66];
    pix_seam = beat[67];
    pix_level = beat[69:68];

    // Vary the level on other beats, since only the one with pix_sof counts
    if (!beat[64])
      pix_level = 2'(random_word(0));
  endtask

  // Send beats first to first + count - 1 under the credit protocol, from a falling edge
  task automatic send_beats(int first, int count, int gap_percent);
    int sent = 0;
    while (sent < count) begin
      if (pix_credits > 0 && !chance(0, gap_percent)) begin
        drive_beat(first + sent);
        pix_credits--;
        if (pix_credits < pix_credits_low)
          pix_credits_low = pix_credits;
        beats_sent++;
        last_activity = cycle;
        sent++;
      end else
        pixels_idle();
      @(negedge clk);
    end
    pixels_idle();
  endtask

  task automatic send_image(int image, int gap_percent);
    send_beats(image_first_beat[image], image_beats[image], gap_percent);
  endtask

  // Configuration driver
  task automatic cfg_idle();
    cfg_valid = 1'b0;
    cfg_write = 1'(random_word(0));
    cfg_addr = 12'(random_word(0));
    cfg_wdata = random_word(0);
  endtask

  // Present one access in the current cycle, without waiting for its answer
  task automatic cfg_issue(bit write, logic [11:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_pending = 1'b1;
    cfg_pending_write = write;
    cfg_pending_address = address;
    cfg_issue_cycle = cycle;
    cfg_count++;
    last_activity = cycle;
    if (write)
      model_write(address, data);
    @(negedge clk);
    cfg_idle();
  endtask

  task automatic cfg_wait();
    while (cfg_pending)
      @(negedge clk);
  endtask

  task automatic cfg_write_word(logic [11:0] address, logic [31:0] data);
    cfg_issue(1'b1, address, data);
    cfg_wait();
  endtask

  task automatic cfg_read_word(logic [11:0] address, output logic [31:0] data);
    cfg_issue(1'b0, address, '0);
    cfg_wait();
    data = cfg_result;
  endtask

  // Read a word and compare it with the model
  task automatic cfg_check(logic [11:0] address, string what);
    logic [31:0] seen;
    logic [31:0] want;
    logic [31:0] known;
    model_read(address, want, known);
    cfg_read_word(address, seen);
    if ((seen & known) != (want & known))
      report_error($sformatf("%s: word %03h reads %08h, expected %08h", what, address, seen, want));
  endtask

  task automatic cfg_gap(int most);
    repeat (random_below(0, most + 1))
      @(negedge clk);
  endtask

  // Load the case's writes, registers only or all
  task automatic load_config(bit with_table, int most_gap);
    for (int i = 1; i <= config_count; i++) begin
      logic [11:0] address = config_file[i][43:32];
      if (with_table || address < TABLE_BASE) begin
        cfg_write_word(address, config_file[i][31:0]);
        cfg_gap(most_gap);
      end
    end
  endtask

  task automatic load_registers(int most_gap);
    cfg_write_word(LANE_CTRL, case_ctrl);
    cfg_gap(most_gap);
    for (int level = 0; level < 3; level++) begin
      cfg_write_word(12'(level + 1), case_grid[level]);
      cfg_gap(most_gap);
    end
  endtask

  // Reset for a number of cycles, with random traffic on every input while it lasts
  task automatic apply_reset(int length, bit garbage);
    garbage_first = garbage ? cycle : -1;
    garbage_last = garbage ? cycle + length - 1 : -1;
    for (int i = 0; i < length; i++) begin
      rst_n = 1'b0;
      if (garbage) begin
        pixels_idle();
        pix_valid = chance(0, 50);
        cfg_idle();
        cfg_valid = chance(0, 30);
      end else begin
        pixels_idle();
        cfg_idle();
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    pixels_idle();
    cfg_idle();
    model_reset();
    last_activity = cycle;
  endtask

  // Wait until every expected record has come; a run that has failed stops
  // waiting once records have stopped for a while
  task automatic wait_records(int limit, string what);
    int start = cycle;
    while (!records_complete()) begin
      if (error_count > 0 && cycle - last_record_cycle > 5000 && cycle - start > 5000)
        finish_run();
      if (cycle - start > limit) begin
        report_error($sformatf("%s: records still missing after %0d cycles, %0d seen", what, limit,
                               records_seen));
        return;
      end
      @(negedge clk);
    end
    note($sformatf("cycle %0d: %s complete, %0d records so far", cycle, what, records_seen));
  endtask

  task automatic settle(int cycles);
    repeat (cycles)
      @(negedge clk);
    if (pix_credits != PIX_CREDITS)
      report_error($sformatf("%0d of %0d pixel credits came back", pix_credits, PIX_CREDITS));
    if (kp_held != 0)
      report_error($sformatf("%0d record credits were still out at the end", kp_held));
    if (!records_complete())
      report_error("records missing at the end");
  endtask

  // Row time of an image in steady state
  function automatic int row_cycles(int image);
    int width = 1920 >> image_level[image];
    return 2 * width - 4;
  endfunction

  // Startup shared by every run
  task automatic start_run(string name);
    case_name = name;
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);
    lane_id = case_lane;
    for (int i = 0; i < 256; i++)
      model_known[i] = 1'b0;
    @(negedge clk);
    apply_reset(RESET_CYCLES + 4, 1'b0);
  endtask

  // Runs
  //
  // Each run loads its case, resets the lane and ends with the port
  // bookkeeping checked by settle.

  task automatic run_levels();
    start_run("levels");
    load_config(1'b1, 0);
    note($sformatf("cycle %0d: configuration loaded", cycle));
    for (int image = 0; image < image_count; image++)
      add_records(image, 1'b0, 1'b0);
    send_beats(1, beat_count, 0);
    note($sformatf("cycle %0d: %0d images sent back to back", cycle, image_count));
    wait_records(200000, "records");
    settle(2000);
  endtask

  task automatic run_dense();
    start_run("dense");
    load_config(1'b1, 2);
    note($sformatf("cycle %0d: configuration loaded", cycle));

    // Withhold record credits for long stretches, then return one in ten at random
    for (int pass = 0; pass < 2; pass++) begin
      kp_policy = (pass == 0) ? 2 : 1;
      kp_return_percent = 10;
      for (int image = 0; image < image_count; image++) begin
        add_records(image, 1'b0, 1'b0);
        send_image(image, 20);
        note($sformatf("cycle %0d: image %0d sent, %0d records so far", cycle, image, records_seen));
      end
      wait_records(400000, (pass == 0) ? "records under withheld credits" : "records under random credits");
    end
    kp_policy = 0;
    if (kp_held_peak != KP_CREDITS)
      report_error($sformatf("at most %0d records were waiting for credits, the lane has %0d", kp_held_peak, KP_CREDITS));
    settle(2000);
  endtask

  // Check the row times of image 0 from the pixel credits of each row's first beat
  task automatic check_row_cycles(bit print_figure);
    int first_beat = image_first_beat[0];
    int width = 1920 >> image_level[0];
    int row_start [$];
    int period = 0;
    int edge_period = 0;
    if (image_rows[0] < 14 || credit_cycles.size() < image_beats[0]) begin
      report_error($sformatf("row timing needs 14 rows and every credit, has %0d rows and %0d credits",
                             image_rows[0], credit_cycles.size()));
      return;
    end
    for (int beat = 0; beat < image_beats[0]; beat++)
      if (beat == 0 || beat_file[first_beat + beat - 1][65])
        row_start.push_back(credit_cycles[beat]);

    // Rows 1 to 6 take one cycle per column
    for (int row = 2; row < 8; row++) begin
      edge_period = row_start[row] - row_start[row - 1];
      if (edge_period != width / 2 + 5)
        report_error($sformatf("row %0d took %0d cycles, expected %0d", row - 1, edge_period, width / 2 + 5));
    end

    // Centre rows from row 10 take 2W - 4
    for (int row = 11; row < image_rows[0]; row++) begin
      period = row_start[row] - row_start[row - 1];
      if (period != row_cycles(0))
        report_error($sformatf("centre row %0d took %0d cycles, expected %0d", row - 1, period, row_cycles(0)));
    end
    note($sformatf("cycle %0d: rows of %0d pixels took %0d cycles at the edge and %0d in the centre",
             cycle, width, edge_period, period));
    if (print_figure && !finished) begin
      $display("FIGURE lane_row_cycles %0d", period);
      $display("FIGURE lane_edge_row_cycles %0d", edge_period);
    end
  endtask

  task automatic run_table();
    int gap = 30;
    int free_entries [$];
    int entry;
    int other;
    int rest;
    int passes;
    logic [31:0] word;
    logic [31:0] pattern [4];
    logic [127:0] keep;
    start_run("basic_right");
    load_registers(0);
    for (int i = 0; i < 256; i++)
      if (!case_entry[i])
        free_entries.push_back(i);
    if (free_entries.size() < 2) begin
      report_error("table case leaves fewer than two entries unused");
      return;
    end
    for (int image = 0; image < image_count; image++)
      add_records(image, 1'b0, 1'b0);

    // Load the table while rows 0 to 7 of the first image flow
    fork
      send_beats(image_first_beat[0], 8 * image_row_beats[0], 70);
      load_config(1'b1, 1);
    join
    note($sformatf("cycle %0d: table loaded during rows 0 to 7, %0d accesses", cycle, cfg_count));

    fork
      // Keep the pixels flowing
      begin
        rest = image_beats[0] - 8 * image_row_beats[0];
        send_beats(image_first_beat[0] + 8 * image_row_beats[0], rest, gap);
        for (int image = 1; image < image_count; image++)
          send_image(image, gap);
        pixels_done = 1'b1;
        note($sformatf("cycle %0d: all beats sent", cycle));
      end

      begin
        // Read back every entry that the case loaded
        for (int i = 0; i < 256; i++)
          if (case_entry[i])
            for (int w = 0; w < 4; w++)
              cfg_check(TABLE_BASE + 12'(4 * i + w), "table read-back");
        note($sformatf("cycle %0d: table read back", cycle));

        // Load two unused entries whole
        entry = free_entries[random_below(0, free_entries.size())];
        do
          other = free_entries[random_below(0, free_entries.size())];
        while (other == entry);
        for (int w = 0; w < 4; w++) begin
          pattern[w] = random_word(0);
          cfg_write_word(TABLE_BASE + 12'(4 * entry + w), pattern[w]);
        end
        for (int w = 0; w < 4; w++)
          cfg_write_word(TABLE_BASE + 12'(4 * other + w), random_word(0));
        for (int w = 0; w < 4; w++) begin
          cfg_check(TABLE_BASE + 12'(4 * entry + w), "whole entry write");
          cfg_check(TABLE_BASE + 12'(4 * other + w), "whole entry write");
        end

        // Words 0 to 2 alone never reach the table
        for (int w = 0; w < 3; w++)
          cfg_write_word(TABLE_BASE + 12'(4 * entry + w), random_word(0));
        for (int w = 0; w < 4; w++) begin
          cfg_read_word(TABLE_BASE + 12'(4 * entry + w), word);
          if (word != pattern[w])
            report_error($sformatf("entry %0d word %0d reads %08h after words 0 to 2 without word 3, expected %08h",
                                   entry, w, word, pattern[w]));
        end

        // A word 3 alone writes the staging register, whichever entry words 0 to 2 named
        for (int w = 0; w < 3; w++)
          cfg_write_word(TABLE_BASE + 12'(4 * other + w), random_word(0));
        cfg_write_word(TABLE_BASE + 12'(4 * entry + 3), random_word(0));
        for (int w = 0; w < 4; w++) begin
          cfg_check(TABLE_BASE + 12'(4 * entry + w), "word 3 alone");
          cfg_check(TABLE_BASE + 12'(4 * other + w), "entry named only by words 0 to 2");
        end

        // A second word 3 writes the same staging content again
        cfg_write_word(TABLE_BASE + 12'(4 * other + 3), random_word(0));
        for (int w = 0; w < 4; w++)
          cfg_check(TABLE_BASE + 12'(4 * other + w), "second word 3 from the same staging");

        note($sformatf("cycle %0d: partial writes checked", cycle));

        // Rewrite every entry in use with its own content until the last beat is sent
        passes = 0;
        while (!pixels_done) begin
          for (int i = 0; i < 256; i++)
            if (case_entry[i]) begin
              keep = model_table[i];
              for (int w = 0; w < 4; w++)
                cfg_write_word(TABLE_BASE + 12'(4 * i + w), keep[32 * w +: 32]);
            end
          passes++;
        end
        note($sformatf("cycle %0d: entries in use rewritten %0d times with their own content", cycle, passes));

        // Read back the entries in use once more
        for (int i = 0; i < 256; i++)
          if (case_entry[i])
            for (int w = 0; w < 4; w++)
              cfg_check(TABLE_BASE + 12'(4 * i + w), "table read-back after the rewrites");
      end
    join
    wait_records(200000, "records");
    settle(2000);
  endtask

  task automatic run_registers();
    logic [11:0] unlisted [$];
    logic [31:0] word;
    logic [31:0] value;
    logic [2:0] order [8];
    int entry;
    int target;
    start_run("basic_left");

    // Reset values
    cfg_check(LANE_CTRL, "reset value");
    for (int level = 0; level < 3; level++)
      cfg_check(12'(level + 1), "reset value");
    cfg_read_word(LANE_STATUS, word);
    if (word != {29'd0, lane_id})
      report_error($sformatf("LANE_STATUS reads %08h after reset with lane_id %0d", word, lane_id));

    // Read-back of every writable bit, both ways
    for (int pass = 0; pass < 4; pass++) begin
      value = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? 32'h0000_0000 : random_word(0);
      cfg_write_word(LANE_CTRL, value);
      for (int level = 0; level < 3; level++)
        cfg_write_word(12'(level + 1), value ^ (32'h1111_1111 << level));
      cfg_check(LANE_CTRL, "read-back");
      for (int level = 0; level < 3; level++)
        cfg_check(12'(level + 1), "read-back");
    end

    // LANE_STATUS ignores writes
    cfg_write_word(LANE_STATUS, 32'hffff_ffff);
    cfg_read_word(LANE_STATUS, word);
    if (word != {29'd0, lane_id})
      report_error($sformatf("LANE_STATUS reads %08h after a write", word));

    // Unlisted addresses read zero and ignore writes
    for (int i = 0; i < 4; i++)
      unlisted.push_back(12'h005 + 12'(i));
    for (int bit_index = 3; bit_index < 11; bit_index++)
      unlisted.push_back(12'h001 << bit_index);
    unlisted.push_back(12'h401);
    unlisted.push_back(12'h404);
    unlisted.push_back(12'h7ff);
    for (int i = 0; i < 5; i++)
      unlisted.push_back(12'hc00 + 12'(i));
    unlisted.push_back(12'he00);
    unlisted.push_back(12'hfff);
    repeat (10)
      unlisted.push_back(12'h005 + 12'(random_below(0, 12'h7fb)));
    repeat (10)
      unlisted.push_back(12'hc00 + 12'(random_below(0, 12'h400)));

    // Give known content to every table entry under an unlisted word, then fill the staging register
    foreach (unlisted[i])
      if (unlisted[i] >= 12'hc00)
        for (int w = 0; w < 4; w++)
          cfg_write_word({unlisted[i][11:2], 2'(w)} - 12'h400, random_word(0));
    entry = random_below(0, 256);
    for (int w = 0; w < 4; w++)
      cfg_write_word(TABLE_BASE + 12'(4 * entry + w), random_word(0));
    for (int w = 0; w < 3; w++)
      cfg_write_word(TABLE_BASE + 12'(4 * entry + w), random_word(0));

    foreach (unlisted[i]) begin
      cfg_write_word(unlisted[i], random_word(0) | 32'h1);
      cfg_read_word(unlisted[i], word);
      if (word != 32'd0)
        report_error($sformatf("unlisted word %03h reads %08h", unlisted[i], word));
    end
    cfg_check(LANE_CTRL, "after writes to unlisted words");
    for (int level = 0; level < 3; level++)
      cfg_check(12'(level + 1), "after writes to unlisted words");
    cfg_check(LANE_STATUS, "after writes to unlisted words");
    for (int w = 0; w < 4; w++)
      cfg_check(TABLE_BASE + 12'(4 * entry + w), "table after writes to unlisted words");
    foreach (unlisted[i])
      if (unlisted[i] >= 12'hc00)
        for (int w = 0; w < 4; w++)
          cfg_check({unlisted[i][11:2], 2'(w)} - 12'h400, "table word under an unlisted word");

    // A word 3 alone shows the staging register untouched by the unlisted writes
    cfg_write_word(TABLE_BASE + 12'(4 * entry + 3), random_word(0));
    for (int w = 0; w < 4; w++)
      cfg_check(TABLE_BASE + 12'(4 * entry + w), "staging after writes to unlisted words");
    note($sformatf("cycle %0d: register map checked, %0d accesses", cycle, cfg_count));

    // LANE_STATUS follows lane_id through resets
    for (int i = 0; i < 8; i++)
      order[i] = 3'(i);
    for (int i = 7; i > 0; i--) begin
      int j = random_below(0, i + 1);
      logic [2:0] swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 8; i++) begin
      lane_id = order[i];
      apply_reset(RESET_CYCLES, 1'b0);
      cfg_read_word(LANE_STATUS, word);
      if (word != {29'd0, lane_id})
        report_error($sformatf("LANE_STATUS reads %08h with lane_id %0d", word, lane_id));
      cfg_check(LANE_CTRL, "reset value");
    end
    lane_id = case_lane;
    apply_reset(RESET_CYCLES, 1'b0);
    note($sformatf("cycle %0d: LANE_STATUS lane id checked for every lane_id", cycle));

    // Registers written during an image wait for the next image
    load_config(1'b1, 0);
    add_records(0, 1'b0, 1'b0);
    fork
      send_image(0, 10);
      begin
        target = beats_sent + image_beats[0] / 2;
        while (beats_sent < target)
          @(negedge clk);
        cfg_read_word(LANE_STATUS, word);
        if (word[8] != 1'b1)
          report_error($sformatf("LANE_STATUS reads %08h in mid-image, image in progress is clear", word));
        cfg_write_word(LANE_CTRL, random_word(0));
        for (int level = 0; level < 3; level++)
          cfg_write_word(12'(level + 1), random_word(0));
        cfg_check(LANE_CTRL, "write in mid-image");
        note($sformatf("cycle %0d: registers overwritten in mid-image", cycle));
      end
    join
    wait_records(200000, "image with registers overwritten");
    repeat (200)
      @(negedge clk);
    cfg_read_word(LANE_STATUS, word);
    if (word != {29'd0, lane_id})
      report_error($sformatf("LANE_STATUS reads %08h after the image", word));
    load_registers(0);
    add_records(0, 1'b0, 1'b0);
    send_image(0, 0);
    wait_records(200000, "image with registers restored");

    // A reset in mid-image leaves no image in progress
    add_records(0, 1'b1, 1'b0);
    send_beats(image_first_beat[0], image_beats[0] / 2, 0);
    cfg_read_word(LANE_STATUS, word);
    if (word[8] != 1'b1)
      report_error($sformatf("LANE_STATUS reads %08h in mid-image before the reset", word));
    apply_reset(RESET_CYCLES, 1'b0);
    cfg_read_word(LANE_STATUS, word);
    if (word != {29'd0, lane_id})
      report_error($sformatf("LANE_STATUS reads %08h after a reset in mid-image", word));
    settle(2000);
  endtask

  task automatic run_reset();
    int row_beats;
    int cut;
    int first;
    logic [31:0] word;
    int entry;
    int free_entries [$];
    start_run("basic_left");
    row_beats = image_row_beats[0];
    first = image_first_beat[0];
    load_config(1'b1, 0);
    for (int i = 0; i < 256; i++)
      if (!case_entry[i])
        free_entries.push_back(i);
    note($sformatf("cycle %0d: configuration loaded", cycle));

    for (int round = 0; round < 6; round++) begin
      // Traffic up to a random point, with the staging register left full
      for (int w = 0; w < 3; w++)
        cfg_write_word(TABLE_BASE + 12'(w), random_word(0) | 32'h1);
      add_records(0, 1'b1, 1'b0);
      case (round)
        0: cut = random_range(0, 1, 8 * row_beats);
        1: cut = random_range(0, 9 * row_beats, image_beats[0] - 1);
        2: cut = image_beats[0];
        default: cut = random_range(0, 1, image_beats[0]);
      endcase
      if (round >= 3)
        kp_policy = 2;
      send_beats(first, cut, 20);
      if (round == 2)
        repeat (random_range(0, 0, 3 * row_cycles(0)))
          @(negedge clk);
      else
        repeat (random_range(0, 0, 5))
          @(negedge clk);

      // An access left open into the reset
      if (round == 1)
        cfg_issue(1'b1, LANE_CTRL, 32'h0000_1fff);
      if (round >= 3 && free_entries.size() > 0) begin
        entry = free_entries[random_below(0, free_entries.size())];
        cfg_issue(chance(0, 50), TABLE_BASE + 12'(4 * entry + random_below(0, 4)), random_word(0));
        model_known[entry] = 1'b0;
      end
      repeat (random_range(0, 0, 2))
        @(negedge clk);
      note($sformatf("cycle %0d: reset after %0d beats and %0d records", cycle, cut, records_seen));
      apply_reset(RESET_CYCLES, 1'b1);
      kp_policy = 0;

      // The first cycle after reset carries an access and a first beat
      drive_beat(first);
      pix_credits--;
      beats_sent++;
      cfg_issue(1'b0, LANE_CTRL, '0);

      // Two rows of an image under the reset values, while the registers are loaded
      fork
        send_beats(first + 1, 2 * row_beats - 1, 10);
        begin
          cfg_wait();
          if (cfg_result != LANE_CTRL_RESET)
            report_error($sformatf("LANE_CTRL reads %08h in the first access after reset", cfg_result));
          load_registers(1);
        end
      join

      // Reset clears the staging register and keeps the table
      if (free_entries.size() > 0) begin
        entry = free_entries[random_below(0, free_entries.size())];
        cfg_write_word(TABLE_BASE + 12'(4 * entry + 3), random_word(0));
        for (int w = 0; w < 3; w++) begin
          cfg_read_word(TABLE_BASE + 12'(4 * entry + w), word);
          if (word != 32'd0)
            report_error($sformatf("staging word %0d held %08h through reset", w, word));
        end
      end

      // A full image restarts the lane with the table kept through reset
      add_records(0, 1'b0, 1'b0);
      send_image(0, 10);
      wait_records(200000, $sformatf("image after reset %0d", round));
    end
    settle(2000);
  endtask

  task automatic run_abort();
    int cut [4];
    int row_beats;
    int last;
    start_run("abort");
    load_config(1'b1, 0);
    note($sformatf("cycle %0d: configuration loaded", cycle));

    // The case as written, with its cut image
    for (int image = 0; image < image_count; image++)
      add_records(image, 1'b0, 1'b0);
    send_beats(1, beat_count, 10);
    wait_records(200000, "case");

    // Cut the last image in rows 0 to 7, after a centre row, mid-row and after one beat
    last = image_count - 1;
    row_beats = image_row_beats[last];
    cut[0] = random_range(0, 2, 8 * row_beats - 1);
    cut[1] = random_range(0, 9, image_rows[last] - 2) * row_beats;
    cut[2] = random_range(0, 10 * row_beats + 1, image_beats[last] - 2);
    cut[3] = 1;
    for (int i = 0; i < 4; i++) begin
      add_records(last, 1'b1, 1'b1);
      send_beats(image_first_beat[last], cut[i], 15);
      note($sformatf("cycle %0d: image cut after %0d of %0d beats, %0d records so far", cycle, cut[i],
               image_beats[last], records_seen));
    end
    add_records(last, 1'b0, 1'b0);
    send_image(last, 15);
    wait_records(200000, "records");
    settle(2000);
  endtask

  // Send each near-threshold case once, pausing the lane where the case
  // asks and applying its table writes while no step is under way
  task automatic run_near();
    string names [2] = '{"near_low", "near_high"};
    int wait_start;
    foreach (names[n]) begin
      start_run(names[n]);
      load_config(1'b1, 0);
      note($sformatf("cycle %0d: configuration loaded", cycle));
      for (int image = 0; image < image_count; image++)
        add_records(image, 1'b0, 1'b0);
      if (update_beat > 0) begin
        send_beats(1, update_beat, 10);

        // Let the lane take every beat and finish its steps
        wait_start = cycle;
        while (pix_credits != PIX_CREDITS && cycle - wait_start < 2000)
          @(negedge clk);
        if (pix_credits != PIX_CREDITS)
          report_error($sformatf("only %0d pixel credits came back in the pause", pix_credits));
        repeat (300)
          @(negedge clk);
        for (int i = 1; i <= update_count; i++)
          cfg_write_word(update_file[i][43:32], update_file[i][31:0]);
        note($sformatf("cycle %0d: paused after beat %0d, %0d table writes applied", cycle, update_beat,
                       update_count));
        send_beats(1 + update_beat, beat_count - update_beat, 10);
      end else
        send_beats(1, beat_count, 10);
      wait_records(200000, names[n]);
      settle(500);
    end
  endtask

  // Send the case's images a number of times back to back
  task automatic run_case(string name, int passes, int gap_percent, bit measure, bit print_figure);
    start_run(name);
    load_config(1'b1, 0);
    note($sformatf("cycle %0d: configuration loaded", cycle));
    credit_cycles.delete();
    for (int pass = 0; pass < passes; pass++)
      for (int image = 0; image < image_count; image++) begin
        add_records(image, 1'b0, 1'b0);
        send_image(image, gap_percent);
        note($sformatf("cycle %0d: image %0d sent", cycle, image));
      end
    wait_records(200000, "records");
    settle(2000);
    if (measure) begin
      check_row_cycles(print_figure);
      if (pix_credits_low != 0)
        report_error($sformatf("the lane never held four beats, at least %0d credits stayed home", pix_credits_low));
    end
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    random_state[0] = random_state[0] ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    random_state[1] = random_state[1] ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    note($sformatf("lane bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    pixels_idle();
    cfg_idle();

    case (test_name)
      "throughput": run_case("seam_pair_2", 1, 0, 1'b1, 1'b1);
      "seam_pair": run_case("seam_pair_3", 1, 0, 1'b1, 1'b0);
      "basic_left": run_case("basic_left", 2, 5, 1'b0, 1'b0);
      "basic_right": run_case("basic_right", 2, 5, 1'b0, 1'b0);
      "levels": run_levels();
      "dense": run_dense();
      "table": run_table();
      "registers": run_registers();
      "reset": run_reset();
      "abort": run_abort();
      "near": run_near();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("cycle %0d: %s done, %0d records, %0d configuration accesses, %0d errors",
                   cycle, test_name, records_seen, cfg_count, error_count));
    finish_run();
  end

endmodule
