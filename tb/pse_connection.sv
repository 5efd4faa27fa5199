package pse_connection_pkg;

  import pse_tb_types::*;

  // One connection's tables as a set of hypotheses.  Acknowledgments and
  // configuration writes are kept until every hypothesis has applied them,
  // because the order against requests is free.  Each hypothesis is a table
  // with the number of acknowledgments and writes that it has applied.
  class pse_connection;

    int id;
    int in_flight;
    int limit;
    int widest;

    table_t state[$];
    int acks_done[$];
    int cfgs_done[$];

    ack_t acks[$];
    cfg_t cfgs[$];

    local table_t reach_state[$];
    local int reach_acks[$];
    local int reach_cfgs[$];
    local bit reach_seen[bit [$bits(table_t) + 31:0]];

    function new(int id);
      this.id = id;
      limit = 20000;
      widest = 0;
      reset();
    endfunction

    function void reset();
      state = {};
      acks_done = {};
      cfgs_done = {};
      state.push_back('0);
      acks_done.push_back(0);
      cfgs_done.push_back(0);
      acks = {};
      cfgs = {};
      in_flight = 0;
    endfunction

    function void add_ack(ack_t a);
      acks.push_back(a);
    endfunction

    function void add_cfg(cfg_t c);
      cfgs.push_back(c);
    endfunction

    function void cfg_done(int serial, int cycle);
      foreach (cfgs[i])
        if (cfgs[i].serial == serial) cfgs[i].done_cycle = cycle;
    endfunction

    function void cfg_optional(int serial);
      foreach (cfgs[i])
        if (cfgs[i].serial == serial) cfgs[i].optional = 1;
    endfunction

    // a write of the marks of a path that may not be applied by `cycle`
    function bit marks_written(int path, int cycle);
      foreach (cfgs[i])
        if (cfgs[i].column == path && cfgs[i].mask[24:17] != 0 && cfgs[i].done_cycle > cycle) return 1;
      return 0;
    endfunction

    function bit busy();
      return acks.size() != 0 || cfgs.size() != 0 || state.size() != 1;
    endfunction

    // acknowledgments accepted at least `bound` cycles before `cycle`
    function int acks_before(int cycle, int bound);
      int n = 0;
      foreach (acks[i])
        if (acks[i].cycle + bound <= cycle) n = i + 1;
      return n;
    endfunction

    // writes whose response came at or before `cycle`
    function int cfgs_answered(int cycle);
      int n = 0;
      foreach (cfgs[i])
        if (cfgs[i].done_cycle <= cycle) n = i + 1;
      return n;
    endfunction

    function int cfgs_before(int serial);
      int n = 0;
      foreach (cfgs[i])
        if (cfgs[i].serial < serial) n = i + 1;
      return n;
    endfunction

    local function void reach_add(table_t s, int a, int c);
      bit [$bits(table_t) + 31:0] key = {s, 16'(a), 16'(c)};
      if (reach_seen.exists(key)) return;
      reach_seen[key] = 1;
      reach_state.push_back(s);
      reach_acks.push_back(a);
      reach_cfgs.push_back(c);
    endfunction

    // every table that some order of the kept operations gives
    local function bit explore(int max_cfgs);
      reach_state = {};
      reach_acks = {};
      reach_cfgs = {};
      reach_seen.delete();
      foreach (state[i]) reach_add(state[i], acks_done[i], cfgs_done[i]);
      for (int i = 0; i < reach_state.size(); i++) begin
        int a = reach_acks[i];
        int c = reach_cfgs[i];
        if (a < acks.size()) reach_add(apply_ack(reach_state[i], acks[a]), a + 1, c);
        if (c < max_cfgs) begin
          reach_add(apply_cfg(reach_state[i], cfgs[c]), a, c + 1);
          if (cfgs[c].optional) reach_add(reach_state[i], a, c + 1);
        end
        if (reach_state.size() > limit) return 0;
      end
      if (reach_state.size() > widest) widest = reach_state.size();
      return 1;
    endfunction

    local function void keep(table_t s, int a, int c);
      foreach (state[i])
        if (acks_done[i] == a && cfgs_done[i] == c && state[i] == s) return;
      state.push_back(s);
      acks_done.push_back(a);
      cfgs_done.push_back(c);
    endfunction

    local function void trim();
      int a = acks_done[0];
      int c = cfgs_done[0];
      foreach (state[i]) begin
        if (acks_done[i] < a) a = acks_done[i];
        if (cfgs_done[i] < c) c = cfgs_done[i];
      end
      repeat (a) void'(acks.pop_front());
      repeat (c) void'(cfgs.pop_front());
      foreach (acks_done[i]) acks_done[i] -= a;
      foreach (cfgs_done[i]) cfgs_done[i] -= c;
    endfunction

    function string describe();
      string text = $sformatf("%0d hypotheses, %0d acks and %0d writes kept:", state.size(), acks.size(), cfgs.size());
      foreach (state[i])
        text = {text, $sformatf(" [a%0d c%0d rate %h]", acks_done[i], cfgs_done[i], state[i][RATE_COLUMN])};
      foreach (cfgs[i])
        text = {text, $sformatf(" (write %0d column %0d done %0d)", cfgs[i].serial, cfgs[i].column, cfgs[i].done_cycle)};
      return text;
    endfunction

    // the table with every kept operation applied, for messages and recovery
    function table_t latest();
      table_t t = state[0];
      for (int a = acks_done[0]; a < acks.size(); a++) t = apply_ack(t, acks[a]);
      for (int c = cfgs_done[0]; c < cfgs.size(); c++) t = apply_cfg(t, cfgs[c]);
      return t;
    endfunction

    // A decision matches when some reachable table and some congestion copy
    // give it; the hypotheses are then the tables after that decision.
    function bit decision(input int length, input int min_acks, input int min_cfgs,
                          input bit [127:0] copies[$], input bit [1:0] status,
                          input bit [3:0] path, input bit [15:0] label,
                          output string why);
      table_t kept_state[$];
      int kept_acks[$];
      int kept_cfgs[$];

      why = "";
      if (!explore(cfgs.size())) begin
        why = $sformatf("connection %0d: more than %0d orders to try", id, limit);
        return 0;
      end

      foreach (reach_state[i]) begin
        if (reach_acks[i] < min_acks || reach_cfgs[i] < min_cfgs) continue;
        foreach (copies[j]) begin
          bit [1:0] s;
          bit [3:0] p;
          bit [15:0] l;
          table_t n;
          bit seen = 0;
          decide(reach_state[i], length, copies[j], s, p, l, n);
          if (s != status || p != path || l != label) continue;
          foreach (kept_state[k])
            if (kept_acks[k] == reach_acks[i] && kept_cfgs[k] == reach_cfgs[i] && kept_state[k] == n) seen = 1;
          if (!seen) begin
            kept_state.push_back(n);
            kept_acks.push_back(reach_acks[i]);
            kept_cfgs.push_back(reach_cfgs[i]);
          end
        end
      end

      if (kept_state.size() == 0) begin
        bit [1:0] s;
        bit [3:0] p;
        bit [15:0] l;
        table_t n;
        table_t t = latest();
        decide(t, length, copies[copies.size() - 1], s, p, l, n);
        why = $sformatf("connection %0d length %0d: expected status %b path %0d label %h (all %0d acks, %0d writes applied, %0d orders tried), got status %b path %0d label %h",
                        id, length, s, p, l, acks.size() - acks_done[0], cfgs.size() - cfgs_done[0],
                        reach_state.size(), status, path, label);
        if (status == STATUS_SENT && path < PATHS) begin
          int unsigned b = t[path][60:41] + length;
          if (b > 1048575) b = 1048575;
          t[path][60:41] = b[19:0];
        end
        state = {};
        acks_done = {};
        cfgs_done = {};
        state.push_back(t);
        acks_done.push_back(acks.size());
        cfgs_done.push_back(cfgs.size());
        trim();
        return 0;
      end

      state = kept_state;
      acks_done = kept_acks;
      cfgs_done = kept_cfgs;
      trim();
      return 1;
    endfunction

    // a table read sees every earlier write and no later one
    function bit read(input int column, input int half, input bit [31:0] value,
                      input int min_acks, input int serial, output string why);
      int writes = cfgs_before(serial);
      table_t kept_state[$];
      int kept_acks[$];
      int kept_cfgs[$];
      bit [31:0] expected = 0;

      why = "";
      if (!explore(writes)) begin
        why = $sformatf("connection %0d: more than %0d orders to try", id, limit);
        return 0;
      end
      foreach (reach_state[i]) begin
        bit [63:0] w = reach_state[i][column];
        if (reach_acks[i] < min_acks || reach_cfgs[i] != writes) continue;
        expected = w[32*half +: 32];
        if (expected != value) continue;
        kept_state.push_back(reach_state[i]);
        kept_acks.push_back(reach_acks[i]);
        kept_cfgs.push_back(reach_cfgs[i]);
      end

      if (kept_state.size() == 0) begin
        table_t t = latest();
        bit [63:0] w = t[column];
        why = $sformatf("connection %0d column %0d half %0d: expected %h, read %h",
                        id, column, half, w[32*half +: 32], value);
        return 0;
      end
      state = kept_state;
      acks_done = kept_acks;
      cfgs_done = kept_cfgs;
      trim();
      return 1;
    endfunction

    // values that a read could return now, kept for a read cut by core reset
    function word_list_t values(int column, int half);
      word_list_t found;
      void'(explore(cfgs.size()));
      foreach (reach_state[i]) begin
        bit [63:0] w = reach_state[i][column];
        found.push_back(w[32*half +: 32]);
      end
      return found;
    endfunction

    // apply everything that is kept: nothing is in flight any more
    function bit settle(output string why);
      table_t kept_state[$];
      int kept_acks[$];
      int kept_cfgs[$];
      why = "";
      if (!explore(cfgs.size())) begin
        why = $sformatf("connection %0d: more than %0d orders to try", id, limit);
        return 0;
      end
      foreach (reach_state[i]) begin
        bit seen = 0;
        if (reach_acks[i] != acks.size() || reach_cfgs[i] != cfgs.size()) continue;
        foreach (kept_state[k])
          if (kept_state[k] == reach_state[i]) seen = 1;
        if (seen) continue;
        kept_state.push_back(reach_state[i]);
        kept_acks.push_back(reach_acks[i]);
        kept_cfgs.push_back(reach_cfgs[i]);
      end
      state = kept_state;
      acks_done = kept_acks;
      cfgs_done = kept_cfgs;
      trim();
      return 1;
    endfunction

  endclass

endpackage
