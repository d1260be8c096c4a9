diff --git a/tb/icache_tb.sv b/tb/icache_tb.sv
--- a/tb/icache_tb.sv
+++ b/tb/icache_tb.sv
@@ -2514,6 +2514,196 @@
       expect_counters(0, count, 0, 0, $sformatf("model case hand-off, offset %0d", offset));
       clear_errors();
     end
+
+    // The same hand-off with every other miss slot busy. Six misses of other
+    // sets are held, so that O's refetch takes the last free miss slot and
+    // gets no fill buffer until they are released. O is requested at each
+    // edge from 4 before to 6 after the release of N's read, in a set of each
+    // pipe. Until the held misses are released only N's install slot can
+    // lower snoop_ready, which marks its slot edge 0. O's lookup reads the
+    // tags 2 edges after its request and reserves way 3 at edge 6. By the
+    // Instruction cache specification, sections 7.2 and 7.4, a lookup after
+    // N's tag write at slot edge 1 misses O. A refetch whose lookup came
+    // before it takes way 3 if it reserves the way before the commit at slot
+    // edge -1, and otherwise only delivers O, so that N stays in way 3. At
+    // either edge itself both outcomes are allowed.
+    for (int trial = 0; trial < 22; trial++) begin
+      int offset;
+      int unsigned target;
+      int unsigned reads_other;
+      int unsigned first_access;
+      int unsigned first_cycle;
+      int unsigned early;
+      int unsigned installs;
+      int unsigned held [6];
+      int polls;
+      int expect_refetch;
+      int expect_line;
+      int expect_other;
+      longint unsigned released;
+      longint unsigned request;
+      longint unsigned commit;
+      longint unsigned tag_read;
+      longint unsigned tag_write;
+      longint unsigned reserve;
+      bit line_hit;
+      bit other_hit;
+      string line_seen;
+      string other_seen;
+      string what;
+      string outcome;
+      string timing;
+      offset = trial / 2 - 4;
+      set = 8'h80 + trial;
+      line = line_at(16'h730, set);
+      other = line_at(16'h731, set);
+      watched_line = other;
+      what = $sformatf("hand-off with the other slots busy, pipe %0d offset %0d", set & 1, offset);
+      preload(0, other, 1, 3);
+      inject_bits(data_path(set & 1, 0), data_address(other, 3), 64'h1 << ((7 * trial + 3) % 64));
+      cycles(2);
+      axi_hold[line] = 1'b1;
+      start_walk(0, line, 3);
+      while (reads_of(line) == 0) begin
+        @(posedge clk);
+      end
+
+      // Misses held in the other slots
+      for (int index = 0; index < 6; index++) begin
+        held[index] = line_at(16'h740 + trial, 8'hc0 + index);
+        axi_hold[held[index]] = 1'b1;
+        fetch(2 + index % 2, held[index]);
+      end
+      while (axi_outstanding < 4) begin
+        @(posedge clk);
+      end
+      cycles(axi_latency_max + 8);
+      reads_other = reads_of(other);
+      target = delivered[1] + 1;
+      first_access = copy2_accesses;
+      first_cycle = copy2_cycles.size();
+
+      // Release of N and request of O
+      fork
+        begin
+          cycles(4);
+          released = cycle;
+          axi_hold[line] = 1'b0;
+        end
+        begin
+          cycles(4 + offset);
+          fetch(1, other);
+        end
+      join
+      polls = 0;
+      do begin
+        reg_read(REG_STATUS, status);
+        polls++;
+      end while (status[0] && polls < 400);
+      if (status[0]) begin
+        fail($sformatf("%s: preload walker still busy", what));
+      end
+      cycles(16);
+      early = copy2_accesses - first_access;
+      request = watched_request;
+      commit = (early > 0) ? copy2_cycles[first_cycle] - 1 : 0;
+      tag_read = request + 2;
+      tag_write = commit + 2;
+      reserve = request + 6;
+      if (early > 1) begin
+        fail($sformatf("%s: snoop_ready low in %0d cycles before the held misses, expected 0 or 1", what, early));
+      end
+
+      // Release of the held misses
+      for (int index = 0; index < 6; index++) begin
+        axi_hold[held[index]] = 1'b0;
+      end
+      wait_delivered(1, target);
+      if (!last_error[1] && last_data[1] !== line_data(other, version_of(other))) begin
+        fail($sformatf("%s: line %07h delivered old data", what, other));
+      end
+      wait_walker();
+      installs = copy2_accesses - first_access;
+      reads_other = reads_of(other) - reads_other;
+      reg_read(REG_ERR_DATA, count);
+      if (reads_other != 1) begin
+        fail($sformatf("%s: line %07h read %0d times, expected once", what, other, reads_other));
+      end
+
+      // Expected outcome: 1 hit, 0 miss, -1 either
+      if (early == 0) begin
+        timing = "no install slot for N";
+        expect_refetch = 1;
+      end else begin
+        timing = $sformatf("request at %0d, commit at %0d", longint'(request) - longint'(released),
+                           longint'(commit) - longint'(released));
+        if (tag_read > tag_write) begin
+          expect_refetch = 0;
+        end else if (tag_read < tag_write) begin
+          expect_refetch = 1;
+        end else begin
+          expect_refetch = -1;
+        end
+      end
+      if (expect_refetch >= 0 && count != expect_refetch) begin
+        fail($sformatf("%s: ERR_DATA %0d, expected %0d (%s)", what, count, expect_refetch, timing));
+      end
+      if (count == 0) begin
+        outcome = "O missed after N's install";
+        expect_line = 1;
+        expect_other = 1;
+      end else if (early == 0 || reserve < commit) begin
+        outcome = "walker fill lost its install to the refetch";
+        expect_line = 0;
+        expect_other = 1;
+      end else if (reserve > commit) begin
+        outcome = "refetch only delivered O";
+        expect_line = 1;
+        expect_other = 0;
+      end else begin
+        outcome = "refetch reserved the way at the commit edge";
+        expect_line = -1;
+        expect_other = -1;
+      end
+
+      // Both lines looked up
+      fetch_wait(0, line, reads);
+      line_hit = (reads == 0);
+      if (!last_error[0] && last_data[0] !== line_data(line, version_of(line))) begin
+        fail($sformatf("%s: line %07h delivered old data", what, line));
+      end
+      if (line_hit && last_latency[0] > LATENCY_LIMIT) begin
+        fail($sformatf("%s: walked line %07h hit in %0d cycles", what, line, last_latency[0]));
+      end
+      fetch_wait(3, other, reads);
+      other_hit = (reads == 0);
+      if (!last_error[3] && last_data[3] !== line_data(other, version_of(other))) begin
+        fail($sformatf("%s: line %07h delivered old data", what, other));
+      end
+      line_seen = "missed";
+      if (line_hit) begin
+        line_seen = "hit";
+      end
+      other_seen = "missed";
+      if (other_hit) begin
+        other_seen = "hit";
+      end
+      if ((expect_line >= 0 && line_hit != expect_line) || (expect_other >= 0 && other_hit != expect_other)
+          || (line_hit == other_hit && count != 0)) begin
+        fail($sformatf("%s, %s (%s): walked line %s, refetched line %s", what, outcome, timing,
+                       line_seen, other_seen));
+      end
+
+      // Installs: N's slot, the six held misses and O's
+      if (installs != early + 6 + ((count == 0 || other_hit) ? 1 : 0)) begin
+        fail($sformatf("%s, %s: snoop_ready low in %0d cycles, expected %0d", what, outcome, installs,
+                       early + 6 + ((count == 0 || other_hit) ? 1 : 0)));
+      end
+      $display("model_cases: %s, %s (%s), ERR_DATA %0d, walked line %s, refetched line %s", what, outcome,
+               timing, count, line_seen, other_seen);
+      expect_counters(0, count, 0, 0, what);
+      clear_errors();
+    end
     axi_arready_percent = 80;
     axi_rvalid_percent = 85;
     reg_write(REG_LOCK, 32'h0);
