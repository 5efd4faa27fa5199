module pse_tb;

  import pse_tb_types::*;
  import pse_random_pkg::*;
  import pse_lane_source_pkg::*;
  import pse_decision_sink_pkg::*;
  import pse_axi_master_pkg::*;
  import pse_model_pkg::*;

  `include "pse_top_ports.svh"

  typedef struct packed {
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
  } axi_outputs_t;

  typedef struct packed {
    int connection;
    bit [3:0] path;
    bit [15:0] bytes;
    bit [17:0] stamp;
  } returned_t;

  string test;
  int seed;
  int watchdog_cycles;
  int bench_errors;

  pse_random random;
  pse_random side;
  pse_model model;
  pse_lane_source request_lane[2];
  pse_lane_source ack_lane[2];
  pse_decision_sink decision_lane[2];
  pse_axi_master axi;

  // what the negative edge saw
  logic [1:0] seen_req_ready;
  logic [1:0] seen_ack_ready;
  logic [1:0] seen_dec_valid;
  logic [63:0] seen_dec_data[2];
  axi_outputs_t axi_first;
  axi_outputs_t axi_second;

  // core edge bookkeeping
  int edge_index;
  time last_edge_time;
  int last_edge_index;
  int cycle;
  bit judge;
  bit rst_request;
  int reset_low_cycles;
  bit late_ready_reported;
  int decisions_taken;
  int acks_taken;
  int requests_taken;
  int slice_seen_on_lane[2][SLICES];

  // AXI edge bookkeeping
  int axi_edge_count;
  int axi_reset_left;
  bit axi_judge;
  bit axi_reset_seen;
  bit reset_earlier;

  // stimulus
  int next_tag;
  returned_t returned[SLICES][$];
  bit locked[CONNECTIONS];
  bit [15:0] label_of[CONNECTIONS][PATHS];

  // cycles in which decisions of one watched connection appeared
  int watched;
  int watched_cycles[$];

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // sampling in the middle of each cycle

  always @(negedge clk) begin
    axi_outputs_t now;
    seen_req_ready = {req1_ready, req0_ready};
    seen_ack_ready = {ack1_ready, ack0_ready};
    seen_dec_valid = {dec1_valid, dec0_valid};
    seen_dec_data[0] = dec0_data;
    seen_dec_data[1] = dec1_data;
    now.awready = s_axi_awready;
    now.wready = s_axi_wready;
    now.bvalid = s_axi_bvalid;
    now.bresp = s_axi_bresp;
    now.arready = s_axi_arready;
    now.rvalid = s_axi_rvalid;
    now.rdata = s_axi_rdata;
    now.rresp = s_axi_rresp;
    if (axi_clock) axi_first = now;
    else axi_second = now;
  end

  // core clock edge

  // events of the AXI edge before this one, so that both processes agree
  function automatic void take_axi_events();
    while (axi.events.size() != 0 && axi.event_times[0] < $time) begin
      pse_axi_txn t = axi.events.pop_front();
      int kind = axi.event_kinds.pop_front();
      time at = axi.event_times.pop_front();
      if (at != last_edge_time) fail("AXI event not taken at the next core edge");
      case (kind)
        EVENT_ACCEPTED: model.axi_accepted(t, last_edge_index - 1);
        EVENT_DONE: model.axi_done(t, last_edge_index - 1);
        EVENT_ABANDONED: model.axi_abandoned(t);
        default: model.axi_reset();
      endcase
    end
    while (axi.errors.size() != 0) fail(axi.errors.pop_front());
  endfunction

  function automatic void core_cycle();
    bit rst_low = (rst_n !== 1'b1);
    bit appeared[2];
    bit taken[2];
    bit lane0_free;
    bit was_ready[2];
    bit [95:0] word;

    model.begin_cycle(cycle);

    if (rst_low && !model.in_reset) model.core_reset_begins();
    if (rst_low) reset_low_cycles++;
    else reset_low_cycles = 0;

    if (judge) begin
      if ($isunknown({seen_req_ready, seen_ack_ready, seen_dec_valid}))
        fail($sformatf("unknown lane control: req_ready %b ack_ready %b dec_valid %b",
                       seen_req_ready, seen_ack_ready, seen_dec_valid));
      for (int l = 0; l < 2; l++)
        if (seen_dec_valid[l] === 1'b1 && $isunknown(seen_dec_data[l]))
          fail($sformatf("decision lane %0d valid with unknown data %h", l, seen_dec_data[l]));
      if ((rst_low || !model.released || cycle < model.release_cycle + model.CLEAR_CYCLES)
          && !(rst_low && reset_low_cycles == 1)
          && (seen_req_ready != 0 || seen_ack_ready != 0 || seen_dec_valid != 0))
        fail($sformatf("lanes active in reset or table clear: req_ready %b ack_ready %b dec_valid %b, %0d cycles of rst_n low",
                       seen_req_ready, seen_ack_ready, seen_dec_valid, reset_low_cycles));
    end
    if (!rst_low && model.released && seen_req_ready[0] === 1'b1) model.ready_seen();
    if (!rst_low && model.released && !model.tables_up && !late_ready_reported
        && cycle > model.release_cycle + 2 * model.CLEAR_CYCLES) begin
      late_ready_reported = 1;
      fail("request lane 0 not ready 256 cycles after core reset");
    end

    // decisions: a ready lane takes a waiting one, lane 0 first
    lane0_free = decision_lane[0].free(1);
    for (int l = 0; l < 2; l++) was_ready[l] = decision_lane[l].last_ready;
    for (int l = 0; l < 2; l++) begin
      decision_lane[l].step(seen_dec_valid[l] === 1'b1, seen_dec_data[l], cycle, appeared[l], taken[l]);
      if (decision_lane[l].error != "") fail(decision_lane[l].error);
    end
    if (appeared[1] && lane0_free && seen_dec_valid[0] !== 1'b1)
      fail("decision lane 1 took a decision while lane 0 was empty and ready and stayed empty");
    for (int l = 0; l < 2; l++)
      if (appeared[l] && !was_ready[l] && was_ready[1 - l])
        fail($sformatf("decision lane %0d, empty and not ready, was filled while lane %0d was ready", l, 1 - l));
    for (int l = 0; l < 2; l++)
      if (appeared[l]) begin
        int tag = seen_dec_data[l][23:0];
        if (model.requests.exists(tag) && seen_dec_data[l][45:44] == STATUS_SENT) begin
          returned_t r;
          r.connection = model.requests[tag].connection;
          r.path = seen_dec_data[l][27:24];
          r.bytes = model.requests[tag].length;
          r.stamp = seen_dec_data[l][63:46];
          returned[slice_of(r.connection)].push_back(r);
        end
        if (model.requests.exists(tag)) begin
          slice_seen_on_lane[l][slice_of(model.requests[tag].connection)]++;
          if (model.requests[tag].connection == watched) watched_cycles.push_back(cycle);
        end
        model.decision_appeared(l, seen_dec_data[l]);
      end
    for (int l = 0; l < 2; l++)
      if (taken[l]) begin
        model.decision_taken(l, seen_dec_data[l]);
        decisions_taken++;
      end

    // acknowledgments, lane 0 first
    for (int l = 0; l < 2; l++)
      if (ack_lane[l].step(seen_ack_ready[l] === 1'b1, word)) begin
        model.ack_accepted(l, word);
        acks_taken++;
      end

    // requests, lane 0 first
    for (int l = 0; l < 2; l++)
      if (request_lane[l].step(seen_req_ready[l] === 1'b1, word)) begin
        model.request_accepted(l, word[63:0]);
        requests_taken++;
      end

    model.end_cycle();

    if (!rst_low && model.in_reset) model.core_release(cycle + 1);
  endfunction

  always @(posedge clk) begin
    if (running) begin
      edge_index++;
      if (edge_index > 0) begin
        cycle = edge_index - 1;
        judge = cycle >= 8;
        take_axi_events();
        core_cycle();
      end
      last_edge_time = $time;
      last_edge_index = edge_index;

      rst_n <= rst_request;
      req0_valid <= request_lane[0].valid;
      req0_data <= request_lane[0].data[63:0];
      req1_valid <= request_lane[1].valid;
      req1_data <= request_lane[1].data[63:0];
      ack0_valid <= ack_lane[0].valid;
      ack0_data <= ack_lane[0].data;
      ack1_valid <= ack_lane[1].valid;
      ack1_data <= ack_lane[1].data;
      dec0_ready <= decision_lane[0].ready;
      dec1_ready <= decision_lane[1].ready;
    end
  end

  // outside AXI clock edge

  always @(posedge axi_clock) begin
    bit reset_before;
    bit reset_after;
    if (running) begin
      reset_earlier = axi_reset_seen;
      reset_before = (s_axi_aresetn === 1'b1);
      axi_reset_seen = reset_before;
      reset_after = (axi_reset_left == 0);
      axi_edge_count++;
      axi_judge = axi_edge_count > 4;
      if (axi_reset_left > 0) axi_reset_left--;

      if (axi_judge) begin
        if (axi_first != axi_second)
          axi.errors.push_back($sformatf("AXI outputs changed between edges of axi_clk: %h then %h", axi_first, axi_second));
        if ($isunknown({axi_second.awready, axi_second.wready, axi_second.bvalid, axi_second.arready, axi_second.rvalid}))
          axi.errors.push_back("unknown AXI handshake output");
        if (axi_second.bvalid === 1'b1 && $isunknown(axi_second.bresp))
          axi.errors.push_back("unknown AXI write response");
        if (axi_second.rvalid === 1'b1 && $isunknown({axi_second.rresp, axi_second.rdata}))
          axi.errors.push_back("unknown AXI read response");
      end
      if (reset_before && !reset_after) axi.post(null, EVENT_RESET, $time);
      axi.step($time, axi_judge, reset_earlier, reset_before, reset_after,
               axi_second.awready === 1'b1, axi_second.wready === 1'b1,
               axi_second.bvalid === 1'b1, axi_second.bresp,
               axi_second.arready === 1'b1, axi_second.rvalid === 1'b1,
               axi_second.rdata, axi_second.rresp);

      s_axi_aresetn <= reset_after;
      s_axi_awvalid <= axi.awvalid;
      s_axi_awaddr <= axi.awaddr;
      s_axi_wvalid <= axi.wvalid;
      s_axi_wdata <= axi.wdata;
      s_axi_wstrb <= axi.wstrb;
      s_axi_bready <= axi.bready;
      s_axi_arvalid <= axi.arvalid;
      s_axi_araddr <= axi.araddr;
      s_axi_rready <= axi.rready;
    end
  end

  // stimulus tasks, all acting at the falling edge

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // reserved and ignored bits are filled from the word itself, so that no
  // draw depends on the order in which processes run
  function automatic bit [63:0] scramble(bit [63:0] v);
    v ^= v >> 29;
    v *= 64'hbf58_476d_1ce4_e5b9;
    v ^= v >> 32;
    return v;
  endfunction

  function automatic bit [63:0] request_word(int c, int length, int tag);
    bit [63:0] w;
    w[8:0] = c;
    w[24:9] = length;
    w[48:25] = tag;
    w[63:49] = scramble(w[48:0]);
    return w;
  endfunction

  function automatic bit [95:0] ack_word(int c, int path, int bytes, int echo, bit ecn, bit loss, int window);
    bit [95:0] w;
    bit [63:0] junk;
    w[8:0] = c;
    w[12:9] = path;
    w[28:13] = bytes;
    w[46:29] = echo;
    junk = scramble({path[3:0], bytes[15:0], echo[17:0], ecn, loss, window[15:0], c[8:0]});
    w[60:47] = junk[13:0];
    w[61] = ecn;
    w[62] = loss;
    w[78:63] = window;
    w[95:79] = junk[46:30];
    return w;
  endfunction

  function automatic int request(int lane, int c, int length);
    int tag = next_tag;
    next_tag = (next_tag + 1) & 24'hffffff;
    request_lane[lane].push({32'b0, request_word(c, length, tag)});
    return tag;
  endfunction

  function automatic void ack(int lane, int c, int path, int bytes, int echo, bit ecn, bit loss, int window);
    ack_lane[lane].push(ack_word(c, path, bytes, echo, ecn, loss, window));
  endfunction

  // acknowledge a decision that came back, or send a plain window update
  function automatic void ack_returned(int lane, int slice, int window, int mark_percent, int local_index);
    bit ecn = random.chance(mark_percent);
    bit loss = random.chance(mark_percent / 2);
    if (returned[slice].size() != 0) begin
      returned_t r = returned[slice].pop_front();
      ack(lane, r.connection, r.path, r.bytes, r.stamp, ecn, loss, window);
    end else begin
      ack(lane, connection_at(slice, local_index), random.below(PATHS), 0, model.now(), ecn, loss, window);
    end
  endfunction

  function automatic int lanes_waiting();
    return request_lane[0].waiting() + request_lane[1].waiting() + ack_lane[0].waiting() + ack_lane[1].waiting();
  endfunction

  task automatic wait_lanes_empty(int limit = 20000);
    int n = 0;
    while (lanes_waiting() != 0) begin
      cycles(1);
      if (++n > limit) begin
        fail($sformatf("lanes still hold %0d words after %0d cycles", lanes_waiting(), limit));
        return;
      end
    end
  endtask

  task automatic wait_decisions(int limit = 20000);
    int n = 0;
    wait_lanes_empty(limit);
    while (model.waiting() != 0) begin
      cycles(1);
      if (++n > limit) begin
        fail($sformatf("%0d requests got no decision within %0d cycles", model.waiting(), limit));
        return;
      end
    end
  endtask

  task automatic wait_tables_up(int limit = 1000);
    int n = 0;
    while (!model.tables_up) begin
      cycles(1);
      if (++n > limit) begin
        fail("tables never became ready");
        return;
      end
    end
  endtask

  task automatic core_reset(int length = 16);
    rst_request = 0;
    cycles(length);
    rst_request = 1;
  endtask

  // AXI

  function automatic pse_axi_txn axi_issue(bit write, bit [19:0] addr, bit [31:0] data = 0, bit [3:0] strb = 4'hf);
    pse_axi_txn t = new(write, addr, data, strb);
    axi.issue(t);
    return t;
  endfunction

  task automatic axi_wait(pse_axi_txn t, int limit = 2000);
    int n = 0;
    while (!t.done && !t.abandoned) begin
      cycles(1);
      if (++n > limit) begin
        fail($sformatf("AXI %s %05h got no response", t.write ? "write" : "read", t.addr));
        return;
      end
    end
    cycles(2);
  endtask

  task automatic axi_write(bit [19:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    pse_axi_txn t = axi_issue(1, addr, data, strb);
    axi_wait(t);
  endtask

  task automatic axi_read(bit [19:0] addr, output bit [31:0] data);
    pse_axi_txn t = axi_issue(0, addr);
    axi_wait(t);
    data = t.rdata;
  endtask

  task automatic axi_idle(int limit = 50000);
    int n = 0;
    while (!axi.idle()) begin
      cycles(1);
      if (++n > limit) begin
        fail("AXI master never became idle");
        return;
      end
    end
    cycles(2);
  endtask

  function automatic bit connection_queued(int c);
    for (int l = 0; l < 2; l++) begin
      if (request_lane[l].valid && request_lane[l].data[8:0] == c) return 1;
      foreach (request_lane[l].words[i])
        if (request_lane[l].words[i][8:0] == c) return 1;
    end
    return 0;
  endfunction

  // a table read needs the connection without requests in flight
  task automatic quiet_connection(int c);
    int n = 0;
    locked[c] = 1;
    while (connection_queued(c) || model.connection[c].in_flight != 0) begin
      cycles(1);
      if (++n > 5000) begin
        fail($sformatf("connection %0d never went quiet for a read", c));
        break;
      end
    end
  endtask

  task automatic read_entry(int c, int column, int half);
    bit [31:0] data;
    bit was_locked = locked[c];
    quiet_connection(c);
    axi_read(table_address(c, column, half), data);
    locked[c] = was_locked;
  endtask

  task automatic read_connection(int c);
    for (int p = 0; p <= RATE_COLUMN; p++)
      for (int h = 0; h < 2; h++) read_entry(c, p, h);
  endtask

  function automatic void write_column(int c, int path, bit [63:0] word, bit [7:0] strb = 8'hff);
    pse_axi_txn t;
    if (strb[3:0] != 0) t = axi_issue(1, table_address(c, path, 0), word[31:0], strb[3:0]);
    if (strb[7:4] != 0) t = axi_issue(1, table_address(c, path, 1), word[63:32], strb[7:4]);
  endfunction

  // enable some paths of a connection with fresh labels, and set its window
  function automatic void enable_paths(int c, int count, int window);
    for (int i = 0; i < count; i++) begin
      int p = (c * 7 + i * 5) % PATHS;
      bit [15:0] rtt = random.below(2048);
      label_of[c][p] = random.next();
      write_column(c, p, column_word(1, label_of[c][p], 0, rtt, 0), 8'h0f);
    end
    if (window >= 0) write_column(c, RATE_COLUMN, rate_word(0, window, 0), 8'h0f);
  endfunction

  task automatic check_counters();
    bit [31:0] data;
    axi_read(GLOBAL_BASE + REG_DEC_COUNT, data);
    axi_read(GLOBAL_BASE + REG_ACK_COUNT, data);
    axi_read(GLOBAL_BASE + REG_ACK_DROP_COUNT, data);
    axi_read(GLOBAL_BASE + REG_TIME, data);
    for (int s = 0; s < SLICES; s++) begin
      axi_read(table_address(connection_at(s, random.below(128)), STATUS_COLUMN, 0), data);
      axi_read(table_address(connection_at(s, random.below(128)), STATUS_COLUMN, 1), data);
    end
  endtask

  // after the traffic: wait for every decision, let acknowledgments
  // settle, and probe the connections with one request each
  task automatic finish_traffic(int probes);
    wait_decisions();
    axi_idle();
    cycles(model.ACK_BOUND);
    for (int i = 0; i < probes; i++) begin
      int c = (i * 129) % CONNECTIONS;
      void'(request(i % 2, c, random.range(1, 1500)));
      if (i % 2 == 1) cycles(1);
    end
    wait_decisions();
  endtask

  // traffic patterns

  // in every cycle two requests and two acknowledgments go to four
  // different slices, each slice walking through its connections
  task automatic even_traffic(int length, int window, int mark_percent, bit pairs,
                              int req_slices = 4, int phase_offset = 0);
    int next_local[SLICES];
    int ack_local[SLICES];
    foreach (next_local[s]) begin
      next_local[s] = 0;
      ack_local[s] = 64;
    end
    for (int t = 0; t < length; t++) begin
      for (int l = 0; l < 2; l++) begin
        int s = (req_slices == 4) ? (t + l) % SLICES : (phase_offset + l) % SLICES;
        int c = connection_at(s, (pairs ? next_local[s] / 2 : next_local[s]) % 128);
        if (request_lane[l].waiting() > 1) continue;
        next_local[s]++;
        void'(request(l, c, random.range(64, 1500)));
      end
      for (int l = 0; l < 2; l++) begin
        int s = (req_slices == 4) ? (t + 2 + l) % SLICES : (phase_offset + 2 + l) % SLICES;
        if (ack_lane[l].waiting() > 1) continue;
        ack_returned(l, s, window, mark_percent, ack_local[s] % 128);
        ack_local[s]++;
      end
      cycles(1);
    end
  endtask

  function automatic int some_window(int window);
    int kind = random.below(100);
    if (kind < 15) return random.below(65536);
    if (kind < 45) return random.below(256);
    return window + random.below(512);
  endfunction

  // random traffic with lane collisions and uneven hashing
  task automatic random_traffic(int length, int request_percent, int ack_percent, int hot_percent,
                                int hot_count, int window);
    int hot[$];
    for (int i = 0; i < hot_count; i++) hot.push_back(random.below(CONNECTIONS));
    for (int t = 0; t < length; t++) begin
      for (int l = 0; l < 2; l++) begin
        if (request_lane[l].waiting() == 0 && random.chance(request_percent)) begin
          int c = random.chance(hot_percent) ? hot[random.below(hot.size())] : random.below(CONNECTIONS);
          if (!locked[c]) void'(request(l, c, random.chance(10) ? random.range(1, 65535) : random.range(1, 2000)));
        end
        if (ack_lane[l].waiting() == 0 && random.chance(ack_percent)) begin
          int s = random.below(SLICES);
          if (returned[s].size() != 0 && random.chance(90)) begin
            returned_t r = returned[s].pop_front();
            int bytes = random.chance(97) ? r.bytes : random.below(65536);
            bit ecn = random.chance(10);
            bit loss = random.chance(5);
            ack(l, r.connection, r.path, bytes, r.stamp, ecn, loss, some_window(window));
          end else begin
            int c = random.chance(hot_percent) ? hot[random.below(hot.size())] : random.below(CONNECTIONS);
            int path = random.below(PATHS);
            int bytes = random.chance(80) ? 0 : random.below(3000);
            int age = random.below(64);
            bit ecn = random.chance(20);
            bit loss = random.chance(10);
            ack(l, c, path, bytes, model.now() - age, ecn, loss, some_window(window));
          end
        end
      end
      cycles(1);
    end
  endtask

  // tests

  // equal costs on the newest mark, a path against one in each level of the tree
  task automatic tie_checks();
    for (int p = 0; p < PATHS; p++) begin
      int e = connection_at(p % 4, 24 + p);
      int q = p ^ (1 << (p % 4));
      bit [7:0] p_marks[6] = '{8'h01, 8'h02, 8'h01, 8'h40, 8'h01, 8'h01};
      bit [7:0] q_marks[6] = '{8'h02, 8'h01, 8'h01, 8'h80, 8'h02, 8'h02};
      int p_rtt[6] = '{1000, 1000, 1000, 1000, 999, 65535};
      int q_rtt[6] = '{1000, 1000, 1000, 1000, 1000, 65535};
      write_column(e, RATE_COLUMN, rate_word(0, 1000, 0), 8'h0f);
      for (int k = 0; k < 6; k++) begin
        write_column(e, p, column_word(1, 16'h3000 + p, p_marks[k], p_rtt[k], 0), 8'hff);
        write_column(e, q, column_word(k != 5, 16'h4000 + q, q_marks[k], q_rtt[k], 0), 8'hff);
        axi_idle();
        void'(request(k % 2, e, 0));
        wait_decisions();
      end
    end
  endtask

  task automatic test_workload();
    int start_decisions;
    int start_acks;
    int window_cycles = 2000;
    real decisions_per_ns;
    real acks_per_ns;

    for (int c = 0; c < CONNECTIONS; c++) enable_paths(c, 2, -1);
    axi_idle(200000);

    fork
      even_traffic(window_cycles + 800, 40, 5, 0);
      begin
        cycles(600);
        start_decisions = decisions_taken;
        start_acks = acks_taken;
        cycles(window_cycles);
        decisions_per_ns = (decisions_taken - start_decisions) / (window_cycles * period_ns);
        acks_per_ns = (acks_taken - start_acks) / (window_cycles * period_ns);
      end
    join
    $display("FIGURE decisions_per_ns %0.4f", decisions_per_ns);
    $display("FIGURE acks_per_ns %0.4f", acks_per_ns);
    if (decisions_per_ns < 2.1) fail($sformatf("decisions per ns %0.4f below 2.1", decisions_per_ns));
    if (acks_per_ns < 2.1) fail($sformatf("acknowledgments per ns %0.4f below 2.1", acks_per_ns));

    finish_traffic(CONNECTIONS);
    check_counters();
  endtask

  task automatic test_latency();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++) enable_paths(connection_at(s, i * 9), 3, 500);
    axi_idle();

    for (int i = 0; i < 64; i++) begin
      int s = i % SLICES;
      int c = connection_at(s, (i / 4 % 4) * 9 + (i >= 48 ? 1 : 0));
      void'(request(i % 2, c, random.range(64, 1500)));
      wait_decisions();
      if (i % 8 == 3) begin
        ack(0, c, random.below(PATHS), 100, model.now(), 0, 0, 500);
        cycles(5);
      end
      cycles(3);
    end
    $display("FIGURE idle_latency_cycles %0d", model.latency_worst);
    if (model.latency_worst > 17)
      fail($sformatf("request to decision took %0d cycles without contention", model.latency_worst));
    finish_traffic(0);
  endtask

  task automatic test_hazard();
    int start_decisions;
    int window_cycles = 1000;
    real decisions_per_ns;

    // one connection every third and fourth cycle with acknowledgments and writes between
    for (int s = 0; s < SLICES; s++) begin
      int c = connection_at(s, 5 + s);
      int other = connection_at(s, 70 + s);
      enable_paths(c, 6, 300);
      enable_paths(other, 2, 300);
      axi_idle();
      for (int k = 0; k < 60; k++) begin
        void'(request(0, c, random.range(100, 1200)));
        if (k % 3 == 0) void'(request(1, other, random.range(100, 1200)));
        cycles(1);
        if (returned[s].size() != 0) begin
          returned_t r = returned[s].pop_front();
          bit ecn = random.chance(20);
          bit loss = random.chance(10);
          ack(0, r.connection, r.path, r.bytes, r.stamp, ecn, loss, 300);
        end
        if (k % 7 == 2 && axi.idle()) begin
          int p = (c * 7 + random.below(6) * 5) % PATHS;
          label_of[c][p] = random.next();
          case (k % 3)
            0: write_column(c, p, column_word(random.chance(80), label_of[c][p], 0, 0, 0), 8'h07);
            1: write_column(c, RATE_COLUMN, random.next(), 8'hf0);
            default: write_column(c, RATE_COLUMN, random.next(), 8'h08);
          endcase
        end
        cycles(k % 2 == 0 ? 2 : 3);
      end
      wait_decisions();
      axi_idle();
      read_connection(c);

      // reads close behind acknowledgments of the same entries
      for (int k = 0; k < 12; k++) begin
        int p = (c * 7 + (k % 6) * 5) % PATHS;
        ack(k % 2, c, p, 10, model.now(), k % 3 == 0, 0, 300);
        cycles(k / 2);
        read_entry(c, k % 4 == 0 ? p : RATE_COLUMN, 1);
      end
    end

    // back-to-back requests of one connection, interleaved with acknowledgments
    for (int c = 0; c < CONNECTIONS; c += 3) enable_paths(c, 1, -1);
    axi_idle(100000);
    fork
      even_traffic(window_cycles + 400, 60, 5, 1);
      begin
        cycles(300);
        start_decisions = decisions_taken;
        cycles(window_cycles);
        decisions_per_ns = (decisions_taken - start_decisions) / (window_cycles * period_ns);
      end
    join
    $display("FIGURE hazard_decisions_per_ns %0.4f", decisions_per_ns);

    // requests and acknowledgments of one connection that wait together take
    // turns, and its operations issue at least three cycles apart, so its
    // decisions leave at least six cycles apart on lanes that stay ready
    begin
      int c = connection_at(2, 33);
      wait_decisions();
      wait_lanes_empty();
      write_column(c, 3, column_word(1, 16'h0303, 0, 500, 0), 8'hff);
      write_column(c, 12, column_word(1, 16'h0c0c, 0, 700, 0), 8'hff);
      write_column(c, RATE_COLUMN, rate_word(0, 2000, 0), 8'h0f);
      axi_idle();
      watched = c;
      watched_cycles = {};
      for (int i = 0; i < 12; i++) ack(i % 2, c, 12, 0, model.now(), 0, 0, 2000);
      cycles(2);
      for (int i = 0; i < 8; i++) void'(request(i % 2, c, 100));
      wait_decisions();
      watched = -1;
      for (int i = 1; i < watched_cycles.size(); i++)
        if (watched_cycles[i] - watched_cycles[i - 1] < 6)
          fail($sformatf("decisions %0d and %0d of connection %0d left %0d cycles apart while its acknowledgments waited",
                         i - 1, i, c, watched_cycles[i] - watched_cycles[i - 1]));
      if (watched_cycles.size() != 8)
        fail($sformatf("connection %0d got %0d of its 8 decisions", c, watched_cycles.size()));
    end

    finish_traffic(64);
  endtask

  task automatic test_backpressure();
    int held_from;
    int slices_seen;

    for (int c = 0; c < CONNECTIONS; c += 2) enable_paths(c, 2, 400);
    axi_idle(100000);

    // both decision lanes held: the queues fill and requests stop
    decision_lane[0].percent = 0;
    decision_lane[1].percent = 0;
    held_from = acks_taken;
    fork
      even_traffic(400, 400, 5, 0);
      begin
        cycles(300);
        if (seen_req_ready != 0) fail("request lanes still ready with both decision lanes held for 300 cycles");
        if (acks_taken - held_from < 300)
          fail($sformatf("only %0d acknowledgments taken while decisions were held", acks_taken - held_from));
        decision_lane[0].percent = 100;
        decision_lane[1].percent = 100;
      end
    join
    wait_decisions();

    // lane 0 held: lane 1 carries the decisions of every slice
    decision_lane[0].percent = 0;
    for (int s = 0; s < SLICES; s++) slice_seen_on_lane[1][s] = 0;
    even_traffic(300, 400, 5, 0);
    cycles(100);
    slices_seen = 0;
    for (int s = 0; s < SLICES; s++) if (slice_seen_on_lane[1][s] != 0) slices_seen++;
    if (slices_seen < 3) fail($sformatf("lane 1 carried decisions of only %0d slices while lane 0 was held", slices_seen));
    decision_lane[0].percent = 100;
    wait_decisions();

    // lane 1 held
    decision_lane[1].percent = 0;
    even_traffic(300, 400, 5, 0);
    cycles(100);
    decision_lane[1].percent = 100;
    wait_decisions();

    // random ready on both lanes, traffic aimed at one slice
    decision_lane[0].percent = 40;
    decision_lane[1].percent = 60;
    random_traffic(1500, 90, 90, 30, 16, 400);
    // every acknowledgment queue filled, on eight connections of its slice,
    // so that the count of unmarked acknowledgments shows a lost one
    for (int t = 0; t < 800; t++) begin
      int s = t / 200;
      for (int l = 0; l < 2; l++) begin
        if (ack_lane[l].waiting() < 2)
          ack(l, connection_at(s, 100 + (t + l) % 8), (t + l) % PATHS, 0, model.now(), 0, 0, 128 + t % 128);
        if (request_lane[l].waiting() < 2) void'(request(l, connection_at(s, (t * 2 + l) % 96), random.range(64, 1500)));
      end
      cycles(1);
    end
    wait_decisions();
    cycles(model.ACK_BOUND);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++) read_entry(connection_at(s, 100 + i), RATE_COLUMN, 0);
    decision_lane[0].percent = 100;
    decision_lane[1].percent = 100;
    finish_traffic(64);
    check_counters();
  endtask

  task automatic test_axi();
    bit [31:0] data;
    pse_axi_txn w;
    pse_axi_txn r;
    int c = connection_at(1, 17);

    // global registers
    axi_read(GLOBAL_BASE + REG_ID, data);
    axi_read(GLOBAL_BASE + REG_CONTROL, data);
    axi_write(GLOBAL_BASE + REG_CONTROL, 32'hffff_fff3);
    axi_read(GLOBAL_BASE + REG_CONTROL, data);
    axi_write(GLOBAL_BASE + REG_CONTROL, 32'h0000_0002);
    axi_read(GLOBAL_BASE + REG_CONTROL, data);
    axi_write(GLOBAL_BASE + REG_CONTROL, 32'h0000_0005, 4'b1110);
    axi_read(GLOBAL_BASE + REG_CONTROL, data);
    axi_write(GLOBAL_BASE + REG_ID, 32'h0);
    axi_write(GLOBAL_BASE + REG_TIME, 32'h0);
    axi_read(GLOBAL_BASE + REG_ID, data);
    axi_read(GLOBAL_BASE + REG_TIME, data);
    axi_read(GLOBAL_BASE + 8'h18, data);
    axi_read(GLOBAL_BASE + 8'hfc, data);
    axi_read(GLOBAL_BASE + 20'h00100, data);
    axi_read(GLOBAL_BASE + 20'h40004, data);
    axi_write(GLOBAL_BASE + 8'h20, 32'h1);
    axi_write(GLOBAL_BASE + 20'h01008, 32'h1);

    // table errors
    axi_read(table_address(c, 17, 0), data);
    axi_read(table_address(c, 30, 1), data);
    axi_read(table_address(c, 3, 0) | 20'h20000, data);
    axi_read(table_address(c, 3, 0) | 20'h40000, data);
    axi_write(table_address(c, 20, 0), 32'hffff_ffff);
    axi_write(table_address(c, 3, 1) | 20'h60000, 32'hffff_ffff);

    // strobes, halves, reserved bits and the status register
    axi_write(table_address(c, 3, 0), 32'h1234_5679);
    axi_write(table_address(c, 3, 1), 32'hfedc_ba98, 4'b1010);
    read_entry(c, 3, 0);
    read_entry(c, 3, 1);
    axi_write(table_address(c, 3, 0), 32'h0000_ab00, 4'b0010);
    read_entry(c, 3, 0);
    axi_write(table_address(c, RATE_COLUMN, 1), 32'hffff_ffff, 4'b1001);
    axi_write(table_address(c, RATE_COLUMN, 0), 32'hffff_ffff, 4'b1111);
    read_entry(c, RATE_COLUMN, 0);
    read_entry(c, RATE_COLUMN, 1);
    axi_write(table_address(c, STATUS_COLUMN, 0), 32'hffff_ffff);
    axi_write(table_address(c, STATUS_COLUMN, 1), 32'hffff_ffff);
    check_counters();
    for (int p = 0; p < PATHS; p++) write_column(c, p, 64'h1fff_ffff_ffff_ffff ^ (64'h1 << p), 8'hff);
    axi_idle();
    read_connection(c);
    for (int p = 0; p < PATHS; p++) write_column(c, p, 0, 8'hff);
    write_column(c, RATE_COLUMN, 0, 8'hff);
    axi_idle();

    // a write and a read of one address in one cycle: the write goes first
    for (int i = 0; i < 4; i++) begin
      int d = connection_at(i, 40 + i);
      w = axi_issue(1, table_address(d, i, i % 2), random.next(), 4'hf);
      r = axi_issue(0, table_address(d, i, i % 2));
      axi_wait(w);
      axi_wait(r);
      if (w.accept_time == r.accept_time && r.rdata != w.wdata) fail($sformatf("read together with a write returned %h, not the written %h", r.rdata, w.wdata));
    end
    w = axi_issue(1, GLOBAL_BASE + REG_CONTROL, 32'h5);
    r = axi_issue(0, GLOBAL_BASE + REG_CONTROL);
    axi_wait(w);
    axi_wait(r);

    // channel timing: address before data, data before address, slow response
    for (int i = 0; i < 6; i++) begin
      w = axi_issue(1, table_address(connection_at(i % 4, 50 + i), 7, i % 2), random.next(), 4'hf);
      w.address_delay = (i % 3) * 2;
      w.data_delay = ((i + 1) % 3) * 2;
      w.response_delay = i;
      axi_wait(w);
      r = axi_issue(0, table_address(connection_at(i % 4, 50 + i), 7, i % 2));
      r.address_delay = i % 3;
      r.response_delay = 5 - i;
      axi_wait(r);
    end
    // a read that arrives between the address and the data of a write
    for (int i = 0; i < 4; i++) begin
      bit [19:0] a = (i == 3) ? GLOBAL_BASE + REG_CONTROL : table_address(connection_at(i, 60 + i), 5, i % 2);
      w = axi_issue(1, a, random.next(), 4'hf);
      if (i % 2) w.data_delay = 6;
      else w.address_delay = 6;
      cycles(4);
      r = axi_issue(0, a);
      axi_wait(w);
      axi_wait(r);
    end
    // write and read addresses together, the write data later
    for (int i = 0; i < 4; i++) begin
      bit [19:0] a = (i == 3) ? GLOBAL_BASE + REG_CONTROL : table_address(connection_at(i, 64 + i), 6, i % 2);
      w = axi_issue(1, a, random.next(), 4'hf);
      w.data_delay = 1 + i;
      r = axi_issue(0, a);
      axi_wait(w);
      axi_wait(r);
    end

    // a write taken while a read is served, then a read of the written address
    for (int i = 0; i < 8; i++) begin
      bit [19:0] a = table_address(connection_at(i % 4, 70 + i), 9, i % 2);
      pse_axi_txn first = axi_issue(0, table_address(connection_at((i + 1) % 4, 80), 3, 0));
      cycles(i);
      w = axi_issue(1, a, random.next(), 4'hf);
      r = axi_issue(0, a);
      axi_wait(first);
      axi_wait(w);
      axi_wait(r);
    end
    axi_write(GLOBAL_BASE + REG_CONTROL, 32'h3);

    // traffic with enable and label writes on its own connections
    for (int i = 0; i < 32; i++) enable_paths(connection_at(i % 4, i), 4, 600);
    axi_idle();
    fork
      random_traffic(1500, 70, 60, 40, 24, 600);
      begin
        for (int i = 0; i < 150; i++) begin
          int d = connection_at(i % 4, side.below(32));
          int p = (d * 7 + side.below(4) * 5) % PATHS;
          int kind = side.below(6);
          bit enable = side.chance(70);
          bit [15:0] label = side.next();
          bit [15:0] rtt = side.next();
          int exponent = side.below(32);
          int window = side.range(100, 900);
          int half = side.below(2);
          case (kind)
            0: write_column(d, p, column_word(enable, label, 0, 0, 0), 8'h01);
            1: write_column(d, p, column_word(1, label, 0, 0, 0), 8'h06);
            2: write_column(d, RATE_COLUMN, rate_word(exponent, window, 0), 8'h07);
            3: void'(axi_issue(0, GLOBAL_BASE + 4 * (exponent % 6)));
            4: void'(axi_issue(0, table_address(d, STATUS_COLUMN, half)));
            default: write_column(d, p, column_word(1, label, 8'h0f, rtt, 0), 8'h3f);
          endcase
          axi_idle();
          if (i % 10 == 0) read_entry(d, p, half);
        end
      end
    join
    finish_traffic(32);

    // counter clears, whatever the strobes
    axi_write(GLOBAL_BASE + REG_DEC_COUNT, 32'h0, 4'b0000);
    axi_write(GLOBAL_BASE + REG_ACK_COUNT, 32'h0, 4'b0100);
    axi_write(GLOBAL_BASE + REG_ACK_DROP_COUNT, 32'h0);
    check_counters();
    fork
      even_traffic(200, 600, 5, 0);
      begin
        cycles(50);
        axi_write(GLOBAL_BASE + REG_DEC_COUNT, 32'h0);
        cycles(50);
        check_counters();
        axi_write(GLOBAL_BASE + REG_ACK_COUNT, 32'hffff_ffff);
        check_counters();
      end
    join
    wait_decisions();
    cycles(20);
    check_counters();
    finish_traffic(0);
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    pse_axi_txn t;
    pse_axi_txn g;
    int c = connection_at(3, 9);

    axi_write(GLOBAL_BASE + REG_CONTROL, 32'h2);
    for (int i = 0; i < CONNECTIONS; i++) enable_paths(i, 1, 500);
    axi_idle(100000);

    // a loss-saturation flag in every slice that the first reset must clear
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++) ack(i % 2, connection_at(s, 9), 1, 0, model.now(), 1, 0, 500);
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    for (int s = 0; s < SLICES; s++) axi_read(table_address(connection_at(s, 9), STATUS_COLUMN, 1), data);

    for (int round = 0; round < 2; round++) begin
      // traffic and a table read in flight when the reset comes
      fork
        random_traffic(300, 90, 80, 0, 1, 500);
        begin
          locked[c] = 1;
          cycles(200 + round);
          quiet_connection(c);
          t = axi_issue(0, table_address(c, 4, 0));
          cycles(3);
          rst_request = 0;
          g = axi_issue(0, GLOBAL_BASE + REG_ID);
          cycles(6);
          void'(axi_issue(0, table_address(c, 4, 1)));
          void'(axi_issue(1, table_address(c, 4, 1), 32'h5555_5555));
          cycles(10);
          rst_request = 1;

          // every port used in the first cycle after the reset
          void'(request(0, connection_at(0, 1), 300));
          void'(request(1, connection_at(1, 2), 300));
          ack(0, connection_at(2, 3), 1, 0, 0, 0, 0, 500);
          ack(1, connection_at(3, 4), 2, 0, 0, 1, 0, 500);
          t = axi_issue(0, table_address(c, 0, 0));
          g = axi_issue(0, GLOBAL_BASE + REG_TIME);
        end
      join
      foreach (returned[s]) returned[s] = {};
      axi_wait(t);
      axi_wait(g);
      wait_tables_up();
      wait_decisions();

      // no entry of any slice survives the reset
      for (int i = 0; i < CONNECTIONS; i++) begin
        void'(request(i % 2, i, 100));
        if (i % 2) cycles(1);
      end
      wait_decisions();
      axi_read(GLOBAL_BASE + REG_CONTROL, data);
      read_connection(c);
      locked[c] = 0;
      check_counters();
      for (int i = 0; i < 16; i++) enable_paths(connection_at(i % 4, i), 3, 500);
      axi_idle();
      even_traffic(200, 500, 5, 0);
      wait_decisions();
    end
    finish_traffic(16);
  endtask

  task automatic test_reset_axi();
    bit [31:0] data;
    pse_axi_txn t;

    // CONTROL returns to its reset value, with an access in the first cycle after
    axi_write(GLOBAL_BASE + REG_CONTROL, 32'h1);
    axi_read(GLOBAL_BASE + REG_CONTROL, data);
    @(posedge axi_clock);
    @(negedge clk);
    axi_reset_left = 16;
    t = axi_issue(0, GLOBAL_BASE + REG_CONTROL);
    axi_wait(t, 200);

    for (int i = 0; i < 32; i++) enable_paths(connection_at(i % 4, i), 3, 500);
    axi_idle();

    // reset in mid-traffic with a table write and a read in flight
    for (int round = 0; round < 3; round++) begin
      int c = connection_at(round, 100 + round);
      fork
        random_traffic(500, 80, 80, 30, 20, 500);
        begin
          cycles(150);
          quiet_connection(c);
          t = axi_issue(1, table_address(c, 2, round % 2), 32'hcafe_0001 + round);
          void'(axi_issue(0, table_address(c, 3, 0)));
          cycles(2 + round * 3);
          @(posedge axi_clock);
          @(negedge clk);
          axi_reset_left = 16;
          cycles(31);
          t = axi_issue(0, table_address(c, 5, 0));
          axi_wait(t, 300);
          read_entry(c, 2, round % 2);
          read_entry(c, 3, 0);
          axi_read(GLOBAL_BASE + REG_CONTROL, data);
          locked[c] = 0;
        end
      join
      wait_decisions();
    end
    finish_traffic(32);
    check_counters();
  endtask

  task automatic test_reset_both();
    bit [31:0] data;
    pse_axi_txn t;
    int latency;
    int c = connection_at(2, 33);

    // both resets left the start state at their minimum length
    wait_tables_up();
    enable_paths(c, 4, 300);
    axi_idle();
    random_traffic(200, 60, 40, 50, 8, 300);
    wait_decisions();

    // the length of one AXI-to-core transfer
    t = axi_issue(0, table_address(c, 1, 0));
    axi_wait(t);
    latency = t.response_cycle - t.accept_cycle + 2;

    // core reset in each cycle of a read and of a write, from before the
    // address is taken until after the response
    for (int kind = 0; kind < 2; kind++)
      for (int j = 0; j <= latency + 4; j++) begin
        enable_paths(c, 4, 300);
        axi_idle();
        t = axi_issue(kind, table_address(c, (c * 7) % PATHS, j % 2), 32'h0bad_0000 + j);
        cycles(j);
        rst_request = 0;
        cycles(16);
        rst_request = 1;
        axi_wait(t, 300);
        wait_tables_up();
        read_entry(c, (c * 7) % PATHS, j % 2);
      end

    // both together in mid-traffic, with accesses on both sides after
    for (int i = 0; i < 16; i++) enable_paths(connection_at(i % 4, i), 2, 300);
    axi_idle();
    fork
      random_traffic(400, 80, 80, 30, 16, 300);
      begin
        locked[c] = 1;
        cycles(200);
        quiet_connection(c);
        void'(axi_issue(0, table_address(c, 1, 1)));
        @(posedge axi_clock);
        @(negedge clk);
        axi_reset_left = 16;
        rst_request = 0;
        cycles(16);
        rst_request = 1;
        void'(request(0, connection_at(1, 9), 500));
        ack(1, connection_at(2, 9), 3, 10, 0, 0, 0, 300);
        cycles(15);
        t = axi_issue(0, GLOBAL_BASE + REG_CONTROL);
        axi_wait(t, 300);
      end
    join
    foreach (returned[s]) returned[s] = {};
    wait_tables_up();
    wait_decisions();
    read_connection(c);
    locked[c] = 0;
    check_counters();
    finish_traffic(16);
  endtask

  task automatic test_random();
    for (int i = 0; i < 200; i++) begin
      int c = random.below(CONNECTIONS);
      int count = random.range(1, 8);
      enable_paths(c, count, random.range(0, 2000));
    end
    axi_idle(100000);
    decision_lane[0].percent = 85;
    decision_lane[1].percent = 70;
    fork
      random_traffic(3000, 70, 70, 40, 24, 300);
      begin
        for (int i = 0; i < 60; i++) begin
          int c = side.below(CONNECTIONS);
          int kind = side.below(4);
          int column = side.below(RATE_COLUMN + 1);
          int half = side.below(2);
          bit [15:0] label = side.next();
          int exponent = side.below(8);
          int window = side.range(50, 900);
          cycles(side.range(10, 40));
          case (kind)
            0: read_entry(c, column, half);
            1: write_column(c, column % PATHS, column_word(1, label, 0, 0, 0), 8'h07);
            2: write_column(c, RATE_COLUMN, rate_word(exponent, window, 0), 8'h07);
            default: void'(axi_issue(0, GLOBAL_BASE + 4 * (column % 6)));
          endcase
          axi_idle();
        end
      end
    join
    decision_lane[0].percent = 100;
    decision_lane[1].percent = 100;
    finish_traffic(CONNECTIONS);
    check_counters();
  endtask

  task automatic test_rtt();
    int c = connection_at(1, 50);
    int deltas[$] = '{0, 1, 7, 8, 15, 16, 4095, 65527, 65534, 65535, 65536, 65537, 131072,
                      262143, 262144, 262145, 262151, 196608};
    bit [31:0] data;

    enable_paths(c, 2, 4000);
    axi_idle();
    foreach (deltas[i]) begin
      int p = (c * 7) % PATHS;
      int rtt = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 65535 : 1000;
      write_column(c, p, column_word(1, label_of[c][p], 0, rtt, 100), 8'hff);
      axi_idle();
      cycles(random.below(16));
      ack(0, c, p, 40, model.now() - deltas[i], i % 2, 0, 4000);
      cycles(4);
      read_entry(c, p, 0);
      read_entry(c, p, 1);
      void'(request(1, c, 200));
      wait_decisions();
    end

    // samples that steer decisions between two paths
    for (int i = 0; i < 40; i++) begin
      int p = (c * 7 + (i % 2) * 5) % PATHS;
      int age = random.below(2) * 65000;
      age += random.below(300);
      ack(i % 2, c, p, 0, model.now() - age, 0, 0, 4000);
      cycles(2);
      void'(request(i % 2, c, 100));
      cycles(4);
    end
    wait_decisions();
    axi_read(GLOBAL_BASE + REG_TIME, data);
    finish_traffic(8);
  endtask

  task automatic test_rules();
    bit [31:0] data32;
    int c = connection_at(0, 21);
    int d = connection_at(3, 77);
    int f = connection_at(2, 110);
    int p0 = (c * 7) % PATHS;
    int p1 = (c * 7 + 5) % PATHS;

    // all bytes zero: the whole window in 256-byte units decides
    enable_paths(c, 2, 1);
    axi_idle();
    void'(request(0, c, 257));
    wait_decisions();
    void'(request(0, c, 256));
    wait_decisions();

    // bytes outstanding: each path gets a sixteenth of the window
    void'(request(0, c, 17));
    wait_decisions();
    void'(request(0, c, 16));
    wait_decisions();
    ack(0, c, p0, 300, model.now(), 0, 0, 1);
    ack(0, c, p1, 300, model.now(), 0, 0, 1);
    cycles(20);
    read_connection(c);

    // bytes on a disabled path alone switch the rule
    write_column(c, 9, column_word(0, 0, 0, 0, 20), 8'hff);
    axi_idle();
    void'(request(1, c, 200));
    wait_decisions();
    write_column(c, 9, 0, 8'hff);
    write_column(c, RATE_COLUMN, rate_word(0, 100, 0), 8'h0f);
    axi_idle();
    void'(request(1, c, 1600));
    void'(request(1, c, 1));
    wait_decisions();

    // cost saturation and ties: a clear newest mark, then the lowest index wins
    write_column(d, 2, column_word(1, 16'h2222, 8'hff, 65535, 1000), 8'hff);
    write_column(d, 11, column_word(1, 16'hbbbb, 8'h00, 65535, 0), 8'hff);
    write_column(d, 6, column_word(1, 16'h6666, 8'h01, 65000, 60000), 8'hff);
    write_column(d, RATE_COLUMN, rate_word(0, 65535, 0), 8'h0f);
    axi_idle();
    for (int i = 0; i < 4; i++) begin
      void'(request(i % 2, d, 1000 + i));
      wait_decisions();
    end
    write_column(d, RATE_COLUMN, rate_word(31, 65535, 0), 8'h0f);
    write_column(d, 6, column_word(1, 16'h6666, 8'h00, 100, 1048000), 8'hff);
    axi_idle();
    for (int i = 0; i < 3; i++) begin
      void'(request(0, d, 500));
      wait_decisions();
    end

    // every bit of the RTT in every cost: a path against a neighbour one below and one above
    for (int p = 0; p < PATHS; p++) begin
      int e = connection_at(p % 4, 40 + p);
      int q = (p + 1) % PATHS;
      write_column(e, RATE_COLUMN, rate_word(0, 1000, 0), 8'h0f);
      for (int k = 0; k < 4; k++) begin
        int rtt = (k < 2) ? 16'hea60 : 16'h159f;
        write_column(e, p, column_word(1, 16'h1000 + p, 0, rtt, 0), 8'hff);
        write_column(e, q, column_word(1, 16'h2000 + q, 0, (k % 2) ? rtt + 1 : rtt - 1, 0), 8'hff);
        axi_idle();
        void'(request(k % 2, e, 0));
        wait_decisions();
      end
    end

    tie_checks();

    // the exponent and the mark history over many acknowledgments
    for (int i = 0; i < 40; i++) begin
      ack(i % 2, d, 11, 700, model.now() - i, i >= 34 && i % 2 == 0, i == 37, 65535 - i);
      cycles(3);
      if (i % 9 == 0) read_entry(d, RATE_COLUMN, 0);
    end
    write_column(d, RATE_COLUMN, rate_word(0, 65535, 0), 8'h0f);
    axi_idle();
    for (int i = 0; i < 10; i++) begin
      ack(0, d, 2, 5000, model.now(), 1, 1, 65535);
      cycles(3);
    end
    read_connection(d);

    // loss-saturation flag: read, cleared with and without the data bit, read again
    for (int i = 0; i < 4; i++) begin
      pse_axi_txn t = axi_issue(1, table_address(d, STATUS_COLUMN, 1), i % 2 ? 32'h0001_0000 : 32'hfffe_ffff,
                                i < 2 ? 4'b0100 : 4'b1011);
      axi_wait(t);
      axi_read(table_address(connection_at(3, i), STATUS_COLUMN, 1), data32);
    end
    for (int i = 0; i < 8; i++) begin
      ack(0, d, 2, 0, model.now(), 1, 0, 65535);
      cycles(3);
    end
    cycles(model.ACK_BOUND);
    axi_read(table_address(d, STATUS_COLUMN, 1), data32);
    axi_write(table_address(d, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
    axi_read(table_address(d, STATUS_COLUMN, 1), data32);

    // a write of full marks leaves the flag clear; on a disabled path, seven
    // marks after a clear one leave it clear and the eighth sets it
    write_column(f, 4, column_word(0, 0, 8'hff, 0, 0), 8'hff);
    axi_idle();
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    ack(0, f, 4, 0, model.now(), 0, 0, 100);
    for (int i = 0; i < 8; i++) begin
      ack(i % 2, f, 4, 0, model.now(), i % 2, 1 - i % 2, 100);
      wait_lanes_empty();
      cycles(model.ACK_BOUND);
      if (i >= 6) axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    end
    read_entry(f, 4, 0);

    // sticky through an unmarked acknowledgment and through writes that
    // miss the strobe, the data bit or the half; then cleared
    ack(1, f, 4, 0, model.now(), 0, 0, 100);
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hffff_ffff, 4'b1011);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hfffe_ffff, 4'b0100);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    axi_write(table_address(f, STATUS_COLUMN, 0), 32'hffff_ffff, 4'b1111);
    for (int s = 0; s < SLICES; s++) axi_read(table_address(connection_at(s, 3), STATUS_COLUMN, 1), data32);
    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hffff_ffff, 4'b1111);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);

    // back-to-back on both lanes, each acknowledgment on the marks of the
    // one before: clear then marked from full, and eight marked from empty
    write_column(f, 9, column_word(0, 0, 8'hff, 0, 0), 8'hff);
    axi_idle();
    ack(0, f, 9, 0, model.now(), 0, 0, 100);
    ack(1, f, 9, 0, model.now(), 1, 0, 100);
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    write_column(f, 9, 0, 8'hff);
    axi_idle();
    for (int i = 0; i < 8; i++) ack(i % 2, f, 9, 0, model.now(), 1, 1, 100);
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    read_entry(f, 9, 0);

    // a clear among acknowledgments that keep the marks full: those taken
    // after its response set the flag again
    fork
      for (int i = 0; i < 150; i++) begin
        ack(i % 2, f, 9, 0, model.now(), 1, 0, 100);
        cycles(2);
      end
      begin
        cycles(60);
        axi_write(table_address(f, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
        axi_read(table_address(f, STATUS_COLUMN, 1), data32);
      end
    join
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    read_entry(f, 9, 0);
    axi_write(table_address(f, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);

    // bytes saturate at zero
    ack(1, d, 6, 65535, model.now(), 0, 0, 65535);
    ack(1, d, 6, 65535, model.now(), 0, 0, 65535);
    cycles(10);
    read_entry(d, 6, 1);

    // no eligible path
    for (int i = 0; i < 8; i++) begin
      void'(request(i % 2, connection_at(i % 4, 120), random.range(1, 65535)));
      cycles(2);
    end
    wait_decisions();

    // congestion levels over every shift
    for (int k = 0; k < 8; k++) begin
      int e = connection_at(k % 4, 90 + k);
      axi_write(GLOBAL_BASE + REG_CONTROL, k);
      enable_paths(e, 3, 2000);
      axi_idle();
      for (int i = 0; i < 120; i++) begin
        ack(i % 2, connection_at((i / 2) % 4, 60), (e * 7 + 5 * (i % 3)) % PATHS, 0, model.now(),
            i % 3 == k % 3, 0, 10);
        if (i % 4 == 0) void'(request(i % 2, e, 100));
        cycles(1);
      end
      wait_decisions();
      cycles(80);
      void'(request(0, e, 100));
      wait_decisions();
    end
    axi_write(GLOBAL_BASE + REG_CONTROL, 4);
    check_counters();
    finish_traffic(16);
  endtask

  // the differences between the revisions: ties on the newest mark, and the
  // loss-saturation flag set by eight marks and cleared
  task automatic test_revision();
    bit [31:0] data32;
    int f = connection_at(1, 100);
    tie_checks();
    for (int i = 0; i < 8; i++) ack(i % 2, f, 5, 0, model.now(), i % 2, 1, 100);
    wait_lanes_empty();
    cycles(model.ACK_BOUND);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    axi_write(table_address(f, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
    finish_traffic(16);
  endtask

  task automatic test_merge();
    int start_decisions;
    int window_cycles = 700;
    real rate[2];

    for (int c = 0; c < CONNECTIONS; c += 4) enable_paths(c, 1, 300);
    axi_idle(100000);
    for (int half = 0; half < 2; half++) begin
      fork
        even_traffic(1000, 300, 5, 0, 2, half * 2);
        begin
          cycles(200);
          start_decisions = decisions_taken;
          cycles(window_cycles);
          rate[half] = (decisions_taken - start_decisions) / (window_cycles * period_ns);
        end
      join
    end
    $display("FIGURE merge_decisions_per_ns %0.4f", rate[0] < rate[1] ? rate[0] : rate[1]);
    for (int half = 0; half < 2; half++)
      if (rate[half] < 2.1)
        fail($sformatf("decisions of two slices reached %0.4f per ns, below 2.1", rate[half]));
    finish_traffic(16);
  endtask

  // run

  initial begin
    running = 0;
    rst_n = 0;
    rst_request = 0;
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
    dec0_ready = 0;
    dec1_ready = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = 0;
    edge_index = -1;
    last_edge_time = 0;
    last_edge_index = 0;
    cycle = 0;
    judge = 0;
    reset_low_cycles = 0;
    late_ready_reported = 0;
    decisions_taken = 0;
    acks_taken = 0;
    requests_taken = 0;
    axi_edge_count = 0;
    axi_reset_left = 16;
    axi_judge = 0;
    axi_reset_seen = 0;
    reset_earlier = 0;
    bench_errors = 0;
    next_tag = 1;
    watched = -1;
    foreach (locked[c]) locked[c] = 0;
    foreach (slice_seen_on_lane[l, s]) slice_seen_on_lane[l][s] = 0;
    foreach (label_of[c, p]) label_of[c][p] = 0;
    axi_first = '0;
    axi_second = '0;
    seen_req_ready = 0;
    seen_ack_ready = 0;
    seen_dec_valid = 0;
    seen_dec_data[0] = 0;
    seen_dec_data[1] = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;

    random = new(seed * 1000 + test.len());
    side = new(seed * 1000 + test.len() + 500);
    model = new();
    if (!$value$plusargs("trace=%d", model.traced)) model.traced = -1;
    axi = new();
    for (int l = 0; l < 2; l++) begin
      request_lane[l] = new();
      ack_lane[l] = new();
      decision_lane[l] = new(l, random);
    end

    watchdog_cycles = 60000;
    case (test)
      "workload": watchdog_cycles = 80000;
      "hazard", "backpressure", "merge", "random": watchdog_cycles = 60000;
      default: ;
    endcase

    // both resets at their minimum length from the start state
    running = 1;
    cycles(16);
    rst_request = 1;
    wait_tables_up();
    cycles(4);

    // every run checks the revision in the status of one slice
    begin
      bit [31:0] data;
      axi_read(table_address(connection_at(0, 0), STATUS_COLUMN, 1), data);
      $display("slice status reads revision %b, expected %b%b", data[18:17], TIE_BREAK, LOSS_FLAG);
    end

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "hazard": test_hazard();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "random": test_random();
      "rtt": test_rtt();
      "rules": test_rules();
      "merge": test_merge();
      "revision": test_revision();
      default: fail($sformatf("no run named %s", test));
    endcase

    model.settle();
    begin
      automatic int widest = 0;
      foreach (model.connection[c])
        if (model.connection[c].widest > widest) widest = model.connection[c].widest;
      $display("run %s: %0d requests, %0d decisions, %0d acknowledgments, %0d cycles, worst latency %0d, at most %0d orders kept",
               test, requests_taken, decisions_taken, acks_taken, cycle, model.latency_worst, widest);
    end
    if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (running);
    #(watchdog_cycles * period_ns);
    $display("MISMATCH watchdog: run %s still going after %0d cycles", test, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
