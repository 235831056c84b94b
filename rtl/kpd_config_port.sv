// Configuration registers at a lane margin

module kpd_config_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        select,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  output logic        rvalid,
  output logic [31:0] rdata,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  // Drive the lane pins
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      cfg_write <= write;
      cfg_addr  <= address;
      cfg_wdata <= wdata;
    end
  end

  // Register the answer
  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rvalid) begin
      rdata <= cfg_rdata;
    end
  end

endmodule
