module pse_regs #(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             axi_phase_q,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             axi_rst_n,
  input  logic             s_axi_aresetn,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]      s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic [2:0]       shift,
  input  logic [17:0]      time_count,
  input  logic [1:0]       decisions_sent,
  input  logic [1:0]       acks_accepted,
  input  logic [1:0]       acks_dropped,
  input  logic [3:0]       slice_ready,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [63:0]      cfg_mask,
  output logic [63:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_START,
    TABLE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        aw_pending;
  logic        w_pending;
  logic        ar_pending;
  logic        aw_pending_next;
  logic        w_pending_next;
  logic        ar_pending_next;
  logic [19:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [19:2] read_address;
  logic        access_write;
  logic        start;
  logic [2:0]  clear;

  logic        write_go;
  logic        read_go;
  logic [19:2] address;
  logic [4:0]  column;
  logic        global_ok;
  logic        table_ok;
  logic [2:0]  offset;
  logic [31:0] global_data;

  logic        bridge_busy;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_data;

  logic [1:0]  decisions_sent_q;
  logic [31:0] decision_count;
  logic [31:0] ack_count;
  logic [31:0] drop_count;

  // address decode
  assign write_go = state == IDLE && aw_pending && w_pending;
  assign read_go  = state == IDLE && ar_pending && !aw_pending && !w_pending;
  assign address  = (state == IDLE ? write_go : access_write) ? write_address : read_address;
  assign column   = address[14:10];
  assign offset   = address[4:2];

  assign global_ok = address[18:8] == 11'd0 && address[7:2] <= 6'd5;
  assign table_ok  = address[18:17] == 2'd0 && (32'(column) < PATHS || column == 5'd16 || column == 5'd31);

  always_comb begin
    case (offset)
      3'd0:    global_data = {16'h5053, 8'd4, 8'(PATHS)};
      3'd1:    global_data = {29'd0, shift};
      3'd2:    global_data = decision_count;
      3'd3:    global_data = ack_count;
      3'd4:    global_data = drop_count;
      default: global_data = {14'd0, time_count};
    endcase
  end

  // one access at a time, a write ahead of a read that comes with it
  always_comb begin
    state_next      = state;
    aw_pending_next = aw_pending || (s_axi_awvalid && s_axi_awready);
    w_pending_next  = w_pending || (s_axi_wvalid && s_axi_wready);
    ar_pending_next = ar_pending || (s_axi_arvalid && s_axi_arready);
    case (state)
      IDLE: begin
        if (write_go) begin
          state_next = address[19] || !table_ok ? WRITE_RESPONSE : TABLE_START;
        end else if (read_go) begin
          state_next = address[19] || !table_ok ? READ_RESPONSE : TABLE_START;
        end
      end
      TABLE_START: begin
        if (!bridge_busy) begin
          state_next = TABLE_WAIT;
        end
      end
      TABLE_WAIT: begin
        if (bridge_done) begin
          state_next = access_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bvalid && s_axi_bready) begin
          state_next      = IDLE;
          aw_pending_next = 1'b0;
          w_pending_next  = 1'b0;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rvalid && s_axi_rready) begin
          state_next      = IDLE;
          ar_pending_next = 1'b0;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state      <= IDLE;
      aw_pending <= 1'b0;
      w_pending  <= 1'b0;
      ar_pending <= 1'b0;
      start      <= 1'b0;
      clear      <= '0;
      shift      <= 3'd4;
    end else begin
      state      <= state_next;
      aw_pending <= aw_pending_next;
      w_pending  <= w_pending_next;
      ar_pending <= ar_pending_next;
      start      <= state == TABLE_START && !bridge_busy;
      clear      <= write_go && address[19] && global_ok ? {offset == 3'd4, offset == 3'd3, offset == 3'd2} : 3'd0;
      if (write_go && address[19] && global_ok && offset == 3'd1 && write_strobe[0]) begin
        shift <= write_data[2:0];
      end
    end
  end

  // ready and valid fall at once with the raw reset
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= s_axi_aresetn && axi_rst_n && state_next == IDLE && !aw_pending_next && (!ar_pending_next || w_pending_next);
    s_axi_wready  <= s_axi_aresetn && axi_rst_n && state_next == IDLE && !w_pending_next && (!ar_pending_next || aw_pending_next);
    s_axi_arready <= s_axi_aresetn && axi_rst_n && state_next == IDLE && !ar_pending_next && !aw_pending_next && !w_pending_next;
    s_axi_bvalid  <= s_axi_aresetn && axi_rst_n && state_next == WRITE_RESPONSE;
    s_axi_rvalid  <= s_axi_aresetn && axi_rst_n && state_next == READ_RESPONSE;
  end

  // captured channels and responses
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[19:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[19:2];
    end
    if (write_go || read_go) begin
      access_write <= write_go;
    end
    if (write_go && state_next == WRITE_RESPONSE) begin
      s_axi_bresp <= address[19] ? (global_ok ? OKAY : SLVERR) : SLVERR;
    end else if (state == TABLE_WAIT && bridge_done && access_write) begin
      s_axi_bresp <= bridge_error ? SLVERR : OKAY;
    end
    if (read_go && state_next == READ_RESPONSE) begin
      s_axi_rresp <= address[19] && global_ok ? OKAY : SLVERR;
      s_axi_rdata <= address[19] && global_ok ? global_data : 32'd0;
    end else if (state == TABLE_WAIT && bridge_done && !access_write) begin
      s_axi_rresp <= bridge_error ? SLVERR : OKAY;
      s_axi_rdata <= bridge_error ? 32'd0 : bridge_data;
    end
  end

  pse_bridge u_bridge (
    .clk          (clk),
    .hold         (hold),
    .axi_phase_q  (axi_phase_q),
    .slice_ready  (slice_ready),
    .start        (start),
    .access_write (access_write),
    .address      (address[16:2]),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .busy         (bridge_busy),
    .done         (bridge_done),
    .error        (bridge_error),
    .read_data    (bridge_data),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_mask     (cfg_mask),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // counters, cleared once for each write on the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decisions_sent_q <= '0;
      decision_count   <= '0;
      ack_count        <= '0;
      drop_count       <= '0;
    end else begin
      decisions_sent_q <= decisions_sent;
      decision_count   <= clear[0] && !axi_phase_q ? 32'd0 : decision_count + 32'(decisions_sent_q[0]) + 32'(decisions_sent_q[1]);
      ack_count        <= clear[1] && !axi_phase_q ? 32'd0 : ack_count + 32'(acks_accepted[0]) + 32'(acks_accepted[1]);
      drop_count       <= clear[2] && !axi_phase_q ? 32'd0 : drop_count + 32'(acks_dropped[0]) + 32'(acks_dropped[1]);
    end
  end

endmodule
