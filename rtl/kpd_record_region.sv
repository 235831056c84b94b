// Record region index

module kpd_record_region (
  input  logic             clk,
  input  logic             rst,
  input  logic             decide_valid,
  input  logic             decide_done,
  input  logic             decide_previous,
  input  logic [10:0]      decide_x,
  input  logic [10:0]      decide_row,
  input  logic [7:0]       decide_score,
  input  logic [1:0]       decide_level,
  input  logic [7:0]       grid_base,
  input  logic [7:0]       grid_columns,
  input  logic [3:0]       grid_shift,
  input  logic [10:0]      grid_x0,
  output logic             record_valid,
  output logic             record_done,
  output logic [1:0]       record_level,
  output logic [10:0]      record_x,
  output logic [10:0]      record_row,
  output logic [7:0]       record_score,
  output logic [7:0]       record_region
);

  logic        first_valid;
  logic        first_done;
  logic        first_previous;
  logic [10:0] first_x;
  logic [10:0] first_row;
  logic [7:0]  first_score;
  logic [1:0]  first_level;
  logic [10:0] corner_x;
  logic [10:0] offset_x;
  logic [10:0] scaled_row;

  logic        second_valid;
  logic        second_done;
  logic [10:0] second_x;
  logic [10:0] second_row;
  logic [7:0]  second_score;
  logic [1:0]  second_level;
  logic [10:0] second_offset_x;
  logic [7:0]  second_scaled_row;
  logic [10:0] scaled_x;
  logic [7:0]  product_low;
  logic [7:0]  product_high;

  logic        third_valid;
  logic        third_done;
  logic [10:0] third_x;
  logic [10:0] third_row;
  logic [7:0]  third_score;
  logic [1:0]  third_level;
  logic [7:0]  third_scaled_x;
  logic [7:0]  third_product_low;
  logic [7:0]  third_product_high;

  // Capture the decision
  always_ff @(posedge clk) begin
    if (rst)
      first_valid <= 1'b0;
    else
      first_valid <= decide_valid;
  end

  always_ff @(posedge clk) begin
    first_done <= decide_done;
    first_previous <= decide_previous;
    first_x <= decide_x;
    first_row <= decide_row;
    first_score <= decide_score;
    first_level <= decide_level;
  end

  // Offset the column and scale the row
  assign corner_x = first_x - 11'(first_previous);
  assign offset_x = first_x + ~grid_x0 + 11'(!first_previous);
  assign scaled_row = first_row >> grid_shift;

  always_ff @(posedge clk) begin
    if (rst)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_done <= first_done;
    second_x <= corner_x;
    second_row <= first_row;
    second_score <= first_score;
    second_level <= first_level;
    second_offset_x <= offset_x;
    second_scaled_row <= scaled_row[7:0];
  end

  // Scale the column and multiply the row
  // Only the low eight bits of the product count, so the row is split into
  // two four-bit halves to keep each partial product short.
  assign scaled_x = second_offset_x >> grid_shift;
  assign product_low = 8'(second_scaled_row[3:0] * grid_columns);
  assign product_high = {4'(second_scaled_row[7:4] * grid_columns[3:0]), 4'd0};

  always_ff @(posedge clk) begin
    if (rst)
      third_valid <= 1'b0;
    else
      third_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    third_done <= second_done;
    third_x <= second_x;
    third_row <= second_row;
    third_score <= second_score;
    third_level <= second_level;
    third_scaled_x <= scaled_x[7:0];
    third_product_low <= product_low;
    third_product_high <= product_high;
  end

  // Add up the index
  assign record_valid = third_valid;
  assign record_done = third_done;
  assign record_level = third_level;
  assign record_row = third_row;
  assign record_x = third_done ? 11'd0 : third_x;
  assign record_score = third_done ? 8'd0 : third_score;
  assign record_region = third_done ? 8'd0 : grid_base + third_product_low + third_product_high + third_scaled_x;

endmodule
