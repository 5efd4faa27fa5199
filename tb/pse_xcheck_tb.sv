module pse_xcheck_tb;

  `include "pse_top_ports.svh"

  int cycle;
  int errors;
  bit judge;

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
    running = 0;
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
    running = 1;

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
