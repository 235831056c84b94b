// Line store and column source

module kpd_line_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        beat_load,
  input  logic [63:0] load_data,
  input  logic [2:0]  load_row,
  input  logic [6:0]  load_address,
  input  logic [2:0]  next_row,
  input  logic [6:0]  next_address,
  input  logic [7:0]  load_row_mask,
  input  logic [2:0]  column_pixel,
  output logic        prefetch_ready,
  output logic [71:0] column
);

  // Row r of the image lives in macro (r mod 8) / 2, half r mod 2. A beat
  // group reads the eight old rows of the next beat as four pairs of slots
  // s and s + 4, which always sit in different macros, then writes the
  // loaded beat into its own slot.

  logic [2:0]  sequence_step;
  logic [2:0]  prefetch_row;
  logic [6:0]  prefetch_address;
  logic [2:0]  write_row;
  logic [6:0]  write_address;

  logic        read_active;
  logic        write_active;
  logic [1:0]  pair;
  logic [2:0]  slot;
  logic [6:0]  read_address;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [63:0] macro_data [4];

  logic        capture_valid;
  logic [1:0]  capture_pair;
  logic [1:0]  capture_macro;
  logic [63:0] capture_low;
  logic [63:0] capture_high;

  logic [63:0] prefetch_words [8];
  logic [63:0] current_words [8];
  logic [63:0] current_beat;
  logic [7:0]  current_mask;

  // Sequence after each beat load
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_step <= '0;
    end else if (beat_load) begin
      sequence_step <= 3'd1;
    end else if (sequence_step == 3'd4) begin
      sequence_step <= 3'd0;
    end else if (sequence_step != 3'd0) begin
      sequence_step <= sequence_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      prefetch_row <= next_row;
      prefetch_address <= next_address;
      write_row <= load_row;
      write_address <= load_address;
    end
  end

  assign prefetch_ready = sequence_step == 3'd0;

  // Macro requests
  assign read_active = beat_load || (sequence_step != 3'd0 && sequence_step != 3'd4);
  assign write_active = sequence_step == 3'd4;
  // An idle sequence presents the next beat's address, so that beat_load
  // reaches only the macro enables
  assign pair = sequence_step[1:0];
  assign slot = (sequence_step == 3'd0 ? next_row : prefetch_row) + {1'b0, pair};
  assign read_address = sequence_step == 3'd0 ? next_address : prefetch_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = (read_active && (slot[2:1] == 2'(m) || (slot[2:1] ^ 2'd2) == 2'(m))) || (write_active && write_row[2:1] == 2'(m));
      macro_write[m] = write_active && write_row[2:1] == 2'(m);
      macro_address[m] = write_active ? {write_row[0], write_address} : {slot[0], read_address};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    kpd_sram_256x64 u_lb (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (current_beat),
      .read_data  (macro_data[m])
    );
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    capture_pair <= pair;
    capture_macro <= slot[2:1];
  end

  assign capture_low = macro_data[capture_macro];
  assign capture_high = macro_data[capture_macro ^ 2'd2];

  for (genvar k = 0; k < 4; k++) begin : g_prefetch
    logic        gated_clk;
    logic [63:0] low_word;
    logic [63:0] high_word;

    kpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_pair == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      low_word <= capture_low;
      high_word <= capture_high;
    end

    assign prefetch_words[k] = low_word;
    assign prefetch_words[k + 4] = high_word;
  end

  // Current beat group
  logic current_clk;

  kpd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    for (int i = 0; i < 8; i++)
      current_words[i] <= prefetch_words[i];
    current_beat <= load_data;
    current_mask <= load_row_mask;
  end

  // Select the new window column
  always_comb begin
    for (int i = 0; i < 8; i++)
      column[8 * i +: 8] = current_words[i][8 * column_pixel +: 8] & {8{current_mask[i]}};
    column[64 +: 8] = current_beat[8 * column_pixel +: 8];
  end

endmodule
