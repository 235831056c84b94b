// Keypoint detector top

module kpd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tdest,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched by the scan insertion
  assign scan_out = 9'd0;

  // Resets
  logic       core_rst_async;
  logic       core_rst;
  logic [1:0] band_rst;
  logic [7:0] lane_rst;
  logic [7:0] lane_rst_n;
  logic       credit_rst;
  logic       apb_rst_async;
  logic       apb_rst;
  logic       core_rst_in_pclk;
  logic       apb_rst_in_clk;
  logic       reset_handshake;
  logic       apb_reset_handshake;

  kpd_top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core_rst_async   (core_rst_async),
    .core_rst         (core_rst),
    .band_rst         (band_rst),
    .lane_rst         (lane_rst),
    .lane_rst_n       (lane_rst_n),
    .credit_rst       (credit_rst),
    .apb_rst_async    (apb_rst_async),
    .apb_rst          (apb_rst),
    .core_rst_in_pclk (core_rst_in_pclk),
    .apb_rst_in_clk   (apb_rst_in_clk),
    .reset_handshake  (reset_handshake),
    .apb_reset_handshake (apb_reset_handshake)
  );

  // Lane port nets
  logic [7:0]       pix_valid;
  logic [7:0][63:0] pix_data;
  logic [7:0]       pix_sof;
  logic [7:0]       pix_eoi;
  logic [7:0]       pix_eol;
  logic [7:0]       pix_seam;
  logic [7:0][1:0]  pix_level;
  logic [7:0]       pix_credit;
  logic [7:0]       kp_valid;
  logic [7:0][63:0] kp_data;
  logic [7:0]       kp_last;
  logic [7:0]       kp_credit;
  logic [7:0]       cfg_valid;
  logic [7:0]       cfg_write;
  logic [7:0][11:0] cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0]       cfg_rvalid;
  logic [7:0][31:0] cfg_rdata;

  // Pixel ingress
  logic [1:0][3:0]  bus_valid;
  logic [1:0]       bus_right;
  logic [1:0]       bus_sof;
  logic [1:0]       bus_eol;
  logic [1:0]       bus_eoi;
  logic [1:0]       bus_copy_sof;
  logic [1:0]       bus_copy_eoi;
  logic [1:0][1:0]  bus_level;
  logic [1:0][63:0] bus_data;
  logic [7:0]       credit_return;
  logic [3:0]       order_error;

  kpd_top_ingress u_ingress (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_rst_async (core_rst_async),
    .credit_rst     (credit_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .bus_valid      (bus_valid),
    .bus_right      (bus_right),
    .bus_sof        (bus_sof),
    .bus_eol        (bus_eol),
    .bus_eoi        (bus_eoi),
    .bus_copy_sof   (bus_copy_sof),
    .bus_copy_eoi   (bus_copy_eoi),
    .bus_level      (bus_level),
    .bus_data       (bus_data),
    .credit_return  (credit_return),
    .order_error    (order_error)
  );

  // Pixel registers at the lane edges
  for (genvar lane = 0; lane < 8; lane++) begin : g_pixel_edge
    localparam int HALF = (lane >> 1) & 1;

    kpd_pixel_edge #(.LANE(lane)) u_pixel_edge (
      .clk           (clk),
      .rst           (lane_rst[lane]),
      .bus_valid     (bus_valid[HALF]),
      .bus_right     (bus_right[HALF]),
      .bus_sof       (bus_sof[HALF]),
      .bus_eol       (bus_eol[HALF]),
      .bus_eoi       (bus_eoi[HALF]),
      .bus_copy_sof  (bus_copy_sof[HALF]),
      .bus_copy_eoi  (bus_copy_eoi[HALF]),
      .bus_level     (bus_level[HALF]),
      .bus_data      (bus_data[HALF]),
      .pix_valid     (pix_valid[lane]),
      .pix_data      (pix_data[lane]),
      .pix_sof       (pix_sof[lane]),
      .pix_eol       (pix_eol[lane]),
      .pix_eoi       (pix_eoi[lane]),
      .pix_seam      (pix_seam[lane]),
      .pix_level     (pix_level[lane]),
      .pix_credit    (pix_credit[lane]),
      .credit_return (credit_return[lane])
    );
  end

  // Record egress
  kpd_top_egress u_egress (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_rst_async (core_rst_async),
    .band_rst       (band_rst),
    .lane_rst       (lane_rst),
    .kp_valid       (kp_valid),
    .kp_data        (kp_data),
    .kp_last        (kp_last),
    .kp_credit      (kp_credit),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // Register access
  logic        request;
  logic [13:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;

  kpd_apb_slave u_apb_slave (
    .pclk          (pclk),
    .apb_rst_async (apb_rst_async),
    .apb_rst       (apb_rst),
    .core_in_reset (core_rst_in_pclk),
    .reset_handshake (apb_reset_handshake),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .held_address  (held_address),
    .held_write    (held_write),
    .held_wdata    (held_wdata),
    .acknowledge   (acknowledge),
    .core_rdata    (core_rdata)
  );

  // Port chain, by position along the band from the west end
  // Positions 0 to 7 serve lanes 0, 4, 1, 5, 2, 6, 3 and 7, so the chain
  // passes each pair of facing lanes in turn and crosses the band once.
  logic [8:0]       chain_valid;
  logic [8:0][2:0]  chain_lane;
  logic [8:0]       chain_write;
  logic [8:0][11:0] chain_address;
  logic [8:0][31:0] chain_wdata;
  logic [8:0]       chain_answer_valid;
  logic [8:0][31:0] chain_answer_data;

  kpd_config_engine u_config_engine (
    .clk            (clk),
    .core_rst       (core_rst),
    .lanes_in_reset (credit_rst),
    .apb_in_reset   (apb_rst_in_clk),
    .reset_handshake (reset_handshake),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .core_rdata     (core_rdata),
    .order_error    (order_error),
    .bus_valid      (chain_valid[0]),
    .bus_lane       (chain_lane[0]),
    .bus_write      (chain_write[0]),
    .bus_address    (chain_address[0]),
    .bus_wdata      (chain_wdata[0]),
    .answer_valid   (chain_answer_valid[0]),
    .answer_data    (chain_answer_data[0])
  );

  // End of the answer chain
  assign chain_answer_valid[8] = 1'b0;
  assign chain_answer_data[8]  = 32'd0;

  for (genvar position = 0; position < 8; position++) begin : g_config_port
    localparam int LANE = (position % 2) * 4 + position / 2;

    kpd_config_port #(.LANE(LANE)) u_config_port (
      .clk              (clk),
      .rst              (lane_rst[LANE]),
      .bus_valid_in     (chain_valid[position]),
      .bus_lane_in      (chain_lane[position]),
      .bus_write_in     (chain_write[position]),
      .bus_address_in   (chain_address[position]),
      .bus_wdata_in     (chain_wdata[position]),
      .bus_valid_out    (chain_valid[position + 1]),
      .bus_lane_out     (chain_lane[position + 1]),
      .bus_write_out    (chain_write[position + 1]),
      .bus_address_out  (chain_address[position + 1]),
      .bus_wdata_out    (chain_wdata[position + 1]),
      .answer_valid_in  (chain_answer_valid[position + 1]),
      .answer_data_in   (chain_answer_data[position + 1]),
      .answer_valid_out (chain_answer_valid[position]),
      .answer_data_out  (chain_answer_data[position]),
      .cfg_valid        (cfg_valid[LANE]),
      .cfg_write        (cfg_write[LANE]),
      .cfg_addr         (cfg_addr[LANE]),
      .cfg_wdata        (cfg_wdata[LANE]),
      .cfg_rvalid       (cfg_rvalid[LANE]),
      .cfg_rdata        (cfg_rdata[LANE])
    );
  end

  // Lanes, 0 to 3 in the lower row and 4 to 7 in the upper row
  kpd_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .lane_id    (3'd0),
    .pix_valid  (pix_valid[0]),
    .pix_data   (pix_data[0]),
    .pix_sof    (pix_sof[0]),
    .pix_eoi    (pix_eoi[0]),
    .pix_eol    (pix_eol[0]),
    .pix_seam   (pix_seam[0]),
    .pix_level  (pix_level[0]),
    .pix_credit (pix_credit[0]),
    .kp_valid   (kp_valid[0]),
    .kp_data    (kp_data[0]),
    .kp_last    (kp_last[0]),
    .kp_credit  (kp_credit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .lane_id    (3'd1),
    .pix_valid  (pix_valid[1]),
    .pix_data   (pix_data[1]),
    .pix_sof    (pix_sof[1]),
    .pix_eoi    (pix_eoi[1]),
    .pix_eol    (pix_eol[1]),
    .pix_seam   (pix_seam[1]),
    .pix_level  (pix_level[1]),
    .pix_credit (pix_credit[1]),
    .kp_valid   (kp_valid[1]),
    .kp_data    (kp_data[1]),
    .kp_last    (kp_last[1]),
    .kp_credit  (kp_credit[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .lane_id    (3'd2),
    .pix_valid  (pix_valid[2]),
    .pix_data   (pix_data[2]),
    .pix_sof    (pix_sof[2]),
    .pix_eoi    (pix_eoi[2]),
    .pix_eol    (pix_eol[2]),
    .pix_seam   (pix_seam[2]),
    .pix_level  (pix_level[2]),
    .pix_credit (pix_credit[2]),
    .kp_valid   (kp_valid[2]),
    .kp_data    (kp_data[2]),
    .kp_last    (kp_last[2]),
    .kp_credit  (kp_credit[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .lane_id    (3'd3),
    .pix_valid  (pix_valid[3]),
    .pix_data   (pix_data[3]),
    .pix_sof    (pix_sof[3]),
    .pix_eoi    (pix_eoi[3]),
    .pix_eol    (pix_eol[3]),
    .pix_seam   (pix_seam[3]),
    .pix_level  (pix_level[3]),
    .pix_credit (pix_credit[3]),
    .kp_valid   (kp_valid[3]),
    .kp_data    (kp_data[3]),
    .kp_last    (kp_last[3]),
    .kp_credit  (kp_credit[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .lane_id    (3'd4),
    .pix_valid  (pix_valid[4]),
    .pix_data   (pix_data[4]),
    .pix_sof    (pix_sof[4]),
    .pix_eoi    (pix_eoi[4]),
    .pix_eol    (pix_eol[4]),
    .pix_seam   (pix_seam[4]),
    .pix_level  (pix_level[4]),
    .pix_credit (pix_credit[4]),
    .kp_valid   (kp_valid[4]),
    .kp_data    (kp_data[4]),
    .kp_last    (kp_last[4]),
    .kp_credit  (kp_credit[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_wdata  (cfg_wdata[4]),
    .cfg_rvalid (cfg_rvalid[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .lane_id    (3'd5),
    .pix_valid  (pix_valid[5]),
    .pix_data   (pix_data[5]),
    .pix_sof    (pix_sof[5]),
    .pix_eoi    (pix_eoi[5]),
    .pix_eol    (pix_eol[5]),
    .pix_seam   (pix_seam[5]),
    .pix_level  (pix_level[5]),
    .pix_credit (pix_credit[5]),
    .kp_valid   (kp_valid[5]),
    .kp_data    (kp_data[5]),
    .kp_last    (kp_last[5]),
    .kp_credit  (kp_credit[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_wdata  (cfg_wdata[5]),
    .cfg_rvalid (cfg_rvalid[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane6 (
    .clk        (clk),
    .rst_n      (lane_rst_n[6]),
    .lane_id    (3'd6),
    .pix_valid  (pix_valid[6]),
    .pix_data   (pix_data[6]),
    .pix_sof    (pix_sof[6]),
    .pix_eoi    (pix_eoi[6]),
    .pix_eol    (pix_eol[6]),
    .pix_seam   (pix_seam[6]),
    .pix_level  (pix_level[6]),
    .pix_credit (pix_credit[6]),
    .kp_valid   (kp_valid[6]),
    .kp_data    (kp_data[6]),
    .kp_last    (kp_last[6]),
    .kp_credit  (kp_credit[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_wdata  (cfg_wdata[6]),
    .cfg_rvalid (cfg_rvalid[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  kpd_lane u_lane7 (
    .clk        (clk),
    .rst_n      (lane_rst_n[7]),
    .lane_id    (3'd7),
    .pix_valid  (pix_valid[7]),
    .pix_data   (pix_data[7]),
    .pix_sof    (pix_sof[7]),
    .pix_eoi    (pix_eoi[7]),
    .pix_eol    (pix_eol[7]),
    .pix_seam   (pix_seam[7]),
    .pix_level  (pix_level[7]),
    .pix_credit (pix_credit[7]),
    .kp_valid   (kp_valid[7]),
    .kp_data    (kp_data[7]),
    .kp_last    (kp_last[7]),
    .kp_credit  (kp_credit[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_wdata  (cfg_wdata[7]),
    .cfg_rvalid (cfg_rvalid[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // Check the ingress latency
  // Every beat on a lane's pix_ ports was accepted exactly three cycles
  // earlier, by its own lane or, as a seam copy, by the other lane of the
  // camera. A copy always travels with its original.
  logic [2:0]       accepted_valid;
  logic [2:0][2:0]  accepted_dest;
  logic [2:0][63:0] accepted_data;

  always @(posedge clk) begin
    accepted_valid <= {accepted_valid[1:0], s_axis_tvalid & s_axis_tready};
    accepted_dest  <= {accepted_dest[1:0], s_axis_tdest};
    accepted_data  <= {accepted_data[1:0], s_axis_tdata};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_ingress_check
    always @(posedge clk) begin
      if (!core_rst && !core_rst_async && pix_valid[lane]) begin
        ingress_latency: assert (accepted_valid[2]
                                 && accepted_data[2] == pix_data[lane]
                                 && accepted_dest[2][2:1] == 2'(lane >> 1)
                                 && pix_seam[lane] == (accepted_dest[2][0] != 1'(lane & 1)));
        seam_with_original: assert (!pix_seam[lane] || (pix_valid[lane ^ 1] && !pix_seam[lane ^ 1]));
      end
    end
  end

  // Check the egress latency
  // A record that enters an empty egress while no other lane sends and
  // m_axis_tready stays high must leave within four cycles.
  logic [5:0]  records_inside;
  logic [3:0]  entering;
  logic        leaving;
  logic        probe_active;
  logic [2:0]  probe_age;
  logic [2:0]  probe_lane;
  logic [63:0] probe_data;
  logic        probe_left;

  always_comb begin
    entering = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      entering = entering + {3'd0, kp_valid[lane]};
    end
  end

  assign leaving = m_axis_tvalid & m_axis_tready;

  always @(posedge clk) begin
    if (core_rst || core_rst_async) begin
      records_inside <= 6'd0;
      probe_active   <= 1'b0;
    end else begin
      records_inside <= records_inside + {2'd0, entering} - {5'd0, leaving};

      if (probe_active) begin
        if (leaving && !probe_left) begin
          egress_order: assert (m_axis_tdata == probe_data);
          probe_left <= 1'b1;
        end
        if ((kp_valid & ~(8'd1 << probe_lane)) != 8'd0 || !m_axis_tready) begin
          probe_active <= 1'b0;
        end else if (probe_age == 3'd4) begin
          egress_latency: assert (probe_left || leaving);
          probe_active <= 1'b0;
        end
        probe_age <= probe_age + 3'd1;
      end else if (entering == 4'd1 && records_inside == 6'd0 && m_axis_tready) begin
        probe_active <= 1'b1;
        probe_age    <= 3'd1;
        probe_left   <= 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (kp_valid[lane]) begin
            probe_lane <= lane[2:0];
            probe_data <= kp_data[lane];
          end
        end
      end
    end
  end

endmodule
