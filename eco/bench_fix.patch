diff -ruN a/tb/frn_tb.sv b/tb/frn_tb.sv
--- a/tb/frn_tb.sv	2026-12-26 12:19:52.133545582 +0000
+++ b/tb/frn_tb.sv	2026-12-26 12:19:52.140295176 +0000
@@ -1369,8 +1369,11 @@
         fail($sformatf("INFO version is %0d", data[15:8]));
       check_model();
       retry_block = 1'b0;
+      own_tests();
     endtask
 
+    `include "frn_tb_fix.svh"
+
     static function void stage_set(int lane, int transfer, int component, logic [31:0] value);
       transfer_t entry;
       entry = stage[lane][transfer];
diff -ruN a/tb/frn_tb_fix.svh b/tb/frn_tb_fix.svh
--- a/tb/frn_tb_fix.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/frn_tb_fix.svh	2026-12-26 12:20:00.930449515 +0000
@@ -0,0 +1,444 @@
+    // A host write just before its particle opens, and an uplink credit at a full count
+
+    static bit own_busy = 1'b0;
+
+    // The steppings dispatch tests in different places, so host_open and credit_full start here,
+    // at the end of the start-up. Named in +test= they end the run and share it with no other test.
+    // Named in +also= they run first, and the run then starts up again for its +test= test.
+    static task own_tests();
+      string list;
+      string names[$];
+      string failed;
+      int from;
+      int own;
+      int errors_before;
+      bit also;
+      string dispatched;
+
+      if (own_busy)
+        return;
+      also = $value$plusargs("also=%s", list);
+      if (!also && !$value$plusargs("test=%s", list))
+        return;
+      from = 0;
+      for (int k = 0; k <= list.len(); k++)
+        if (k == list.len() || list[k] == ",") begin
+          names.push_back(list.substr(from, k - 1));
+          from = k + 1;
+        end
+      own = 0;
+      foreach (names[k])
+        if (names[k] == "host_open" || names[k] == "credit_full")
+          own++;
+      if (own == 0)
+        return;
+      own_busy = 1'b1;
+      failed = "";
+      if (own != names.size()) begin
+        fail($sformatf("host_open and credit_full need a run of their own, not +test=%s", list));
+        names.delete();
+      end
+      foreach (names[k]) begin
+        test_name = names[k];
+        if (k > 0) begin
+          $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
+          start_up();
+        end
+        errors_before = errors;
+        if (names[k] == "host_open")
+          test_host_open();
+        else
+          test_credit_full();
+        if (errors != errors_before)
+          failed = (failed == "") ? names[k] : {failed, ",", names[k]};
+      end
+      if (also) begin
+        dispatched = "";
+        void'($value$plusargs("test=%s", dispatched));
+        test_name = dispatched;
+        $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
+        start_up();
+        return;
+      end
+      test_name = (failed == "") ? list : failed;
+      finish();
+      // After $finish this process still runs to the end of the time step in Verilator, where
+      // it would reach the dispatch and fail the run for an unknown test name.
+      forever
+        @(posedge clk);
+    endtask
+
+    // ------------------------------------------------------------------
+    // host write to the this-step word of a particle about to open
+
+    // Text of a signed offset, and of a word. Built here because a conditional between string
+    // literals of different lengths pads the shorter one in Verilator.
+    static function string offset_text(int value);
+      string text;
+      text = $sformatf("%0d", value);
+      if (value >= 0)
+        text = {"+", text};
+      return text;
+    endfunction
+
+    static function string word_text(bit written);
+      if (written)
+        return "written";
+      return "old";
+    endfunction
+
+    static logic [31:0] open_old;
+    static logic [31:0] open_new;
+    static logic [31:0] open_value [8][4];
+
+    // one transfer a lane, each value well below the smaller of its two fields
+    static function void draw_open_values();
+      int field;
+      logic [31:0] bits;
+      for (int i = 0; i < LANES; i++)
+        for (int c = 0; c < 4; c++) begin
+          field = int'(field_of(open_old, c));
+          if (int'(field_of(open_new, c)) < field)
+            field = int'(field_of(open_new, c));
+          bits = random32();
+          open_value[i][c] = fp32(bits[31], field - 6 - random_range(0, 12), bits[22:0]);
+        end
+    endfunction
+
+    static function void stage_open();
+      stage_clear();
+      for (int i = 0; i < LANES; i++)
+        stage_push(i, open_value[i][0], open_value[i][1], open_value[i][2], open_value[i][3], 1'b1);
+    endfunction
+
+    static function logic [3:0][63:0] open_sums(logic [31:0] word);
+      accumulators_t state;
+      local_t result;
+      state = '0;
+      for (int i = 0; i < LANES; i++)
+        for (int c = 0; c < 4; c++)
+          state[c] = accumulate(state[c], align(open_value[i][c], field_of(word, c)));
+      result = close_particle(state, word, 1'b0);
+      return merge(result.partial, no_children(), 3'b000, word).sum;
+    endfunction
+
+    // Waits for particle n and takes its sum off the uplink half a cycle before the bench's
+    // monitor does. The sum must be aligned with the written word when the write was taken
+    // before the first edge with lane_ready high, and with the old word otherwise.
+    static task open_check(input int n, input logic [8:0] pid, input string label,
+                           output int write_edge, output int open_edge);
+      logic [3:0][63:0] old_sums;
+      logic [3:0][63:0] new_sums;
+      logic [3:0][63:0] expected;
+      logic [3:0][63:0] got;
+      expected_sum_t entry;
+      bit use_new;
+      bit decided;
+      int taken;
+      int waited;
+      int slot;
+
+      old_sums = open_sums(open_old);
+      new_sums = open_sums(open_new);
+      if (old_sums == new_sums)
+        fail($sformatf("%s: bench: both words give the same sums", label));
+      write_edge = -1;
+      open_edge = -1;
+      use_new = 1'b0;
+      decided = 1'b0;
+      expected = old_sums;
+      got = '0;
+      taken = 0;
+      waited = 0;
+      while (taken < 8 && waited < 1000) begin
+        @(negedge clk);
+        waited++;
+
+        // closed at the edge before
+        if (!decided && local_results.exists(n)) begin
+          decided = 1'b1;
+          open_edge = open_ready_edge.exists(n) ? open_ready_edge[n] : -1;
+          if (bank[model_role][pid] === open_new)
+            write_edge = bank_write_edge[model_role][pid];
+          use_new = write_edge >= 0 && write_edge < open_edge;
+          expected = use_new ? new_sums : old_sums;
+          // The bench's lanes take a write in the cycle before the opening as too late.
+          slot = -1;
+          foreach (expected_sums[k])
+            if (int'(expected_sums[k].index) == n)
+              slot = k;
+          if (slot < 0) begin
+            fail($sformatf("%s: bench: no sum expected for particle %0d", label, n));
+          end else if (expected_sums[slot].sum != expected) begin
+            entry = expected_sums[slot];
+            entry.sum = expected;
+            expected_sums[slot] = entry;
+            note($sformatf("%s: the bench's model took the other word", label));
+          end
+        end
+
+        if (decided && up_valid && sums_seen == n) begin
+          got[up_flits.size() / 2][32 * (up_flits.size() % 2) +: 32] = up_data;
+          taken++;
+        end
+      end
+
+      if (!decided || taken < 8) begin
+        fail($sformatf("%s: particle %0d sent %0d of the 8 flits of its sum", label, n, taken));
+      end else if (got != expected) begin
+        if (got == (use_new ? old_sums : new_sums))
+          fail($sformatf("%s: write of pid %0d taken at edge %0d, first lane_ready at %0d: sums aligned with the %s word, expected the %s word",
+                         label, pid, write_edge, open_edge, word_text(!use_new), word_text(use_new)));
+        else
+          fail($sformatf("%s: sums of pid %0d match neither word (x %016h, old %016h, written %016h)",
+                         label, pid, got[0], old_sums[0], new_sums[0]));
+      end
+    endtask
+
+    // Pid starts idle with the old word. Its header is offered at base, and the written word
+    // at base + offset unless `write` is clear.
+    static task idle_trial(input logic [8:0] pid, input int offset, input bit write,
+                           output int open_delay, output int write_delay);
+      int base;
+      int n;
+      int write_edge;
+      int open_edge;
+      string label;
+
+      load_word(pid, open_old, '0);
+      host_wait();
+      cycles(4);
+      n = plans.size();
+      draw_open_values();
+      stage_open();
+      base = cycle + 10;
+      submit(pid, 3'b000, 3'b000, no_children(), 1'b0, base);
+      if (write)
+        host_write(1'b0, pid, open_new, base + offset);
+      label = "host_open idle, no write";
+      if (write)
+        label = $sformatf("host_open idle, write at h%s", offset_text(offset));
+      open_check(n, pid, label, write_edge, open_edge);
+      host_wait();
+      wait_drained(500);
+
+      open_delay = open_edge - header_edge[n];
+      write_delay = int'(bank_write_edge[model_role][pid]) - header_edge[n];
+      if (header_edge[n] != base)
+        fail($sformatf("%s: bench: header taken at %0d, offered at %0d", label, header_edge[n], base));
+      if (write && write_delay != offset)
+        fail($sformatf("%s: host write taken at h%s", label, offset_text(write_delay)));
+      if (write)
+        $display("%s: first lane_ready at h+%0d, so the %s word applies", label, open_delay,
+                 word_text(write_delay < open_delay));
+    endtask
+
+    // Pid first streams and holds its last transfers; first + 1 waits behind it with its header
+    // long taken. The last transfers go at release + 1, so first + 1 can open at release + 2,
+    // and its word is written at release + 2 + offset.
+    static task stream_trial(input logic [8:0] first, input int offset, output int write_delay);
+      int release_edge;
+      int n;
+      int write_edge;
+      int open_edge;
+      int nominal;
+      string label;
+
+      load_word(first, open_old, '0);
+      load_word(first + 1, open_old, '0);
+      host_wait();
+      n = plans.size();
+      stage_random(open_old, 3, 12);
+      lane_hold_last = '1;
+      submit_simple(first, 3'b000, no_children());
+      wait_until_opened(n, 200);
+      draw_open_values();
+      stage_open();
+      submit_simple(first + 1, 3'b000, no_children());
+      cycles(20);
+
+      release_edge = cycle + 10;
+      host_write(1'b0, first + 1, open_new, release_edge + 2 + offset);
+      while (cycle < release_edge)
+        @(negedge clk);
+      lane_hold_last = '0;
+      label = $sformatf("host_open streaming, write at open%s", offset_text(offset));
+      open_check(n + 1, first + 1, label, write_edge, open_edge);
+      host_wait();
+      wait_drained(500);
+
+      nominal = particle_close_edge[n] + 1;
+      write_delay = int'(bank_write_edge[model_role][first + 1]) - nominal;
+      if (header_edge[n + 1] > nominal - 10)
+        fail($sformatf("%s: bench: header of pid %0d taken only %0d cycles before it could open", label, first + 1, nominal - header_edge[n + 1]));
+      if (nominal != release_edge + 2)
+        fail($sformatf("%s: bench: pid %0d closed at %0d, planned %0d", label, first, nominal - 1, release_edge + 1));
+      if (write_delay != offset)
+        fail($sformatf("%s: host write taken %0d cycles from the close of pid %0d", label, write_delay, first));
+      $display("%s: first lane_ready at close+%0d, so the %s word applies", label, open_edge - nominal + 1,
+               word_text(bank_write_edge[model_role][first + 1] < open_edge));
+    endtask
+
+    static task test_host_open();
+      int nominal;
+      int open_delay;
+      int write_delay;
+      int before_open;
+      int streamed;
+
+      open_old = word_of(100, 110, 120, 130);
+      open_new = word_of(103, 107, 124, 127);
+
+      // opening of an idle pid
+      idle_trial(9'd20, 0, 1'b0, nominal, write_delay);
+      $display("host_open: a header taken at h opens its particle at h+%0d", nominal);
+      if (nominal < 5)
+        fail($sformatf("host_open: a particle opened %0d cycles after its header", nominal));
+
+      // write swept around the header and across the opening
+      before_open = 0;
+      for (int offset = -3; offset <= nominal + 2; offset++) begin
+        idle_trial(9'(24 + offset), offset, 1'b1, open_delay, write_delay);
+        if (write_delay == offset && offset == nominal - 1)
+          before_open++;
+      end
+
+      // header queued behind a streaming particle
+      streamed = 0;
+      for (int offset = -4; offset <= 1; offset++) begin
+        stream_trial(9'(60 + 2 * (offset + 4)), offset, write_delay);
+        if (write_delay == -1)
+          streamed++;
+      end
+
+      if (before_open != 1 || streamed != 1)
+        fail("host_open: bench: no write was taken in the cycle before the opening");
+      check_registers();
+    endtask
+
+    // ------------------------------------------------------------------
+    // uplink credit while the count is 256
+
+    // Core reset, the parent's 256 credits, then 40 particles of one transfer a lane from `start`
+    // and no more credit but one extra at `offset` from the first flit, unless `extra` is clear.
+    // The count is kept here edge by edge as the specification defines it, so a credit at 256 is
+    // ignored even in the cycle of a flit.
+    static task credit_trial(input bit extra, input int offset, inout int lead);
+      logic [31:0] data;
+      int start;
+      int extra_at;
+      int extra_edge;
+      int first_edge;
+      int count;
+      int flits;
+      int credits;
+      int quiet;
+      int waited;
+      bit counted;
+      bit ignored;
+      string label;
+
+      label = "credit_full, no extra credit";
+      if (extra)
+        label = $sformatf("credit_full, extra credit at first flit%s", offset_text(offset));
+      core_reset(RESET_MIN_NS);
+      cycles(6);
+      wait_registers(12);
+      waited = 0;
+      while ((up_owed > 0 || up_held < 256) && waited < 1000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (up_held != 256 || sums_seen != 0 || up_flits.size() != 0) begin
+        fail($sformatf("%s: bench: %0d credits given and %0d flits out before the particles", label, up_held, up_flits.size()));
+        return;
+      end
+      up_gap = 100;
+
+      start = cycle + 10;
+      for (int p = 0; p < 40; p++) begin
+        stage_random(this_word(p), 1, 10);
+        submit(p, 3'b000, 3'b000, no_children(), 1'b0, p == 0 ? start : 0);
+      end
+      extra_at = start + lead + offset;
+
+      count = 256;
+      flits = 0;
+      credits = 0;
+      ignored = 1'b0;
+      counted = 1'b0;
+      extra_edge = -1;
+      first_edge = -1;
+      quiet = 0;
+      waited = 0;
+      while ((first_edge < 0 || quiet < 150) && waited < 4000) begin
+        @(negedge clk);
+        waited++;
+        if (extra && cycle == extra_at - 1)
+          up_extra = 1;
+        // what the edge `cycle` takes
+        if (up_valid) begin
+          if (first_edge < 0)
+            first_edge = cycle;
+          flits++;
+          if (count == 0)
+            fail($sformatf("%s: flit %0d left at edge %0d with no credit", label, flits, cycle));
+        end
+        if (up_credit) begin
+          credits++;
+          extra_edge = cycle;
+          if (count >= 256)
+            ignored = 1'b1;
+          else
+            counted = 1'b1;
+        end
+        count = count - ((up_valid && count > 0) ? 1 : 0) + ((up_credit && count < 256) ? 1 : 0);
+        quiet = up_valid ? 0 : quiet + 1;
+      end
+
+      if (first_edge < 0 || quiet < 150) begin
+        fail($sformatf("%s: the uplink did not stop in %0d cycles", label, waited));
+        up_gap = 0;
+        return;
+      end
+      if (!extra)
+        lead = first_edge - start;
+      else if (first_edge != start + lead)
+        fail($sformatf("%s: bench: first flit %0d cycles after the first header, %0d without the credit", label, first_edge - start, lead));
+      if (credits != (extra ? 1 : 0) || (extra && extra_edge != extra_at))
+        fail($sformatf("%s: bench: %0d credits after the first 256, the last at %0d", label, credits, extra_edge));
+      if (extra && ignored != (offset <= 0))
+        fail($sformatf("%s: bench: the credit did not come at the planned count", label));
+      if (flits != 256 + (counted ? 1 : 0))
+        fail($sformatf("%s: %0d flits left on %0d credits", label, flits, 256 + (counted ? 1 : 0)));
+      apb_read(STATUS, data);
+      if (data[3] !== ignored)
+        fail($sformatf("%s: STATUS.UP_ERR reads %0d, expected %0d", label, data[3], ignored));
+      $display("%s: %0d flits left, STATUS %03h, %0d credits to count", label, flits, data[8:0], 256 + (counted ? 1 : 0));
+
+      // Take the count as kept here: the bench's parent counts a credit at 256 in the cycle of a flit.
+      // A counted extra credit is kept back from the returns, or the count would pass 256 at the end.
+      up_held = count;
+      model_up_err = ignored;
+      if (counted)
+        up_owed--;
+      up_gap = 0;
+      wait_drained(4000);
+      check_registers();
+    endtask
+
+    static task test_credit_full();
+      int lead;
+      int offsets [5] = '{-2, -1, 0, 1, 2};
+
+      for (int p = 0; p < 40; p++)
+        load_word(p, word_of(118, 120, 122, 124), '0);
+      host_wait();
+
+      // without the extra credit, to find the first flit
+      lead = 0;
+      credit_trial(1'b0, 0, lead);
+      $display("credit_full: the first flit leaves %0d cycles after the first header", lead);
+      foreach (offsets[k])
+        credit_trial(1'b1, offsets[k], lead);
+    endtask
