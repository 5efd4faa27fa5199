module pse_top #(
  parameter int PATHS = 16
) (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        rst_n,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,
  input  logic        ack0_valid,
  output logic        ack0_ready,
  input  logic [95:0] ack0_data,
  input  logic        ack1_valid,
  output logic        ack1_ready,
  input  logic [95:0] ack1_data,
  output logic        dec0_valid,
  input  logic        dec0_ready,
  output logic [63:0] dec0_data,
  output logic        dec1_valid,
  input  logic        dec1_ready,
  output logic [63:0] dec1_data,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  // chains 32 to 35 are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  logic             axi_clk;
  logic             axi_phase_q;

  logic             ingress_rst_n;
  logic             rtt_rst_n;
  logic             congestion_rst_n;
  logic             merge_rst_n;
  logic             regs_rst_n;
  logic [3:0]       slice_rst_n;
  logic             axi_rst_n;
  logic [3:0]       slice_ready;
  logic             hold;

  logic [1:0]       ack_lane_valid;
  logic [1:0][64:0] ack_lane_word;
  logic [1:0]       ack_keep;
  logic [1:0]       ack_drop;
  logic [1:0][1:0]  ack_slice;
  logic [1:0][60:0] ack_entry;
  logic [1:0][3:0]  ack_path;
  logic [1:0]       ack_mark;
  logic [17:0]      time_count;
  logic [17:0]      time_next;
  logic             refresh;
  logic [2:0]       shift;
  logic [1:0]       decisions_sent;

  logic [3:0]       slice_req_valid;
  logic [3:0][63:0] slice_req_data;
  logic [3:0]       slice_req_credit;
  logic [3:0]       slice_ack_valid;
  logic [3:0][63:0] slice_ack_data;
  logic [3:0]       slice_ack_credit;
  logic [3:0]       slice_dec_valid;
  // the slices return zero in the timestamp bits, which the merge fills
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] slice_dec_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][45:0] slice_dec_word;
  logic [3:0]       slice_dec_credit;
  logic [3:0]       slice_cfg_ready;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [63:0]      cfg_mask;
  logic [63:0]      cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][63:0] cfg_rdata;
  logic [127:0]     cong_level;

  // clocks and resets
  pse_clock_div u_clock_div (
    .clk         (clk),
    .axi_phase   (axi_phase),
    .scan_en     (scan_en),
    .axi_phase_q (axi_phase_q),
    .axi_clk     (axi_clk)
  );

  pse_reset u_reset (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .slice_cfg_ready  (slice_cfg_ready),
    .ingress_rst_n    (ingress_rst_n),
    .rtt_rst_n        (rtt_rst_n),
    .congestion_rst_n (congestion_rst_n),
    .merge_rst_n      (merge_rst_n),
    .regs_rst_n       (regs_rst_n),
    .slice_rst_n      (slice_rst_n),
    .axi_rst_n        (axi_rst_n),
    .slice_ready      (slice_ready),
    .hold             (hold)
  );

  // lanes in
  pse_ingress u_ingress (
    .clk              (clk),
    .rst_n            (ingress_rst_n),
    .rst_n_raw        (rst_n),
    .hold             (hold),
    .req0_valid       (req0_valid),
    .req0_ready       (req0_ready),
    .req0_data        (req0_data),
    .req1_valid       (req1_valid),
    .req1_ready       (req1_ready),
    .req1_data        (req1_data),
    .ack0_valid       (ack0_valid),
    .ack0_ready       (ack0_ready),
    .ack0_data        (ack0_data),
    .ack1_valid       (ack1_valid),
    .ack1_ready       (ack1_ready),
    .ack1_data        (ack1_data),
    .ack_lane_valid   (ack_lane_valid),
    .ack_lane_word    (ack_lane_word),
    .ack_keep         (ack_keep),
    .ack_slice        (ack_slice),
    .ack_entry        (ack_entry),
    .slice_req_valid  (slice_req_valid),
    .slice_req_data   (slice_req_data),
    .slice_req_credit (slice_req_credit),
    .slice_ack_valid  (slice_ack_valid),
    .slice_ack_data   (slice_ack_data),
    .slice_ack_credit (slice_ack_credit)
  );

  pse_rtt #(
    .PATHS (PATHS)
  ) u_rtt (
    .clk        (clk),
    .rst_n      (rtt_rst_n),
    .lane_valid (ack_lane_valid),
    .lane_word  (ack_lane_word),
    .time_count (time_count),
    .time_next  (time_next),
    .refresh    (refresh),
    .keep       (ack_keep),
    .drop       (ack_drop),
    .slice      (ack_slice),
    .entry      (ack_entry)
  );

  // congestion average
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign ack_path[lane] = ack_lane_word[lane][12:9];
    assign ack_mark[lane] = ack_lane_word[lane][47] || ack_lane_word[lane][48];
  end

  pse_congestion #(
    .PATHS (PATHS)
  ) u_congestion (
    .clk         (clk),
    .rst_n       (congestion_rst_n),
    .event_valid (ack_keep),
    .event_path  (ack_path),
    .event_mark  (ack_mark),
    .shift       (shift),
    .refresh     (refresh),
    .level       (cong_level)
  );

  // decisions out
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    assign slice_dec_word[s] = slice_dec_data[s][45:0];
  end

  pse_merge u_merge (
    .clk              (clk),
    .rst_n            (merge_rst_n),
    .rst_n_raw        (rst_n),
    .hold             (hold),
    .time_next        (time_next),
    .slice_dec_valid  (slice_dec_valid),
    .slice_dec_word   (slice_dec_word),
    .slice_dec_credit (slice_dec_credit),
    .dec0_valid       (dec0_valid),
    .dec0_ready       (dec0_ready),
    .dec0_data        (dec0_data),
    .dec1_valid       (dec1_valid),
    .dec1_ready       (dec1_ready),
    .dec1_data        (dec1_data),
    .sent             (decisions_sent)
  );

  // registers and configuration
  pse_regs #(
    .PATHS (PATHS)
  ) u_regs (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .axi_phase_q    (axi_phase_q),
    .rst_n          (regs_rst_n),
    .hold           (hold),
    .axi_rst_n      (axi_rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .shift          (shift),
    .time_count     (time_count),
    .decisions_sent (decisions_sent),
    .acks_accepted  (ack_lane_valid),
    .acks_dropped   (ack_drop),
    .slice_ready    (slice_ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_mask       (cfg_mask),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // slices
  pse_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .req_valid  (slice_req_valid[0]),
    .req_data   (slice_req_data[0]),
    .req_credit (slice_req_credit[0]),
    .ack_valid  (slice_ack_valid[0]),
    .ack_data   (slice_ack_data[0]),
    .ack_credit (slice_ack_credit[0]),
    .dec_valid  (slice_dec_valid[0]),
    .dec_data   (slice_dec_data[0]),
    .dec_credit (slice_dec_credit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (slice_cfg_ready[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cong_level (cong_level)
  );

  pse_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .req_valid  (slice_req_valid[1]),
    .req_data   (slice_req_data[1]),
    .req_credit (slice_req_credit[1]),
    .ack_valid  (slice_ack_valid[1]),
    .ack_data   (slice_ack_data[1]),
    .ack_credit (slice_ack_credit[1]),
    .dec_valid  (slice_dec_valid[1]),
    .dec_data   (slice_dec_data[1]),
    .dec_credit (slice_dec_credit[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (slice_cfg_ready[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cong_level (cong_level)
  );

  pse_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .req_valid  (slice_req_valid[2]),
    .req_data   (slice_req_data[2]),
    .req_credit (slice_req_credit[2]),
    .ack_valid  (slice_ack_valid[2]),
    .ack_data   (slice_ack_data[2]),
    .ack_credit (slice_ack_credit[2]),
    .dec_valid  (slice_dec_valid[2]),
    .dec_data   (slice_dec_data[2]),
    .dec_credit (slice_dec_credit[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (slice_cfg_ready[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cong_level (cong_level)
  );

  pse_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .req_valid  (slice_req_valid[3]),
    .req_data   (slice_req_data[3]),
    .req_credit (slice_req_credit[3]),
    .ack_valid  (slice_ack_valid[3]),
    .ack_data   (slice_ack_data[3]),
    .ack_credit (slice_ack_credit[3]),
    .dec_valid  (slice_dec_valid[3]),
    .dec_data   (slice_dec_data[3]),
    .dec_credit (slice_dec_credit[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (slice_cfg_ready[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cong_level (cong_level)
  );

  assign scan_out[35:32] = 4'd0;

endmodule
