// Configuration port at a lane edge

module kpd_config_port #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_valid_in,
  input  logic [2:0]  bus_lane_in,
  input  logic        bus_write_in,
  input  logic [11:0] bus_address_in,
  input  logic [31:0] bus_wdata_in,
  output logic        bus_valid_out,
  output logic [2:0]  bus_lane_out,
  output logic        bus_write_out,
  output logic [11:0] bus_address_out,
  output logic [31:0] bus_wdata_out,

  input  logic        answer_valid_in,
  input  logic [31:0] answer_data_in,
  output logic        answer_valid_out,
  output logic [31:0] answer_data_out,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  // Pass the access on and offer it to the lane
  // The lane pins share the registers of the outgoing bus, and only cfg_valid
  // is decoded for this lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid_out <= 1'b0;
      cfg_valid     <= 1'b0;
    end else begin
      bus_valid_out <= bus_valid_in;
      cfg_valid     <= bus_valid_in && bus_lane_in == 3'(LANE);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid_in) begin
      bus_lane_out    <= bus_lane_in;
      bus_write_out   <= bus_write_in;
      bus_address_out <= bus_address_in;
      bus_wdata_out   <= bus_wdata_in;
    end
  end

  assign cfg_write = bus_write_out;
  assign cfg_addr  = bus_address_out;
  assign cfg_wdata = bus_wdata_out;

  // Merge the lane's answer into the returning chain
  // One access is under way at a time, so at most one answer is on the chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid_out <= 1'b0;
    end else begin
      answer_valid_out <= answer_valid_in | cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rvalid) begin
      answer_data_out <= cfg_rdata;
    end else if (answer_valid_in) begin
      answer_data_out <= answer_data_in;
    end
  end

endmodule
