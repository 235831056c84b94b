// APB slave

module kpd_apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_async,
  input  logic        apb_rst,
  input  logic        core_in_reset,
  input  logic        reset_handshake,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [13:0] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] RESPOND = 2'd2;

  // Synchronize the acknowledge toggle
  logic acknowledge_sync;

  kpd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  logic [1:0]  state;
  logic [7:0]  timer;
  logic        issued;
  logic        timed_out;
  logic        pair_idle;
  logic        pready_q;
  logic        pslverr_q;

  assign pair_idle = acknowledge_sync == request;

  // Issue only once the core has seen the last APB reset
  logic        ready_to_issue;

  assign ready_to_issue = pair_idle & ~reset_handshake;

  // Run the access
  // After a time-out the request, address and data stay as they are until
  // the late acknowledge arrives, so that the core can still finish the
  // access once its clock runs again.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      state     <= IDLE;
      request   <= 1'b0;
      issued    <= 1'b0;
      timed_out <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (core_in_reset) begin
        request   <= 1'b0;
        timed_out <= 1'b0;
      end else if (timed_out && pair_idle) begin
        timed_out <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (core_in_reset || timed_out) begin
              state     <= RESPOND;
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
            end else begin
              state  <= WAIT;
              issued <= ready_to_issue;
              if (ready_to_issue) begin
                request <= ~request;
              end
            end
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            state     <= RESPOND;
            issued    <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (issued && pair_idle) begin
            state     <= RESPOND;
            issued    <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b0;
          end else if (timer == 8'd255) begin
            state     <= RESPOND;
            issued    <= 1'b0;
            timed_out <= issued;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (!issued && ready_to_issue) begin
            issued  <= 1'b1;
            request <= ~request;
          end
        end

        default: begin
          state    <= IDLE;
          pready_q <= 1'b0;
        end
      endcase
    end
  end

  // Time the access
  always_ff @(posedge pclk) begin
    if (state == WAIT) begin
      timer <= timer + 8'd1;
    end else begin
      timer <= 8'd0;
    end
  end

  // Hold the access for the core
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && !core_in_reset && !timed_out) begin
      held_address <= apb_paddr[15:2];
      held_write   <= apb_pwrite;
      held_wdata   <= apb_pwdata;
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge pclk) begin
    if (state == WAIT && issued && pair_idle && !core_in_reset) begin
      apb_prdata <= core_rdata;
    end
  end

  assign apb_pready  = pready_q & ~apb_rst_async;
  assign apb_pslverr = pslverr_q;

endmodule
