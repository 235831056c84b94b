// FAST segment test

module kpd_fast #(
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           load,
  input  logic [7:0]                     threshold,
  input  logic [7:0]                     centre,
  input  logic                           sample_valid,
  input  logic [2:0]                     sample_group,
  input  logic [8*SAMPLES_PER_CYCLE-1:0] samples,
  output logic                           pass_valid,
  output logic                           pass
);

  localparam int HALF = SAMPLES_PER_CYCLE / 2;
  localparam int GROUPS = 8 / HALF;

  logic [7:0]        threshold_q;
  logic              start;
  logic [8:0]        bright_limit;
  logic signed [9:0] dark_limit;
  logic [15:0]       bright;
  logic [15:0]       dark;

  // Limits from the centre pixel
  always_ff @(posedge clk) begin
    if (load)
      threshold_q <= threshold;
    if (start) begin
      bright_limit <= {1'b0, centre} + {1'b0, threshold_q};
      dark_limit <= $signed({2'b00, centre}) - $signed({2'b00, threshold_q});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      start <= load;
      pass_valid <= sample_valid && sample_group == 3'(GROUPS - 1);
    end
  end

  // Bright and dark masks
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int h = 0; h < HALF; h++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (sample_group == 3'(g)) begin
            bright[g * HALF + h] <= {1'b0, samples[8 * h +: 8]} > bright_limit;
            dark[g * HALF + h] <= $signed({2'b00, samples[8 * h +: 8]}) < dark_limit;
            bright[g * HALF + h + 8] <= {1'b0, samples[8 * (h + HALF) +: 8]} > bright_limit;
            dark[g * HALF + h + 8] <= $signed({2'b00, samples[8 * (h + HALF) +: 8]}) < dark_limit;
          end
        end
      end
    end
  end

  // Arc of nine
  function automatic logic arc(input logic [15:0] mask);
    logic found;
    logic run;
    found = 1'b0;
    for (int i = 0; i < 16; i++) begin
      run = 1'b1;
      for (int m = 0; m < 9; m++)
        run = run & mask[(i + m) % 16];
      found = found | run;
    end
    return found;
  endfunction

  assign pass = arc(bright) || arc(dark);

endmodule
