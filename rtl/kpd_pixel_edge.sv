// Pixel registers at a lane edge

module kpd_pixel_edge #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  bus_valid,
  input  logic        bus_right,
  input  logic        bus_sof,
  input  logic        bus_eol,
  input  logic        bus_eoi,
  input  logic        bus_copy_sof,
  input  logic        bus_copy_eoi,
  input  logic [1:0]  bus_level,
  input  logic [63:0] bus_data,

  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        pix_eoi,
  output logic        pix_seam,
  output logic [1:0]  pix_level,

  input  logic        pix_credit,
  output logic        credit_return
);

  localparam int  POSITION = 2 * (LANE >> 2) + (LANE & 1);
  localparam bit  RIGHT    = (LANE & 1) == 1;

  // Pick this lane's beats off the bus
  logic hit;
  logic seam;

  assign hit  = bus_valid[POSITION];
  assign seam = bus_right != RIGHT;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= hit;
    end
  end

  // A seam copy into a left lane ends its row
  always_ff @(posedge clk) begin
    pix_seam <= hit & seam;
    pix_sof  <= hit & (seam ? bus_copy_sof : bus_sof);
    pix_eol  <= hit & (seam ? !RIGHT : bus_eol);
    pix_eoi  <= hit & (seam ? bus_copy_eoi : bus_eoi);
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      pix_data  <= bus_data;
      pix_level <= bus_level;
    end
  end

  // Register returning credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pix_credit;
    end
  end

endmodule
