// Two-to-one record merge

module kpd_record_merge #(
  parameter int WIDTH = 65
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0]            in_pop,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_pop
);

  // Alternate between the inputs when both offer
  logic       prefer_second;
  logic [1:0] grant;
  logic       full;

  assign grant[0] = in_valid[0] & (~in_valid[1] | ~prefer_second);
  assign grant[1] = in_valid[1] & (~in_valid[0] | prefer_second);
  assign in_pop   = grant & {2{~full}};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_second <= 1'b0;
    end else if (in_pop[0]) begin
      prefer_second <= 1'b1;
    end else if (in_pop[1]) begin
      prefer_second <= 1'b0;
    end
  end

  kpd_record_buffer #(.WIDTH(WIDTH)) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (|in_pop),
    .push_data (grant[1] ? in_data[1] : in_data[0]),
    .pop       (out_pop),
    .full      (full),
    .valid     (out_valid),
    .data      (out_data)
  );

endmodule
