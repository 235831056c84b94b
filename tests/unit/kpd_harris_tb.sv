// Harris unit testbench

module kpd_harris_tb #(
  parameter int SAMPLES_PER_CYCLE = 4
);

  localparam int STEP_CYCLES = 16 / SAMPLES_PER_CYCLE;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               step_valid = 1'b0;
  logic               step_centre = 1'b0;
  logic [647:0]       window = '0;
  logic [31:0]        jacobian = '0;
  logic [7:0]         harris_k = '0;
  logic               response_valid;
  logic signed [33:0] response;

  kpd_harris #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .step_valid     (step_valid),
    .step_centre    (step_centre),
    .window         (window),
    .jacobian       (jacobian),
    .harris_k       (harris_k),
    .response_valid (response_valid),
    .response       (response)
  );

  always #1 clk = ~clk;

  // Reference from the detection arithmetic
  function automatic longint pixel (input logic [647:0] data, input int row, input int column);
    return longint'(data[(9 * row + column) * 8 +: 8]);
  endfunction

  function automatic longint entry (input logic [31:0] value, input int index);
    return longint'($signed(value[8 * index +: 8]));
  endfunction

  function automatic longint harris (input logic [647:0] data, input logic [31:0] j, input logic [7:0] k);
    longint sxx;
    longint syy;
    longint sxy;
    longint ix;
    longint iy;
    longint big_a;
    longint big_b;
    longint big_c;
    longint j00;
    longint j01;
    longint j10;
    longint j11;
    longint p00;
    longint p01;
    longint p10;
    longint p11;
    longint a;
    longint b;
    longint c;
    sxx = 0;
    syy = 0;
    sxy = 0;
    for (int r = 1; r <= 7; r++)
      for (int col = 1; col <= 7; col++) begin
        ix = pixel(data, r, col + 1) - pixel(data, r, col - 1);
        iy = pixel(data, r + 1, col) - pixel(data, r - 1, col);
        sxx += ix * ix;
        syy += iy * iy;
        sxy += ix * iy;
      end
    big_a = sxx >>> 7;
    big_b = sxy >>> 7;
    big_c = syy >>> 7;
    j00 = entry(j, 0);
    j01 = entry(j, 1);
    j10 = entry(j, 2);
    j11 = entry(j, 3);
    p00 = (big_a * j00 + big_b * j10) >>> 6;
    p01 = (big_a * j01 + big_b * j11) >>> 6;
    p10 = (big_b * j00 + big_c * j10) >>> 6;
    p11 = (big_b * j01 + big_c * j11) >>> 6;
    a = ((j00 * p00 + j10 * p10) >>> 6) >>> 4;
    b = ((j00 * p01 + j10 * p11) >>> 6) >>> 4;
    c = ((j01 * p01 + j11 * p11) >>> 6) >>> 4;
    return a * c - b * b - ((longint'(k) * (a + c) * (a + c)) >>> 8);
  endfunction

  // Column generator
  int    seed;
  int    style;
  int    phase;
  longint low_response;
  longint high_response;

  function automatic logic [71:0] new_column ();
    logic [71:0] column;
    for (int r = 0; r < 9; r++) begin
      logic [7:0] value;
      case (style)
        0: value = 8'($urandom);
        1: value = 8'h00;
        2: value = 8'hFF;
        3: value = (((phase >> 1) ^ (r >> 1)) & 1) != 0 ? 8'hFF : 8'h00;
        4: value = ((phase >> 1) & 1) != 0 ? 8'hFF : 8'h00;
        5: value = ((r >> 1) & 1) != 0 ? 8'hFF : 8'h00;
        6: value = ($urandom_range(1) != 0) ? 8'hFF : 8'h00;
        7: value = (((phase + r) >> 1) & 1) != 0 ? 8'hFF : 8'h00;
        8: value = (((phase + 64 - r) >> 1) & 1) != 0 ? 8'hFF : 8'h00;
        default: value = 8'((phase * 37 + r * 11) & 8'hFF);
      endcase
      column[8 * r +: 8] = value;
    end
    phase++;
    return column;
  endfunction

  int extreme;

  function automatic logic [31:0] new_jacobian ();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      case (extreme != 0 ? $urandom_range(1) : $urandom_range(5))
        0: value[8 * i +: 8] = 8'h80;
        1: value[8 * i +: 8] = 8'h7F;
        2: value[8 * i +: 8] = (i == 0 || i == 3) ? 8'd64 : 8'd0;
        default: value[8 * i +: 8] = 8'($urandom);
      endcase
    end
    return value;
  endfunction

  function automatic logic [7:0] new_k ();
    case (extreme != 0 ? 0 : $urandom_range(3))
      0: return 8'd255;
      1: return 8'd0;
      2: return 8'd16;
      default: return 8'($urandom);
    endcase
  endfunction

  // Shift a new column in at column 8
  function automatic logic [647:0] shift (input logic [647:0] data, input logic [71:0] column);
    logic [647:0] result;
    for (int r = 0; r < 9; r++) begin
      for (int col = 0; col < 8; col++)
        result[(9 * r + col) * 8 +: 8] = data[(9 * r + col + 1) * 8 +: 8];
      result[(9 * r + 8) * 8 +: 8] = column[8 * r +: 8];
    end
    return result;
  endfunction

  // Scoreboard
  // Every response must leave exactly the unit's stated latency after its
  // centre step.
  int     latency;
  longint expected_value [$];
  longint expected_cycle [$];
  longint cycle;
  int     checked;
  int     errors;

  logic rst_seen = 1'b1;

  // Responses in flight at a reset may still leave in its first cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_seen <= rst;
    if (!rst && step_valid && step_centre)
      expected_cycle.push_back(cycle + latency);
    if (rst) begin
      if (response_valid && rst_seen) begin
        $display("ERROR cycle %0d: response_valid during reset", cycle);
        errors++;
      end
    end else if (response_valid) begin
      if (expected_value.size() == 0) begin
        $display("ERROR cycle %0d: unexpected response %0d", cycle, response);
        errors++;
      end else begin
        longint value;
        longint due;
        value = expected_value.pop_front();
        due = expected_cycle.pop_front();
        if (longint'(response) != value || cycle != due) begin
          if (errors < 10)
            $display("ERROR cycle %0d: response %0d, expected %0d due in cycle %0d", cycle, response, value, due);
          errors++;
        end
        checked++;
        if (value < low_response)
          low_response = value;
        if (value > high_response)
          high_response = value;
        if (checked % 20000 == 0)
          $display("progress: %0d responses checked, %0d errors", checked, errors);
      end
    end
  end

  // Drive steps, a centre only after eight steps and at least STEP_CYCLES
  // cycles after the previous centre. With between clear, no other step
  // comes in those cycles either, as in the lane.
  // Inputs change on the falling edge. Verilator lets a flop behind a clock
  // gate see a value that the testbench assigns at the same rising edge.
  logic [647:0] contents;
  int           steps_since_reset;
  longint       last_centre;

  task automatic run_steps (input int count, input int density, input int centre_rate, input bit between);
    for (int n = 0; n < count; n++) begin
      bit spaced;
      @(negedge clk);
      spaced = cycle - last_centre >= STEP_CYCLES;
      if ((between || spaced) && $urandom_range(99) < density) begin
        logic centre;
        if ($urandom_range(299) == 0)
          style = extreme != 0 ? $urandom_range(1, 8) : $urandom_range(9);
        contents = shift(contents, new_column());
        steps_since_reset++;
        centre = steps_since_reset >= 8 && spaced && $urandom_range(99) < centre_rate;
        if (centre)
          last_centre = cycle;
        step_valid <= 1'b1;
        step_centre <= centre;
        window <= contents;
        if (centre) begin
          logic [31:0] j;
          logic [7:0]  k;
          j = new_jacobian();
          k = new_k();
          jacobian <= j;
          harris_k <= k;
          expected_value.push_back(harris(contents, j, k));
        end else begin
          jacobian <= 32'($urandom);
          harris_k <= 8'($urandom);
        end
      end else begin
        step_valid <= 1'b0;
        step_centre <= $urandom_range(1);
        window <= {21{32'($urandom)}};
        jacobian <= 32'($urandom);
        harris_k <= 8'($urandom);
      end
    end
    @(negedge clk);
    step_valid <= 1'b0;
    step_centre <= 1'b0;
  endtask

  // Reset in mid-traffic and drop the responses in flight
  task automatic apply_reset ();
    @(negedge clk);
    rst <= 1'b1;
    step_valid <= 1'b0;
    @(posedge clk);
    expected_value.delete();
    expected_cycle.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    steps_since_reset = 0;
    last_centre = cycle - STEP_CYCLES;
  endtask

  initial begin
    int steps;
    int generator;
    latency = dut.LATENCY;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("steps=%d", steps))
      steps = 200000;
    generator = seed;
    void'($urandom(generator));
    $display("kpd_harris_tb: seed %0d, %0d steps per phase, %0d samples per cycle, latency %0d", seed, steps, SAMPLES_PER_CYCLE, latency);
    cycle = 0;
    checked = 0;
    errors = 0;
    phase = 0;
    style = 0;
    extreme = 0;
    low_response = 0;
    high_response = 0;
    contents = '0;
    for (int i = 0; i < 81; i++)
      contents[8 * i +: 8] = 8'($urandom);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    steps_since_reset = 0;
    last_centre = cycle - STEP_CYCLES;

    $display("phase: a step every cycle, a centre every %0d cycles", STEP_CYCLES);
    run_steps(steps / 4, 100, 100, 1'b1);
    $display("phase: centres every %0d cycles and nothing between, as in the lane", STEP_CYCLES);
    run_steps(steps / 4, 100, 100, 1'b0);
    $display("phase: random gaps and centres");
    run_steps(steps / 4, 60, 40, 1'b1);
    $display("phase: reset in mid-traffic");
    run_steps(50, 100, 50, 1'b1);
    apply_reset();
    run_steps(steps / 4, 90, 70, 1'b1);
    $display("phase: sparse steps");
    run_steps(steps / 4, 20, 50, 1'b1);
    $display("phase: flat and full-swing windows, j of -128 and 127, k of 255");
    extreme = 1;
    run_steps(steps / 4, 100, 60, 1'b1);
    repeat (latency + 4) @(posedge clk);

    $display("responses checked %0d, range %0d to %0d", checked, low_response, high_response);
    if (expected_value.size() != 0) begin
      $display("ERROR: %0d responses missing", expected_value.size());
      errors++;
    end
    if (checked < steps / STEP_CYCLES) begin
      $display("ERROR: only %0d responses checked", checked);
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
