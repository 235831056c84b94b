// Ring sample gather

module kpd_gather #(
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_enable,
  input  logic                           load,
  input  logic [63:0]                    offsets,
  input  logic [647:0]                   window,
  output logic                           sample_valid,
  output logic [2:0]                     sample_group,
  output logic [8*SAMPLES_PER_CYCLE-1:0] samples
);

  // Each cycle takes HALF offsets k and their mirrors k + 8. The mirror of
  // a one-hot row or column code is the same code reversed, so both share
  // the products of the row and column codes.
  localparam int HALF = SAMPLES_PER_CYCLE / 2;
  localparam int GROUPS = 8 / HALF;

  logic [8:0] row_code [8];
  logic [8:0] column_code [8];
  logic [8:0] row_decoded [8];
  logic [8:0] column_decoded [8];
  logic [2:0] group;
  logic       active;
  logic [7:0] pixel [9][9];

  // Clamp and decode offsets
  function automatic logic [8:0] decode(input logic [3:0] offset);
    logic signed [3:0] value;
    logic [8:0] code;
    value = offset;
    for (int i = 0; i < 9; i++)
      code[i] = (value == 4'(i - 4));
    code[0] = value <= -4;
    code[8] = value >= 4;
    return code;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_decoded[k] = decode(offsets[8 * k + 4 +: 4]);
      column_decoded[k] = decode(offsets[8 * k +: 4]);
    end
  end

  // Code register, shifted by one group per cycle
  logic code_clk;

  kpd_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (load || active),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (load) begin
        row_code[k] <= row_decoded[k];
        column_code[k] <= column_decoded[k];
      end else if (k + HALF < 8) begin
        row_code[k] <= row_code[k + HALF];
        column_code[k] <= column_code[k + HALF];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      group <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
        group <= '0;
      end else if (active) begin
        group <= group + 3'd1;
        if (group == 3'(GROUPS - 1))
          active <= 1'b0;
      end
      sample_valid <= active;
    end
  end

  always_ff @(posedge clk)
    sample_group <= group;

  // 81-way selects
  always_comb begin
    for (int r = 0; r < 9; r++)
      for (int c = 0; c < 9; c++)
        pixel[r][c] = window[(9 * r + c) * 8 +: 8];
  end

  for (genvar h = 0; h < HALF; h++) begin : g_select
    logic [7:0] direct;
    logic [7:0] mirror;

    always_comb begin
      direct = '0;
      mirror = '0;
      for (int r = 0; r < 9; r++) begin
        for (int c = 0; c < 9; c++) begin
          if (row_code[h][r] && column_code[h][c]) begin
            direct = direct | pixel[r][c];
            mirror = mirror | pixel[8 - r][8 - c];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      samples[8 * h +: 8] <= direct;
      samples[8 * (h + HALF) +: 8] <= mirror;
    end
  end

endmodule
