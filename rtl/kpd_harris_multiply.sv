// Booth multiplier

module kpd_harris_multiply #(
  parameter int TERMS = 2,
  parameter int WIDTH = 16,
  parameter int DIGITS = 4,
  parameter int OUT = 25,
  parameter int ACCUMULATE = 0
) (
  input  logic                          clk,
  input  logic [TERMS*WIDTH-1:0]        multiplicand,
  input  logic [TERMS*(2*DIGITS+1)-1:0] multiplier,
  input  logic                          accumulate,
  input  logic                          bias,
  output logic [OUT-1:0]                sum,
  output logic [OUT-1:0]                carry
);

  // A multiplier field is {value, bit below}, so that a field with every bit
  // inverted and the bit below set gives the negated value.
  localparam int FIELD = 2 * DIGITS + 1;
  localparam int BOOTH_ROWS = TERMS * DIGITS;
  localparam int TAIL_ROW = BOOTH_ROWS;
  localparam int OFFSET_ROW = BOOTH_ROWS + TERMS;
  localparam int BIAS_ROW = OFFSET_ROW + 1;
  localparam int SUM_ROW = OFFSET_ROW + 2;
  localparam int ROWS = SUM_ROW + 2;

  function automatic int booth_row (input int term, input int digit);
    return term * DIGITS + digit;
  endfunction

  // Sign-extension constant of all Booth rows
  function automatic logic [OUT-1:0] offset ();
    logic [OUT-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++)
      for (int d = 0; d < DIGITS; d++)
        if (2 * d + WIDTH < OUT)
          total = total - (OUT'(1) << (2 * d + WIDTH));
    return total;
  endfunction

  // Place the rows, or with shape set, mark the bits that can be set
  // The negation bit of a digit sits in the free low end of the next row of
  // the same term. The last digit of each term has a row of its own for it.
  function automatic logic [ROWS*OUT-1:0] place (
    input logic [BOOTH_ROWS*(WIDTH+1)-1:0] selected,
    input logic [BOOTH_ROWS-1:0]      negative,
    input logic                       add_bias,
    input logic [2*OUT-1:0]           previous,
    input logic                       shape
  );
    logic [ROWS*OUT-1:0] result;
    result = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int d = 0; d < DIGITS; d++) begin
        int  row;
        int  tail;
        logic [WIDTH:0] bits;
        row = booth_row(t, d);
        bits = shape ? '1 : selected[row * (WIDTH + 1) +: WIDTH + 1];
        for (int i = 0; i < WIDTH; i++)
          if (2 * d + i < OUT)
            result[row * OUT + 2 * d + i] = bits[i];
        if (2 * d + WIDTH < OUT)
          result[row * OUT + 2 * d + WIDTH] = shape ? 1'b1 : ~bits[WIDTH];
        tail = (d + 1 < DIGITS) ? booth_row(t, d + 1) : TAIL_ROW + t;
        if (2 * d < OUT)
          result[tail * OUT + 2 * d] = shape ? 1'b1 : negative[row];
      end
    end
    result[OFFSET_ROW * OUT +: OUT] = offset();
    if (ACCUMULATE != 0) begin
      for (int i = 0; i < 8 && i < OUT; i++)
        result[BIAS_ROW * OUT + i] = shape ? 1'b1 : add_bias;
      result[SUM_ROW * OUT +: 2 * OUT] = shape ? '1 : previous;
    end
    return result;
  endfunction

  localparam logic [ROWS*OUT-1:0] LIVE = place('0, '0, 1'b0, '0, 1'b1);

  // Encode the digits and register the operands
  logic [TERMS*WIDTH-1:0]  value_q;
  logic [BOOTH_ROWS-1:0]   one_q;
  logic [BOOTH_ROWS-1:0]   two_q;
  logic [BOOTH_ROWS-1:0]   negative_q;
  logic                    accumulate_q;
  logic                    bias_q;

  always_ff @(posedge clk) begin
    value_q <= multiplicand;
    accumulate_q <= accumulate;
    bias_q <= bias;
    for (int t = 0; t < TERMS; t++) begin
      for (int d = 0; d < DIGITS; d++) begin
        logic [2:0] digit;
        digit = multiplier[t * FIELD + 2 * d +: 3];
        one_q[booth_row(t, d)] <= digit[1] ^ digit[0];
        two_q[booth_row(t, d)] <= (digit == 3'b011) || (digit == 3'b100);
        negative_q[booth_row(t, d)] <= digit[2] & ~(digit[1] & digit[0]);
      end
    end
  end

  // Select the multiples
  logic [BOOTH_ROWS*(WIDTH+1)-1:0] selected;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      logic [WIDTH:0] value;
      value = {value_q[t * WIDTH + WIDTH - 1], value_q[t * WIDTH +: WIDTH]};
      for (int d = 0; d < DIGITS; d++) begin
        int row;
        row = booth_row(t, d);
        selected[row * (WIDTH + 1) +: WIDTH + 1] = (({(WIDTH + 1){one_q[row]}} & value) | ({(WIDTH + 1){two_q[row]}} & {value[WIDTH-1:0], 1'b0})) ^ {(WIDTH + 1){negative_q[row]}};
      end
    end
  end

  // Add the rows, and the previous result when accumulating
  logic [OUT-1:0] tree_sum;
  logic [OUT-1:0] tree_carry;

  kpd_harris_tree #(.WIDTH(OUT), .ROWS(ROWS), .LIVE(LIVE)) u_tree (
    .clk   (clk),
    .rows  (place(selected, negative_q, bias_q, {carry & {OUT{accumulate_q}}, sum & {OUT{accumulate_q}}}, 1'b0)),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

endmodule
