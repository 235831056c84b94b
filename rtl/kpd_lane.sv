// Keypoint lane

module kpd_lane #(
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_id,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eoi,
  input  logic        pix_eol,
  input  logic        pix_seam,
  input  logic [1:0]  pix_level,
  output logic        pix_credit,
  output logic        kp_valid,
  output logic [63:0] kp_data,
  output logic        kp_last,
  input  logic        kp_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Score events wait about 24 cycles for the Harris response, so 2-cycle
  // centre steps need more than eight places to run without a stall.
  localparam int EVENT_DEPTH = (SAMPLES_PER_CYCLE > 4) ? 16 : 8;

  // Input registers
  logic        rst;
  logic [2:0]  lane_id_q;
  logic        pix_valid_q;
  logic [63:0] pix_data_q;
  logic        pix_sof_q;
  logic        pix_eoi_q;
  logic        pix_eol_q;
  logic        pix_seam_q;
  logic [1:0]  pix_level_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  // The valid registers take no reset, because rst itself comes one cycle
  // late and would drop an access made in the first cycle after reset.
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    lane_id_q <= lane_id;
    pix_valid_q <= pix_valid;
    cfg_valid_q <= cfg_valid;
    pix_data_q <= pix_data;
    pix_sof_q <= pix_sof;
    pix_eoi_q <= pix_eoi;
    pix_eol_q <= pix_eol;
    pix_seam_q <= pix_seam;
    pix_level_q <= pix_level;
    if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Ingress
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_eoi;
  logic        head_seam;
  logic [1:0]  head_level;
  logic        beat_load;

  kpd_lane_ingress u_ingress (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (pix_valid_q),
    .beat_data  (pix_data_q),
    .beat_sof   (pix_sof_q),
    .beat_eol   (pix_eol_q),
    .beat_eoi   (pix_eoi_q),
    .beat_seam  (pix_seam_q),
    .beat_level (pix_level_q),
    .pop        (beat_load),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_sof   (head_sof),
    .head_eol   (head_eol),
    .head_eoi   (head_eoi),
    .head_seam  (head_seam),
    .head_level (head_level),
    .credit     (pix_credit)
  );

  // Configuration
  logic              image_begin;
  logic              image_active;
  logic [1:0]        active_level;
  logic [7:0]        active_harris_k;
  logic [4:0]        active_score_shift;
  logic [7:0]        grid_base [3];
  logic [7:0]        grid_columns [3];
  logic [3:0]        grid_shift [3];
  logic [10:0]       grid_x0 [3];
  logic              table_read;
  logic [7:0]        table_index;
  logic [127:0]      table_data;
  logic              table_write;
  logic [7:0]        table_written;

  kpd_lane_config u_config (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (scan_en),
    .cfg_valid          (cfg_valid_q),
    .cfg_write          (cfg_write_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .lane_id            (lane_id_q),
    .image_active       (image_active),
    .snapshot           (image_begin),
    .snapshot_level     (head_level),
    .active_level       (active_level),
    .active_harris_k    (active_harris_k),
    .active_score_shift (active_score_shift),
    .grid_base          (grid_base),
    .grid_columns       (grid_columns),
    .grid_shift         (grid_shift),
    .grid_x0            (grid_x0),
    .step_read          (table_read),
    .step_index         (table_index),
    .table_data         (table_data),
    .table_write        (table_write),
    .table_written      (table_written)
  );

  // Step sequencer
  logic        prefetch_ready;
  logic [2:0]  load_row;
  logic [6:0]  load_address;
  logic [2:0]  next_row;
  logic [6:0]  next_address;
  logic [7:0]  load_row_mask;
  logic [2:0]  column_pixel;
  logic        entry_ready;
  logic [4:0]  fifo_free;
  logic        step_go;
  logic        step_centre;
  logic [4:0]  event_count;
  logic        score_idle;
  logic        event_push;
  logic [1:0]  event_kind;
  logic        event_first;
  logic        event_last;
  logic [10:0] image_rows_m1;
  logic        centre_go;

  kpd_step_control #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
    .EVENT_DEPTH       (EVENT_DEPTH)
  ) u_step (
    .clk            (clk),
    .rst            (rst),
    .lane_side      (lane_id_q[0]),
    .active_level   (active_level),
    .head_valid     (head_valid),
    .head_sof       (head_sof),
    .head_eol       (head_eol),
    .head_eoi       (head_eoi),
    .head_seam      (head_seam),
    .beat_load      (beat_load),
    .image_begin    (image_begin),
    .prefetch_ready (prefetch_ready),
    .load_row       (load_row),
    .load_address   (load_address),
    .next_row       (next_row),
    .next_address   (next_address),
    .load_row_mask  (load_row_mask),
    .column_pixel   (column_pixel),
    .entry_ready    (entry_ready),
    .fifo_free      (fifo_free),
    .step_go        (step_go),
    .step_centre    (step_centre),
    .event_count    (event_count),
    .score_idle     (score_idle),
    .event_push     (event_push),
    .event_kind     (event_kind),
    .event_first    (event_first),
    .event_last     (event_last),
    .image_active   (image_active),
    .image_rows_m1  (image_rows_m1)
  );

  assign centre_go = step_go && step_centre;

  // Line store and window
  logic [71:0]  column;
  logic [647:0] window;

  kpd_line_store u_line_store (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .beat_load      (beat_load),
    .load_data      (head_data),
    .load_row       (load_row),
    .load_address   (load_address),
    .next_row       (next_row),
    .next_address   (next_address),
    .load_row_mask  (load_row_mask),
    .column_pixel   (column_pixel),
    .prefetch_ready (prefetch_ready),
    .column         (column)
  );

  kpd_window u_window (
    .clk         (clk),
    .test_enable (scan_en),
    .shift       (step_go),
    .column      (column),
    .window      (window)
  );

  // Region entry of the next centre
  logic [103:0] entry;

  kpd_region_index u_region (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .lane_side    (lane_id_q[0]),
    .restart      (image_begin),
    .level        (active_level),
    .base         (grid_base[active_level]),
    .columns      (grid_columns[active_level]),
    .shift        (grid_shift[active_level]),
    .x0           (grid_x0[active_level]),
    .read_request (table_read),
    .read_index   (table_index),
    .table_data   (table_data[103:0]),
    .table_write  (table_write),
    .table_written (table_written),
    .consume      (centre_go),
    .entry_ready  (entry_ready),
    .entry        (entry)
  );

  // Gather and segment test
  logic                           sample_valid;
  logic [2:0]                     sample_group;
  logic [8*SAMPLES_PER_CYCLE-1:0] samples;
  logic                           pass_valid;
  logic                           pass;

  kpd_gather #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_gather (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .load         (centre_go),
    .offsets      (entry[63:0]),
    .window       (window),
    .sample_valid (sample_valid),
    .sample_group (sample_group),
    .samples      (samples)
  );

  kpd_fast #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_fast (
    .clk          (clk),
    .rst          (rst),
    .load         (centre_go),
    .threshold    (entry[103:96]),
    .centre       (window[(9 * 4 + 4) * 8 +: 8]),
    .sample_valid (sample_valid),
    .sample_group (sample_group),
    .samples      (samples),
    .pass_valid   (pass_valid),
    .pass         (pass)
  );

  // Harris response
  logic               harris_valid;
  logic               harris_centre;
  logic [31:0]        jacobian;
  logic               response_valid;
  logic signed [33:0] response;

  always_ff @(posedge clk) begin
    if (rst) begin
      harris_valid <= 1'b0;
      harris_centre <= 1'b0;
    end else begin
      harris_valid <= step_go;
      harris_centre <= centre_go;
    end
  end

  always_ff @(posedge clk)
    if (centre_go)
      jacobian <= entry[95:64];

  kpd_harris #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_harris (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .step_valid     (harris_valid),
    .step_centre    (harris_centre),
    .window         (window),
    .jacobian       (jacobian),
    .harris_k       (active_harris_k),
    .response_valid (response_valid),
    .response       (response)
  );

  // Scores
  logic        score_valid;
  logic [7:0]  score_value;
  logic [10:0] score_x;
  logic [10:0] score_y;
  logic        score_first;
  logic        score_last;
  logic        score_flush;
  logic        image_done;
  logic        image_start;

  kpd_score #(
    .EVENT_DEPTH (EVENT_DEPTH)
  ) u_score (
    .clk            (clk),
    .rst            (rst),
    .lane_side      (lane_id_q[0]),
    .level          (active_level),
    .score_shift    (active_score_shift),
    .event_push     (event_push),
    .event_kind     (event_kind),
    .event_first    (event_first),
    .event_last     (event_last),
    .event_count    (event_count),
    .idle           (score_idle),
    .image_begin    (image_begin),
    .pass_valid     (pass_valid),
    .pass           (pass),
    .response_valid (response_valid),
    .response       (response),
    .score_valid    (score_valid),
    .score_value    (score_value),
    .score_x        (score_x),
    .score_y        (score_y),
    .score_first    (score_first),
    .score_last     (score_last),
    .score_flush    (score_flush),
    .image_done     (image_done),
    .image_start    (image_start)
  );

  // Suppression and records
  // kp_credit is registered at the pin inside the record egress.
  logic [2:0][7:0]  nms_base;
  logic [2:0][7:0]  nms_columns;
  logic [2:0][3:0]  nms_shift;
  logic [2:0][10:0] nms_x0;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      nms_base[l] = grid_base[l];
      nms_columns[l] = grid_columns[l];
      nms_shift[l] = grid_shift[l];
      nms_x0[l] = grid_x0[l];
    end
  end

  kpd_nms u_nms (
    .clk           (clk),
    .rst           (rst),
    .lane_id       (lane_id_q),
    .level         (active_level),
    .score_valid   (score_valid),
    .score_value   (score_value),
    .score_x       (score_x),
    .score_y       (score_y),
    .score_first   (score_first),
    .score_last    (score_last),
    .score_flush   (score_flush),
    .image_done    (image_done),
    .image_rows_m1 (image_rows_m1),
    .image_start   (image_start),
    .grid_base     (nms_base),
    .grid_columns  (nms_columns),
    .grid_shift    (nms_shift),
    .grid_x0       (nms_x0),
    .fifo_free     (fifo_free),
    .kp_valid      (kp_valid),
    .kp_data       (kp_data),
    .kp_last       (kp_last),
    .kp_credit     (kp_credit)
  );

endmodule
