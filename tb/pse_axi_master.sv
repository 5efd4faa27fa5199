package pse_axi_master_pkg;

  class pse_axi_txn;

    bit write;
    bit [19:0] addr;
    bit [31:0] wdata;
    bit [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;

    bit accepted;
    bit done;
    bit abandoned;
    time accept_time;
    time response_time;
    bit [1:0] resp;
    bit [31:0] rdata;

    // filled in by the model
    int serial;
    int accept_cycle;
    int response_cycle;
    int lower;
    int upper;
    int lower_none;
    bit cut;
    bit early;
    bit uncertain;
    bit [31:0] cut_values[$];

    function new(bit write, bit [19:0] addr, bit [31:0] wdata = 0, bit [3:0] strb = 4'hf);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      this.strb = strb;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      accepted = 0;
      done = 0;
      abandoned = 0;
      accept_time = 0;
      response_time = 0;
      resp = 0;
      rdata = 0;
      serial = 0;
      accept_cycle = 0;
      response_cycle = 0;
      lower = 0;
      upper = 0;
      lower_none = 0;
      cut = 0;
      early = 0;
      uncertain = 0;
    endfunction

  endclass

  localparam int EVENT_RESET = 0;
  localparam int EVENT_ACCEPTED = 1;
  localparam int EVENT_DONE = 2;
  localparam int EVENT_ABANDONED = 3;

  // AXI4-Lite master with one write and one read engine
  class pse_axi_master;

    pse_axi_txn writes[$];
    pse_axi_txn reads[$];
    pse_axi_txn write_txn;
    pse_axi_txn read_txn;

    pse_axi_txn events[$];
    int event_kinds[$];
    time event_times[$];
    string errors[$];

    bit awvalid;
    bit [19:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [19:0] araddr;
    bit rready;

    local bit aw_done;
    local bit w_done;
    local int aw_wait;
    local int w_wait;
    local int b_wait;
    local int ar_wait;
    local int r_wait;
    local bit last_bvalid;
    local bit last_bready;
    local bit [1:0] last_bresp;
    local bit last_rvalid;
    local bit last_rready;
    local bit [1:0] last_rresp;
    local bit [31:0] last_rdata;

    function new();
      write_txn = null;
      read_txn = null;
      quiet();
      last_bvalid = 0;
      last_bready = 0;
      last_bresp = 0;
      last_rvalid = 0;
      last_rready = 0;
      last_rresp = 0;
      last_rdata = 0;
    endfunction

    local function void quiet();
      awvalid = 0;
      awaddr = 0;
      wvalid = 0;
      wdata = 0;
      wstrb = 0;
      bready = 0;
      arvalid = 0;
      araddr = 0;
      rready = 0;
    endfunction

    function bit idle();
      return write_txn == null && read_txn == null && writes.size() == 0 && reads.size() == 0;
    endfunction

    function void issue(pse_axi_txn t);
      if (t.write) writes.push_back(t);
      else reads.push_back(t);
    endfunction

    function void post(pse_axi_txn t, int kind, time now);
      events.push_back(t);
      event_kinds.push_back(kind);
      event_times.push_back(now);
    endfunction

    // one edge of the outside AXI clock.  The outputs are those seen in
    // the AXI cycle that ends here; reset_earlier, reset_before and
    // reset_after are s_axi_aresetn in the cycle before it, in it and in
    // the next one.  The outputs must be low in every cycle after one with
    // the reset low, and a handshake in the first such cycle is lost.
    function void step(time now, bit judge, bit reset_earlier, bit reset_before, bit reset_after,
                       bit awready, bit wready, bit bvalid, bit [1:0] bresp,
                       bit arready, bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
      if (judge && !reset_earlier && (awready || wready || arready || bvalid || rvalid))
        errors.push_back($sformatf("AXI outputs not low after a cycle of reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   awready, wready, arready, bvalid, rvalid));
      if (!reset_before) begin
        last_bvalid = 0;
        last_rvalid = 0;
      end else begin
        handshakes(now, awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp);
      end

      if (!reset_after) begin
        if (write_txn != null) begin
          write_txn.abandoned = 1;
          post(write_txn, EVENT_ABANDONED, now);
          write_txn = null;
        end
        if (read_txn != null) begin
          read_txn.abandoned = 1;
          post(read_txn, EVENT_ABANDONED, now);
          read_txn = null;
        end
        quiet();
        last_bvalid = 0;
        last_rvalid = 0;
        return;
      end

      start();
    endfunction

    local function void handshakes(time now, bit awready, bit wready, bit bvalid, bit [1:0] bresp,
                                   bit arready, bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
      // held responses
      if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
        errors.push_back("AXI write response changed before it was taken");
      if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata))
        errors.push_back("AXI read response changed before it was taken");
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rresp = rresp;
      last_rdata = rdata;

      // write
      if (write_txn != null) begin
        // a write takes its place in the order with its first handshake
        bit both_before = aw_done && w_done;
        if (bvalid && !both_before)
          errors.push_back("AXI write response before the address and data were taken");
        if (awvalid && awready) aw_done = 1;
        if (wvalid && wready) w_done = 1;
        if ((aw_done || w_done) && !write_txn.accepted) begin
          write_txn.accepted = 1;
          write_txn.accept_time = now;
          post(write_txn, EVENT_ACCEPTED, now);
        end
        if (bvalid && bready && both_before) begin
          write_txn.resp = bresp;
          write_txn.response_time = now;
          write_txn.done = 1;
          post(write_txn, EVENT_DONE, now);
          write_txn = null;
        end
      end else if (bvalid) begin
        errors.push_back("AXI write response with no write outstanding");
      end

      // read
      if (read_txn != null) begin
        if (rvalid && !read_txn.accepted)
          errors.push_back("AXI read response before the address was taken");
        if (arvalid && arready) begin
          read_txn.accepted = 1;
          read_txn.accept_time = now;
          post(read_txn, EVENT_ACCEPTED, now);
        end else if (rvalid && rready && read_txn.accepted) begin
          read_txn.resp = rresp;
          read_txn.rdata = rdata;
          read_txn.response_time = now;
          read_txn.done = 1;
          post(read_txn, EVENT_DONE, now);
          read_txn = null;
        end
      end else if (rvalid) begin
        errors.push_back("AXI read response with no read outstanding");
      end
    endfunction

    // drive the next cycle
    local function void start();
      if (write_txn == null && writes.size() != 0) begin
        write_txn = writes.pop_front();
        aw_done = 0;
        w_done = 0;
        aw_wait = write_txn.address_delay;
        w_wait = write_txn.data_delay;
        b_wait = write_txn.response_delay;
      end
      if (read_txn == null && reads.size() != 0) begin
        read_txn = reads.pop_front();
        ar_wait = read_txn.address_delay;
        r_wait = read_txn.response_delay;
      end

      awvalid = 0;
      wvalid = 0;
      bready = 0;
      if (write_txn != null) begin
        if (!aw_done) begin
          if (aw_wait > 0) aw_wait--;
          else awvalid = 1;
        end
        if (!w_done) begin
          if (w_wait > 0) w_wait--;
          else wvalid = 1;
        end
        if (b_wait > 0) b_wait--;
        else bready = 1;
        awaddr = write_txn.addr;
        wdata = write_txn.wdata;
        wstrb = write_txn.strb;
      end

      arvalid = 0;
      rready = 0;
      if (read_txn != null) begin
        if (!read_txn.accepted) begin
          if (ar_wait > 0) ar_wait--;
          else arvalid = 1;
        end
        if (r_wait > 0) r_wait--;
        else rready = 1;
        araddr = read_txn.addr;
      end
    endfunction

  endclass

endpackage
