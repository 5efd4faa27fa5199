--- a/tb/pse_connection.sv
+++ b/tb/pse_connection.sv
@@ -30,7 +30,7 @@
       this.id = id;
       limit = 20000;
       widest = 0;
-      eco = 0;
+      eco = 1;
       reset();
     endfunction
 
@@ -64,10 +64,10 @@
         if (cfgs[i].serial == serial) cfgs[i].optional = 1;
     endfunction
 
-    // a kept write that can change the marks of a path
-    function bit marks_written(int path);
+    // a write of the marks of a path that may not be applied by `cycle`
+    function bit marks_written(int path, int cycle);
       foreach (cfgs[i])
-        if (cfgs[i].column == path && cfgs[i].mask[24:17] != 0) return 1;
+        if (cfgs[i].column == path && cfgs[i].mask[24:17] != 0 && cfgs[i].done_cycle > cycle) return 1;
       return 0;
     endfunction
 
--- a/tb/pse_model.sv
+++ b/tb/pse_model.sv
@@ -47,15 +47,22 @@
     int issued[SLICES];
     int none[SLICES];
 
-    // revision, learnt from the first read of a slice status
+    // the ECO revision, which every slice status must report
     bit eco;
-    bit revision_known;
 
     // loss-saturation flag of the ECO revision; until flag_busy_until an
-    // acknowledgment or a clear that changes it may still be in flight
+    // acknowledgment that changes it may still be in flight, and a clear
+    // while flag_clears is nonzero
     bit flag_value[SLICES];
     bit flag_unknown[SLICES];
     int flag_busy_until[SLICES];
+    int flag_clears[SLICES];
+
+    // marks of every path in the order of acceptance, and whether a write of
+    // them met an acknowledgment whose order against it is free
+    bit [7:0] marks[CONNECTIONS][PATHS];
+    bit marks_vague[CONNECTIONS][PATHS];
+
     int taken_cycle[SLICES];
     int serial;
     pse_axi_txn live[$];
@@ -77,8 +84,7 @@
       dec_total = 0;
       ack_total = 0;
       serial = 1;
-      eco = 0;
-      revision_known = 0;
+      eco = 1;
       errors = 0;
       latency = 0;
       latency_worst = 0;
@@ -115,6 +121,11 @@
         flag_value[s] = 0;
         flag_unknown[s] = 0;
         flag_busy_until[s] = 0;
+        flag_clears[s] = 0;
+      end
+      foreach (marks[c, p]) begin
+        marks[c][p] = 0;
+        marks_vague[c][p] = 0;
       end
       foreach (level[p]) level[p] = 0;
       copies = {};
@@ -228,13 +239,14 @@
       if (a.ecn | a.loss) level[a.path] = level[a.path] + ((8'd255 - level[a.path]) >> shift);
       else level[a.path] = level[a.path] - (level[a.path] >> shift);
       if (eco) begin
-        table_t t = connection[c].latest();
-        bit [7:0] marks = {t[a.path][23:17], a.ecn | a.loss};
         int s = slice_of(c);
-        if (connection[c].marks_written(a.path)) begin
+        if (connection[c].marks_written(a.path, cycle)) marks_vague[c][a.path] = 1;
+        marks[c][a.path] = {marks[c][a.path][6:0], a.ecn | a.loss};
+        // vague marks, or a clear still waiting, leave the flag open
+        if ((a.ecn || a.loss) && (marks_vague[c][a.path] || (marks[c][a.path] == 8'hff && flag_clears[s] != 0))) begin
           flag_unknown[s] = 1;
           if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
-        end else if (marks == 8'hff) begin
+        end else if (marks[c][a.path] == 8'hff) begin
           flag_value[s] = 1;
           flag_unknown[s] = 0;
           if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
@@ -350,6 +362,29 @@
       return addr[18:8] != 0 || addr[7:0] > REG_TIME + 3;
     endfunction
 
+    // a write of the slice status that clears the loss-saturation flag
+    local function bit flag_clear(pse_axi_txn t);
+      return eco && t.write && !t.addr[19] && !table_address_bad(t.addr) && t.addr[14:10] == STATUS_COLUMN
+             && t.addr[2] && t.strb[2] && t.wdata[16];
+    endfunction
+
+    // a write of a path's marks; an acknowledgment of that path that may
+    // still wait can go before or after it
+    local function void marks_rewritten(int c, cfg_t w, int k);
+      int s = slice_of(c);
+      bit [7:0] mask = w.mask[24:17];
+      marks[c][w.column] = (marks[c][w.column] & ~mask) | (w.data[24:17] & mask);
+      if (mask == 8'hff && !w.optional) marks_vague[c][w.column] = 0;
+      foreach (connection[c].acks[i]) begin
+        ack_t a = connection[c].acks[i];
+        if (a.path == w.column && a.cycle + ACK_BOUND > k) begin
+          marks_vague[c][w.column] = 1;
+          flag_unknown[s] = 1;
+          if (flag_busy_until[s] < a.cycle + ACK_BOUND) flag_busy_until[s] = a.cycle + ACK_BOUND;
+        end
+      end
+    endfunction
+
     function void axi_accepted(pse_axi_txn t, int k);
       t.accept_cycle = k;
       live.push_back(t);
@@ -378,11 +413,14 @@
         int s = t.addr[16:15];
         t.lower = issued[s];
         t.lower_none = none[s];
-        if (t.write && eco && t.addr[2] && t.strb[2] && t.wdata[16]) begin
-          if (flag_busy_until[s] > k) flag_unknown[s] = 1;
-          else flag_value[s] = 0;
-          t.upper = flag_busy_until[s];
-          flag_busy_until[s] = 32'h7fffffff;
+        if (flag_clear(t)) begin
+          if (flag_busy_until[s] > k) begin
+            flag_unknown[s] = 1;
+          end else begin
+            flag_value[s] = 0;
+            flag_unknown[s] = 0;
+          end
+          flag_clears[s]++;
         end
         return;
       end
@@ -399,6 +437,7 @@
         for (int b = 0; b < 4; b++)
           if (t.strb[b]) w.mask[32*t.addr[2] + 8*b +: 8] = 8'hff;
         w.data[32*t.addr[2] +: 32] = t.wdata;
+        if (eco && w.mask[24:17] != 0) marks_rewritten(c, w, k);
         connection[c].add_cfg(w);
         trace(c, $sformatf("write column %0d mask %h data %h", w.column, w.mask, w.data));
       end
@@ -410,8 +449,15 @@
           live.delete(i);
           break;
         end
+      if (t.accepted && !t.cut && !t.early && flag_clear(t)) begin
+        int s = t.addr[16:15];
+        flag_clears[s]--;
+        flag_unknown[s] = 1;
+        if (flag_busy_until[s] < cycle + ACK_BOUND) flag_busy_until[s] = cycle + ACK_BOUND;
+      end
       if (t.accepted && t.write && !t.addr[19] && !table_address_bad(t.addr) && t.addr[14:10] <= RATE_COLUMN) begin
         int c = connection_at(t.addr[16:15], t.addr[9:3]);
+        if (t.addr[14:10] < PATHS && !t.addr[2] && t.strb[3:2] != 0) marks_vague[c][t.addr[14:10]] = 1;
         connection[c].cfg_optional(t.serial);
       end
     endfunction
@@ -515,8 +561,14 @@
         expect_resp(t, what, RESP_SLVERR);
         return;
       end
+      if (flag_clear(t)) begin
+        flag_clears[s]--;
+        if (flag_busy_until[s] < t.response_cycle) flag_busy_until[s] = t.response_cycle;
+        if (t.resp != RESP_OKAY) flag_unknown[s] = 1;
+      end
       if (t.uncertain) begin
         if (t.resp == RESP_SLVERR) begin
+          if (t.write && column < PATHS && !half && t.strb[3:2] != 0) marks_vague[c][column] = 1;
           if (t.write) connection[c].cfg_optional(t.serial);
           return;
         end
@@ -526,11 +578,7 @@
 
       if (column == STATUS_COLUMN) begin
         int upper;
-        if (t.write) begin
-          if (eco && half && t.strb[2] && t.wdata[16])
-            flag_busy_until[s] = t.upper > t.response_cycle ? t.upper : t.response_cycle;
-          return;
-        end
+        if (t.write) return;
         if (half == 0) begin
           upper = issued[s] + waiting_in(s);
           if (t.rdata < t.lower || t.rdata > upper)
@@ -539,15 +587,10 @@
           int lower = t.lower_none > 65535 ? 65535 : t.lower_none;
           upper = none[s] + waiting_in(s);
           if (upper > 65535) upper = 65535;
-          if (!revision_known) begin
-            eco = t.rdata[17];
-            revision_known = 1;
-            foreach (connection[c]) connection[c].eco = eco;
-          end
           if (t.rdata[31:18] != {8'(PATHS), 6'd0} || t.rdata[17] != eco || t.rdata[15:0] < lower || t.rdata[15:0] > upper)
             error($sformatf("slice %0d status high half reads %h, expected PATHS %0d, revision %0d and %0d to %0d",
                             s, t.rdata, PATHS, eco, lower, upper));
-          if (!eco || t.accept_cycle >= flag_busy_until[s]) begin
+          if (!eco || (flag_clears[s] == 0 && t.accept_cycle >= flag_busy_until[s])) begin
             if (eco && flag_unknown[s]) begin
               flag_value[s] = t.rdata[16];
               flag_unknown[s] = 0;
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -1052,6 +1052,13 @@
     for (int i = 0; i < CONNECTIONS; i++) enable_paths(i, 1, 500);
     axi_idle(100000);
 
+    // a loss-saturation flag in every slice that the first reset must clear
+    for (int s = 0; s < SLICES; s++)
+      for (int i = 0; i < 8; i++) ack(i % 2, connection_at(s, 9), 1, 0, model.now(), 1, 0, 500);
+    wait_lanes_empty();
+    cycles(model.ACK_BOUND);
+    for (int s = 0; s < SLICES; s++) axi_read(table_address(connection_at(s, 9), STATUS_COLUMN, 1), data);
+
     for (int round = 0; round < 2; round++) begin
       // traffic and a table read in flight when the reset comes
       fork
@@ -1292,6 +1299,7 @@
     bit [31:0] data32;
     int c = connection_at(0, 21);
     int d = connection_at(3, 77);
+    int f = connection_at(2, 110);
     int p0 = (c * 7) % PATHS;
     int p1 = (c * 7 + 5) % PATHS;
 
@@ -1325,7 +1333,7 @@
     void'(request(1, c, 1));
     wait_decisions();
 
-    // cost saturation and ties: the lowest index wins
+    // cost saturation and ties: a clear newest mark, then the lowest index wins
     write_column(d, 2, column_word(1, 16'h2222, 8'hff, 65535, 1000), 8'hff);
     write_column(d, 11, column_word(1, 16'hbbbb, 8'h00, 65535, 0), 8'hff);
     write_column(d, 6, column_word(1, 16'h6666, 8'h01, 65000, 60000), 8'hff);
@@ -1358,6 +1366,24 @@
       end
     end
 
+    // equal costs on the newest mark, a path against one in each level of the tree
+    for (int p = 0; p < PATHS; p++) begin
+      int e = connection_at(p % 4, 24 + p);
+      int q = p ^ (1 << (p % 4));
+      bit [7:0] p_marks[6] = '{8'h01, 8'h02, 8'h01, 8'h40, 8'h01, 8'h01};
+      bit [7:0] q_marks[6] = '{8'h02, 8'h01, 8'h01, 8'h80, 8'h02, 8'h02};
+      int p_rtt[6] = '{1000, 1000, 1000, 1000, 999, 65535};
+      int q_rtt[6] = '{1000, 1000, 1000, 1000, 1000, 65535};
+      write_column(e, RATE_COLUMN, rate_word(0, 1000, 0), 8'h0f);
+      for (int k = 0; k < 6; k++) begin
+        write_column(e, p, column_word(1, 16'h3000 + p, p_marks[k], p_rtt[k], 0), 8'hff);
+        write_column(e, q, column_word(k != 5, 16'h4000 + q, q_marks[k], q_rtt[k], 0), 8'hff);
+        axi_idle();
+        void'(request(k % 2, e, 0));
+        wait_decisions();
+      end
+    end
+
     // the exponent and the mark history over many acknowledgments
     for (int i = 0; i < 40; i++) begin
       ack(i % 2, d, 11, 700, model.now() - i, i >= 34 && i % 2 == 0, i == 37, 65535 - i);
@@ -1388,6 +1414,72 @@
     axi_write(table_address(d, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
     axi_read(table_address(d, STATUS_COLUMN, 1), data32);
 
+    // a write of full marks leaves the flag clear; on a disabled path, seven
+    // marks after a clear one leave it clear and the eighth sets it
+    write_column(f, 4, column_word(0, 0, 8'hff, 0, 0), 8'hff);
+    axi_idle();
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    ack(0, f, 4, 0, model.now(), 0, 0, 100);
+    for (int i = 0; i < 8; i++) begin
+      ack(i % 2, f, 4, 0, model.now(), i % 2, 1 - i % 2, 100);
+      wait_lanes_empty();
+      cycles(model.ACK_BOUND);
+      if (i >= 6) axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    end
+    read_entry(f, 4, 0);
+
+    // sticky through an unmarked acknowledgment and through writes that
+    // miss the strobe, the data bit or the half; then cleared
+    ack(1, f, 4, 0, model.now(), 0, 0, 100);
+    wait_lanes_empty();
+    cycles(model.ACK_BOUND);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hffff_ffff, 4'b1011);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hfffe_ffff, 4'b0100);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    axi_write(table_address(f, STATUS_COLUMN, 0), 32'hffff_ffff, 4'b1111);
+    for (int s = 0; s < SLICES; s++) axi_read(table_address(connection_at(s, 3), STATUS_COLUMN, 1), data32);
+    axi_write(table_address(f, STATUS_COLUMN, 1), 32'hffff_ffff, 4'b1111);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+
+    // back-to-back on both lanes, each acknowledgment on the marks of the
+    // one before: clear then marked from full, and eight marked from empty
+    write_column(f, 9, column_word(0, 0, 8'hff, 0, 0), 8'hff);
+    axi_idle();
+    ack(0, f, 9, 0, model.now(), 0, 0, 100);
+    ack(1, f, 9, 0, model.now(), 1, 0, 100);
+    wait_lanes_empty();
+    cycles(model.ACK_BOUND);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    write_column(f, 9, 0, 8'hff);
+    axi_idle();
+    for (int i = 0; i < 8; i++) ack(i % 2, f, 9, 0, model.now(), 1, 1, 100);
+    wait_lanes_empty();
+    cycles(model.ACK_BOUND);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    read_entry(f, 9, 0);
+
+    // a clear among acknowledgments that keep the marks full: those taken
+    // after its response set the flag again
+    fork
+      for (int i = 0; i < 150; i++) begin
+        ack(i % 2, f, 9, 0, model.now(), 1, 0, 100);
+        cycles(2);
+      end
+      begin
+        cycles(60);
+        axi_write(table_address(f, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
+        axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+      end
+    join
+    wait_lanes_empty();
+    cycles(model.ACK_BOUND);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+    read_entry(f, 9, 0);
+    axi_write(table_address(f, STATUS_COLUMN, 1), 32'h0001_0000, 4'b0100);
+    axi_read(table_address(f, STATUS_COLUMN, 1), data32);
+
     // bytes saturate at zero
     ack(1, d, 6, 65535, model.now(), 0, 0, 65535);
     ack(1, d, 6, 65535, model.now(), 0, 0, 65535);
