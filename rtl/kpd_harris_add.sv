// Prefix adder

module kpd_harris_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Form the carries with a Kogge-Stone tree
  // Synthesis turns a plain + into rippled full adders here, which misses
  // 1 GHz above about 16 bits, so the tree is written out.
  always_comb begin
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    sum = a ^ b ^ {generate_bits[WIDTH-2:0], carry_in};
  end

endmodule
