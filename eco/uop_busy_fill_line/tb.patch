--- a/tb/uoc_tb.sv
+++ b/tb/uoc_tb.sv
@@ -255,6 +255,7 @@
   int busy_in_bank[BANKS];
   int busy_total;
   bit recording;
+  bit slot_seen;
   response_t responses[$];
 
   // all-hit window of the workload
@@ -462,7 +463,8 @@
           max_lookup_latency = latency;
         if (latency != LOOKUP_LATENCY)
           fail($sformatf("response to the lookup of cycle %0d after %0d cycles", entry.cycle, latency));
-        text = model.check(entry.cycle, entry.addr, entry.ctx, entry.dirs, entry.must_hit, uop_hit, uop_busy, uop_count, uop_data);
+        text = model.check(entry.cycle, entry.addr, entry.ctx, entry.dirs, entry.must_hit, entry.run >= FILL_SLOT_WAIT + 1,
+                           uop_hit, uop_busy, uop_count, uop_data);
         if (text != "")
           fail($sformatf("lookup of cycle %0d: %s", entry.cycle, text));
         if (entry.outcome == EXPECT_MISS && uop_hit === 1'b1)
@@ -484,6 +486,8 @@
           record.busy = uop_busy === 1'b1;
           record.count = int'(uop_count);
           responses.push_back(record);
+          if (record.busy && !record.hit)
+            slot_seen = 1;
         end
         if (uop_hit === 1'b1) begin
           if (entry.cycle >= reset_rise)
@@ -514,20 +518,19 @@
     end
   endfunction
 
-  // uop_busy marks a miss whose tag read a fill's slot took. A fill takes a slot from a lookup only
-  // after 16 cycles of waiting with a lookup in the bank's tag stage in every one of them, so the
-  // lookup that loses it is the 17th or later of a run to its bank, and a fill takes at most two
-  // slots. A lookup of a line known to stay in its set misses only that way, so without
-  // uop_busy it is an error.
+  // uop_busy marks a miss whose tag read a fill's slot took, or a miss of a line that a fill is
+  // writing. A fill takes a slot from a lookup only after 16 cycles of waiting with a lookup in
+  // the bank's tag stage in every one of them, so the lookup that loses it is the 17th or later
+  // of a run to its bank, which the model checks, and a fill takes at most two slots. Busy misses
+  // that a fill in flight can explain are left out of that count. A lookup of a line known to
+  // stay in its set misses only on a slot, so without uop_busy it is an error.
   function automatic void check_busy(lookup_t entry);
     int bank;
     bank = addr_bank(entry.addr);
     if (uop_busy === 1'b1 && uop_hit === 1'b0) begin
-      busy_in_bank[bank]++;
       busy_total++;
-      if (entry.run < FILL_SLOT_WAIT + 1)
-        fail($sformatf("lookup of %s in cycle %0d missed with uop_busy after a run of %0d lookups to bank %0d",
-                       hex_addr(entry.addr), entry.cycle, entry.run, bank));
+      if (!model.may_flag(entry.addr, entry.ctx, entry.dirs, entry.cycle))
+        busy_in_bank[bank]++;
       if (busy_in_bank[bank] > 2 * model.closed_in_bank[bank])
         fail($sformatf("bank %0d gave %0d misses with uop_busy for %0d lines built into it", bank, busy_in_bank[bank],
                        model.closed_in_bank[bank]));
@@ -868,10 +871,13 @@
   // waits until LINES reaches the number of commits expected since the last core reset
   task automatic wait_lines(int expected);
     logic [31:0] value;
+    longint mark;
     for (int attempt = 0; attempt < 60; attempt++) begin
+      mark = cycle;
       apb_read(REG_LINES, value);
       if (value == expected) begin
         commits_confirmed = expected;
+        model.settle(mark, cycle);
         return;
       end
       if (value > expected)
@@ -2284,29 +2290,139 @@
     return block_address(48'h0000_4c00_0000 + va_t'(16384 * tag), bank, set) + va_t'(4 * (set % 8));
   endfunction
 
-  // Looks the bank up in every cycle from four cycles before the groups are sent until
-  // STREAM_TAIL cycles after, and keeps the responses. Half the lookups go to the probes of the
-  // case, a quarter to lines of other sets that must hit or miss with uop_busy, and a quarter
-  // to addresses of the bank that no line holds.
-  task automatic stream_fill(int bank, probe_t probes[$], uoc_line others[$], group_t groups[$], bit kept, output uoc_line line);
+  // A fill that a stream follows. gap is the cycle left without a lookup, which frees the first
+  // slot, and drop the acceptance of a snoop that abandons the fill (-1 when there is none).
+  // judge_fills sets the slots and valid, the first lookup that can hit the new line.
+  typedef struct {
+    uoc_line line;
+    bit kept;
+    bit two_pages;
+    int backptr;
+    longint gap;
+    longint drop;
+    longint first;
+    longint second;
+    longint valid;
+  } fill_t;
+
+  // lookup patterns of a stream
+  localparam int STREAM_EVERY_CYCLE = 0;
+  localparam int STREAM_EVERY_OTHER = 1;
+  localparam int STREAM_RANDOM_GAPS = 2;
+
+  // stream settings, which stream_defaults restores
+  probe_t stream_late[$];
+  bit stream_only_probes;
+  int stream_gap;
+  bit stream_drop;
+  ppn_t stream_drop_page;
+  int stream_tail;
+  int stream_pattern;
+  int stream_idle_percent;
+  longint stream_sent;
+  longint stream_accept;
+
+  function automatic void stream_defaults();
+    stream_late.delete();
+    stream_only_probes = 0;
+    stream_gap = -1;
+    stream_drop = 0;
+    stream_drop_page = '0;
+    stream_tail = STREAM_TAIL;
+    stream_pattern = STREAM_EVERY_CYCLE;
+    stream_idle_percent = 0;
+  endfunction
+
+  function automatic probe_t entry_probe(va_t addr, ctx_t ctx, logic [1:0] dirs);
+    probe_t probe;
+    probe.addr = addr;
+    probe.ctx = ctx;
+    probe.dirs = dirs;
+    return probe;
+  endfunction
+
+  function automatic fill_t new_fill(uoc_line line, bit kept, bit two_pages);
+    fill_t fill;
+    fill.line = line;
+    fill.kept = kept;
+    fill.two_pages = two_pages;
+    fill.backptr = two_pages ? 4 : 2;
+    fill.gap = -1;
+    fill.drop = -1;
+    fill.first = -1;
+    fill.second = -1;
+    fill.valid = -1;
+    return fill;
+  endfunction
+
+  // A stream is served by one process, so that the bench holds one copy of it
+  bit stream_request;
+  int stream_bank;
+  probe_t stream_probes[$];
+  uoc_line stream_others_lines[$];
+  group_t stream_groups[$];
+  bit stream_kept_line;
+  uoc_line stream_built[$];
+
+  task automatic stream_fill(int bank, probe_t probes[$], uoc_line others[$], group_t groups[$], bit kept,
+                             output uoc_line built[$]);
+    stream_bank = bank;
+    stream_probes = probes;
+    stream_others_lines = others;
+    stream_groups = groups;
+    stream_kept_line = kept;
+    stream_request = 1;
+    wait (!stream_request);
+    built = stream_built;
+  endtask
+
+  initial begin
+    stream_request = 0;
+    forever begin
+      wait (stream_request);
+      serve_stream();
+      stream_request = 0;
+    end
+  end
+
+  // Looks the bank up in every cycle from four cycles before the groups are sent until the tail
+  // after them, and keeps the responses. Half the lookups go to the probes of the case, joined
+  // by the late probes once the first miss with uop_busy is back, a quarter to lines of other
+  // sets that must hit or miss with uop_busy, and a quarter to addresses of the bank that no
+  // line holds. With only_probes set every lookup goes to the probes. The gap is counted from
+  // the first group, and the drop page is snooped as soon as the first busy miss is back.
+  task automatic serve_stream();
     bit stop;
     int choice;
     probe_t probe;
+    longint mark;
+    uoc_line built[$];
 
     responses.delete();
     recording = 1;
+    slot_seen = 0;
     stop = 0;
+    stream_sent = NEVER;
+    stream_accept = -1;
     fork
       begin
         while (!stop) begin
-          choice = rng.below(4);
-          if (choice < 2) begin
-            probe = probes[rng.below(probes.size())];
+          choice = stream_only_probes ? 0 : rng.below(4);
+          if (stream_gap >= 0 && stream_sent != NEVER && cycle + 1 == stream_sent + stream_gap) begin
+            lookup_idle();
+          end else if (stream_pattern == STREAM_EVERY_OTHER && cycle % 2 == 0 ||
+                       stream_pattern == STREAM_RANDOM_GAPS && rng.chance(stream_idle_percent)) begin
+            lookup_idle();
+          end else if (choice < 2) begin
+            if (slot_seen && stream_late.size() > 0 && rng.chance(50))
+              probe = stream_late[rng.below(stream_late.size())];
+            else
+              probe = stream_probes[rng.below(stream_probes.size())];
             lookup(probe.addr, probe.ctx, probe.dirs, 0);
           end else if (choice == 2) begin
-            lookup_expect(others[rng.below(others.size())], EXPECT_HIT_OR_BUSY);
+            lookup_expect(stream_others_lines[rng.below(stream_others_lines.size())], EXPECT_HIT_OR_BUSY);
           end else begin
-            lookup(block_address(48'h0000_4d00_0000, bank, rng.below(SETS)) + va_t'(2 * rng.below(32)),
+            lookup(block_address(48'h0000_4d00_0000, stream_bank, rng.below(SETS)) + va_t'(2 * rng.below(32)),
                    STREAM_CTX ^ 12'h800, 2'(rng.below(4)), 0);
           end
         end
@@ -2314,32 +2430,119 @@
       end
       begin
         wait_cycles(4);
-        build_one(groups, line);
-        if (kept && line != null)
-          line.kill(0, "not written, since the bank holds its tag entry");
-        wait_cycles(STREAM_TAIL);
+        mark = cycle;
+        stream_sent = cycle + 1;
+        build_path_groups(stream_groups, 0);
+        lines_since(mark, built);
+        if (stream_kept_line)
+          foreach (built[i])
+            built[i].kill(0, "not written, since the bank holds its tag entry");
+        wait_cycles(stream_tail);
         stop = 1;
       end
+      begin
+        while (stream_drop && !slot_seen && !stop)
+          @(negedge clk);
+        if (stream_drop && slot_seen) begin
+          snoop(0, stream_drop_page, 1);
+          stream_accept = last_accept_cycle;
+        end
+      end
     join
     wait_cycles(LOOKUP_LATENCY + 2);
     recording = 0;
+    if (stream_drop)
+      commits_expected -= built.size();
     wait_lines(commits_expected);
+    stream_built = built;
   endtask
 
-  // The lookups that lost their tag read to the fill: one for a kept line, two 18 cycles apart
-  // for a line that is written, since the second slot waits 16 cycles after the victim cycle.
-  function automatic void slot_lookups(int bank, int expected, ref longint slots[$]);
-    slots.delete();
-    foreach (responses[i])
-      if (responses[i].busy)
-        slots.push_back(responses[i].cycle);
-    if (slots.size() != expected) begin
-      fail($sformatf("fill into bank %0d under a lookup every cycle gave %0d misses with uop_busy, expected %0d",
-                     bank, slots.size(), expected));
-    end else if (expected == 2 && slots[1] - slots[0] != FILL_SLOT_WAIT + 2) begin
-      fail($sformatf("fill into bank %0d: misses with uop_busy in cycles %0d and %0d, expected %0d apart",
-                     bank, slots[0], slots[1], FILL_SLOT_WAIT + 2));
+  // Finds the slots of a list of fills into one bank under a lookup in every cycle, then judges
+  // uop_busy in every response. A fill's first slot is its gap or the first busy miss after the
+  // fill before it. A written line takes its second slot 18 cycles later, since that slot waits
+  // 16 cycles after the victim cycle, and its valid bit is set two cycles after that, so the
+  // lookup two cycles after the second slot hits. A line on two pages may take two more
+  // cycles, which its first hit tells. Busy is due exactly on the slots and on the misses that
+  // the line being written would hit, from the lookup after the first slot up to the valid bit,
+  // or up to the acceptance of a snoop that drops the fill.
+  function automatic void judge_fills(int bank, ref fill_t fills[$]);
+    longint from;
+    longint limit;
+    bit found;
+
+    from = -1;
+    foreach (fills[k]) begin
+      fills[k].first = fills[k].gap;
+      fills[k].second = -1;
+      fills[k].valid = -1;
+      if (fills[k].gap < 0)
+        foreach (responses[i])
+          if (fills[k].first < 0 && responses[i].cycle > from && responses[i].busy)
+            fills[k].first = responses[i].cycle;
+      if (fills[k].first < 0 || fills[k].line == null) begin
+        fail($sformatf("fill %0d into bank %0d: no first slot seen", k, bank));
+        fills.delete();
+        return;
+      end
+      from = fills[k].first;
+      if (fills[k].kept)
+        continue;
+      if (fills[k].drop >= 0) begin
+        if (fills[k].drop >= fills[k].first + FILL_SLOT_WAIT + 2)
+          fail($sformatf("fill into bank %0d: the snoop accepted in cycle %0d came after the second slot", bank, fills[k].drop));
+        fills[k].valid = fills[k].drop;
+        from = fills[k].drop - 1;
+        continue;
+      end
+      fills[k].second = fills[k].first + FILL_SLOT_WAIT + 2;
+      fills[k].valid = fills[k].second + 2;
+      if (fills[k].two_pages) begin
+        limit = fills[k].second + 4;
+        found = 0;
+        foreach (responses[i])
+          if (!found && responses[i].cycle >= fills[k].valid && responses[i].cycle <= limit && responses[i].hit &&
+              fills[k].line.flags(responses[i].addr, responses[i].ctx, responses[i].dirs)) begin
+            fills[k].valid = responses[i].cycle;
+            found = 1;
+          end
+        if (!found)
+          fills[k].valid = limit;
+      end
+      from = fills[k].valid - 1;
     end
+    judge_busy(bank, fills);
+  endfunction
+
+  // Busy is due exactly on the slots and on the misses that a line being written would hit, from
+  // the lookup after its first slot up to its valid bit.
+  function automatic void judge_busy(int bank, fill_t fills[$]);
+    bit expected;
+
+    foreach (responses[i]) begin
+      expected = 0;
+      foreach (fills[k]) begin
+        if (responses[i].cycle == fills[k].first || responses[i].cycle == fills[k].second)
+          expected = 1;
+        if (responses[i].cycle > fills[k].first && responses[i].cycle < fills[k].valid &&
+            fills[k].line.flags(responses[i].addr, responses[i].ctx, responses[i].dirs))
+          expected = 1;
+      end
+      if (responses[i].busy != expected)
+        fail($sformatf("fill into bank %0d: lookup of %s ctx %03h dirs %b in cycle %0d %s with uop_busy %0d, expected %0d",
+                       bank, hex_addr(responses[i].addr), responses[i].ctx, responses[i].dirs, responses[i].cycle,
+                       responses[i].hit ? "hit" : "missed", responses[i].busy, expected));
+    end
+  endfunction
+
+  // the response of an entry point against the old line before the first slot, no line in the
+  // window and the new line from valid on
+  function automatic void entry_window(response_t response, fill_t fill, int old_count, int new_count, string what);
+    if (response.cycle == fill.first || response.cycle == fill.second || response.cycle > fill.first && response.cycle < fill.valid)
+      expect_response(response, 0, 0, {what, ", inside the fill"});
+    else if (response.cycle < fill.first)
+      expect_response(response, old_count > 0, old_count, {what, ", before the first slot"});
+    else
+      expect_response(response, new_count > 0, new_count, {what, ", after the valid bit"});
   endfunction
 
   function automatic void expect_response(response_t response, bit hit, int count, string what);
@@ -2356,7 +2559,7 @@
   uoc_line stream_others[BANKS][$];
   uoc_line stream_set[BANKS][WAYS];
   uoc_set_order stream_order[BANKS];
-  int cleared_misses[2];
+  int window_misses[2];
 
   task automatic stream_lines(bit with_set);
     int first_ways[WAYS] = '{0, 2, 1, 3};
@@ -2364,6 +2567,7 @@
     uoc_line line;
     int way;
 
+    stream_defaults();
     for (int bank = 0; bank < BANKS; bank++) begin
       groups = {straight_group(1, 1, stream_entry(bank, 11, 0), STREAM_CTX, 3)};
       build_one(groups, stream_kept[bank]);
@@ -2396,13 +2600,13 @@
   // A fill whose exact tag entry is valid keeps the line and ends after its first slot. The copy
   // holds other operations and immediates under the same tag entry, so a bank that wrote the
   // data again would return them. Under a lookup every cycle the line hits throughout but for
-  // the one lookup whose tag read the fill takes.
+  // the one lookup whose tag read the fill takes, and no other response carries uop_busy.
   task automatic run_kept_line();
-    uoc_line copy;
+    uoc_line built[$];
     uoc_line others[$];
     probe_t probes[$];
     group_t groups[$];
-    longint slots[$];
+    fill_t fills[$];
 
     stream_lines(0);
     for (int bank = 0; bank < BANKS; bank++) begin
@@ -2410,12 +2614,15 @@
       others = stream_others[bank];
       others.push_back(stream_same[bank]);
       groups = {straight_group(1, 1, stream_kept[bank].start, STREAM_CTX, 3)};
-      stream_fill(bank, probes, others, groups, 1, copy);
-      slot_lookups(bank, 1, slots);
+      stream_fill(bank, probes, others, groups, 1, built);
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 1, 0)};
+      judge_fills(bank, fills);
       foreach (responses[i])
         if (!responses[i].busy && is_probe(responses[i], probes[0]))
           expect_response(responses[i], 1, 3, "kept line");
-      if (copy != null && copy.data == stream_kept[bank].data)
+      if (built[0].data == stream_kept[bank].data)
         fail("kept line: the copy holds the same micro-ops as the cached line");
     end
 
@@ -2427,45 +2634,46 @@
     check_traffic_counters();
   endtask
 
-  // Misses on ways that a real replacement has cleared carry no uop_busy, from the victim cycle
-  // after the first slot until the valid bit is set two cycles after the second slot. In set 23
-  // line B, one taken branch, replaces A at the same entry point, so lookups of the entry with
-  // B's direction hit A up to the first slot and B after the window. In set 59 a fifth line
-  // replaces the pseudo-LRU way, which the hits before the victim choice decide.
+  // Misses of the incoming line carry uop_busy from the lookup after the first slot until the
+  // valid bit is set, and misses on the other ways that the fill clears do not. In set 23 line
+  // B, one taken branch, replaces A at the same entry point: lookups with B's direction hit A up
+  // to the first slot, miss busy in the window and hit B after it, and lookups with the other
+  // direction miss without uop_busy from the window on. In set 59 a fifth line replaces the
+  // pseudo-LRU way, which the hits before the victim choice decide, and that way's misses
+  // carry no uop_busy.
   task automatic run_busy_miss();
-    uoc_line line;
+    uoc_line built[$];
     uoc_line others[$];
+    uoc_set_order order;
     probe_t probes[$];
     group_t groups[$];
-    longint slots[$];
+    fill_t fills[$];
     logic [1:0] taken;
+    int way;
 
-    cleared_misses = '{0, 0};
+    window_misses = '{0, 0};
     stream_lines(1);
     for (int bank = 0; bank < BANKS; bank++) begin
       taken = {rng.chance(50) ? 1'b1 : 1'b0, 1'b1};
       probes.delete();
-      probes.push_back('{stream_same[bank].start, STREAM_CTX, taken});
+      probes.push_back(entry_probe(stream_same[bank].start, STREAM_CTX, taken));
+      probes.push_back(entry_probe(stream_same[bank].start, STREAM_CTX, taken ^ 2'b01));
       others = stream_others[bank];
       others.push_back(stream_kept[bank]);
       entry_groups(1, stream_same[bank].start, STREAM_CTX, groups);
-      stream_fill(bank, probes, others, groups, 0, line);
-      slot_lookups(bank, 2, slots);
-      if (slots.size() == 2) begin
-        foreach (responses[i]) begin
-          if (responses[i].busy || !is_probe(responses[i], probes[0]))
-            continue;
-          if (responses[i].cycle < slots[0])
-            expect_response(responses[i], 1, entry_count(0), "same-line replacement, before the first slot");
-          else if (responses[i].cycle <= slots[1] + 1) begin
-            expect_response(responses[i], 0, 0, "same-line replacement, cleared way");
-            cleared_misses[0]++;
-          end
-          else
-            expect_response(responses[i], 1, entry_count(1), "same-line replacement, after the valid bit");
-        end
+      stream_fill(bank, probes, others, groups, 0, built);
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 0, 0)};
+      judge_fills(bank, fills);
+      if (fills.size() == 1) begin
+        order = new();
+        void'(order.fill(stream_same[bank], 0));
+        set_window(order, 23, fills[0], way);
+        if (way != 0)
+          fail($sformatf("same-line replacement: prediction writes B of bank %0d into way %0d, not A's way", bank, way));
       end
-      model.supersede(line == null ? cycle : line.close_cycle, cycle);
+      model.supersede(built[0].close_cycle, cycle);
     end
 
     for (int bank = 0; bank < BANKS; bank++) begin
@@ -2473,57 +2681,485 @@
       for (int i = 0; i < WAYS; i++)
         probes.push_back(line_probe(stream_set[bank][i]));
       groups = {straight_group(1, 1, stream_entry(bank, 59, WAYS + 1), STREAM_CTX, 4)};
-      probes.push_back('{groups[0].addr, STREAM_CTX, 2'(rng.below(4))});
-      stream_fill(bank, probes, stream_others[bank], groups, 0, line);
-      slot_lookups(bank, 2, slots);
-      if (slots.size() == 2 && line != null)
-        set_window(bank, line, slots);
+      probes.push_back(entry_probe(groups[0].addr, STREAM_CTX, 2'(rng.below(4))));
+      stream_fill(bank, probes, stream_others[bank], groups, 0, built);
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 0, 0)};
+      judge_fills(bank, fills);
+      if (fills.size() == 1)
+        set_window(stream_order[bank], 59, fills[0], way);
     end
 
-    // both kinds of cleared way must have been looked up inside their windows
-    $display("NOTE cleared ways: %0d misses without uop_busy after a same-line replacement, %0d after a pseudo-LRU one",
-             cleared_misses[0], cleared_misses[1]);
-    if (cleared_misses[0] == 0 || cleared_misses[1] == 0)
-      fail("busy_miss: a cleared way was not looked up inside its window");
+    // both kinds of miss must have been seen inside the windows
+    $display("NOTE fill windows: %0d misses with uop_busy on the incoming line, %0d without it on cleared ways",
+             window_misses[0], window_misses[1]);
+    if (window_misses[0] == 0 || window_misses[1] == 0)
+      fail("busy_miss: the incoming line or a cleared way was not looked up inside a window");
     check_traffic_counters();
   endtask
 
-  // Replays the set's hits up to the first slot, takes the victim from the tree, and checks the
-  // cleared way and the new line through the window and after it.
-  function automatic void set_window(int bank, uoc_line line, longint slots[$]);
-    uoc_set_order order;
+  // Replays the hits of a set of the stream's context up to the first slot, opens the fill in the
+  // prediction at the victim choice and closes it at the valid bit, and checks every other
+  // response of the set against the prediction, uop_busy included. way is where the prediction
+  // writes the line.
+  function automatic void set_window(uoc_set_order order, int set, fill_t fill, output int way);
     uoc_line held;
-    uoc_line victim;
-    int way;
+    bit opened;
+    bit flagged;
 
-    order = stream_order[bank];
-    victim = null;
+    opened = 0;
+    way = -1;
     foreach (responses[i]) begin
-      if (responses[i].busy || addr_set(responses[i].addr) != 59 || responses[i].ctx != STREAM_CTX)
+      if (addr_set(responses[i].addr) != set || responses[i].ctx != STREAM_CTX)
         continue;
-      if (responses[i].cycle > slots[0] && victim == null) begin
-        way = order.lru_way();
-        victim = order.ways[way];
-        void'(order.fill(line, responses[i].cycle));
-        if (order.ways[way] != line)
-          fail($sformatf("stream set: prediction writes the fifth line of bank %0d elsewhere than way %0d", bank, way));
-      end
-      if (victim != null && responses[i].cycle <= slots[1] + 1 &&
-          (responses[i].addr == victim.start || responses[i].addr == line.start)) begin
-        expect_response(responses[i], 0, 0, responses[i].addr == line.start ? "pseudo-LRU replacement, new line before its valid bit"
-                                                                            : "pseudo-LRU replacement, cleared way");
-        if (responses[i].addr == victim.start)
-          cleared_misses[1]++;
+      if (responses[i].cycle == fill.first || responses[i].cycle == fill.second)
         continue;
-      end
+      if (!opened && responses[i].cycle > fill.first) begin
+        way = order.open_fill(fill.line, responses[i].cycle);
+        opened = 1;
+      end
+      if (opened && responses[i].cycle >= fill.valid)
+        order.close_fill();
+      flagged = order.flags(responses[i].addr, responses[i].ctx, responses[i].dirs);
       held = order.lookup(responses[i].addr, responses[i].ctx, responses[i].dirs);
       expect_response(responses[i], held != null, held == null ? 0 : held.count,
-                      victim == null ? "pseudo-LRU replacement, before the first slot" : "pseudo-LRU replacement, after the victim choice");
+                      $sformatf("set %0d, %s", set, !opened ? "before the first slot" : (order.pending != null ? "inside the fill" : "after the valid bit")));
+      if (responses[i].busy != flagged)
+        fail($sformatf("set %0d: lookup of %s dirs %b in cycle %0d with uop_busy %0d, the prediction gives %0d", set,
+                       hex_addr(responses[i].addr), responses[i].dirs, responses[i].cycle, responses[i].busy, flagged));
+      if (order.pending != null && !responses[i].hit)
+        window_misses[flagged ? 0 : 1]++;
+    end
+    order.close_fill();
+    if (!opened)
+      fail($sformatf("stream set: no lookup of set %0d after the first slot", set));
+  endfunction
+
+  // lines at one entry point, straight, the first group of four and the rest after it
+  function automatic void straight_line(va_t entry, ctx_t ctx, int count, ref group_t groups[$]);
+    groups.delete();
+    if (count <= 4) begin
+      groups.push_back(straight_group(1, 1, entry, ctx, count));
+    end else begin
+      groups.push_back(straight_group(1, 0, entry, ctx, 4));
+      groups.push_back(straight_group(0, 1, entry + 16, ctx, count - 4));
+    end
+  endfunction
+
+  // The example of the interface: a lookup of entry point E in every cycle and a fill of a
+  // longer line at E. The first fill forces both slots and gives the distance from the groups to
+  // the first slot. The next two leave one cycle without a lookup half way through the first
+  // slot's wait, so the first slot is free and the second forced, and the last of them brings a
+  // line on two pages. Every miss of E inside a fill must carry uop_busy, and the lookup whose
+  // tag stage is the cycle that sets the valid bit must hit.
+  task automatic run_fill_line();
+    int counts[4] = '{2, 4, 6, SLOTS};
+    int missed[3];
+    int offset;
+    int bank;
+    va_t entry;
+    ctx_t ctx;
+    group_t groups[$];
+    uoc_line built[$];
+    uoc_line none[$];
+    uoc_line old;
+    probe_t probes[$];
+    fill_t fills[$];
+
+    bank = 1;
+    ctx = 12'h3d9;
+    entry = block_address(48'h0000_4e00_0000, bank, 29) + va_t'(2 * rng.below(16));
+    straight_line(entry, ctx, counts[0], groups);
+    build_one(groups, old);
+    wait_lines(commits_expected);
+
+    stream_defaults();
+    stream_only_probes = 1;
+    probes.delete();
+    for (int dirs = 0; dirs < 4; dirs++)
+      probes.push_back(entry_probe(entry, ctx, 2'(dirs)));
+    offset = -1;
+    for (int round = 0; round < 3; round++) begin
+      straight_line(entry, ctx, counts[round + 1], groups);
+      if (round == 2)
+        groups[1] = on_pages(groups[1], entry + 16, entry + 48'h1000);
+      stream_gap = offset;
+      stream_fill(bank, probes, none, groups, 0, built);
+      if (built.size() != 1)
+        return;
+      fills = {new_fill(built[0], 0, round == 2)};
+      fills[0].gap = offset < 0 ? -1 : stream_sent + offset;
+      judge_fills(bank, fills);
+      if (fills.size() != 1)
+        return;
+      if (round == 0)
+        offset = int'(fills[0].first - stream_sent) - FILL_SLOT_WAIT / 2;
+
+      missed[round] = 0;
+      foreach (responses[i]) begin
+        entry_window(responses[i], fills[0], counts[round], counts[round + 1], "fill_line");
+        if (responses[i].cycle > fills[0].first && responses[i].cycle < fills[0].valid && !responses[i].hit && !responses[i].busy)
+          missed[round]++;
+        if (responses[i].cycle == fills[0].valid && !responses[i].hit)
+          fail($sformatf("fill_line: the lookup of cycle %0d, whose tag stage sets the valid bit, missed", responses[i].cycle));
+      end
+      $display("NOTE fill_line %0d: first slot in cycle %0d, %s, second in cycle %0d, first hit in cycle %0d, %0d misses without uop_busy",
+               round, fills[0].first, fills[0].gap >= 0 ? "free" : "lost", fills[0].second, fills[0].valid, missed[round]);
+    end
+    $display("FIGURE fill_line_misses %0d", missed[1] + missed[2]);
+  endtask
+
+  // Paths at one entry point. In set 17 line B (one taken branch) and line X (same address and
+  // directions, another context) stay valid while line C (that branch not taken, then a taken
+  // one) fills another way: every lookup of B and of X hits, and only C's own misses carry
+  // uop_busy, not those with C's first direction and the other second one. In set 41 B is the
+  // first of four lines filled in a row, so the pseudo-LRU way when C (one branch, not taken)
+  // arrives, and B's misses after the victim choice carry no uop_busy.
+  task automatic run_fill_paths();
+    ctx_t other_ctx;
+    va_t entry;
+    group_t groups[$];
+    uoc_line built[$];
+    uoc_line line_b;
+    uoc_line line_x;
+    uoc_set_order order;
+    probe_t probes[$];
+    fill_t fills[$];
+    group_t group;
+    int way;
+
+    other_ctx = STREAM_CTX ^ 12'h00c;
+    stream_lines(0);
+    window_misses = '{0, 0};
+    for (int bank = 0; bank < BANKS; bank++) begin
+      entry = block_address(48'h0000_4f00_0000, bank, 17) + va_t'(2 * rng.below(16));
+      straight_line(entry, other_ctx, 2, groups);
+      build_one(groups, line_x);
+      entry_groups(1, entry, STREAM_CTX, groups);
+      build_one(groups, line_b);
+      wait_lines(commits_expected);
+
+      probes.delete();
+      for (int dirs = 0; dirs < 4; dirs++) begin
+        probes.push_back(entry_probe(entry, STREAM_CTX, 2'(dirs)));
+        probes.push_back(entry_probe(entry, other_ctx, 2'(dirs)));
+      end
+      probes.push_back(entry_probe(entry, other_ctx ^ 12'h100, 2'b00));
+      group = empty_group(1, 1, entry, STREAM_CTX);
+      group = with_uop(group, entry, 1'b0, 1'b0, '0);
+      group = with_uop(group, entry + 4, 1'b1, 1'b0, entry + 60);
+      group = with_uop(group, entry + 8, 1'b1, 1'b1, entry + 40);
+      group = with_uop(group, entry + 40, 1'b0, 1'b0, '0);
+      groups = {group};
+      stream_fill(bank, probes, stream_others[bank], groups, 0, built);
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 0, 0)};
+      judge_fills(bank, fills);
+      if (fills.size() != 1)
+        continue;
+      foreach (responses[i]) begin
+        if (responses[i].addr != entry || responses[i].cycle == fills[0].first || responses[i].cycle == fills[0].second)
+          continue;
+        if (responses[i].ctx == other_ctx)
+          expect_response(responses[i], 1, 2, "fill_paths, line of another context");
+        else if (responses[i].ctx != STREAM_CTX)
+          expect_response(responses[i], 0, 0, "fill_paths, context without a line");
+        else if (responses[i].dirs[0])
+          expect_response(responses[i], 1, 2, "fill_paths, B beside the fill of C");
+        else if (responses[i].dirs[1])
+          entry_window(responses[i], fills[0], 0, 4, "fill_paths, C");
+        else
+          expect_response(responses[i], 0, 0, "fill_paths, C's first direction with the other second one");
+      end
+    end
+
+    // set 41: B, then three lines at other entry points, so B's way is the pseudo-LRU one
+    for (int bank = 0; bank < BANKS; bank++) begin
+      order = new();
+      entry = block_address(48'h0000_4f00_0000, bank, 41) + va_t'(2 * rng.below(16));
+      entry_groups(1, entry, STREAM_CTX, groups);
+      build_one(groups, line_b);
+      void'(order.fill(line_b, cycle));
+      stream_late.delete();
+      for (int i = 0; i < 4; i++)
+        stream_late.push_back(entry_probe(entry, STREAM_CTX, 2'(2 * i + 1)));
+      for (int i = 1; i < WAYS; i++) begin
+        straight_line(entry + va_t'(16384 * i), STREAM_CTX, i, groups);
+        build_one(groups, line_x);
+        void'(order.fill(line_x, cycle));
+        stream_late.push_back(line_probe(line_x));
+      end
+      wait_lines(commits_expected);
+      if (order.ways[order.lru_way()] != line_b)
+        fail($sformatf("fill_paths: B is not the pseudo-LRU way of bank %0d set 41", bank));
+
+      // only C's direction until the victim is chosen, since a hit of B would move the tree
+      probes.delete();
+      probes.push_back(entry_probe(entry, STREAM_CTX, 2'b00));
+      probes.push_back(entry_probe(entry, STREAM_CTX, 2'b10));
+      entry_groups(2, entry, STREAM_CTX, groups);
+      stream_fill(bank, probes, stream_others[bank], groups, 0, built);
+      stream_late.delete();
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 0, 0)};
+      judge_fills(bank, fills);
+      if (fills.size() == 1)
+        set_window(order, 41, fills[0], way);
+      if (way != 0)
+        fail($sformatf("fill_paths: prediction writes C of bank %0d into way %0d, not B's way", bank, way));
+    end
+    $display("NOTE fill_paths: %0d misses with uop_busy on C, %0d without it, B's included", window_misses[0], window_misses[1]);
+    if (window_misses[1] == 0)
+      fail("fill_paths: B was not looked up inside the window of C");
+  endtask
+
+  // A snoop of the line's page, sent once the first slot's miss is back, drops the fill inside
+  // its window. The lookups compared up to the cycle in which the bank abandons the fill still
+  // carry uop_busy, and from the lookup driven with the snoop's acceptance on every miss has it low.
+  task automatic run_fill_drop();
+    va_t entry;
+    ctx_t ctx;
+    group_t groups[$];
+    uoc_line built[$];
+    uoc_line old;
+    probe_t probes[$];
+    fill_t fills[$];
+
+    ctx = 12'h3da;
+    stream_lines(0);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      entry = block_address(48'h0000_5100_0000 + va_t'(bank * 48'h1_0000), bank, 5 + 16 * bank) + va_t'(2 * rng.below(16));
+      straight_line(entry, ctx, 2, groups);
+      build_one(groups, old);
+      wait_lines(commits_expected);
+
+      stream_defaults();
+      stream_drop = 1;
+      stream_drop_page = code.ppn_of(entry);
+      probes.delete();
+      probes.push_back(entry_probe(entry, ctx, 2'(rng.below(4))));
+      straight_line(entry, ctx, 5, groups);
+      stream_fill(bank, probes, stream_others[bank], groups, 0, built);
+      stream_defaults();
+      if (built.size() != 1)
+        continue;
+      fills = {new_fill(built[0], 0, 0)};
+      fills[0].drop = stream_accept;
+      judge_fills(bank, fills);
+      if (fills.size() != 1)
+        continue;
+      foreach (responses[i])
+        if (is_probe(responses[i], probes[0]))
+          entry_window(responses[i], fills[0], 2, 0, "fill_drop");
+      probe(entry, ctx, 2'b00, EXPECT_MISS);
+      lookup_idle();
     end
-    if (victim == null)
-      fail($sformatf("stream set: no lookup of bank %0d set 59 after the first slot", bank));
+  endtask
+
+  // Two lines sent back to back into one bank, in two sets in banks 0 and 1 and in one set in
+  // banks 2 and 3. The second replaces a shorter line at its entry point. Each fill flags only
+  // its own line, and the second line hits its old copy through the first fill.
+  task automatic run_fill_pair();
+    va_t entry[2];
+    ctx_t ctx;
+    group_t groups[$];
+    group_t pair[$];
+    uoc_line built[$];
+    uoc_line old;
+    probe_t probes[$];
+    fill_t fills[$];
+
+    ctx = 12'h3db;
+    stream_lines(0);
+    stream_tail = 2 * STREAM_TAIL;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      entry[0] = block_address(48'h0000_5200_0000, bank, 7) + va_t'(2 * rng.below(16));
+      entry[1] = block_address(48'h0000_5200_0000 + (bank < 2 ? 48'h0 : 48'h4000), bank, bank < 2 ? 8 : 7) + va_t'(2 * rng.below(16));
+      straight_line(entry[1], ctx, 1, groups);
+      build_one(groups, old);
+      wait_lines(commits_expected);
+
+      probes.delete();
+      probes.push_back(entry_probe(entry[0], ctx, 2'(rng.below(4))));
+      probes.push_back(entry_probe(entry[1], ctx, 2'(rng.below(4))));
+      straight_line(entry[0], ctx, 3, pair);
+      straight_line(entry[1], ctx, 6, groups);
+      foreach (groups[i])
+        pair.push_back(groups[i]);
+      stream_fill(bank, probes, stream_others[bank], pair, 0, built);
+      if (built.size() != 2) begin
+        fail($sformatf("fill_pair: %0d lines built, expected two", built.size()));
+        continue;
+      end
+      fills = {new_fill(built[0], 0, 0), new_fill(built[1], 0, 0)};
+      judge_fills(bank, fills);
+      if (fills.size() != 2)
+        continue;
+      if (fills[1].first <= fills[0].valid)
+        fail($sformatf("fill_pair: second fill of bank %0d took its first slot in cycle %0d, before the first set its valid bit",
+                       bank, fills[1].first));
+      // a lookup of one line can lose its tag read to the other line's slot
+      foreach (responses[i]) begin
+        if (responses[i].busy)
+          continue;
+        if (is_probe(responses[i], probes[0]))
+          entry_window(responses[i], fills[0], 0, 3, "fill_pair, first line");
+        if (is_probe(responses[i], probes[1]))
+          entry_window(responses[i], fills[1], 1, 6, "fill_pair, second line");
+      end
+    end
+    stream_defaults();
+  endtask
+
+  // Places a fill's slots and valid bit from the stream's own lookups, all to the fill's bank. A
+  // slot is the first cycle from its earliest one whose lookup cycle was left idle, or the 17th
+  // when the 16 before it all carry a lookup. The first slot can come from the earliest cycle
+  // on, and the second from two cycles after the first. The valid bit is set two cycles after
+  // the second slot, and no earlier than the back-pointer rows allow. These start in the cycle
+  // after the victim choice, one after the other, and take two cycles each (read, write), or
+  // one for a row flagged new, so a line on two pages that are both in the table sets its valid
+  // bit no earlier than six cycles after the first slot. Cycles are those in which the lookups
+  // are driven.
+  function automatic fill_t place_fill(fill_t fill, longint earliest);
+    bit driven[longint];
+
+    foreach (responses[i])
+      driven[responses[i].cycle] = 1;
+    fill.first = earliest;
+    while (fill.first < earliest + FILL_SLOT_WAIT && driven.exists(fill.first))
+      fill.first++;
+    fill.second = fill.first + 2;
+    while (fill.second < fill.first + 2 + FILL_SLOT_WAIT && driven.exists(fill.second))
+      fill.second++;
+    fill.valid = fill.second + 2;
+    if (fill.valid < fill.first + 2 + fill.backptr)
+      fill.valid = fill.first + 2 + fill.backptr;
+    return fill;
+  endfunction
+
+  int gap_lookups[2];
+  int gap_misses;
+
+  // a page of its own for each bank and round, which no other line uses
+  function automatic va_t fresh_page(int bank, int round);
+    return 48'h0000_5600_0000 + va_t'(48'h1000 * (8 * bank + round));
   endfunction
 
+  // Fills of one entry point E whose lookups leave gaps. The first fill runs under a lookup of E
+  // in every cycle and gives the distance from the first group to the earliest first slot. The
+  // same path (two groups, its pages in the table, E's earlier line replaced) is then sent again
+  // with E looked up every other cycle and three times with random gaps, and each response is
+  // judged against the slots and the valid bit that place_fill gives. Lookups of E in another
+  // context, where no line is, take part in the gaps and must never be flagged but on a slot.
+  // With new_page each line's second page is one that no line used before, so every commit
+  // allocates it and its fill writes that row without a read.
+  task automatic gap_fills(int bank, va_t entry, ctx_t ctx, bit two_pages, bit new_page);
+    int counts[6] = '{5, 6, 7, 8, 5, 6};
+    int offset;
+    group_t groups[$];
+    uoc_line built[$];
+    uoc_line none[$];
+    uoc_line old;
+    probe_t probes[$];
+    fill_t fills[$];
+    string kind;
+
+    kind = "one page";
+    if (two_pages)
+      kind = new_page ? "two pages, the second new" : "two pages";
+    stream_defaults();
+    straight_line(entry, ctx, counts[0], groups);
+    if (two_pages)
+      groups[1] = on_pages(groups[1], entry + 16, new_page ? fresh_page(bank, 0) : entry + 48'h1000);
+    build_one(groups, old);
+    wait_lines(commits_expected);
+
+    probes.delete();
+    for (int dirs = 0; dirs < 4; dirs++)
+      probes.push_back(entry_probe(entry, ctx, 2'(dirs)));
+    probes.push_back(entry_probe(entry, ctx ^ 12'h040, 2'(rng.below(4))));
+    offset = 0;
+    for (int round = 1; round < 6; round++) begin
+      stream_defaults();
+      stream_only_probes = 1;
+      if (round == 2)
+        stream_pattern = STREAM_EVERY_OTHER;
+      if (round > 2) begin
+        stream_pattern = STREAM_RANDOM_GAPS;
+        stream_idle_percent = rng.range(15, 55);
+      end
+      straight_line(entry, ctx, counts[round], groups);
+      if (two_pages)
+        groups[1] = on_pages(groups[1], entry + 16, new_page ? fresh_page(bank, round) : entry + 48'h1000);
+      stream_fill(bank, probes, none, groups, 0, built);
+      if (built.size() != 1) begin
+        fail($sformatf("fill at gaps: %0d lines built in bank %0d round %0d, expected one", built.size(), bank, round));
+        return;
+      end
+      fills = {new_fill(built[0], 0, two_pages)};
+      if (new_page)
+        fills[0].backptr = 3;
+      if (round == 1) begin
+        judge_fills(bank, fills);
+        if (fills.size() != 1)
+          return;
+        offset = int'(fills[0].first - stream_sent) - FILL_SLOT_WAIT;
+      end else begin
+        fills[0] = place_fill(fills[0], stream_sent + offset);
+        judge_busy(bank, fills);
+      end
+
+      foreach (responses[i]) begin
+        if (responses[i].ctx != ctx) begin
+          expect_response(responses[i], 0, 0, "fill at gaps, a context without a line");
+          continue;
+        end
+        entry_window(responses[i], fills[0], counts[round - 1], counts[round], "fill at gaps");
+        if (round > 1 && responses[i].cycle > fills[0].first && responses[i].cycle < fills[0].valid &&
+            responses[i].cycle != fills[0].second) begin
+          gap_lookups[two_pages]++;
+          if (!responses[i].busy)
+            gap_misses++;
+        end
+      end
+      $display("NOTE fill at gaps, bank %0d round %0d, %s: idle %0d%%, first slot in cycle %0d, second in cycle %0d, valid in cycle %0d",
+               bank, round, kind, stream_pattern == STREAM_EVERY_OTHER ? 50 : stream_idle_percent,
+               fills[0].first - stream_sent, fills[0].second - stream_sent, fills[0].valid - stream_sent);
+    end
+    stream_defaults();
+  endtask
+
+  // one-page lines at gaps in every bank
+  task automatic run_fill_gaps();
+    gap_lookups = '{0, 0};
+    gap_misses = 0;
+    for (int bank = 0; bank < BANKS; bank++)
+      gap_fills(bank, block_address(48'h0000_5300_0000, bank, 13 + 9 * bank) + va_t'(2 * rng.below(16)), 12'h3dc, 0, 0);
+    $display("NOTE fill at gaps: %0d lookups of a filling line inside its window, %0d of them without uop_busy",
+             gap_lookups[0], gap_misses);
+    $display("FIGURE fill_gap_misses %0d", gap_misses);
+    if (gap_lookups[0] == 0)
+      fail("fill_gaps: no lookup of a filling line inside its window");
+  endtask
+
+  // Lines on two pages at gaps. Their valid bit waits for the second back-pointer row, so a
+  // free second slot leaves the window open up to six cycles after the first slot, or five in
+  // banks 2 and 3, where the second page is new to the table in every commit.
+  task automatic run_fill_rows();
+    gap_lookups = '{0, 0};
+    gap_misses = 0;
+    for (int bank = 0; bank < BANKS; bank++)
+      gap_fills(bank, block_address(48'h0000_5400_0000, bank, 21 + 11 * bank) + va_t'(2 * rng.below(16)), 12'h3dd, 1, bank >= 2);
+    $display("NOTE fill rows: %0d lookups of a filling line on two pages inside its window, %0d of them without uop_busy",
+             gap_lookups[1], gap_misses);
+    $display("FIGURE fill_rows_misses %0d", gap_misses);
+    if (gap_lookups[1] == 0)
+      fail("fill_rows: no lookup of a filling line inside its window");
+  endtask
+
   // Core reset alone in mid-traffic, around a snoop
   task automatic run_reset_core();
     va_t base;
@@ -3803,6 +4439,8 @@
     busy_in_bank = '{default: 0};
     busy_total = 0;
     recording = 0;
+    slot_seen = 0;
+    stream_defaults();
     build_busy = 0;
     builds_held = 0;
 
@@ -3869,6 +4507,12 @@
         "expand_runs": run_expand_runs();
         "kept_line": run_kept_line();
         "busy_miss": run_busy_miss();
+        "fill_line": run_fill_line();
+        "fill_paths": run_fill_paths();
+        "fill_drop": run_fill_drop();
+        "fill_pair": run_fill_pair();
+        "fill_gaps": run_fill_gaps();
+        "fill_rows": run_fill_rows();
         default: fail($sformatf("unknown test %s", name));
       endcase
     end
