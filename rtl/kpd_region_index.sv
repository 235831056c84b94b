// Region lookahead and entry fetch

module kpd_region_index (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         lane_side,
  input  logic         restart,
  input  logic [1:0]   level,
  input  logic [7:0]   base,
  input  logic [7:0]   columns,
  input  logic [3:0]   shift,
  input  logic [10:0]  x0,

  // Table port
  output logic         read_request,
  output logic [7:0]   read_index,
  input  logic [103:0] table_data,
  input  logic         table_write,
  input  logic [7:0]   table_written,

  // Entry for the next centre step
  input  logic         consume,
  output logic         entry_ready,
  output logic [103:0] entry
);

  logic        initialize;
  logic [10:0] column_offset;
  logic [10:0] first_offset;
  logic [7:0]  row_base;
  logic [10:0] row_next;
  logic [9:0]  centres_left;
  logic        band_step;
  logic [7:0]  index;
  logic        index_valid;

  logic        pending;
  logic        refetch;
  logic [7:0]  fetch_index;
  logic        advance;
  logic        capture;
  logic        stale;

  logic [9:0]  half_width;
  logic [10:0] first_column;
  logic [7:0]  first_band;
  logic [10:0] band_mask;
  logic [7:0]  shifted_offset;

  assign half_width = 10'd960 >> level;
  assign first_column = lane_side ? {1'b0, half_width} - 11'd1 : 11'd4;

  // Band term of row 4
  always_comb begin
    case (shift)
      4'd0: first_band = {columns[5:0], 2'b00};
      4'd1: first_band = {columns[6:0], 1'b0};
      4'd2: first_band = columns;
      default: first_band = '0;
    endcase
  end

  assign band_mask = ~(11'h7ff << shift);
  assign shifted_offset = 8'(column_offset >> shift);

  // Centre sequence of the image
  always_ff @(posedge clk) begin
    if (rst) begin
      initialize <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      initialize <= restart;
      index_valid <= !(restart || initialize || advance);
    end
  end

  always_ff @(posedge clk) begin
    if (initialize) begin
      column_offset <= first_column - x0;
      first_offset <= first_column - x0;
      row_base <= base + first_band;
      row_next <= 11'd4;
      centres_left <= half_width - 10'd4;
    end else if (advance) begin
      if (centres_left == 10'd0) begin
        column_offset <= first_offset;
        row_base <= row_base + (band_step ? columns : 8'd0);
        row_next <= row_next + 11'd1;
        centres_left <= half_width - 10'd4;
      end else begin
        column_offset <= column_offset + 11'd1;
        centres_left <= centres_left - 10'd1;
      end
    end
    band_step <= ((row_next + 11'd1) & band_mask) == 11'd0;
    index <= row_base + shifted_offset;
  end

  // Table reads
  // A write to the fetched or arriving entry makes it stale, so that entry is
  // read again; a step that starts after the write then sees the new one.
  // A read in the restart cycle is discarded when it returns, which keeps
  // the beat load out of the table port timing. A capture in the cycle of a
  // restart or of a stale write is cancelled below.
  assign read_request = !initialize && !pending && (!entry_ready || consume) && (refetch || index_valid);
  assign read_index = refetch ? fetch_index : index;
  assign advance = read_request && !refetch;
  assign stale = table_write && table_written == fetch_index;
  assign capture = pending && !initialize;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      refetch <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      pending <= read_request;
      if (read_request)
        refetch <= 1'b0;
      if (consume)
        entry_ready <= 1'b0;
      if (capture)
        entry_ready <= 1'b1;
      if (stale && (pending || (entry_ready && !consume))) begin
        entry_ready <= 1'b0;
        refetch <= 1'b1;
      end
      if (restart) begin
        entry_ready <= 1'b0;
        refetch <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (read_request)
      fetch_index <= read_index;

  // Entry register
  logic entry_clk;

  kpd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk)
    entry <= table_data;

endmodule
