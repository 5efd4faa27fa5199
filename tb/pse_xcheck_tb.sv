module pse_xcheck_tb;

  real period_ns;
  logic clk;
  logic axi_clock;
  logic axi_phase;
  logic rst_n;
  logic s_axi_aresetn;

  logic req0_valid;
  logic req0_ready;
  logic [63:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [63:0] req1_data;
  logic ack0_valid;
  logic ack0_ready;
  logic [95:0] ack0_data;
  logic ack1_valid;
  logic ack1_ready;
  logic [95:0] ack1_data;
  logic dec0_valid;
  logic dec0_ready;
  logic [63:0] dec0_data;
  logic dec1_valid;
  logic dec1_ready;
  logic [63:0] dec1_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  pse_top dut (
    .clk(clk),
    .axi_phase(axi_phase),
    .rst_n(rst_n),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .ack0_valid(ack0_valid),
    .ack0_ready(ack0_ready),
    .ack0_data(ack0_data),
    .ack1_valid(ack1_valid),
    .ack1_ready(ack1_ready),
    .ack1_data(ack1_data),
    .dec0_valid(dec0_valid),
    .dec0_ready(dec0_ready),
    .dec0_data(dec0_data),
    .dec1_valid(dec1_valid),
    .dec1_ready(dec1_ready),
    .dec1_data(dec1_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycle;
  int errors;
  bit judge;

  initial begin
    clk = 0;
    wait (period_ns > 0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    axi_clock = 0;
    wait (period_ns > 0);
    #(period_ns / 2.0);
    forever begin
      axi_clock = 1;
      #(period_ns);
      axi_clock = 0;
      #(period_ns);
    end
  end

  always @(posedge axi_clock) axi_phase <= 1'b1;
  always @(negedge axi_clock) axi_phase <= 1'b0;

  // every control output known once the resets have acted
  always @(negedge clk) begin
    if (judge) begin
      if ($isunknown({req0_ready, req1_ready, ack0_ready, ack1_ready, dec0_valid, dec1_valid})) begin
        errors++;
        if (errors <= 20)
          $display("MISMATCH cycle %0d: unknown lane control: req_ready %b%b ack_ready %b%b dec_valid %b%b",
                   cycle, req1_ready, req0_ready, ack1_ready, ack0_ready, dec1_valid, dec0_valid);
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        errors++;
        if (errors <= 20)
          $display("MISMATCH cycle %0d: unknown AXI handshake: awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
      if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
          || (dec0_valid === 1'b1 && $isunknown(dec0_data[45:44])) || (dec1_valid === 1'b1 && $isunknown(dec1_data[45:44]))) begin
        errors++;
        if (errors <= 20) $display("MISMATCH cycle %0d: unknown response or decision status", cycle);
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    judge = 0;
    period_ns = 0;
    rst_n = 0;
    s_axi_aresetn = 0;
    axi_phase = 0;
    req0_valid = 0;
    req0_data = 0;
    req1_valid = 0;
    req1_data = 0;
    ack0_valid = 0;
    ack0_data = 0;
    ack1_valid = 0;
    ack1_data = 0;
    dec0_ready = 1;
    dec1_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;

    // both resets at their minimum length, judged from their second half
    cycles(8);
    judge = 1;
    cycles(8);
    rst_n = 1;
    cycles(16);
    s_axi_aresetn = 1;

    // a little traffic once the tables are clear
    cycles(200);
    req0_valid = 1;
    req0_data = 64'h0000_0200_0000_0405;
    ack1_valid = 1;
    ack1_data = 96'h0000_8000_0000_0000_0000_0409;
    cycles(1);
    while ((req0_ready !== 1'b1 || ack1_ready !== 1'b1) && cycle < 2000) cycles(1);
    cycles(1);
    req0_valid = 0;
    ack1_valid = 0;

    @(posedge axi_clock);
    #(period_ns / 4.0);
    s_axi_araddr = 20'h80000;
    s_axi_arvalid = 1;
    do @(posedge axi_clock); while (s_axi_arready !== 1'b1 && cycle < 3000);
    #(period_ns / 4.0);
    s_axi_arvalid = 0;
    cycles(60);

    if (cycle >= 2000) begin
      errors++;
      $display("MISMATCH cycle %0d: the lanes or the AXI slave never became ready", cycle);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
