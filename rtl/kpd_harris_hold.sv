// Operand hold chain

module kpd_harris_hold #(
  parameter int WIDTH = 8,
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic [COPIES-1:0]       load,
  input  logic [WIDTH-1:0]        data,
  output logic [COPIES*WIDTH-1:0] copies
);

  // Pass the value along, one copy per centre step
  // Centre steps are at least a step apart, so each copy is safe to read
  // for a step after it is loaded, and the next copy takes over from there.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    kpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge gated_clk)
        value <= data;
    end else begin : g_next
      always_ff @(posedge gated_clk)
        value <= g_copy[i - 1].value;
    end

    assign copies[i * WIDTH +: WIDTH] = value;
  end

endmodule
