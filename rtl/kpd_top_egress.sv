// Record egress

module kpd_top_egress (
  input  logic            clk,
  input  logic            core_rst,
  input  logic            core_rst_async,
  input  logic [1:0]      band_rst,
  input  logic [7:0]      lane_rst,

  input  logic [7:0]       kp_valid,
  input  logic [7:0][63:0] kp_data,
  input  logic [7:0]       kp_last,
  output logic [7:0]       kp_credit,

  output logic [63:0]     m_axis_tdata,
  output logic            m_axis_tlast,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready
);

  // Lane-edge buffers, one credit back per record passed on
  logic [7:0]       edge_valid;
  logic [7:0][64:0] edge_data;
  logic [7:0]       edge_pop;

  for (genvar lane = 0; lane < 8; lane++) begin : g_edge
    kpd_record_buffer #(.WIDTH(65)) u_edge_buffer (
      .clk       (clk),
      .rst       (lane_rst[lane]),
      .push      (kp_valid[lane]),
      .push_data ({kp_last[lane], kp_data[lane]}),
      .pop       (edge_pop[lane]),
      .full      (),
      .valid     (edge_valid[lane]),
      .data      (edge_data[lane])
    );

    always_ff @(posedge clk) begin
      if (lane_rst[lane]) begin
        kp_credit[lane] <= 1'b0;
      end else begin
        kp_credit[lane] <= edge_pop[lane];
      end
    end
  end

  // Merge lanes i and i + 4 across the band
  logic [3:0]       pair_valid;
  logic [3:0][64:0] pair_data;
  logic [3:0]       pair_pop;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [1:0] lane_pop;

    kpd_record_merge #(.WIDTH(65)) u_pair_merge (
      .clk       (clk),
      .rst       (band_rst[(pair >> 1) & 1]),
      .in_valid  ({edge_valid[pair + 4], edge_valid[pair]}),
      .in_data   ({edge_data[pair + 4], edge_data[pair]}),
      .in_pop    (lane_pop),
      .out_valid (pair_valid[pair]),
      .out_data  (pair_data[pair]),
      .out_pop   (pair_pop[pair])
    );

    assign edge_pop[pair]     = lane_pop[0];
    assign edge_pop[pair + 4] = lane_pop[1];
  end

  // Merge the two pairs of each half in the band register
  logic [1:0]       half_valid;
  logic [1:0][64:0] half_data;
  logic [1:0]       half_pop;

  for (genvar half = 0; half < 2; half++) begin : g_half
    kpd_record_merge #(.WIDTH(65)) u_half_merge (
      .clk       (clk),
      .rst       (core_rst),
      .in_valid  (pair_valid[2 * half + 1 : 2 * half]),
      .in_data   (pair_data[2 * half + 1 : 2 * half]),
      .in_pop    (pair_pop[2 * half + 1 : 2 * half]),
      .out_valid (half_valid[half]),
      .out_data  (half_data[half]),
      .out_pop   (half_pop[half])
    );
  end

  // Round-robin merge of the halves at the centre
  logic        prefer_east;
  logic [1:0]  grant;
  logic        centre_ready;
  logic        centre_push;
  logic [64:0] centre_data;

  assign grant[0]    = half_valid[0] & (~half_valid[1] | ~prefer_east);
  assign grant[1]    = half_valid[1] & (~half_valid[0] | prefer_east);
  assign half_pop    = grant & {2{centre_ready}};
  assign centre_push = |half_pop;
  assign centre_data = grant[1] ? half_data[1] : half_data[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      prefer_east <= 1'b0;
    end else if (half_pop[0]) begin
      prefer_east <= 1'b1;
    end else if (half_pop[1]) begin
      prefer_east <= 1'b0;
    end
  end

  // Output register with its skid buffer
  logic        out_valid;
  logic        out_last;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [64:0] skid_data;
  logic        out_free;

  assign centre_ready = ~skid_valid;
  assign out_free     = ~out_valid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | centre_push;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        out_last <= skid_data[64];
      end else if (centre_push) begin
        out_last <= centre_data[64];
      end
    end else if (centre_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data[63:0];
      end else if (centre_push) begin
        out_data <= centre_data[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && centre_push) begin
      skid_data <= centre_data;
    end
  end

  assign m_axis_tvalid = out_valid & ~core_rst_async;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;

endmodule
