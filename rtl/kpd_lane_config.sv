// Lane registers and region table

module kpd_lane_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic [2:0]   lane_id,
  input  logic         image_active,

  // Image snapshot
  input  logic         snapshot,
  input  logic [1:0]   snapshot_level,
  output logic [1:0]   active_level,
  output logic [7:0]   active_harris_k,
  output logic [4:0]   active_score_shift,
  output logic [7:0]   grid_base [3],
  output logic [7:0]   grid_columns [3],
  output logic [3:0]   grid_shift [3],
  output logic [10:0]  grid_x0 [3],

  // Region table port
  input  logic         step_read,
  input  logic [7:0]   step_index,
  output logic [127:0] table_data,
  output logic         table_write,
  output logic [7:0]   table_written
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic [7:0]  harris_k;
  logic [4:0]  score_shift;
  logic [7:0]  base [3];
  logic [7:0]  columns [3];
  logic [3:0]  shift [3];
  logic [10:0] x0 [3];
  logic [95:0] staging;

  logic        table_access;
  logic        table_pending;
  logic        table_read_wait;
  logic [1:0]  table_word;
  logic        table_go;
  logic        table_enable;
  logic [7:0]  table_address;
  logic [31:0] register_data;

  assign table_access = cfg_addr[11:10] == 2'b10;

  // Register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      harris_k <= 8'h10;
      score_shift <= 5'd6;
      for (int l = 0; l < 3; l++) begin
        base[l] <= '0;
        columns[l] <= '0;
        shift[l] <= '0;
        x0[l] <= '0;
      end
      staging <= '0;
    end else if (cfg_valid && cfg_write) begin
      if (cfg_addr == ADDR_CTRL) begin
        harris_k <= cfg_wdata[7:0];
        score_shift <= cfg_wdata[12:8];
      end
      for (int l = 0; l < 3; l++) begin
        if (cfg_addr == 12'(l + 1)) begin
          base[l] <= cfg_wdata[7:0];
          columns[l] <= cfg_wdata[15:8];
          shift[l] <= cfg_wdata[19:16];
          x0[l] <= cfg_wdata[30:20];
        end
      end
      for (int w = 0; w < 3; w++) begin
        if (table_access && cfg_addr[1:0] == 2'(w))
          staging[32 * w +: 32] <= cfg_wdata;
      end
    end
  end

  // Register reads
  always_comb begin
    register_data = '0;
    if (cfg_addr == ADDR_CTRL)
      register_data = {19'd0, score_shift, harris_k};
    for (int l = 0; l < 3; l++)
      if (cfg_addr == 12'(l + 1))
        register_data = {1'b0, x0[l], shift[l], columns[l], base[l]};
    if (cfg_addr == ADDR_STATUS)
      register_data = {23'd0, image_active, 5'd0, lane_id};
  end

  // Table accesses wait for a cycle without a step read
  assign table_go = table_pending && !step_read;
  assign table_write = table_go && cfg_write;
  assign table_enable = step_read || table_go;
  assign table_address = step_read ? step_index : cfg_addr[9:2];
  assign table_written = cfg_addr[9:2];

  kpd_sram_256x128 u_rt (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data ({cfg_wdata, staging}),
    .read_data  (table_data)
  );

  // Answers
  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_read_wait <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      table_read_wait <= table_go && !cfg_write;
      if (cfg_valid) begin
        if (table_access && (!cfg_write || cfg_addr[1:0] == 2'd3)) begin
          table_pending <= 1'b1;
        end else begin
          cfg_rvalid <= 1'b1;
          if (!cfg_write)
            cfg_rdata <= register_data;
        end
      end
      if (table_go) begin
        table_pending <= 1'b0;
        if (cfg_write)
          cfg_rvalid <= 1'b1;
      end
      if (table_read_wait) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata <= table_data[32 * table_word +: 32];
      end
    end
  end

  always_ff @(posedge clk)
    if (table_go)
      table_word <= cfg_addr[1:0];

  // Snapshot for the next image
  logic snapshot_clk;

  kpd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot || rst),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      active_level <= '0;
      active_harris_k <= 8'h10;
      active_score_shift <= 5'd6;
      for (int l = 0; l < 3; l++) begin
        grid_base[l] <= '0;
        grid_columns[l] <= '0;
        grid_shift[l] <= '0;
        grid_x0[l] <= '0;
      end
    end else begin
      active_level <= snapshot_level;
      active_harris_k <= harris_k;
      active_score_shift <= score_shift;
      for (int l = 0; l < 3; l++) begin
        grid_base[l] <= base[l];
        grid_columns[l] <= columns[l];
        grid_shift[l] <= shift[l];
        grid_x0[l] <= x0[l];
      end
    end
  end

endmodule
