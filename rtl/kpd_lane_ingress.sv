// Pixel input FIFO

module kpd_lane_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_sof,
  input  logic        beat_eol,
  input  logic        beat_eoi,
  input  logic        beat_seam,
  input  logic [1:0]  beat_level,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_sof,
  output logic        head_eol,
  output logic        head_eoi,
  output logic        head_seam,
  output logic [1:0]  head_level,
  output logic        credit
);

  logic [63:0] data_q [4];
  logic [5:0]  flags_q [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        take;

  assign take = pop && head_valid;

  // Store beats
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      data_q[write_pointer] <= beat_data;
      flags_q[write_pointer] <= {beat_level, beat_seam, beat_eoi, beat_eol, beat_sof};
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b0, beat_valid} - {2'b0, take};
      credit <= take;
    end
  end

  // Head of queue
  assign head_valid = count != 3'd0;
  assign head_data = data_q[read_pointer];
  assign head_sof = flags_q[read_pointer][0];
  assign head_eol = flags_q[read_pointer][1];
  assign head_eoi = flags_q[read_pointer][2];
  assign head_seam = flags_q[read_pointer][3];
  assign head_level = flags_q[read_pointer][5:4];

  // The top holds four credits, so a fifth beat is a protocol error
  always @(posedge clk)
    if (!rst)
      assert (!(beat_valid && count == 3'd4 && !take));

endmodule
