// Core-side register engine

module kpd_config_engine (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             lanes_in_reset,
  input  logic             apb_in_reset,
  input  logic             reset_handshake,

  input  logic             request,
  input  logic [13:0]      held_address,
  input  logic             held_write,
  input  logic [31:0]      held_wdata,
  output logic             acknowledge,
  output logic [31:0]      core_rdata,

  input  logic [3:0]       order_error,

  output logic             bus_valid,
  output logic [2:0]       bus_lane,
  output logic             bus_write,
  output logic [11:0]      bus_address,
  output logic [31:0]      bus_wdata,
  input  logic             answer_valid,
  input  logic [31:0]      answer_data
);

  localparam logic [31:0] TOP_ID = 32'h4B50_4431;

  // Synchronize the request toggle
  logic request_sync;

  kpd_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Accept requests only while neither reset is being signalled
  // After a core reset the handshake stays up until the APB side has seen
  // the reset and cleared its request toggle, so a stale request is never
  // taken for a new one.
  logic        busy;
  logic        issue;
  logic        abandon;
  logic        request_value;
  logic        start;
  logic        done;
  logic        lane_done;

  assign start = ~reset_handshake & ~apb_in_reset & ~lanes_in_reset & ~busy & (request_sync != acknowledge);

  // Capture the held access
  logic [13:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      request_value   <= request_sync;
      command_address <= held_address;
      command_write   <= held_write;
      command_wdata   <= held_wdata;
    end
  end

  // Decode the word address
  logic        top_access;
  logic        table_access;
  logic [2:0]  lane;
  logic [11:0] lane_word;

  assign top_access   = command_address[13:12] == 2'b00;
  assign table_access = command_address[13];
  assign lane         = table_access ? command_address[12:10] : command_address[11:9];
  assign lane_word    = table_access ? {2'b10, command_address[9:0]} : {3'b000, command_address[8:0]};

  // Top registers
  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic [31:0] top_rdata;

  assign status_clear = (issue && top_access && command_write && command_address == 14'd1)
                        ? command_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | order_error;
    end
  end

  always_comb begin
    top_rdata = 32'd0;
    if (!command_write) begin
      if (command_address == 14'd0) begin
        top_rdata = TOP_ID;
      end else if (command_address == 14'd1) begin
        top_rdata = {28'd0, status};
      end
    end
  end

  // Send lane accesses down the port chain
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue && !top_access;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_lane    <= lane;
      bus_write   <= command_write;
      bus_address <= lane_word;
      bus_wdata   <= command_wdata;
    end
  end

  // Collect the answer
  logic [31:0] answer;

  assign lane_done = answer_valid;
  assign done      = (issue & top_access) | lane_done;

  assign answer = issue ? top_rdata : answer_data;

  // Hold each access for two cycles before it is performed
  // A request toggle caught in its synchronizer while clk is stopped can
  // start an access up to two edges before an APB reset from the same stop
  // arrives, so an access still waiting when that reset arrives is dropped.
  logic [1:0] waiting;
  logic       drop;

  assign drop = apb_in_reset & (|waiting);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting     <= 2'b00;
      busy        <= 1'b0;
      issue       <= 1'b0;
      abandon     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      waiting <= apb_in_reset ? 2'b00 : {waiting[0], start};
      issue   <= waiting[1] & ~apb_in_reset;

      if (start) begin
        busy <= 1'b1;
      end

      if (drop) begin
        busy <= 1'b0;
      end

      if (apb_in_reset) begin
        acknowledge <= 1'b0;
        abandon     <= busy & ~drop;
      end

      if (busy && done) begin
        busy    <= 1'b0;
        abandon <= 1'b0;
        if (!abandon && !apb_in_reset) begin
          acknowledge <= request_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && done && !abandon && !apb_in_reset) begin
      core_rdata <= answer;
    end
  end

endmodule
