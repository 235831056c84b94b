// Record FIFO

module kpd_record_fifo #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [16];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;

  // Store without reset
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(pop);
      not_empty <= (count + 5'(push) - 5'(pop)) != 5'd0;
    end
  end

  assign head_data = entry[read_pointer];

  // Check flow limits
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 5'd16));
      assert (!(pop && count == 5'd0));
    end
  end

endmodule
