// Hirson-KPD top testbench

module kpd_top_tb;

  // Case file depths
  localparam int BEAT_DEPTH = 1 << 19;
  localparam int RECORD_DEPTH = 1 << 17;
  localparam int CONFIG_DEPTH = 1 << 15;
  localparam int META_DEPTH = 256;

  // Register map
  localparam logic [15:0] TOP_ID_ADDRESS = 16'h0000;
  localparam logic [15:0] TOP_STATUS_ADDRESS = 16'h0004;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4B50_4431;
  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_0610;
  localparam logic [31:0] LANE_CTRL_MASK = 32'h0000_1FFF;
  localparam logic [31:0] GRID_MASK = 32'h7FFF_FFFF;
  localparam int LANE_STATUS_WORD = 4;

  // Reset and handshake figures
  localparam real CORE_RESET_MIN_NS = 4.0;
  localparam real APB_RESET_MIN_NS = 10.0;
  localparam int CORE_STRETCH_EDGES = 16;
  localparam int APB_TIMEOUT_CYCLES = 256;
  localparam int APB_HANG_CYCLES = 400;
  localparam real MIN_GPIX_PER_S = 2.0;

  // Camera step states
  localparam int STEP_OUT = 0;
  localparam int STEP_LEFT = 1;
  localparam int STEP_IN = 2;

  // APB phases seen by the reset injectors
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;
  localparam int PHASE_READY = 3;

  // Ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tdest = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  kpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "";
  string group_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real clk_period_ns = 1.0;
  real pclk_period_ns = 5.003;
  real watchdog_ns = 1.0e6;
  bit clocks_ready = 1'b0;
  bit reset_applied = 1'b0;
  bit clk_run = 1'b1;
  bit pclk_run = 1'b1;
  int error_count = 0;

  // Progress counters
  int records_checked = 0;
  int apb_accesses = 0;
  int apb_wait_min = 1 << 30;
  int apb_wait_max = 0;
  int resets_applied = 0;

  // Messages

  // Nothing is printed once the verdict is out
  bit verdict_given = 1'b0;

  function automatic void note(string text);
    if (!verdict_given)
      $display("[%t] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (verdict_given)
      return;
    error_count++;
    $display("[%t] ERROR %s", $realtime, text);
    if (error_count >= 40)
      give_up($sformatf("stopped after %0d errors", error_count));
  endfunction

  function automatic void give_up(string reason);
    if (!verdict_given)
      $display("BENCH FAIL: %s", reason);
    verdict_given = 1'b1;
    $finish;
  endfunction

  // Choose between two strings
  // A ?: between string literals pads the shorter one in Verilator.
  function automatic string pick(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (lane %0d level %0d x %0d y %0d score %0d region %0d end %0d)",
                     record, record[63:61], record[60:59], record[58:48], record[47:37],
                     record[36:29], record[12:5], record[3]);
  endfunction

  // Random numbers
  // A bench-owned xorshift keeps every run repeatable from its seed alone.

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 10000) / 10000.0;
  endfunction

  // Clocks
  // Held low while stopped. The pclk period is off a whole multiple of clk,
  // so the phase between the two clocks sweeps through every offset.

  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin : apb_clock
    wait (clocks_ready);
    #0.237;
    forever begin
      #(pclk_period_ns / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // Case memories
  string case_name = "";
  logic [71:0] beat_memory [BEAT_DEPTH];
  logic [47:0] config_memory [CONFIG_DEPTH];
  logic [63:0] record_memory [RECORD_DEPTH];
  logic [31:0] meta_memory [META_DEPTH];
  int beat_count = 0;
  int config_count = 0;
  int record_count = 0;
  int meta_count = 0;
  int chunk_start [8][$];
  int chunk_length [8][$];
  bit whole_list [8];
  int lane_first [8];
  int lane_total [8];
  logic [3:0] case_status = '0;

  // Register and table shadows
  logic [31:0]  register_shadow [8][4];
  logic [127:0] table_shadow [8][256];
  bit           table_known [8][256];
  bit           entry_configured [8][256];
  logic [95:0]  staging_shadow [8];
  int           scratch_entry [8];

  function automatic logic [15:0] lane_register_address(int lane, int word);
    return 16'h4000 | 16'(lane << 11) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] table_address(int lane, int entry, int word);
    return 16'h8000 | 16'(lane << 12) | 16'(entry << 4) | 16'(word << 2);
  endfunction

  function automatic void shadow_core_reset();
    for (int lane = 0; lane < 8; lane++) begin
      register_shadow[lane][0] = LANE_CTRL_RESET;
      for (int word = 1; word < 4; word++)
        register_shadow[lane][word] = '0;
      staging_shadow[lane] = '0;
    end
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int lane;
    int word;
    int entry;
    if (address >= 16'h8000) begin
      lane = int'(address[14:12]);
      entry = int'(address[11:4]);
      word = int'(address[3:2]);
      if (word < 3) begin
        staging_shadow[lane][32 * word +: 32] = data;
      end else begin
        table_shadow[lane][entry] = {data, staging_shadow[lane]};
        table_known[lane][entry] = 1'b1;
      end
    end else if (address >= 16'h4000) begin
      lane = int'(address[13:11]);
      word = int'(address[10:2]);
      if (word == 0)
        register_shadow[lane][0] = data & LANE_CTRL_MASK;
      else if (word < 4)
        register_shadow[lane][word] = data & GRID_MASK;
    end
  endfunction

  // Load one case
  // Records are split per lane into images, each closed by its end-of-image
  // record, so that the k-th start of image of a stripe maps to its k-th chunk.
  task automatic load_case(string name);
    string prefix;
    int sof_count [8];
    int previous_lane;
    int lane;
    bit chunk_open [8];
    logic [63:0] record;
    prefix = {"tests/cases/top_", name};
    foreach (sof_count[i])
      sof_count[i] = 0;
    foreach (chunk_open[i])
      chunk_open[i] = 1'b0;
    case_name = name;
    beat_memory[0] = '0;
    config_memory[0] = '0;
    record_memory[0] = '0;
    meta_memory[0] = '0;
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_config.hex"}, config_memory);
    $readmemh({prefix, "_records.hex"}, record_memory);
    $readmemh({prefix, "_meta.hex"}, meta_memory);
    beat_count = int'(beat_memory[0]);
    config_count = int'(config_memory[0]);
    record_count = int'(record_memory[0]);
    meta_count = int'(meta_memory[0]);
    // Catch a missing file by its count word
    if (beat_count < 1 || beat_count >= BEAT_DEPTH || config_count < 1 || config_count >= CONFIG_DEPTH
        || record_count < 1 || record_count >= RECORD_DEPTH || meta_count < 17 || meta_count >= META_DEPTH) begin
      fail($sformatf("case %s: files missing or counts out of range (%0d beats, %0d writes, %0d records, %0d meta)",
                     name, beat_count, config_count, record_count, meta_count));
      give_up({"case ", name, " cannot be loaded"});
      return;
    end

    // Split records into images
    for (int l = 0; l < 8; l++) begin
      chunk_start[l].delete();
      chunk_length[l].delete();
    end
    previous_lane = 0;
    for (int i = 1; i <= record_count; i++) begin
      record = record_memory[i];
      lane = int'(record[63:61]);
      if (lane < previous_lane)
        fail($sformatf("case %s: records not grouped by lane at line %0d", name, i));
      previous_lane = lane;
      if (!chunk_open[lane]) begin
        chunk_start[lane].push_back(i);
        chunk_length[lane].push_back(0);
        chunk_open[lane] = 1'b1;
      end
      chunk_length[lane][chunk_length[lane].size() - 1]++;
      if (record[3])
        chunk_open[lane] = 1'b0;
    end

    // Match images to starts of image
    for (int i = 1; i <= beat_count; i++)
      if (beat_memory[i][67])
        sof_count[beat_memory[i][66:64]]++;
    // A lane whose records do not split into one image per start of image
    // (a cut image without its end-of-image record) is checked as a whole
    for (int l = 0; l < 8; l++) begin
      whole_list[l] = chunk_open[l] || chunk_start[l].size() != sof_count[l];
      lane_first[l] = 0;
      lane_total[l] = 0;
      if (whole_list[l])
        note($sformatf("case %s: lane %0d has %0d record images for %0d starts of image, checked as one list",
                       name, l, chunk_start[l].size(), sof_count[l]));
    end
    for (int i = 1; i <= record_count; i++) begin
      lane = int'(record_memory[i][63:61]);
      if (lane_total[lane] == 0)
        lane_first[lane] = i;
      lane_total[lane]++;
    end
    if (int'(meta_memory[4]) != beat_count || int'(meta_memory[5]) != record_count)
      fail($sformatf("case %s: meta gives %0d beats and %0d records", name, meta_memory[4], meta_memory[5]));
    for (int l = 0; l < 8; l++)
      if (int'(meta_memory[6 + l]) != lane_total[l])
        fail($sformatf("case %s: lane %0d has %0d records, meta gives %0d", name, l, lane_total[l],
                       meta_memory[6 + l]));
    case_status = meta_memory[3][3:0];

    // Mark the table entries that the case configures
    for (int l = 0; l < 8; l++)
      for (int e = 0; e < 256; e++)
        entry_configured[l][e] = 1'b0;
    for (int i = 1; i <= config_count; i++)
      if (config_memory[i][47] == 1'b1)
        entry_configured[config_memory[i][46:44]][config_memory[i][43:36]] = 1'b1;
    for (int l = 0; l < 8; l++) begin
      scratch_entry[l] = -1;
      for (int e = 255; e >= 0 && scratch_entry[l] < 0; e--)
        if (!entry_configured[l][e])
          scratch_entry[l] = e;
      if (scratch_entry[l] < 0)
        fail($sformatf("case %s: lane %0d has no table entry free for scratch use", name, l));
    end
    note($sformatf("case %s: %0d beats, %0d configuration writes, %0d records, %0d meta words",
                   name, beat_count, config_count, record_count, meta_count));
  endtask

  // Expected records
  // Each lane holds a list of segments, one per image taken by the top. A
  // segment cut by a reset or an order error may end after any of its
  // keypoint records, and never gives its end-of-image record.
  logic [63:0] expected [8][$];
  int          segment_start [8][$];
  int          segment_ends [8][$];
  int          segment_length [8][$];
  bit          segment_cut [8][$];
  int          open_from [8];
  int          eoi_owed [8];
  logic [63:0] received [8][$];
  realtime     received_time [8][$];

  // Source bookkeeping for the step tracker
  int  camera_state [4];
  bit  image_open [8];
  int  sof_ordinal [8];
  bit  error_beat [int];   // set when the beat was a start of image before the error
  logic [3:0] status_expected = '0;

  function automatic void clear_expectations();
    for (int l = 0; l < 8; l++) begin
      expected[l].delete();
      segment_start[l].delete();
      segment_length[l].delete();
      segment_cut[l].delete();
      segment_ends[l].delete();
      received[l].delete();
      received_time[l].delete();
      open_from[l] = 0;
      eoi_owed[l] = 0;
    end
  endfunction

  function automatic void push_segment(int lane, int first, int length);
    int ends;
    ends = 0;
    segment_start[lane].push_back(expected[lane].size());
    segment_length[lane].push_back(length);
    segment_cut[lane].push_back(1'b0);
    for (int i = 0; i < length; i++) begin
      expected[lane].push_back(record_memory[first + i]);
      ends += int'(record_memory[first + i][3]);
    end
    segment_ends[lane].push_back(ends);
    eoi_owed[lane] += ends;
  endfunction

  function automatic void add_segment(int lane, int chunk);
    if (chunk >= chunk_start[lane].size()) begin
      fail($sformatf("lane %0d: start of image %0d has no records in case %s", lane, chunk, case_name));
      return;
    end
    push_segment(lane, chunk_start[lane][chunk], chunk_length[lane][chunk]);
  endfunction

  function automatic void cut_segment(int lane, int index);
    if (!segment_cut[lane][index]) begin
      segment_cut[lane][index] = 1'b1;
      eoi_owed[lane] -= segment_ends[lane][index];
      segment_ends[lane][index] = 0;
    end
  endfunction

  function automatic void cut_open_segments(int lane);
    for (int s = open_from[lane]; s < segment_cut[lane].size(); s++)
      cut_segment(lane, s);
  endfunction

  function automatic void start_bookkeeping_pass();
    for (int l = 0; l < 8; l++) begin
      sof_ordinal[l] = 0;
      if (whole_list[l])
        push_segment(l, lane_first[l], lane_total[l]);
    end
  endfunction

  // Take one accepted beat
  function automatic void beat_accepted(int index);
    int stripe;
    int camera;
    bit take;
    stripe = int'(s_axis_tdest);
    camera = stripe >> 1;
    if (error_beat.exists(index)) begin
      camera_state[camera] = STEP_OUT;
      for (int half = 0; half < 2; half++) begin
        if (image_open[2 * camera + half] && !whole_list[2 * camera + half]) begin
          cut_segment(2 * camera + half, segment_cut[2 * camera + half].size() - 1);
          image_open[2 * camera + half] = 1'b0;
        end
      end
      status_expected[camera] = 1'b1;
      if (error_beat[index])
        sof_ordinal[stripe]++;
      return;
    end
    if (s_axis_tuser[0]) begin
      take = 1'b0;
      if (stripe[0] == 1'b0) begin
        if (camera_state[camera] == STEP_OUT)
          camera_state[camera] = STEP_LEFT;
        take = 1'b1;
      end else begin
        if (camera_state[camera] == STEP_LEFT)
          camera_state[camera] = STEP_IN;
        take = camera_state[camera] == STEP_IN;
      end
      if (take) begin
        if (!whole_list[stripe])
          add_segment(stripe, sof_ordinal[stripe]);
        image_open[stripe] = 1'b1;
      end
      sof_ordinal[stripe]++;
    end
    if (s_axis_tuser[1])
      image_open[stripe] = 1'b0;
  endfunction

  // Take one record
  function automatic void record_arrived(logic [63:0] record, logic last);
    int lane;
    lane = int'(record[63:61]);
    received[lane].push_back(record);
    received_time[lane].push_back($realtime);
    if (last !== record[3])
      fail($sformatf("m_axis_tlast %b with record %s", last, record_text(record)));
    if (record[3]) begin
      if (eoi_owed[lane] == 0) begin
        fail($sformatf("end-of-image record not expected: %s", record_text(record)));
      end else begin
        eoi_owed[lane]--;
        while (open_from[lane] < segment_cut[lane].size() && segment_ends[lane][open_from[lane]] == 0)
          open_from[lane]++;
        if (open_from[lane] < segment_cut[lane].size()) begin
          segment_ends[lane][open_from[lane]]--;
          if (segment_ends[lane][open_from[lane]] == 0)
            open_from[lane]++;
        end
      end
    end
  endfunction

  // Compare one lane
  // Reachable positions in the received list are carried from segment to
  // segment; a cut segment may stop after any keypoint record.
  function automatic bit check_lane(int lane);
    int total;
    int best;
    int best_segment;
    logic [63:0] best_expected;
    bit best_has_expected;
    bit reach [];
    bit next_reach [];
    int start;
    int length;
    int k;
    total = received[lane].size();
    reach = new[total + 1];
    reach[0] = 1'b1;
    best = 0;
    best_segment = 0;
    best_has_expected = 1'b0;
    best_expected = '0;
    for (int s = 0; s < segment_start[lane].size(); s++) begin
      next_reach = new[total + 1];
      start = segment_start[lane][s];
      length = segment_length[lane][s];
      for (int position = 0; position <= total; position++) begin
        if (!reach[position])
          continue;
        if (segment_cut[lane][s]) begin
          next_reach[position] = 1'b1;
          for (k = 0; k < length - 1; k++) begin
            if (position + k >= total || received[lane][position + k] !== expected[lane][start + k])
              break;
            next_reach[position + k + 1] = 1'b1;
          end
        end else begin
          for (k = 0; k < length; k++)
            if (position + k >= total || received[lane][position + k] !== expected[lane][start + k])
              break;
          if (k == length)
            next_reach[position + length] = 1'b1;
        end
        if (position + k >= best && k < length && !(segment_cut[lane][s] && k == length - 1)) begin
          best = position + k;
          best_segment = s;
          best_expected = expected[lane][start + k];
          best_has_expected = 1'b1;
        end
      end
      reach = next_reach;
    end
    if (reach[total])
      return 1'b1;
    if (best < total)
      fail($sformatf("lane %0d: record %0d of %0d at %t is %s, expected %s%s", lane, best, total,
                     received_time[lane][best], record_text(received[lane][best]),
                     pick(best_has_expected, record_text(best_expected), "no more records"),
                     pick(best_has_expected, $sformatf(" (image segment %0d)", best_segment), "")));
    else
      fail($sformatf("lane %0d: %0d records arrived, then %s is missing (image segment %0d)",
                     lane, total, pick(best_has_expected, record_text(best_expected), "a record"),
                     best_segment));
    return 1'b0;
  endfunction

  function automatic void check_records(string label);
    int checked;
    int cut;
    checked = 0;
    cut = 0;
    for (int l = 0; l < 8; l++) begin
      if (check_lane(l))
        checked += received[l].size();
      foreach (segment_cut[l][s])
        cut += segment_cut[l][s];
    end
    records_checked += checked;
    note($sformatf("%s: %0d records matched, %0d images cut short", label, checked, cut));
  endfunction

  // Source
  int  source_next = 1;
  int  source_end = 1;
  int  source_gap_percent = 0;
  bit  source_took = 1'b0;
  bit  source_offering = 1'b0;
  int  window_first = -1;
  int  window_end = -1;
  realtime window_first_time = 0;
  realtime window_end_time = 0;

  always @(posedge clk) begin
    source_took = 1'b0;
    if (s_axis_tvalid && s_axis_tready) begin
      source_took = 1'b1;
      beat_accepted(source_next);
      if (source_next == window_first)
        window_first_time = $realtime;
      if (source_next == window_end)
        window_end_time = $realtime;
    end
  end

  // Offer beats on the falling edge
  // The offer is held until it is taken, and its change must not move
  // s_axis_tready within the cycle.
  initial begin : source
    logic ready_before;
    logic [71:0] beat;
    wait (clocks_ready);
    forever begin
      @(negedge clk);
      if (source_took) begin
        source_next++;
        source_took = 1'b0;
        source_offering = 1'b0;
      end
      ready_before = s_axis_tready;
      if (source_next < source_end && (source_offering || random_range(0, 99) >= source_gap_percent)) begin
        beat = beat_memory[source_next];
        s_axis_tdata = beat[63:0];
        s_axis_tdest = beat[66:64];
        s_axis_tuser = beat[70:67];
        s_axis_tlast = beat[71];
        s_axis_tvalid = 1'b1;
        source_offering = 1'b1;
      end else begin
        s_axis_tdata = {random_word(), random_word()};
        s_axis_tdest = 3'(random_word());
        s_axis_tuser = 4'(random_word());
        s_axis_tlast = 1'(random_word());
        s_axis_tvalid = 1'b0;
        source_offering = 1'b0;
      end
      #0.001;
      if (reset_applied && rst_n && s_axis_tready !== ready_before)
        fail("s_axis_tready moved with the beat offered in the same cycle");
    end
  end

  // Sink
  int  sink_ready_percent = 100;
  real sink_stall_until_ns = 0.0;

  initial begin : sink
    wait (clocks_ready);
    forever begin
      @(negedge clk);
      if ($realtime < sink_stall_until_ns)
        m_axis_tready = 1'b0;
      else if (sink_ready_percent >= 100)
        m_axis_tready = 1'b1;
      else
        m_axis_tready = random_range(0, 99) < sink_ready_percent;
    end
  end

  // Record monitor
  logic [63:0] held_record = '0;
  logic        held_last = 1'b0;
  bit          held_pending = 1'b0;
  bit          core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && reset_applied)
      record_arrived(m_axis_tdata, m_axis_tlast);
    if (held_pending && rst_n && !core_reset_seen && reset_applied) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its record moved");
      else if (m_axis_tdata !== held_record || m_axis_tlast !== held_last)
        fail("m_axis_tdata or m_axis_tlast changed while the record waited");
    end
    held_pending = m_axis_tvalid && !m_axis_tready;
    held_record = m_axis_tdata;
    held_last = m_axis_tlast;
    core_reset_seen = 1'b0;
  end

  // Core reset bookkeeping
  // Every camera is out of step and every image not yet closed by its
  // end-of-image record is cut. The source stops short of the next
  // left-stripe start of image, so the beats it still sends must all be
  // discarded.
  int  edges_since_core_reset = 0;
  realtime core_release_time = 0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    edges_since_core_reset = 0;
    if (reset_applied) begin
      for (int l = 0; l < 8; l++) begin
        cut_open_segments(l);
        image_open[l] = 1'b0;
      end
      for (int c = 0; c < 4; c++)
        camera_state[c] = STEP_OUT;
      status_expected = '0;
      shadow_core_reset();
      for (int i = source_next; i < source_end; i++) begin
        if (beat_memory[i][67] && !beat_memory[i][64]) begin
          source_end = i;
          break;
        end
      end
      #0.01;
      if (!rst_n && (s_axis_tready || m_axis_tvalid))
        fail($sformatf("rst_n fell but s_axis_tready %b m_axis_tvalid %b stay high",
                       s_axis_tready, m_axis_tvalid));
    end
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  // Hold both stream ports closed through the reset stretch
  always @(posedge clk) begin
    if (!rst_n)
      edges_since_core_reset = 0;
    else if (edges_since_core_reset < 1000)
      edges_since_core_reset++;
    if (reset_applied && edges_since_core_reset <= CORE_STRETCH_EDGES && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("stream port open %0d edges after rst_n rose (s_axis_tready %b, m_axis_tvalid %b)",
                     edges_since_core_reset, s_axis_tready, m_axis_tvalid));
  end

  // Record port between records
  // The output register loads only with a record that it presents, so
  // m_axis_tdata and m_axis_tlast hold while m_axis_tvalid is low. The
  // reset and its stretch clear m_axis_tlast and are skipped.
  logic [63:0] idle_record = '0;
  logic        idle_last = 1'b0;
  bit          idle_known = 1'b0;

  always @(posedge clk) begin
    if (!reset_applied || !rst_n || edges_since_core_reset <= CORE_STRETCH_EDGES + 4) begin
      idle_known = 1'b0;
    end else begin
      if (idle_known && !m_axis_tvalid && (m_axis_tdata !== idle_record || m_axis_tlast !== idle_last))
        fail($sformatf("m_axis_tdata or m_axis_tlast moved while m_axis_tvalid was low (%h %b, was %h %b)",
                       m_axis_tdata, m_axis_tlast, idle_record, idle_last));
      idle_known = 1'b1;
    end
    idle_record = m_axis_tdata;
    idle_last = m_axis_tlast;
  end

  // APB
  int  apb_phase = PHASE_IDLE;
  bit  apb_reset_seen = 1'b0;
  realtime apb_start_time = 0;

  // Abandon the transfer as a master in reset would
  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_phase = PHASE_IDLE;
    if (reset_applied) begin
      #0.01;
      if (!presetn && apb_pready)
        fail("presetn fell but apb_pready stays high");
    end
  end

  always @(posedge pclk)
    if (!presetn && apb_pready && reset_applied)
      fail("apb_pready high while presetn is low");

  // APB outputs between transfers
  // apb_pready is high only in an access phase, and apb_prdata and
  // apb_pslverr change only with its rise, so the last answer stays on the
  // bus. Edges near presetn are skipped, because the slave can still load
  // an answer at the edge that registers the reset.
  logic [31:0] apb_last_rdata = '0;
  logic        apb_last_error = 1'b0;
  logic        apb_last_ready = 1'b0;
  int          apb_edges_out_of_reset = 0;

  always @(posedge pclk) begin
    if (!presetn || !reset_applied)
      apb_edges_out_of_reset = 0;
    else if (apb_edges_out_of_reset < 1000)
      apb_edges_out_of_reset++;
    if (apb_edges_out_of_reset > 1) begin
      if (apb_pready && !(apb_psel && apb_penable))
        fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel,
                       apb_penable));
      if (!(apb_pready && !apb_last_ready) && (apb_prdata !== apb_last_rdata || apb_pslverr !== apb_last_error))
        fail($sformatf("apb_prdata or apb_pslverr moved without apb_pready rising (%h %b, was %h %b)",
                       apb_prdata, apb_pslverr, apb_last_rdata, apb_last_error));
    end
    apb_last_rdata = apb_prdata;
    apb_last_error = apb_pslverr;
    apb_last_ready = apb_pready;
  end

  // Transfer server
  // One process drives every transfer, so that the bus code is built once.
  // Signals change on the falling edge of pclk, or at once for an access
  // that must start in a given cycle.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit          request_now;
  bit          request_checked = 1'b0;
  bit          request_compare = 1'b0;
  logic [31:0] request_expected;
  string       request_label;
  logic [31:0] answer_data;
  bit          answer_error;
  bit          answer_aborted;
  int          answer_waits;

  initial begin : apb_server
    wait (clocks_ready);
    forever begin
      wait (request_pending);
      answer_data = '0;
      answer_error = 1'b0;
      answer_aborted = 1'b0;
      answer_waits = 0;
      if (!request_now)
        @(negedge pclk);
      while (!presetn)
        @(negedge pclk);
      apb_reset_seen = 1'b0;
      apb_start_time = $realtime;
      apb_paddr = request_address;
      apb_pwrite = request_write;
      apb_pwdata = request_data;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_phase = PHASE_SETUP;
      @(posedge pclk);
      @(negedge pclk);
      if (apb_reset_seen) begin
        answer_aborted = 1'b1;
      end else begin
        apb_penable = 1'b1;
        apb_phase = PHASE_ACCESS;
        forever begin
          @(posedge pclk);
          if (apb_reset_seen) begin
            answer_aborted = 1'b1;
            break;
          end
          if (apb_pready) begin
            answer_data = apb_prdata;
            answer_error = apb_pslverr;
            break;
          end
          answer_waits++;
          if (answer_waits >= APB_HANG_CYCLES) begin
            fail($sformatf("APB %s at %h started at %t has no apb_pready after %0d cycles",
                           pick(request_write, "write", "read"), request_address, apb_start_time, answer_waits));
            answer_aborted = 1'b1;
            break;
          end
        end
        if (!answer_aborted) begin
          @(negedge pclk);
          if (!apb_reset_seen) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_phase = PHASE_IDLE;
            apb_paddr = 16'(random_word());
            apb_pwdata = random_word();
          end
        end
      end
      apb_accesses++;
      if (request_checked) begin
        if (answer_error || answer_aborted)
          fail($sformatf("APB %s at %h ended with pslverr %b aborted %b", pick(request_write, "write", "read"),
                         request_address, answer_error, answer_aborted));
        else if (answer_waits < 1)
          fail($sformatf("APB access at %h completed without a wait state", request_address));
        if (request_write && !answer_aborted)
          shadow_write(request_address, request_data);
        if (request_compare && answer_data !== request_expected)
          fail($sformatf("%s at %h reads %h, expected %h", request_label, request_address, answer_data,
                         request_expected));
      end
      request_checked = 1'b0;
      request_compare = 1'b0;
      if (!answer_aborted && !answer_error) begin
        if (answer_waits < apb_wait_min)
          apb_wait_min = answer_waits;
        if (answer_waits > apb_wait_max)
          apb_wait_max = answer_waits;
      end
      request_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            input bit start_now, output logic [31:0] read_data, output bit error,
                            output bit aborted, output int waits);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_now = start_now;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = answer_data;
    error = answer_error;
    aborted = answer_aborted;
    waits = answer_waits;
  endtask

  // Access that must succeed
  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    request_checked = 1'b1;
    request_compare = 1'b0;
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_now = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    request_checked = 1'b1;
    request_compare = 1'b0;
    request_write = 1'b0;
    request_address = address;
    request_data = random_word();
    request_now = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    data = answer_data;
  endtask

  task automatic apb_expect(logic [15:0] address, logic [31:0] value, string what);
    request_checked = 1'b1;
    request_compare = 1'b1;
    request_expected = value;
    request_label = what;
    request_write = 1'b0;
    request_address = address;
    request_data = random_word();
    request_now = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic read_entry(int lane, int entry, output logic [127:0] value);
    logic [31:0] data;
    for (int word = 0; word < 4; word++) begin
      apb_read(table_address(lane, entry, word), data);
      value[32 * word +: 32] = data;
    end
  endtask

  task automatic write_entry(int lane, int entry, logic [127:0] value);
    for (int word = 0; word < 4; word++)
      apb_write(table_address(lane, entry, word), value[32 * word +: 32]);
  endtask

  task automatic expect_entry(int lane, int entry, string what);
    logic [127:0] value;
    read_entry(lane, entry, value);
    if (value !== table_shadow[lane][entry])
      fail($sformatf("%s: lane %0d entry %0d reads %h, expected %h", what, lane, entry, value,
                     table_shadow[lane][entry]));
  endtask

  function automatic logic [127:0] random_entry();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Lane identity and register read-back
  task automatic check_lane_status(int lane);
    logic [31:0] data;
    apb_read(lane_register_address(lane, LANE_STATUS_WORD), data);
    if (data[2:0] !== 3'(lane) || data[7:3] !== '0 || data[31:9] !== '0)
      fail($sformatf("LANE_STATUS of lane %0d reads %h", lane, data));
  endtask

  task automatic check_registers(int lane);
    for (int word = 0; word < 4; word++)
      apb_expect(lane_register_address(lane, word), register_shadow[lane][word],
                 $sformatf("lane %0d register %0d", lane, word));
  endtask

  // Configuration
  task automatic apply_config(bit registers_only);
    int writes;
    logic [15:0] address;
    writes = 0;
    for (int i = 1; i <= config_count; i++) begin
      address = config_memory[i][47:32];
      if (registers_only && address >= 16'h8000)
        continue;
      apb_write(address, config_memory[i][31:0]);
      writes++;
    end
    note($sformatf("configuration of %s applied, %0d writes%s", case_name, writes,
                   pick(registers_only, " (registers only)", "")));
  endtask

  // Stream control
  task automatic start_pass(int gap_percent);
    while (source_next < source_end || s_axis_tvalid)
      @(negedge clk);
    start_bookkeeping_pass();
    source_gap_percent = gap_percent;
    source_next = 1;
    source_end = beat_count + 1;
  endtask

  task automatic wait_beat(int index, real limit_ns, string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (source_next < index && source_next < source_end && $realtime < deadline)
      #5;
    if (source_next < index && source_next < source_end) begin
      fail($sformatf("%s: only %0d of %0d beats accepted after %0.0f ns", what, source_next - 1, index - 1,
                     limit_ns));
      give_up("stream stopped");
      return;
    end
  endtask

  task automatic wait_source_done(real limit_ns, string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (source_next < source_end && $realtime < deadline)
      #5;
    if (source_next < source_end) begin
      fail($sformatf("%s: stream stopped at beat %0d of %0d", what, source_next, source_end - 1));
      give_up("stream stopped");
      return;
    end
    if (source_end == beat_count + 1)
      status_expected |= case_status;
  endtask

  // Wait for every image still owed, then for stragglers
  task automatic wait_records(real limit_ns, string what);
    realtime deadline;
    bit owed;
    deadline = $realtime + limit_ns;
    forever begin
      owed = 1'b0;
      for (int l = 0; l < 8; l++)
        owed |= eoi_owed[l] != 0;
      if (!owed || $realtime >= deadline)
        break;
      #10;
    end
    if (owed)
      for (int l = 0; l < 8; l++)
        if (eoi_owed[l] != 0)
          fail($sformatf("%s: lane %0d still owes %0d end-of-image records after %0.0f ns", what, l,
                         eoi_owed[l], limit_ns));
    repeat (300)
      @(posedge clk);
  endtask

  task automatic run_pass(int gap_percent, real limit_ns, string label);
    start_pass(gap_percent);
    note($sformatf("%s: sending %0d beats of %s", label, beat_count, case_name));
    wait_source_done(limit_ns, label);
    note($sformatf("%s: all beats accepted", label));
    wait_records(limit_ns, label);
  endtask

  task automatic clock_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Resets
  task automatic core_reset(real length_ns);
    resets_applied++;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns);
    resets_applied++;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Let the core stretch run out
  task automatic wait_core_ready();
    while (!rst_n)
      #1;
    while (edges_since_core_reset < 40)
      @(posedge clk);
  endtask

  // Status register
  task automatic check_status(string what);
    logic [31:0] data;
    apb_read(TOP_STATUS_ADDRESS, data);
    if (data !== {28'b0, status_expected})
      fail($sformatf("%s: TOP_STATUS reads %h, expected %h", what, data, status_expected));
  endtask

  // Checks after a core reset
  // Registers are back at their reset values, the staging register is
  // clear, and a word-3 write alone shows it. The table itself survives.
  task automatic check_after_core_reset(string what);
    int lane;
    logic [31:0] word3;
    logic [127:0] value;
    lane = random_range(0, 7);
    wait_core_ready();
    apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, {what, ": TOP_ID"});
    apb_expect(TOP_STATUS_ADDRESS, 32'h0, {what, ": TOP_STATUS"});
    check_registers(lane);
    word3 = random_word();
    apb_write(table_address(lane, scratch_entry[lane], 3), word3);
    read_entry(lane, scratch_entry[lane], value);
    if (value !== {word3, 96'b0})
      fail($sformatf("%s: staging register not cleared, lane %0d entry %0d reads %h", what, lane,
                     scratch_entry[lane], value));
    table_shadow[lane][scratch_entry[lane]] = value;
    lane = random_range(0, 7);
    for (int e = 0; e < 256; e++) begin
      if (entry_configured[lane][e]) begin
        expect_entry(lane, e, {what, ": table kept through reset"});
        break;
      end
    end
  endtask

  // No phantom or repeated access
  // Distinct values are written and read back in turn, and the scratch entry
  // is read again later, so a stale answer or a late repeat of an abandoned
  // write shows.
  task automatic check_no_phantom(string what);
    int lane;
    logic [127:0] value;
    lane = random_range(0, 7);
    value = random_entry();
    write_entry(lane, scratch_entry[lane], value);
    for (int i = 0; i < 3; i++)
      check_lane_status(random_range(0, 7));
    apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, {what, ": TOP_ID"});
    expect_entry(lane, scratch_entry[lane], {what, ": scratch entry"});
    for (int l = 0; l < 8; l++)
      if (table_known[l][scratch_entry[l]])
        expect_entry(l, scratch_entry[l], {what, ": scratch entry later"});
  endtask

  // Start the main body of a run
  task automatic power_up();
    shadow_core_reset();
    for (int c = 0; c < 4; c++)
      camera_state[c] = STEP_OUT;
    for (int l = 0; l < 8; l++)
      for (int e = 0; e < 256; e++)
        table_known[l][e] = 1'b0;
    clear_expectations();
    // Both resets are low already (main pulls them low before the clocks
    // start); hold them for the reset pulse of every run
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    reset_applied = 1'b1;
    #20;
    presetn = 1'b1;
    #3;
    rst_n = 1'b1;
    wait_core_ready();
    repeat (4)
      @(posedge pclk);
    note("out of reset");
  endtask

  // Prepare the table scratch entries
  task automatic prepare_scratch();
    for (int l = 0; l < 8; l++)
      write_entry(l, scratch_entry[l], random_entry());
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained workload
  // Pixels accepted between the first beats of two rows of the full-width
  // centre region, over the time between their acceptance.
  task automatic run_workload();
    real pixels;
    real elapsed;
    real gpix;
    apply_config(1'b0);
    sink_ready_percent = 100;
    window_first = int'(meta_memory[14]) + 1;
    window_end = int'(meta_memory[15]) + 1;
    pixels = real'(meta_memory[16]);
    if (meta_memory[1] == 0 || window_end <= window_first || window_end > beat_count) begin
      fail($sformatf("workload: case %s has no throughput window", case_name));
      return;
    end
    note($sformatf("workload: window from beat %0d (row %0d) to beat %0d (row %0d), %0.0f pixels",
                   window_first - 1, meta_memory[1], window_end - 1, meta_memory[2], pixels));
    run_pass(0, 4.0e6, "workload");
    elapsed = window_end_time - window_first_time;
    if (elapsed <= 0.0) begin
      fail("workload: window not measured");
      return;
    end
    gpix = pixels / elapsed;
    note($sformatf("workload: %0.0f pixels in %0.3f ns, %0.1f cycles per full-width row", pixels, elapsed,
                   elapsed / clk_period_ns / (pixels / 7680.0)));
    $display("FIGURE gpix_per_s %0.4f", gpix);
    if (gpix < MIN_GPIX_PER_S)
      fail($sformatf("workload: %0.4f Gpix/s is below %0.1f", gpix, MIN_GPIX_PER_S));
    check_status("workload");
  endtask

  // Three levels back to back
  task automatic run_frameset();
    apply_config(1'b0);
    sink_ready_percent = 100;
    run_pass(0, 4.0e6, "frameset");
    check_status("frameset");
  endtask

  // Corners across the seam
  task automatic run_seam();
    apply_config(1'b0);
    sink_ready_percent = 85;
    run_pass(15, 4.0e6, "seam");
    check_status("seam");
  endtask

  // Long stop of m_axis_tready
  task automatic run_backpressure();
    int stop_at;
    int stall_cycles;
    apply_config(1'b0);
    sink_ready_percent = 70;
    start_pass(10);
    stop_at = beat_count / 3 + 1;
    wait_beat(stop_at, 4.0e6, "backpressure");
    while (received[0].size() + received[1].size() + received[2].size() + received[3].size()
           + received[4].size() + received[5].size() + received[6].size() + received[7].size() == 0)
      #10;
    stall_cycles = meta_memory[17] != 0 ? int'(meta_memory[17]) : 10000;
    @(negedge clk);
    sink_stall_until_ns = $realtime + real'(stall_cycles) * clk_period_ns;
    note($sformatf("backpressure: m_axis_tready held low for %0d cycles", stall_cycles));
    #(real'(stall_cycles) * clk_period_ns);
    note($sformatf("backpressure: m_axis_tready released, stream at beat %0d of %0d", source_next,
                   beat_count));
    wait_source_done(4.0e6, "backpressure");
    wait_records(4.0e6, "backpressure");
    check_status("backpressure");
  endtask

  // Stripe order errors
  // The case carries one error, a tlast one beat early in the second image
  // of camera 1. More are placed in the other cameras:
  //   camera 0, second image: a right-stripe level that differs from the left
  //   camera 2, first image: tuser[0] inside a right row
  //   camera 2, third image: level 3 on the left start of image
  //   camera 3, first image: tuser[1] inside a left row
  task automatic run_order_error();
    int row_of [8];
    int position [8];
    int width_of [8];
    int image_of [8];
    int case_error;
    int level_mismatch;
    int early_start;
    int level_three;
    int early_end;
    int stripe;
    logic [31:0] data;
    apply_config(1'b0);
    sink_ready_percent = 90;
    foreach (row_of[i]) begin
      row_of[i] = 0;
      position[i] = 0;
      width_of[i] = 120;
      image_of[i] = -1;
    end
    case_error = -1;
    level_mismatch = -1;
    early_start = -1;
    level_three = -1;
    early_end = -1;
    for (int i = 1; i <= beat_count; i++) begin
      stripe = int'(beat_memory[i][66:64]);
      if (beat_memory[i][67]) begin
        width_of[stripe] = 120 >> beat_memory[i][70:69];
        row_of[stripe] = 0;
        position[stripe] = 0;
        image_of[stripe]++;
        if (stripe == 1 && image_of[stripe] == 1)
          level_mismatch = i;
        if (stripe == 4 && image_of[stripe] == 2)
          level_three = i;
      end
      if (stripe == 2 && case_error < 0 && beat_memory[i][71] != (position[stripe] == width_of[stripe] - 1))
        case_error = i;
      if (stripe == 5 && image_of[stripe] == 0 && row_of[stripe] == 5 && position[stripe] == 7)
        early_start = i;
      if (stripe == 6 && image_of[stripe] == 0 && row_of[stripe] == 5 && position[stripe] == 11)
        early_end = i;
      position[stripe]++;
      if (beat_memory[i][71]) begin
        row_of[stripe]++;
        position[stripe] = 0;
      end
    end
    if (case_error < 0 || level_mismatch < 0 || early_start < 0 || level_three < 0 || early_end < 0) begin
      fail("order_error: the case does not have the expected images");
      return;
    end
    error_beat[level_mismatch] = 1'b1;
    error_beat[early_start] = 1'b0;
    error_beat[level_three] = 1'b1;
    error_beat[early_end] = 1'b0;
    beat_memory[level_mismatch][70:69] = beat_memory[level_mismatch][70:69] == 2'd2 ? 2'd1 : 2'd2;
    beat_memory[early_start][67] = 1'b1;
    beat_memory[level_three][70:69] = 2'd3;
    beat_memory[early_end][68] = 1'b1;
    note($sformatf("order_error: case error at beat %0d, placed errors at beats %0d, %0d, %0d and %0d",
                   case_error - 1, level_mismatch - 1, early_start - 1, level_three - 1, early_end - 1));

    // Status while the stream runs on
    start_pass(5);
    wait_beat(case_error + 2, 4.0e6, "order_error");
    apb_read(TOP_STATUS_ADDRESS, data);
    if (data !== {28'b0, status_expected | 4'b0010})
      fail($sformatf("order_error: TOP_STATUS reads %h after the camera 1 error, expected %h", data,
                     status_expected | 4'b0010));
    // Clear camera 2, let its level-3 error set the bit again, then pulse
    // presetn. The clear is made an odd access after the toggles were
    // cleared, so both toggles are high at the reset, and a core that
    // missed the APB reset would repeat the clear.
    if (apb_accesses % 2 == 1)
      apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, "order_error: TOP_ID");
    apb_write(TOP_STATUS_ADDRESS, 32'h0000_0004);
    status_expected[2] = 1'b0;
    wait_beat(level_three + 8, 4.0e6, "order_error");
    if (status_expected[2] !== 1'b1)
      fail("order_error: the level-3 error was not taken");
    clock_cycles(10);
    apb_reset(APB_RESET_MIN_NS);
    apb_read(TOP_STATUS_ADDRESS, data);
    if (data !== {28'b0, status_expected | 4'b0010})
      fail($sformatf("order_error: TOP_STATUS reads %h after presetn, expected %h", data,
                     status_expected | 4'b0010));

    wait_source_done(4.0e6, "order_error");
    note("order_error: stream kept flowing through the errors");
    wait_records(4.0e6, "order_error");
    check_status("order_error after the errors");

    // Clear one bit at a time
    apb_write(TOP_STATUS_ADDRESS, 32'h0000_0002);
    status_expected[1] = 1'b0;
    check_status("order_error after clearing camera 1");
    apb_write(TOP_STATUS_ADDRESS, 32'h0000_0000);
    check_status("order_error after writing zero");
    apb_write(TOP_STATUS_ADDRESS, 32'hFFFF_FFFC);
    status_expected[2] = 1'b0;
    status_expected[3] = 1'b0;
    check_status("order_error after clearing cameras 2 and 3");
    apb_write(TOP_STATUS_ADDRESS, 32'h0000_0001);
    status_expected = '0;
    check_status("order_error after clearing camera 0");
  endtask

  // Register map through APB, before any configuration
  task automatic check_register_map();
    logic [15:0] address;

    // Identity and status
    apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, "TOP_ID");
    for (int low = 1; low < 4; low++)
      apb_expect(TOP_ID_ADDRESS | 16'(low), TOP_ID_VALUE, "TOP_ID with paddr[1:0] set");
    apb_expect(TOP_STATUS_ADDRESS, 32'h0, "TOP_STATUS at reset");
    apb_write(TOP_STATUS_ADDRESS, 32'hFFFF_FFFF);
    apb_expect(TOP_STATUS_ADDRESS, 32'h0, "TOP_STATUS after a clear");
    apb_write(TOP_ID_ADDRESS, 32'h1234_5678);
    apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, "TOP_ID after a write");

    // Reserved top addresses
    for (int i = 0; i < 6; i++) begin
      address = i == 0 ? 16'h0008 : i == 1 ? 16'h3FFC : 16'(random_range(8, 16'h3FFF)) & 16'hFFFC;
      apb_write(address, random_word());
      apb_expect(address, 32'h0, "reserved address");
    end

    // Lane registers at reset, then written and read back
    for (int l = 0; l < 8; l++) begin
      check_registers(l);
      check_lane_status(l);
    end
    for (int l = 0; l < 8; l++) begin
      apb_write(lane_register_address(l, 0), random_word());
      for (int word = 1; word < 4; word++)
        apb_write(lane_register_address(l, word), random_word());
      apb_write(lane_register_address(l, LANE_STATUS_WORD), 32'hFFFF_FFFF);
    end
    // Read twice, so that a read which loads a register shows
    for (int l = 0; l < 8; l++) begin
      check_registers(l);
      check_registers(l);
      check_lane_status(l);
      address = lane_register_address(l, random_range(5, 16'h1FF));
      apb_write(address, random_word());
      apb_expect(address, 32'h0, "unused lane word");
    end
    note("register map checked");
  endtask

  // Write lane registers in mid-image
  // They take effect only at the next image's first step, so the source
  // is held before the next left start of image until they are restored.
  task automatic write_registers_mid_image(string what);
    logic [31:0] data;
    int pause;
    pause = source_next;
    while (pause <= beat_count && !(beat_memory[pause][67] && !beat_memory[pause][64]))
      pause++;
    source_end = pause;
    for (int l = 0; l < 8; l++) begin
      apb_read(lane_register_address(l, LANE_STATUS_WORD), data);
      if (data[8] !== 1'b1 || data[2:0] !== 3'(l))
        fail($sformatf("LANE_STATUS of lane %0d reads %h in mid-image", l, data));
    end
    for (int l = 0; l < 8; l++)
      for (int word = 0; word < 4; word++)
        apb_write(lane_register_address(l, word), random_word());
    check_registers(random_range(0, 7));
    wait_source_done(4.0e6, {what, " mid-image writes"});
    apply_config(1'b1);
    note($sformatf("%s: lane registers written in mid-image and restored before beat %0d", what, pause - 1));
    source_end = beat_count + 1;
  endtask

  // Staging register rules and table read-back
  task automatic check_table_rules();
    logic [31:0] value;
    logic [127:0] entry_value;
    logic [127:0] other;
    int lane;
    int entry;
    for (int l = 0; l < 8; l++) begin
      int read_back;
      read_back = 0;
      for (int e = 0; e < 256 && read_back < 3; e++) begin
        if (entry_configured[l][e] && random_range(0, 3) == 0) begin
          expect_entry(l, e, "configured entry");
          read_back++;
        end
      end
    end
    lane = random_range(0, 7);
    entry = scratch_entry[lane];
    entry_value = random_entry();
    write_entry(lane, entry, entry_value);
    expect_entry(lane, entry, "full entry write");
    other = random_entry();
    apb_write(table_address(lane, entry, 0), other[31:0]);
    apb_write(table_address(lane, entry, 1), other[63:32]);
    apb_write(table_address(lane, entry, 2), other[95:64]);
    expect_entry(lane, entry, "words 0 to 2 without word 3");
    value = random_word();
    apb_write(table_address(lane, entry, 3), value);
    expect_entry(lane, entry, "word 3 after staged words");
    value = random_word();
    apb_write(table_address(lane, entry, 3), value);
    expect_entry(lane, entry, "word 3 alone");
    other = random_entry();
    apb_write(table_address(lane, random_range(0, 255), 0), other[31:0]);
    apb_write(table_address(lane, random_range(0, 255), 1), other[63:32]);
    apb_write(table_address(lane, random_range(0, 255), 2), other[95:64]);
    apb_write(table_address(lane, entry, 3), other[127:96]);
    expect_entry(lane, entry, "staged words taken from other entries");
    for (int l = 0; l < 8; l++)
      if (l != lane) begin
        write_entry(l, scratch_entry[l], random_entry());
        expect_entry(l, scratch_entry[l], "scratch entry");
      end
    note("table staging rules checked");
  endtask

  // Register map, table rules and an access to a stopped core
  // The register writes in mid-image and the table checks run on the same
  // pass that the clock stop interrupts.
  task automatic run_timeout();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int lane;
    check_register_map();
    apply_config(1'b0);
    sink_ready_percent = 85;
    start_pass(8);
    wait_beat(beat_count / 8, 4.0e6, "timeout");
    write_registers_mid_image("timeout");
    check_table_rules();
    wait_beat(beat_count / 2, 4.0e6, "timeout");

    // Stop clk with traffic in flight
    lane = random_range(0, 7);
    for (int word = 0; word < 3; word++)
      apb_write(table_address(lane, scratch_entry[lane], word), random_word());
    @(negedge clk);
    clk_run = 1'b0;
    note("timeout: clk stopped");
    #20;
    apb_access(1'b1, table_address(lane, scratch_entry[lane], 3), random_word(), 1'b0, data, error,
               aborted, waits);
    note($sformatf("timeout: write ended after %0d wait states, pslverr %b", waits, error));
    if (aborted || !error)
      fail("timeout: write to a stopped core did not end with apb_pslverr");
    else if (waits < APB_TIMEOUT_CYCLES - 2 || waits > APB_TIMEOUT_CYCLES + 8)
      fail($sformatf("timeout: time-out after %0d cycles, expected %0d", waits, APB_TIMEOUT_CYCLES));
    apb_access(1'b0, TOP_ID_ADDRESS, random_word(), 1'b0, data, error, aborted, waits);
    note($sformatf("timeout: second access ended after %0d wait states, pslverr %b", waits, error));
    if (aborted || !error)
      fail("timeout: second access while the late answer is owed did not end with apb_pslverr");
    table_known[lane][scratch_entry[lane]] = 1'b0;

    // Restart clk and let the late answer arrive
    #40;
    clk_run = 1'b1;
    note("timeout: clk restarted");
    clock_cycles(200);
    apb_expect(TOP_ID_ADDRESS, TOP_ID_VALUE, "timeout: TOP_ID after restart");
    check_no_phantom("timeout");
    wait_source_done(4.0e6, "timeout");
    wait_records(4.0e6, "timeout");
    for (int l = 0; l < 8; l++) begin
      apb_read(lane_register_address(l, LANE_STATUS_WORD), data);
      if (data[8] !== 1'b0)
        fail($sformatf("LANE_STATUS of lane %0d reads %h after its image ended", l, data));
    end
    check_status("timeout");
    note($sformatf("timeout: wait states per access from %0d to %0d", apb_wait_min, apb_wait_max));
  endtask

  // Reset injection
  // A word-3 write to a scratch entry is started, and the resets are placed
  // in the chosen phase of it. Its outcome must be the old entry or the new
  // one, and the new one whenever the core answered it without an error.
  // An access follows in the first pclk cycle after the last release.

  task automatic reset_in_phase(bit core, bit apb, int phase, real core_delay_ns, real core_length_ns,
                                real apb_delay_ns, real apb_length_ns, string what);
    int lane;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit answered;
    int waits;
    real core_release;
    real apb_release;
    real lag;
    lane = random_range(0, 7);
    old_value = table_shadow[lane][scratch_entry[lane]];
    new_value = random_entry();
    error = 1'b0;
    aborted = 1'b0;
    answered = 1'b0;
    if (phase != PHASE_IDLE)
      for (int word = 0; word < 3; word++)
        apb_write(table_address(lane, scratch_entry[lane], word), new_value[32 * word +: 32]);
    core_release = core ? core_delay_ns + core_length_ns : -1.0e9;
    apb_release = apb ? apb_delay_ns + apb_length_ns : -1.0e9;
    lag = apb_release - core_release;
    fork
      if (phase != PHASE_IDLE)
        apb_access(1'b1, table_address(lane, scratch_entry[lane], 3), new_value[127:96], 1'b0, data, error,
                   aborted, waits);
      begin
        if (phase == PHASE_SETUP) begin
          wait (apb_phase == PHASE_SETUP);
          #(random_real(0.1, 4.4));
        end else if (phase == PHASE_ACCESS) begin
          wait (apb_phase == PHASE_ACCESS);
          #(pclk_period_ns / 2.0 + random_real(0.1, 2.2));
        end else if (phase == PHASE_READY) begin
          wait (apb_psel && apb_penable && apb_pready);
          answered = 1'b1;
          #(random_real(0.1, 1.5));
        end else begin
          #(random_real(0.0, 5.0));
        end
        note($sformatf("%s: %s in APB phase %s", what, pick(core && apb, "rst_n and presetn",
                       pick(core, "rst_n", "presetn")), pick(phase == PHASE_SETUP, "setup",
                       pick(phase == PHASE_ACCESS, "access", pick(phase == PHASE_READY, "ready", "idle")))));
        fork
          if (core) begin
            #(core_delay_ns);
            core_reset(core_length_ns);
          end
          if (apb) begin
            #(apb_delay_ns);
            apb_reset(apb_length_ns);
          end
        join

        // First access after the last release
        // It must fail while the core stretch runs. When presetn is
        // released last its own synchronizer delays the start, so only
        // a lag of up to 2 ns keeps the outcome fixed.
        if (!apb_psel) begin
          if (!core)
            access_at_release(1'b0, 1'b0, what);
          else if (!apb || lag <= 2.0)
            access_at_release(1'b1, 1'b0, what);
          else
            access_at_release(1'b0, lag < 40.0, what);
        end
      end
    join
    if (core && !apb && phase != PHASE_IDLE && phase != PHASE_READY && !aborted && !error)
      fail($sformatf("%s: write under way at a core reset ended without apb_pslverr", what));

    // Outcome of the interrupted write
    wait_core_ready();
    if (phase == PHASE_IDLE)
      return;
    if (core)
      staging_shadow[lane] = '0;
    else
      staging_shadow[lane] = new_value[95:0];
    read_entry(lane, scratch_entry[lane], value);
    if (value !== new_value && ((!aborted && !error) || (answered && !core)))
      fail($sformatf("%s: write answered by the core but lane %0d entry %0d reads %h, expected %h", what,
                     lane, scratch_entry[lane], value, new_value));
    else if (value !== old_value && value !== new_value)
      fail($sformatf("%s: interrupted write left lane %0d entry %0d at %h, neither old %h nor new %h", what,
                     lane, scratch_entry[lane], value, old_value, new_value));
    table_shadow[lane][scratch_entry[lane]] = value;
    note($sformatf("%s: interrupted write %s", what, pick(value === new_value, "performed", "not performed")));
  endtask

  // Access in the first pclk cycle after a release
  task automatic access_at_release(bit expect_error, bit either, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int lane;
    string timing;
    lane = random_range(0, 7);
    apb_access(1'b0, lane_register_address(lane, LANE_STATUS_WORD), random_word(), 1'b1, data, error, aborted, waits);
    timing = $sformatf("started %0.3f ns after rst_n rose, ended %0.3f ns after it, %0d wait states",
                       apb_start_time - core_release_time, $realtime - core_release_time, waits);
    if (aborted)
      fail($sformatf("%s: first access after release was abandoned", what));
    else if (!either && error !== expect_error)
      fail($sformatf("%s: first access after release ended with pslverr %b, expected %b (%s)", what, error,
                     expect_error, timing));
    else if (!error && data[2:0] !== 3'(lane))
      fail($sformatf("%s: first access after release read %h from lane %0d", what, data, lane));
    else
      note($sformatf("%s: first access after release ended with pslverr %b (%s)", what, error, timing));
  endtask

  // After a reset that touched the core
  task automatic recover_core(string what);
    check_after_core_reset(what);
    check_no_phantom(what);
    wait_source_done(4.0e6, {what, " remainder"});
    clock_cycles(50);
    apb_write(TOP_STATUS_ADDRESS, 32'h0000_000F);
    status_expected = '0;
    apply_config(1'b1);
  endtask

  // Start a pass and stop at a random point inside it
  task automatic traffic_to_random_point(string what);
    int point;
    start_pass(random_range(0, 20));
    point = random_range(beat_count / 8, (beat_count * 2) / 5);
    wait_beat(point, 4.0e6, what);
    note($sformatf("%s: traffic at beat %0d of %0d", what, source_next, beat_count));
  endtask

  // rst_n alone in mid-traffic and in each APB phase
  task automatic resets_core();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] data;
    for (int phase = PHASE_IDLE; phase <= PHASE_READY; phase++) begin
      string what;
      what = $sformatf("rst_n alone, round %0d", phase);
      traffic_to_random_point(what);
      reset_in_phase(1'b1, 1'b0, phase, 0.0, random_real(CORE_RESET_MIN_NS, 12.0), 0.0, 0.0, what);
      recover_core(what);
    end

    // Access started while rst_n is low, then one in the first cycle after
    traffic_to_random_point("rst_n with accesses");
    rst_n = 1'b0;
    resets_applied++;
    apb_access(1'b0, TOP_ID_ADDRESS, random_word(), 1'b0, data, error, aborted, waits);
    if (!error)
      fail("access during rst_n ended without apb_pslverr");
    @(negedge pclk);
    #(random_real(0.2, 2.0));
    rst_n = 1'b1;
    access_at_release(1'b1, 1'b0, "rst_n with accesses");
    recover_core("rst_n with accesses");
  endtask

  // rst_n as a lone record leaves
  // The first record of a pass is on m_axis, with m_axis_tready high, when
  // rst_n falls 0.3 to 0.7 ns before the edge that would take it. The record
  // must be dropped. The pass is then sent again without the reset. It must
  // run edge for edge as before and leave a gap after its first record,
  // which shows that the record was alone in the egress and that no other
  // lane sent while it crossed. A record sent within four cycles of it would
  // leave at most four cycles later, plus one for the merge it lost.
  localparam int LONE_RECORD_GAP_EDGES = 8;

  bit      lone_trace_on = 1'b0;
  realtime lone_beat_time [$];

  always @(posedge clk)
    if (lone_trace_on && s_axis_tvalid && s_axis_tready)
      lone_beat_time.push_back($realtime);

  function automatic int total_received();
    int total;
    total = 0;
    for (int l = 0; l < 8; l++)
      total += received[l].size();
    return total;
  endfunction

  function automatic int edges_between(realtime from, realtime to);
    return int'((to - from) / clk_period_ns);
  endfunction

  task automatic rst_n_lone_record(string what);
    int ready_percent;
    int received_before;
    bit ready_low;
    realtime deadline;
    realtime edge_time;
    realtime record_time;
    realtime pass_time;
    realtime first_time;
    realtime second_time;
    realtime reset_beat_time [$];
    logic [63:0] record;
    logic [63:0] first_record;
    real lead;

    // Hold m_axis_tready high
    ready_percent = sink_ready_percent;
    sink_ready_percent = 100;
    sink_stall_until_ns = 0.0;
    clock_cycles(4);

    // Send a pass and stop at its first record on m_axis
    received_before = total_received();
    lone_beat_time.delete();
    lone_trace_on = 1'b1;
    start_pass(0);
    note($sformatf("%s: sending %s with m_axis_tready high", what, case_name));
    ready_low = 1'b0;
    deadline = $realtime + 20000.0 * clk_period_ns;
    do begin
      @(posedge clk);
      edge_time = $realtime;
      #0.05;
      ready_low |= !m_axis_tready;
    end while (!m_axis_tvalid && $realtime < deadline);
    if (!m_axis_tvalid) begin
      lone_trace_on = 1'b0;
      fail($sformatf("%s: no record on m_axis after %0d beats", what, source_next - 1));
      give_up("stream stopped");
      return;
    end
    record = m_axis_tdata;
    record_time = edge_time + clk_period_ns;
    if (ready_low)
      fail($sformatf("%s: m_axis_tready fell before the first record", what));
    if (total_received() != received_before)
      fail($sformatf("%s: %0d records left before the first record of the pass", what,
                     total_received() - received_before));

    // Drop rst_n under the record
    lead = random_real(0.3, 0.7);
    #(record_time - lead - $realtime);
    reset_beat_time = lone_beat_time;
    lone_trace_on = 1'b0;
    if (!rst_n || m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1 || m_axis_tdata !== record)
      fail($sformatf("%s: record not held on m_axis with m_axis_tready high (m_axis_tvalid %b, m_axis_tready %b)",
                     what, m_axis_tvalid, m_axis_tready));
    note($sformatf("%s: rst_n falls %0.3f ns before the edge that would take %s, %0d edges after beat 1", what,
                   lead, record_text(record), edges_between(reset_beat_time[0], record_time)));
    fork
      core_reset(random_real(CORE_RESET_MIN_NS, 12.0));
      begin
        #0.01;
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("%s: m_axis_tvalid stays high after rst_n fell", what));
        @(posedge clk);
        #0.01;
        if (total_received() != received_before)
          fail($sformatf("%s: the record moved at the edge after rst_n fell", what));
      end
    join
    recover_core(what);
    if (total_received() != received_before)
      fail($sformatf("%s: %0d records left m_axis after the reset", what, total_received() - received_before));
    else
      note($sformatf("%s: record dropped, none left after the reset", what));

    // Send the pass again without the reset
    lone_beat_time.delete();
    lone_trace_on = 1'b1;
    pass_time = $realtime;
    run_pass(0, 4.0e6, {what, ", pass again"});
    lone_trace_on = 1'b0;
    check_status({what, ", pass again"});
    sink_ready_percent = ready_percent;

    // Find the first two records of the second pass
    first_time = 0;
    second_time = 0;
    first_record = '0;
    for (int l = 0; l < 8; l++) begin
      foreach (received_time[l][i]) begin
        if (received_time[l][i] <= pass_time)
          continue;
        if (first_time == 0 || received_time[l][i] < first_time) begin
          second_time = first_time;
          first_time = received_time[l][i];
          first_record = received[l][i];
        end else if (second_time == 0 || received_time[l][i] < second_time) begin
          second_time = received_time[l][i];
        end
      end
    end

    // Compare the two passes up to the reset
    if (first_time == 0 || second_time == 0) begin
      fail($sformatf("%s: the second pass gave fewer than two records", what));
      return;
    end
    if (lone_beat_time.size() < reset_beat_time.size()) begin
      fail($sformatf("%s: the second pass took %0d beats, the first %0d before the reset", what,
                     lone_beat_time.size(), reset_beat_time.size()));
      return;
    end
    foreach (reset_beat_time[i]) begin
      int edges_again;
      int edges_first;
      edges_again = edges_between(lone_beat_time[0], lone_beat_time[i]);
      edges_first = edges_between(reset_beat_time[0], reset_beat_time[i]);
      if (edges_again != edges_first) begin
        fail($sformatf("%s: beat %0d taken %0d edges after beat 1 in the second pass, %0d in the first", what,
                       i + 1, edges_again, edges_first));
        return;
      end
    end
    if (first_record !== record
        || edges_between(lone_beat_time[0], first_time) != edges_between(reset_beat_time[0], record_time))
      fail($sformatf("%s: the second pass opens with %s %0d edges after beat 1, expected %s after %0d", what,
                     record_text(first_record), edges_between(lone_beat_time[0], first_time), record_text(record),
                     edges_between(reset_beat_time[0], record_time)));
    else if (edges_between(first_time, second_time) < LONE_RECORD_GAP_EDGES)
      fail($sformatf("%s: the next record left %0d edges after the first, so the first was not alone", what,
                     edges_between(first_time, second_time)));
    else
      note($sformatf("%s: second pass matches the first over %0d beats, next record %0d edges after the first",
                     what, reset_beat_time.size(), edges_between(first_time, second_time)));
  endtask

  // Short and odd core resets
  task automatic resets_short();
    // One-cycle pulse
    traffic_to_random_point("one-cycle rst_n");
    @(negedge clk);
    #(random_real(0.0, 0.4));
    core_reset(clk_period_ns);
    recover_core("one-cycle rst_n");

    // rst_n with clk stopped
    traffic_to_random_point("rst_n with clk stopped");
    @(negedge clk);
    clk_run = 1'b0;
    note("rst_n with clk stopped: clk stopped");
    #10;
    note("rst_n with clk stopped: rst_n low for 4 ns");
    core_reset(CORE_RESET_MIN_NS);
    #10;
    clk_run = 1'b1;
    note("rst_n with clk stopped: clk restarted");
    recover_core("rst_n with clk stopped");

    // rst_n just before an edge with a beat and a record on offer
    // Find an edge where a beat and a record would both move
    // m_axis_tready is held low until a record waits, then raised for the
    // edge that the reset lands just before.
    traffic_to_random_point("rst_n before an edge");
    sink_stall_until_ns = $realtime + 4000.0 * clk_period_ns;
    for (int tries = 0; tries < 4000; tries++) begin
      @(negedge clk);
      #0.002;
      if (s_axis_tvalid && s_axis_tready && (tries >= 3000 || m_axis_tvalid))
        break;
    end
    m_axis_tready = 1'b1;
    sink_stall_until_ns = 0.0;
    if (!(s_axis_tvalid && s_axis_tready))
      fail("rst_n before an edge: no beat was on offer");
    if (!m_axis_tvalid)
      note("rst_n before an edge: no record was waiting");
    #(clk_period_ns / 2.0 - 0.042);
    note($sformatf("rst_n before an edge: s_axis_tready %b s_axis_tvalid %b, m_axis_tvalid %b m_axis_tready %b",
                   s_axis_tready, s_axis_tvalid, m_axis_tvalid, m_axis_tready));
    core_reset(CORE_RESET_MIN_NS);
    recover_core("rst_n before an edge");

    // rst_n under the first record of a pass
    rst_n_lone_record("rst_n under a lone record");
  endtask

  // presetn with clk stopped
  // clk stops before a word-3 write starts and runs again only after
  // presetn has pulsed in its access phase, so the core cannot have
  // performed the write and never may. A first presetn with clk running
  // clears both toggles and three staged words leave them both high, so a
  // core that missed the reset would see the abandoned request as new. With
  // access_first, a read starts in the first pclk cycle after the release
  // and must be served normally once clk runs.
  task automatic presetn_clock_stopped(bit access_first, string what);
    int lane;
    int status_lane;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    lane = random_range(0, 7);
    status_lane = random_range(0, 7);
    old_value = table_shadow[lane][scratch_entry[lane]];
    new_value = random_entry();

    // Leave both toggles high
    apb_reset(APB_RESET_MIN_NS);
    repeat (8)
      @(posedge pclk);
    for (int word = 0; word < 3; word++)
      apb_write(table_address(lane, scratch_entry[lane], word), new_value[32 * word +: 32]);

    // Stop clk and reset the slave under the write
    @(negedge clk);
    clk_run = 1'b0;
    note($sformatf("%s: clk stopped", what));
    fork
      apb_access(1'b1, table_address(lane, scratch_entry[lane], 3), new_value[127:96], 1'b0, data, error,
                 aborted, waits);
      begin
        wait (apb_phase == PHASE_ACCESS);
        #(pclk_period_ns / 2.0 + random_real(0.1, 2.2));
        note($sformatf("%s: presetn in the access phase of a word-3 write", what));
        apb_reset(APB_RESET_MIN_NS);
      end
    join
    if (!aborted)
      fail($sformatf("%s: the write completed with clk stopped (pslverr %b)", what, error));

    // Restart clk, with or without an access waiting
    if (access_first) begin
      fork
        apb_access(1'b0, lane_register_address(status_lane, LANE_STATUS_WORD), random_word(), 1'b1, data,
                   error, aborted, waits);
        begin
          wait (apb_phase == PHASE_ACCESS);
          repeat (20)
            @(posedge pclk);
          clk_run = 1'b1;
          note($sformatf("%s: clk restarted with the read waiting", what));
        end
      join
      if (aborted || error)
        fail($sformatf("%s: read started at the release ended with pslverr %b aborted %b", what, error,
                       aborted));
      else if (data[2:0] !== 3'(status_lane) || data[7:3] !== '0 || data[31:9] !== '0)
        fail($sformatf("%s: read started at the release gave LANE_STATUS %h for lane %0d", what, data,
                       status_lane));
      else
        note($sformatf("%s: read started at the release served after %0d wait states", what, waits));
    end else begin
      #(random_real(20.0, 200.0));
      clk_run = 1'b1;
      note($sformatf("%s: clk restarted", what));
    end
    clock_cycles(100);

    // The abandoned write must not reach the table
    staging_shadow[lane] = new_value[95:0];
    read_entry(lane, scratch_entry[lane], value);
    if (value === new_value)
      fail($sformatf("%s: abandoned write performed once clk ran, lane %0d entry %0d reads %h, expected %h",
                     what, lane, scratch_entry[lane], value, old_value));
    else if (value !== old_value)
      fail($sformatf("%s: lane %0d entry %0d reads %h, neither old %h nor new %h", what, lane,
                     scratch_entry[lane], value, old_value, new_value));
    table_shadow[lane][scratch_entry[lane]] = value;
    check_no_phantom(what);
  endtask

  // Stop pclk in the access phase of a word-3 write
  // pclk is held low from the edge that starts the access phase, after the
  // request has left for the core. The write may or may not be performed.
  task automatic word3_with_pclk_stopped(int lane, bit core, string what, output logic [127:0] new_value,
                                         output bit error, output bit aborted);
    logic [31:0] data;
    int waits;
    new_value = random_entry();
    for (int word = 0; word < 3; word++)
      apb_write(table_address(lane, scratch_entry[lane], word), new_value[32 * word +: 32]);
    fork
      apb_access(1'b1, table_address(lane, scratch_entry[lane], 3), new_value[127:96], 1'b0, data, error,
                 aborted, waits);
      begin
        wait (apb_phase == PHASE_ACCESS);
        pclk_run = 1'b0;
        note($sformatf("%s: pclk stopped in the access phase of a word-3 write", what));
        #(random_real(1.0, 20.0));
        if (core) begin
          core_reset(CORE_RESET_MIN_NS);
          #(random_real(40.0, 100.0));
        end else begin
          apb_reset(APB_RESET_MIN_NS);
          #(random_real(5.0, 50.0));
        end
        pclk_run = 1'b1;
        note($sformatf("%s: pclk restarted", what));
      end
    join
  endtask

  // Outcome of a write cut by a reset
  task automatic expect_old_or_new(int lane, logic [127:0] old_value, logic [127:0] new_value, string what);
    logic [127:0] value;
    read_entry(lane, scratch_entry[lane], value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s: interrupted write left lane %0d entry %0d at %h, neither old %h nor new %h", what,
                     lane, scratch_entry[lane], value, old_value, new_value));
    table_shadow[lane][scratch_entry[lane]] = value;
    note($sformatf("%s: interrupted write %s", what, pick(value === new_value, "performed", "not performed")));
  endtask

  // presetn with pclk stopped
  // The reset is taken when pclk runs again. The write is abandoned, and
  // the first access after the restart is served normally.
  task automatic presetn_pclk_stopped(string what);
    int lane;
    logic [127:0] old_value;
    logic [127:0] new_value;
    bit error;
    bit aborted;
    lane = random_range(0, 7);
    old_value = table_shadow[lane][scratch_entry[lane]];
    word3_with_pclk_stopped(lane, 1'b0, what, new_value, error, aborted);
    if (!aborted)
      fail($sformatf("%s: the write completed through presetn (pslverr %b)", what, error));
    access_at_release(1'b0, 1'b0, what);
    staging_shadow[lane] = new_value[95:0];
    expect_old_or_new(lane, old_value, new_value, what);
    check_no_phantom(what);
  endtask

  // rst_n with pclk stopped
  // The write was under way when the core entered reset, so it ends with
  // apb_pslverr once pclk runs. The slave learns that the core has left
  // reset only through pclk, so the checks that follow wait ten cycles.
  task automatic rst_n_pclk_stopped(string what);
    int lane;
    logic [127:0] old_value;
    logic [127:0] new_value;
    bit error;
    bit aborted;
    lane = random_range(0, 7);
    old_value = table_shadow[lane][scratch_entry[lane]];
    word3_with_pclk_stopped(lane, 1'b1, what, new_value, error, aborted);
    if (aborted || !error)
      fail($sformatf("%s: write under way at a core reset ended with pslverr %b aborted %b", what, error,
                     aborted));
    repeat (10)
      @(posedge pclk);
    expect_old_or_new(lane, old_value, new_value, what);
  endtask

  // presetn alone, in mid-traffic and in each APB phase
  task automatic resets_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    start_pass(10);
    for (int phase = PHASE_IDLE; phase <= PHASE_READY; phase++) begin
      string what;
      what = $sformatf("presetn alone, round %0d", phase);
      wait_beat(source_next + beat_count / 10, 4.0e6, what);
      reset_in_phase(1'b0, 1'b1, phase, 0.0, 0.0, 0.0, random_real(APB_RESET_MIN_NS, 25.0), what);
      check_no_phantom(what);
    end

    // presetn just before a pclk edge with apb_pready high
    fork
      apb_access(1'b0, TOP_ID_ADDRESS, random_word(), 1'b0, data, error, aborted, waits);
      begin
        wait (apb_psel && apb_penable && apb_pready);
        @(negedge pclk);
        #(pclk_period_ns / 2.0 - 0.042);
        apb_reset(APB_RESET_MIN_NS);
      end
    join
    if (!aborted)
      fail("presetn before an edge: the access completed");
    access_at_release(1'b0, 1'b0, "presetn before an edge");
    check_no_phantom("presetn before an edge");
    wait_source_done(4.0e6, "presetn alone");
    wait_records(4.0e6, "presetn alone");
  endtask

  // Both resets at their minimum lengths from a random start
  task automatic resets_both();
    for (int round = 0; round < 4; round++) begin
      string what;
      real offset;
      what = $sformatf("both resets, round %0d", round);
      traffic_to_random_point(what);
      offset = random_real(-9.0, 12.0);
      reset_in_phase(1'b1, 1'b1, random_range(PHASE_IDLE, PHASE_READY), offset < 0.0 ? -offset : 0.0,
                     CORE_RESET_MIN_NS, offset > 0.0 ? offset : 0.0, APB_RESET_MIN_NS, what);
      recover_core(what);
    end
  endtask

  // Resets with a clock stopped
  task automatic resets_stopped();
    start_pass(10);
    wait_beat(source_next + beat_count / 10, 4.0e6, "presetn with pclk stopped");
    presetn_pclk_stopped("presetn with pclk stopped");
    presetn_clock_stopped(1'b1, "presetn with clk stopped, read at release");
    presetn_clock_stopped(1'b0, "presetn with clk stopped");
    rst_n_pclk_stopped("rst_n with pclk stopped");
    recover_core("rst_n with pclk stopped");
    wait_records(4.0e6, "rst_n with pclk stopped");
  endtask

  task automatic run_resets();
    apply_config(1'b0);
    prepare_scratch();
    sink_ready_percent = 85;
    case (group_name)
      "core": begin
        resets_core();
        resets_short();
      end
      "apb": begin
        resets_apb();
        resets_both();
      end
      "stopped": resets_stopped();
      default: fail({"unknown reset group ", group_name});
    endcase
    // Leave the fresh frame to the other groups
    // A clock stop changes nothing in the stream after a core reset.
    if (group_name != "stopped")
      run_pass(random_range(0, 20), 4.0e6, "fresh frame");
    check_status({"resets ", group_name});
    note($sformatf("resets: %0d reset pulses applied", resets_applied));
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  // Watchdog
  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    give_up("watchdog");
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("group=%s", group_name))
      group_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    // Set the watchdog near 2.5 times the run's length
    case (test_name)
      "workload": watchdog_ns = 150.0e3;
      "frameset": watchdog_ns = 220.0e3;
      "seam": watchdog_ns = 250.0e3;
      "backpressure": watchdog_ns = 110.0e3;
      "order_error": watchdog_ns = 130.0e3;
      "timeout": watchdog_ns = 80.0e3;
      default: watchdog_ns = 150.0e3;
    endcase
    note($sformatf("run %s%s seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name,
                   pick(group_name == "", "", {" ", group_name}), seed, clk_period_ns, pclk_period_ns));
    // Both resets fall before the first clock edge. The lanes' reset is
    // synchronous (four register stages behind rst_n), so the design's
    // assertions, which the lane reset gates, are switched off until the
    // power-on reset has reached the lanes: before that they run from
    // random state, and no output or assertion is judged there.
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    clocks_ready = 1'b1;
    // Four clk edges carry rst_n to the lanes' own reset register (three
    // stages in the top, one in the lane), and the core's reset stretch then
    // holds it for at least 16 more; the assertions start at the eighth
    fork
      begin
        repeat (8)
          @(posedge clk);
        $asserton;
      end
    join_none
    power_up();
    case (test_name)
      "workload": load_case("workload");
      "frameset": load_case("frameset");
      "seam": load_case("seam");
      "backpressure": load_case("dense");
      "order_error": load_case("order_error");
      default: load_case("small");
    endcase
    case (test_name)
      "workload": run_workload();
      "frameset": run_frameset();
      "seam": run_seam();
      "backpressure": run_backpressure();
      "order_error": run_order_error();
      "timeout": run_timeout();
      "resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase
    check_records({test_name, pick(group_name == "", "", {" ", group_name})});
    if (records_checked == 0)
      fail("no record was checked");
    note($sformatf("%0d records checked, %0d APB accesses, %0d errors", records_checked, apb_accesses,
                   error_count));
    if (error_count == 0 && !verdict_given) begin
      verdict_given = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
    give_up($sformatf("%0d errors", error_count));
  end

endmodule
