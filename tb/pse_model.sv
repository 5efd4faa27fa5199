package pse_model_pkg;

  import pse_tb_types::*;
  import pse_connection_pkg::*;
  import pse_axi_master_pkg::*;

  class pse_model;

    // An acknowledgment is taken as applied before any request or read
    // accepted this many cycles after it.  The order between them is free,
    // but a full acknowledgment queue drains in under 160 cycles even at
    // half rate, so one held longer would have been lost.
    localparam int ACK_BOUND = 256;

    // registered counters may lag the lanes by a few cycles
    localparam int COUNTER_LAG = 8;

    // the slices clear one index per cycle after reset
    localparam int CLEAR_CYCLES = 128;

    pse_connection connection[CONNECTIONS];

    request_t requests[int];
    int slice_order[SLICES][$];
    int connection_order[CONNECTIONS][$];
    int last_request[CONNECTIONS];

    int cycle;
    bit in_reset;
    bit released;
    int release_cycle;
    int reset_cycle;
    bit tables_up;

    bit [7:0] level[PATHS];
    bit [127:0] copies[$];
    int shift;

    int dec_total;
    int ack_total;
    int dec_history[$];
    int ack_history[$];
    int dec_zero_low;
    int dec_zero_high;
    int ack_zero_low;
    int ack_zero_high;
    int issued[SLICES];
    int none[SLICES];

    // loss-saturation flag; until flag_busy_until an
    // acknowledgment that changes it may still be in flight, and a clear
    // while flag_clears is nonzero
    bit flag_value[SLICES];
    bit flag_unknown[SLICES];
    int flag_busy_until[SLICES];
    int flag_clears[SLICES];

    // marks of every path in the order of acceptance, and whether a write of
    // them met an acknowledgment whose order against it is free
    bit [7:0] marks[CONNECTIONS][PATHS];
    bit marks_vague[CONNECTIONS][PATHS];

    int taken_cycle[SLICES];
    int serial;
    pse_axi_txn live[$];

    int errors;
    int latency;
    int latency_worst;
    int traced;

    function new();
      for (int c = 0; c < CONNECTIONS; c++) connection[c] = new(c);
      cycle = 0;
      in_reset = 1;
      released = 0;
      release_cycle = 0;
      reset_cycle = 0;
      tables_up = 0;
      shift = 4;
      dec_total = 0;
      ack_total = 0;
      serial = 1;
      errors = 0;
      latency = 0;
      latency_worst = 0;
      traced = -1;
      clear_state();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) $display("MISMATCH cycle %0d: %s", cycle, text);
      else if (errors == 41) $display("MISMATCH further messages suppressed");
    endfunction

    function void trace(int c, string text);
      if (c == traced) $display("trace cycle %0d connection %0d: %s; %s", cycle, c, text, connection[c].describe());
    endfunction

    function int now();
      return time_at(cycle - release_cycle);
    endfunction

    local function void clear_state();
      foreach (connection[c]) begin
        connection[c].reset();
        connection_order[c] = {};
        last_request[c] = -1;
      end
      requests.delete();
      for (int s = 0; s < SLICES; s++) begin
        slice_order[s] = {};
        issued[s] = 0;
        none[s] = 0;
        taken_cycle[s] = -1;
        flag_value[s] = 0;
        flag_unknown[s] = 0;
        flag_busy_until[s] = 0;
        flag_clears[s] = 0;
      end
      foreach (marks[c, p]) begin
        marks[c][p] = 0;
        marks_vague[c][p] = 0;
      end
      foreach (level[p]) level[p] = 0;
      copies = {};
      copies.push_back('0);
      dec_zero_low = cycle;
      dec_zero_high = cycle;
      ack_zero_low = cycle;
      ack_zero_high = cycle;
    endfunction

    local function int total_at(ref int history[$], input int k);
      if (k < 0 || history.size() == 0) return 0;
      if (k >= history.size()) return history[history.size() - 1];
      return history[k];
    endfunction

    function void begin_cycle(int k);
      cycle = k;
    endfunction

    function void end_cycle();
      dec_history.push_back(dec_total);
      ack_history.push_back(ack_total);
      if (released && !in_reset) begin
        int r = cycle - release_cycle;
        if (r >= 60 && (r + 4) % 64 == 0) begin
          bit [127:0] g;
          foreach (level[p]) g[8*p +: 8] = level[p];
          copies.push_back(g);
        end
      end
    endfunction

    // resets

    function void core_reset_begins();
      foreach (live[i]) begin
        pse_axi_txn t = live[i];
        t.cut = 1;
        if (!t.write && !t.addr[19] && t.addr[18:17] == 0 && t.addr[14:10] <= RATE_COLUMN) begin
          int c = connection_at(t.addr[16:15], t.addr[9:3]);
          t.cut_values = connection[c].values(t.addr[14:10], t.addr[2]);
        end
      end
      in_reset = 1;
      released = 0;
      tables_up = 0;
      reset_cycle = cycle;
      clear_state();
    endfunction

    function void core_release(int k);
      released = 1;
      in_reset = 0;
      release_cycle = k;
    endfunction

    function void ready_seen();
      if (released && !in_reset) tables_up = 1;
    endfunction

    function void axi_reset();
      shift = 4;
    endfunction

    // lanes

    function void request_accepted(int lane, bit [63:0] data);
      int c = data[8:0];
      int tag = data[48:25];
      request_t r;
      // a transfer at the first edge that samples rst_n low is lost
      if (in_reset) begin
        if (cycle != reset_cycle) error($sformatf("request lane %0d accepted in reset", lane));
        return;
      end
      if (requests.exists(tag)) begin
        error($sformatf("request tag %0d used twice by the testbench", tag));
        return;
      end
      r.tag = tag;
      r.connection = c;
      r.length = data[24:9];
      r.cycle = cycle;
      r.appeared = 0;
      requests[tag] = r;
      slice_order[slice_of(c)].push_back(tag);
      connection_order[c].push_back(tag);
      connection[c].in_flight++;
      trace(c, $sformatf("request tag %0d length %0d", tag, r.length));
      last_request[c] = cycle;
    endfunction

    function void ack_accepted(int lane, bit [95:0] data);
      ack_t a;
      int c = data[8:0];
      bit [17:0] echo = data[46:29];
      bit [17:0] difference = now() - echo;
      if (in_reset) begin
        if (cycle != reset_cycle) error($sformatf("acknowledgment lane %0d accepted in reset", lane));
        return;
      end
      a.cycle = cycle;
      a.path = data[12:9];
      a.bytes = data[28:13];
      a.sample = (difference > 65535) ? 16'hffff : difference[15:0];
      a.ecn = data[61];
      a.loss = data[62];
      a.window = data[78:63];
      ack_total++;
      if (a.ecn | a.loss) level[a.path] = level[a.path] + ((8'd255 - level[a.path]) >> shift);
      else level[a.path] = level[a.path] - (level[a.path] >> shift);
      if (LOSS_FLAG) begin
        int s = slice_of(c);
        if (connection[c].marks_written(a.path, cycle)) marks_vague[c][a.path] = 1;
        marks[c][a.path] = {marks[c][a.path][6:0], a.ecn | a.loss};
        // vague marks, or a clear still waiting, leave the flag open
        if ((a.ecn || a.loss) && (marks_vague[c][a.path] || (marks[c][a.path] == 8'hff && flag_clears[s] != 0))) begin
          flag_unknown[s] = 1;
          if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
        end else if (marks[c][a.path] == 8'hff) begin
          flag_value[s] = 1;
          flag_unknown[s] = 0;
          if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
        end
      end
      connection[c].add_ack(a);
      trace(c, $sformatf("ack path %0d bytes %0d sample %0d marks %b%b window %0d", a.path, a.bytes, a.sample, a.loss, a.ecn, a.window));
    endfunction

    function void decision_appeared(int lane, bit [63:0] data);
      int tag = data[23:0];
      bit [3:0] path = data[27:24];
      bit [15:0] label = data[43:28];
      bit [1:0] status = data[45:44];
      bit [17:0] stamp = data[63:46];
      request_t r;
      int c;
      int first;
      int last;
      bit [127:0] candidates[$];
      string why;

      if (in_reset) begin
        if (cycle != reset_cycle) error($sformatf("decision lane %0d valid in reset", lane));
        return;
      end
      if (status != STATUS_SENT && status != STATUS_NONE)
        error($sformatf("decision lane %0d tag %0d has status %b", lane, tag, status));
      if (stamp != now())
        error($sformatf("decision lane %0d tag %0d has timestamp %0d, counter reads %0d", lane, tag, stamp, now()));
      if (!requests.exists(tag) || requests[tag].appeared) begin
        error($sformatf("decision lane %0d tag %0d matches no waiting request", lane, tag));
        return;
      end
      r = requests[tag];
      c = r.connection;
      for (int i = 0; i < slice_order[slice_of(c)].size(); i++) begin
        int earlier = slice_order[slice_of(c)][i];
        if (earlier != tag && requests[earlier].appeared)
          error($sformatf("decision lane %0d tag %0d appeared while tag %0d of slice %0d still waits in a lane",
                          lane, tag, earlier, slice_of(c)));
      end
      if (connection_order[c].size() == 0 || connection_order[c][0] != tag) begin
        error($sformatf("decision lane %0d tag %0d of connection %0d overtook tag %0d", lane, tag, c,
                        connection_order[c].size() ? connection_order[c][0] : -1));
        for (int i = 0; i < connection_order[c].size(); i++)
          if (connection_order[c][i] == tag) begin
            connection_order[c].delete(i);
            break;
          end
      end else begin
        void'(connection_order[c].pop_front());
      end
      requests[tag].appeared = 1;
      connection[c].in_flight--;

      latency = cycle - r.cycle;
      if (latency > latency_worst) latency_worst = latency;

      first = (r.cycle - release_cycle + 1) / 64;
      last = (cycle - release_cycle + 1) / 64;
      if (last >= copies.size()) last = copies.size() - 1;
      for (int j = first; j <= last; j++) candidates.push_back(copies[j]);

      if (!connection[c].decision(r.length, connection[c].acks_before(r.cycle, ACK_BOUND),
                                  connection[c].cfgs_answered(r.cycle), candidates,
                                  status, path, label, why))
        error($sformatf("decision lane %0d tag %0d: %s", lane, tag, why));

      trace(c, $sformatf("decision tag %0d status %b path %0d label %h", tag, status, path, label));
      issued[slice_of(c)]++;
      if (status == STATUS_NONE) none[slice_of(c)]++;
    endfunction

    function void decision_taken(int lane, bit [63:0] data);
      int tag = data[23:0];
      int s;
      if (!requests.exists(tag)) return;
      s = slice_of(requests[tag].connection);
      if (slice_order[s].size() == 0 || slice_order[s][0] != tag)
        error($sformatf("decision tag %0d of slice %0d left before tag %0d", tag, s, slice_order[s][0]));
      if (taken_cycle[s] == cycle)
        error($sformatf("two decisions of slice %0d left in one cycle", s));
      taken_cycle[s] = cycle;
      for (int i = 0; i < slice_order[s].size(); i++)
        if (slice_order[s][i] == tag) begin
          slice_order[s].delete(i);
          break;
        end
      requests.delete(tag);
      dec_total++;
    endfunction

    function int waiting();
      return requests.size();
    endfunction

    function int waiting_in(int slice);
      int n = 0;
      for (int i = 0; i < slice_order[slice].size(); i++)
        if (!requests[slice_order[slice][i]].appeared) n++;
      return n;
    endfunction

    // AXI

    local function bit table_address_bad(bit [19:0] addr);
      return addr[18:17] != 0 || (addr[14:10] > RATE_COLUMN && addr[14:10] != STATUS_COLUMN)
             || (addr[14:10] < RATE_COLUMN && addr[14:10] >= PATHS);
    endfunction

    local function bit global_address_bad(bit [19:0] addr);
      return addr[18:8] != 0 || addr[7:0] > REG_TIME + 3;
    endfunction

    // a write of the slice status that clears the loss-saturation flag
    local function bit flag_clear(pse_axi_txn t);
      return LOSS_FLAG && t.write && !t.addr[19] && !table_address_bad(t.addr) && t.addr[14:10] == STATUS_COLUMN
             && t.addr[2] && t.strb[2] && t.wdata[16];
    endfunction

    // a write of a path's marks; an acknowledgment of that path that may
    // still wait can go before or after it
    local function void marks_rewritten(int c, cfg_t w, int k);
      int s = slice_of(c);
      bit [7:0] mask = w.mask[24:17];
      marks[c][w.column] = (marks[c][w.column] & ~mask) | (w.data[24:17] & mask);
      if (mask == 8'hff && !w.optional) marks_vague[c][w.column] = 0;
      foreach (connection[c].acks[i]) begin
        ack_t a = connection[c].acks[i];
        if (a.path == w.column && a.cycle + ACK_BOUND > k) begin
          marks_vague[c][w.column] = 1;
          flag_unknown[s] = 1;
          if (flag_busy_until[s] < a.cycle + ACK_BOUND) flag_busy_until[s] = a.cycle + ACK_BOUND;
        end
      end
    endfunction

    function void axi_accepted(pse_axi_txn t, int k);
      t.accept_cycle = k;
      live.push_back(t);
      t.cut = 0;
      t.early = in_reset || !released || k < release_cycle + CLEAR_CYCLES;
      t.uncertain = 0;

      if (t.addr[19]) begin
        if (global_address_bad(t.addr) || !t.write) return;
        case (t.addr[7:2])
          REG_CONTROL >> 2: if (t.strb[0]) shift = t.wdata[2:0];
          REG_DEC_COUNT >> 2: dec_zero_low = k - COUNTER_LAG;
          REG_ACK_COUNT >> 2: ack_zero_low = k - COUNTER_LAG;
          default: ;
        endcase
        return;
      end

      if (table_address_bad(t.addr)) return;
      t.serial = serial++;

      if (t.early) return;
      t.uncertain = !tables_up;

      if (t.addr[14:10] == STATUS_COLUMN) begin
        int s = t.addr[16:15];
        t.lower = issued[s];
        t.lower_none = none[s];
        if (flag_clear(t)) begin
          if (flag_busy_until[s] > k) begin
            flag_unknown[s] = 1;
          end else begin
            flag_value[s] = 0;
            flag_unknown[s] = 0;
          end
          flag_clears[s]++;
        end
        return;
      end

      if (t.write) begin
        cfg_t w;
        int c = connection_at(t.addr[16:15], t.addr[9:3]);
        w.serial = t.serial;
        w.done_cycle = 32'h7fffffff;
        w.optional = t.uncertain;
        w.column = t.addr[14:10];
        w.mask = '0;
        w.data = '0;
        for (int b = 0; b < 4; b++)
          if (t.strb[b]) w.mask[32*t.addr[2] + 8*b +: 8] = 8'hff;
        w.data[32*t.addr[2] +: 32] = t.wdata;
        if (LOSS_FLAG && w.mask[24:17] != 0) marks_rewritten(c, w, k);
        connection[c].add_cfg(w);
        trace(c, $sformatf("write column %0d mask %h data %h", w.column, w.mask, w.data));
      end
    endfunction

    function void axi_abandoned(pse_axi_txn t);
      foreach (live[i])
        if (live[i] == t) begin
          live.delete(i);
          break;
        end
      if (t.accepted && !t.cut && !t.early && flag_clear(t)) begin
        int s = t.addr[16:15];
        flag_clears[s]--;
        flag_unknown[s] = 1;
        if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
      end
      if (t.accepted && t.write && !t.addr[19] && !table_address_bad(t.addr) && t.addr[14:10] <= RATE_COLUMN) begin
        int c = connection_at(t.addr[16:15], t.addr[9:3]);
        if (t.addr[14:10] < PATHS && !t.addr[2] && t.strb[3:2] != 0) marks_vague[c][t.addr[14:10]] = 1;
        connection[c].cfg_optional(t.serial);
      end
    endfunction

    function void axi_done(pse_axi_txn t, int k);
      string what = $sformatf("%s %05h", t.write ? "write" : "read", t.addr);
      t.response_cycle = k;
      foreach (live[i])
        if (live[i] == t) begin
          live.delete(i);
          break;
        end
      if (t.addr[19]) global_done(t, what);
      else table_done(t, what);
    endfunction

    local function void expect_resp(pse_axi_txn t, string what, bit [1:0] resp);
      if (t.resp != resp)
        error($sformatf("AXI %s answered %b, expected %b", what, t.resp, resp));
    endfunction

    local function void global_done(pse_axi_txn t, string what);
      int lower;
      int upper;
      int value = t.rdata;
      if (global_address_bad(t.addr)) begin
        expect_resp(t, what, RESP_SLVERR);
        return;
      end
      expect_resp(t, what, RESP_OKAY);
      if (t.write) begin
        case (t.addr[7:2])
          REG_DEC_COUNT >> 2: dec_zero_high = t.response_cycle;
          REG_ACK_COUNT >> 2: ack_zero_high = t.response_cycle;
          default: ;
        endcase
        return;
      end

      // counters and the time counter restart with core reset
      if (t.addr[7:2] >= (REG_DEC_COUNT >> 2) && (t.cut || in_reset || t.accept_cycle - COUNTER_LAG <= release_cycle))
        return;
      case (t.addr[7:2])
        REG_ID >> 2:
          if (t.rdata != {16'h5053, 8'd4, 8'(PATHS)})
            error($sformatf("ID reads %h", t.rdata));
        REG_CONTROL >> 2:
          if (t.rdata != {29'b0, 3'(shift)})
            error($sformatf("CONTROL reads %h, expected %h", t.rdata, shift));
        REG_DEC_COUNT >> 2: begin
          lower = total_at(dec_history, t.accept_cycle - COUNTER_LAG) - total_at(dec_history, dec_zero_high);
          upper = total_at(dec_history, t.response_cycle) - total_at(dec_history, dec_zero_low);
          if (lower < 0) lower = 0;
          if (value < lower || value > upper)
            error($sformatf("DEC_COUNT reads %0d, expected %0d to %0d", value, lower, upper));
        end
        REG_ACK_COUNT >> 2: begin
          lower = total_at(ack_history, t.accept_cycle - COUNTER_LAG) - total_at(ack_history, ack_zero_high);
          upper = total_at(ack_history, t.response_cycle) - total_at(ack_history, ack_zero_low);
          if (lower < 0) lower = 0;
          if (value < lower || value > upper)
            error($sformatf("ACK_COUNT reads %0d, expected %0d to %0d", value, lower, upper));
        end
        REG_ACK_DROP_COUNT >> 2:
          if (t.rdata != 0)
            error($sformatf("ACK_DROP_COUNT reads %0d, expected 0", t.rdata));
        REG_TIME >> 2: begin
          lower = time_at(t.accept_cycle - COUNTER_LAG - release_cycle);
          upper = time_at(t.response_cycle - release_cycle);
          if (value < lower || value > upper)
            error($sformatf("TIME reads %0d, expected %0d to %0d", value, lower, upper));
        end
        default: ;
      endcase
    endfunction

    local function void table_done(pse_axi_txn t, string what);
      int s = t.addr[16:15];
      int column = t.addr[14:10];
      int half = t.addr[2];
      int c = connection_at(s, t.addr[9:3]);

      if (table_address_bad(t.addr)) begin
        expect_resp(t, what, RESP_SLVERR);
        if (!t.write && t.rdata != 0) error($sformatf("AXI %s with an error returned %h", what, t.rdata));
        return;
      end

      // accesses cut by core reset, or too early after it
      if (t.cut) begin
        bit found = 0;
        if (t.resp != RESP_OKAY && t.resp != RESP_SLVERR)
          error($sformatf("AXI %s cut by core reset answered %b", what, t.resp));
        foreach (t.cut_values[i])
          if (t.cut_values[i] == t.rdata) found = 1;
        if (!t.write && t.resp == RESP_OKAY && column != STATUS_COLUMN && !found)
          error($sformatf("AXI %s cut by core reset returned %h, which no order gives", what, t.rdata));
        return;
      end
      if (t.early) begin
        expect_resp(t, what, RESP_SLVERR);
        return;
      end
      if (flag_clear(t)) begin
        flag_clears[s]--;
        if (flag_busy_until[s] < t.response_cycle) flag_busy_until[s] = t.response_cycle;
        if (t.resp != RESP_OKAY) flag_unknown[s] = 1;
      end
      if (t.uncertain) begin
        if (t.resp == RESP_SLVERR) begin
          if (t.write && column < PATHS && !half && t.strb[3:2] != 0) marks_vague[c][column] = 1;
          if (t.write) connection[c].cfg_optional(t.serial);
          return;
        end
      end
      expect_resp(t, what, RESP_OKAY);
      if (t.resp != RESP_OKAY) return;

      if (column == STATUS_COLUMN) begin
        int upper;
        if (t.write) return;
        if (half == 0) begin
          upper = issued[s] + waiting_in(s);
          if (t.rdata < t.lower || t.rdata > upper)
            error($sformatf("slice %0d decision count reads %0d, expected %0d to %0d", s, t.rdata, t.lower, upper));
        end else begin
          int lower = t.lower_none > 65535 ? 65535 : t.lower_none;
          upper = none[s] + waiting_in(s);
          if (upper > 65535) upper = 65535;
          if (t.rdata[31:17] != {8'(PATHS), 5'd0, TIE_BREAK, LOSS_FLAG} || t.rdata[15:0] < lower || t.rdata[15:0] > upper)
            error($sformatf("slice %0d status high half reads %h, expected PATHS %0d, revision %b%b and %0d to %0d",
                            s, t.rdata, PATHS, TIE_BREAK, LOSS_FLAG, lower, upper));
          if (!LOSS_FLAG || (flag_clears[s] == 0 && t.accept_cycle >= flag_busy_until[s])) begin
            if (LOSS_FLAG && flag_unknown[s]) begin
              flag_value[s] = t.rdata[16];
              flag_unknown[s] = 0;
            end else if (t.rdata[16] != (LOSS_FLAG && flag_value[s])) begin
              error($sformatf("slice %0d loss-saturation flag reads %0d, expected %0d", s, t.rdata[16], LOSS_FLAG && flag_value[s]));
            end
          end
        end
        return;
      end

      if (t.write) begin
        connection[c].cfg_done(t.serial, t.response_cycle);
        return;
      end

      if (connection[c].in_flight != 0 || last_request[c] >= t.accept_cycle) begin
        error($sformatf("testbench read connection %0d while a request of it was in flight", c));
        return;
      end
      begin
        string why;
        trace(c, $sformatf("read column %0d half %0d: %h", column, half, t.rdata));
        if (!connection[c].read(column, half, t.rdata, connection[c].acks_before(t.accept_cycle, ACK_BOUND),
                                t.serial, why))
          error($sformatf("AXI %s: %s", what, why));
      end
    endfunction

    // nothing is in flight: every kept operation must have been applied
    function void settle();
      string why;
      foreach (connection[c])
        if (connection[c].busy())
          if (!connection[c].settle(why)) error(why);
    endfunction

  endclass

endpackage
