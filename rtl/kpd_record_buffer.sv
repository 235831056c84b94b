// Two-entry record buffer

module kpd_record_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;

  assign full  = tail_valid;
  assign valid = head_valid;
  assign data  = head;

  // Update occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else if (push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  // Move records
  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head <= tail;
    end else if (push && (pop || !head_valid)) begin
      head <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && (pop == tail_valid)) begin
      tail <= push_data;
    end
  end

  // Check the callers
  always @(posedge clk) begin
    if (!rst) begin
      buffer_overflow: assert (!push || !tail_valid || pop);
      buffer_underflow: assert (!pop || head_valid);
    end
  end

endmodule
