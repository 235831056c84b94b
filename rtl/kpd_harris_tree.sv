// Carry-save adder tree

module kpd_harris_tree #(
  parameter int                    WIDTH = 8,
  parameter int                    ROWS = 3,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1,
  parameter int                    SPLIT = 0
) (
  input  logic                  clk,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Column heights are at most ROWS + 2 and fit 8 bits, levels at most 12
  localparam int HEIGHT = ROWS + 2;
  localparam int LEVEL_LIMIT = 12;
  localparam int TABLE = LEVEL_LIMIT * WIDTH * 8;

  // Plan the Dadda levels
  // Kind 0 gives the column heights entering each level, kind 1 the full
  // adders and kind 2 the half adders of each column and level.
  function automatic logic [TABLE-1:0] plan (input int kind);
    logic [TABLE-1:0] result;
    int               count [WIDTH];
    int               tallest;
    int               target;
    int               targets [LEVEL_LIMIT];
    int               levels;
    result = '0;
    tallest = 0;
    for (int c = 0; c < WIDTH; c++) begin
      count[c] = 0;
      for (int r = 0; r < ROWS; r++)
        count[c] += int'(LIVE[r * WIDTH + c]);
      if (count[c] > tallest)
        tallest = count[c];
    end
    target = 2;
    levels = 0;
    while (target < tallest) begin
      targets[levels] = target;
      levels++;
      target = (target * 3) / 2;
    end
    for (int level = 0; level < levels; level++) begin
      int carries;
      target = targets[levels - 1 - level];
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        int left;
        int height;
        int full;
        int half;
        left = count[c];
        height = carries;
        full = 0;
        half = 0;
        while (left + height > target && left >= 2) begin
          if (left + height - target >= 2 && left >= 3) begin
            left -= 3;
            full++;
          end else begin
            left -= 2;
            half++;
          end
          height++;
        end
        case (kind)
          0: result[(level * WIDTH + c) * 8 +: 8] = 8'(count[c]);
          1: result[(level * WIDTH + c) * 8 +: 8] = 8'(full);
          default: result[(level * WIDTH + c) * 8 +: 8] = 8'(half);
        endcase
        count[c] = left + height;
        carries = full + half;
      end
    end
    if (kind == 3)
      result = TABLE'(levels);
    return result;
  endfunction

  localparam logic [TABLE-1:0] COUNT = plan(0);
  localparam logic [TABLE-1:0] FULL = plan(1);
  localparam logic [TABLE-1:0] HALF = plan(2);
  localparam int LEVELS = int'(plan(3));

  // Gather the live bits of each column
  logic [WIDTH*HEIGHT-1:0] start;

  always_comb begin
    start = '0;
    for (int c = 0; c < WIDTH; c++) begin
      int k;
      k = 0;
      for (int r = 0; r < ROWS; r++) begin
        if (LIVE[r * WIDTH + c]) begin
          start[c * HEIGHT + k] = rows[r * WIDTH + c];
          k++;
        end
      end
    end
  end

  // Reduce one level per block
  // A column keeps the carries of the column below first, then its own
  // sums, then the bits that pass the level untouched. A register before
  // level SPLIT spreads the tree over two cycles. One block per level keeps
  // each within the loop limit of the synthesis front end.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [WIDTH*HEIGHT-1:0] level_in;
    logic [WIDTH*HEIGHT-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = start;
    end else if (level == SPLIT) begin : g_register
      always_ff @(posedge clk)
        level_in <= g_level[level - 1].level_out;
    end else begin : g_chain
      assign level_in = g_level[level - 1].level_out;
    end

    always_comb begin
      level_out = '0;
      for (int c = 0; c < WIDTH; c++) begin
        int full;
        int half;
        int count;
        int below;
        int k;
        int n;
        full = int'(FULL[(level * WIDTH + c) * 8 +: 8]);
        half = int'(HALF[(level * WIDTH + c) * 8 +: 8]);
        count = int'(COUNT[(level * WIDTH + c) * 8 +: 8]);
        below = (c == 0) ? 0 : int'(FULL[(level * WIDTH + c - 1) * 8 +: 8]) + int'(HALF[(level * WIDTH + c - 1) * 8 +: 8]);
        n = below;
        for (int f = 0; f < full; f++) begin
          logic x;
          logic y;
          logic z;
          x = level_in[c * HEIGHT + 3 * f];
          y = level_in[c * HEIGHT + 3 * f + 1];
          z = level_in[c * HEIGHT + 3 * f + 2];
          level_out[c * HEIGHT + n] = x ^ y ^ z;
          n++;
          if (c + 1 < WIDTH)
            level_out[(c + 1) * HEIGHT + f] = (x & y) | (z & (x | y));
        end
        for (int h = 0; h < half; h++) begin
          logic x;
          logic y;
          x = level_in[c * HEIGHT + 3 * full + 2 * h];
          y = level_in[c * HEIGHT + 3 * full + 2 * h + 1];
          level_out[c * HEIGHT + n] = x ^ y;
          n++;
          if (c + 1 < WIDTH)
            level_out[(c + 1) * HEIGHT + full + h] = x & y;
        end
        for (k = 3 * full + 2 * half; k < count; k++) begin
          level_out[c * HEIGHT + n] = level_in[c * HEIGHT + k];
          n++;
        end
      end
    end
  end

  // Read out the two rows
  logic [WIDTH*HEIGHT-1:0] last;

  if (LEVELS == 0) begin : g_none
    assign last = start;
  end else begin : g_some
    assign last = g_level[LEVELS - 1].level_out;
  end

  always_comb begin
    for (int c = 0; c < WIDTH; c++) begin
      sum[c] = last[c * HEIGHT];
      carry[c] = last[c * HEIGHT + 1];
    end
  end

endmodule
