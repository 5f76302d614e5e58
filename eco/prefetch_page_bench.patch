diff --git a/tb/beryl_btb_tb.sv b/tb/beryl_btb_tb.sv
index 51bb4a2..0994fbe 100644
--- a/tb/beryl_btb_tb.sv
+++ b/tb/beryl_btb_tb.sv
@@ -742,6 +742,11 @@ module beryl_btb_tb;
     longint due;
   } l2_response_t;
 
+  typedef struct {
+    bit [41:0] line;
+    int transfers;
+  } page_request_t;
+
   typedef struct {
     bit thread;
     bit [47:0] address;
@@ -935,6 +940,7 @@ module beryl_btb_tb;
   line_request_t prefetch_filter[$];
   line_request_t prefetch_seen[$];
   line_request_t prefetch_log[$];
+  line_request_t prefetch_wanted[$];
   bit prefetch_exact = 1;
   int prefetch_depth = 2;
   bit prefetch_hold_valid = 0;
@@ -964,6 +970,13 @@ module beryl_btb_tb;
 
   /*verilator public_off*/
 
+  // sequence starts and unmatched requests
+  bit [41:0] sequence_starts[2][$];
+  page_request_t unmatched_requests[2][$];
+  bit thread_running[2];
+  longint excused_until[2];
+  int excused_requests[2];
+
   // transfers on the core ports, sampled as the DUT samples them
   always @(posedge clk) monitor_core();
 
@@ -1003,6 +1016,7 @@ module beryl_btb_tb;
     if (pf_fired)
       accept_prefetch();
     check_prefetch_hold();
+    check_prefetch_page();
   endfunction
 
   function automatic void core_reset_seen();
@@ -1021,6 +1035,13 @@ module beryl_btb_tb;
     prefetch_filter.delete();
     prefetch_seen.delete();
     prefetch_hold_valid = 0;
+    for (int thread = 0; thread < 2; thread++) begin
+      sequence_starts[thread].delete();
+      unmatched_requests[thread].delete();
+      thread_running[thread] = 0;
+      excused_until[thread] = 0;
+      excused_requests[thread] = 0;
+    end
     l2_requests.delete();
     candidates.delete();
   endfunction
@@ -1149,10 +1170,17 @@ module beryl_btb_tb;
       expect_prefetch(thread, expected.target_known ? expected.target : pred_target);
   endfunction
 
+  // lines per call or return
+  function automatic int prefetch_count(bit [47:0] target, int depth);
+    int lines_left;
+    lines_left = 63 - int'(target[11:6]);
+    return 1 + ((depth < lines_left) ? depth : lines_left);
+  endfunction
+
   function automatic void expect_prefetch(bit thread, bit [47:0] target);
     line_request_t request;
     bit filtered;
-    for (int index = 0; index <= prefetch_depth; index++) begin
+    for (int index = 0; index < prefetch_count(target, prefetch_depth); index++) begin
       request.thread = thread;
       request.line = target[47:6] + 42'(index);
       filtered = 0;
@@ -1351,6 +1379,122 @@ module beryl_btb_tb;
     prefetch_hold.line = pf_req_addr;
   endfunction
 
+  // prefetch pages
+  // A call shows the same pred_type as a jump, so every taken jump, call and return that transfers is
+  // taken as a possible start of a sequence.
+  function automatic bit sequence_covers(bit [41:0] start, bit [41:0] line);
+    return start[41:6] == line[41:6] && line >= start && line - start <= 42'd7;
+  endfunction
+
+  // Predictions discarded by a fetch request, a misprediction, a walk, MBIST or a reset are never seen,
+  // so the thread's requests in the next 24 cycles, and those still queued after them, go unchecked.
+  function automatic void excuse_thread(bit thread);
+    excused_until[thread] = cycle + 24;
+    excused_requests[thread] = 4;
+    unmatched_requests[thread].delete();
+  endfunction
+
+  function automatic void check_prefetch_page();
+    bit thread;
+    bit excused;
+    page_request_t request;
+
+    if (scan_active)
+      return;
+
+    // starts
+    if (pred_fired) begin
+      thread = pred_thread;
+      if (pred_taken === 1'b1 && pred_type[1] === 1'b1) begin
+        sequence_starts[thread].push_back(pred_target[47:6]);
+        if (sequence_starts[thread].size() > 32)
+          void'(sequence_starts[thread].pop_front());
+      end
+      for (int index = 0; index < unmatched_requests[thread].size(); index++)
+        unmatched_requests[thread][index].transfers++;
+    end
+
+    // discarded predictions
+    if (fetch_fired) begin
+      thread = fetch_req_thread;
+      if (thread_running[thread])
+        excuse_thread(thread);
+      thread_running[thread] = 1;
+    end
+    if (res_fired && res_data[101]) begin
+      thread = res_data[96];
+      excuse_thread(thread);
+      thread_running[thread] = 0;
+    end
+    if (fetch_req_ready !== 1'b1) begin
+      excuse_thread(0);
+      excuse_thread(1);
+    end
+
+    // new request
+    if (pf_fired) begin
+      thread = pf_req_thread;
+      excused = cycle <= excused_until[thread] || excused_requests[thread] > 0;
+      for (int other = 0; other < 2; other++)
+        if (cycle > excused_until[other] && excused_requests[other] > 0)
+          excused_requests[other]--;
+      request.line = pf_req_addr;
+      request.transfers = 0;
+      if (!excused)
+        unmatched_requests[thread].push_back(request);
+    end
+
+    // an empty queue holds nothing from before the window
+    for (int other = 0; other < 2; other++)
+      if (cycle > excused_until[other] && pf_req_valid !== 1'b1)
+        excused_requests[other] = 0;
+
+    match_requests(0);
+    match_requests(1);
+  endfunction
+
+  // Each request is traced to the oldest start that covers it, from the start of the request before on.
+  // A start not yet seen is waited for over 12 transfers of its thread, more than its queue holds.
+  function automatic void match_requests(bit thread);
+    page_request_t request;
+    int found;
+    int origin;
+    bit waiting;
+
+    waiting = 0;
+    while (unmatched_requests[thread].size() > 0 && !waiting) begin
+      request = unmatched_requests[thread][0];
+      found = -1;
+      origin = -1;
+      for (int index = 0; index < sequence_starts[thread].size(); index++) begin
+        if (found < 0 && sequence_covers(sequence_starts[thread][index], request.line))
+          found = index;
+        if (request.line >= sequence_starts[thread][index] && request.line - sequence_starts[thread][index] <= 42'd7)
+          origin = index;
+      end
+
+      if (found < 0 && request.transfers >= 12) begin
+        if (origin >= 0)
+          fail($sformatf("prefetch of thread %0d line %h lies past the 4 KiB page of the call or return to line %h",
+                         thread, request.line, sequence_starts[thread][origin]));
+        else
+          fail($sformatf("prefetch of thread %0d line %h follows no call or return of the thread", thread, request.line));
+
+        // the line stands in for its start, so a sequence that runs on is reported once
+        sequence_starts[thread].push_front(request.line);
+        found = 0;
+      end
+
+      if (found < 0) begin
+        waiting = 1;
+      end else begin
+        repeat (found)
+          void'(sequence_starts[thread].pop_front());
+        void'(unmatched_requests[thread].pop_front());
+      end
+    end
+  endfunction
+
   // AXI channels
   bit aw_fired;
   bit b_fired;
@@ -3507,6 +3651,38 @@ module beryl_btb_tb;
       prefetch_expected.delete();
     endtask
 
+    static function void want_lines(bit thread, bit [47:0] target, int count);
+      line_request_t request;
+      for (int index = 0; index < count; index++) begin
+        request.thread = thread;
+        request.line = target[47:6] + 42'(index);
+        prefetch_wanted.push_back(request);
+      end
+    endfunction
+
+    // wanted lines, then the scoreboard
+    static task check_wanted(string what);
+      string seen;
+      string wanted;
+      bit ok;
+      ok = prefetch_log.size() == prefetch_wanted.size();
+      foreach (prefetch_log[index]) begin
+        seen = {seen, $sformatf(" %0d:%h", prefetch_log[index].thread, prefetch_log[index].line)};
+        if (index < prefetch_wanted.size() && prefetch_log[index] != prefetch_wanted[index])
+          ok = 0;
+      end
+      foreach (prefetch_wanted[index])
+        wanted = {wanted, $sformatf(" %0d:%h", prefetch_wanted[index].thread, prefetch_wanted[index].line)};
+      if (ok) begin
+        check_prefetches(what);
+      end else begin
+        fail($sformatf("%s: requests (thread:line)%s, expected%s", what, (seen.len() > 0) ? seen : " none", wanted));
+        prefetch_log.delete();
+        prefetch_expected.delete();
+      end
+      prefetch_wanted.delete();
+    endtask
+
     static task call_through(bit thread, bit [47:0] caller, bit [47:0] callee);
       line_words_t words;
       words = blank_line();
@@ -3525,9 +3701,17 @@ module beryl_btb_tb;
       bit [47:0] base;
       int depths[6];
       int drops;
+      int line_count;
       line_words_t words;
       int first_part;
+      int second_part;
       bit ok;
+      int target_lines[4];
+      int line_counts[4];
+      int caller_line;
+      bit [47:0] target;
+      bit [47:0] next_page;
+      bit [47:0] second_target;
 
       base = region(8);
       pf_req_ready = 1;
@@ -3539,7 +3723,8 @@ module beryl_btb_tb;
       foreach (depths[index]) begin
         write_depth(depths[index]);
         call_through(0, at(base, 10 * index, 1), at(base, 1000 + 20 * index, 0));
-        if (prefetch_log.size() != depths[index] + 1 || prefetch_log[0].line != at(base, 1000 + 20 * index, 0) >> 6)
+        if (prefetch_log.size() != prefetch_count(at(base, 1000 + 20 * index, 0), depths[index]) ||
+            prefetch_log[0].line != at(base, 1000 + 20 * index, 0) >> 6)
           fail($sformatf("depth %0d: %0d prefetch requests", depths[index], prefetch_log.size()));
         check_prefetches($sformatf("call with depth %0d", depths[index]));
       end
@@ -3550,7 +3735,7 @@ module beryl_btb_tb;
       words[0] = encode_return();
       fill_line(at(base, 204, 0), words, 0);
       call_through(0, at(base, 260, 4), at(base, 200, 0));
-      if (prefetch_log.size() != 8)
+      if (prefetch_log.size() != prefetch_count(at(base, 200, 0), 3) + prefetch_count(at(base, 260, 5), 3))
         fail($sformatf("call and return gave %0d prefetch requests", prefetch_log.size()));
       check_prefetches("return");
 
@@ -3572,6 +3757,59 @@ module beryl_btb_tb;
           fail("pf_req_thread is not the thread of the call");
       check_prefetches("thread 1");
 
+      // page end at depth 7
+      target_lines = '{63, 60, 56, 0};
+      line_counts = '{1, 4, 8, 8};
+      caller_line = 520;
+      foreach (target_lines[index])
+        for (int thread = 0; thread < 2; thread++) begin
+          target = at(base, 64 * (100 + 16 * thread + index) + target_lines[index], 0);
+          call_through(thread, at(base, caller_line, 1), target);
+          caller_line += 2;
+          want_lines(thread, target, line_counts[index]);
+          check_wanted($sformatf("thread %0d, target line %0d of its page, depth 7", thread, target_lines[index]));
+        end
+
+      // page end at depth 0
+      write_depth(0);
+      for (int thread = 0; thread < 2; thread++) begin
+        target = at(base, 64 * (104 + 16 * thread) + 63, 0);
+        call_through(thread, at(base, caller_line, 1), target);
+        caller_line += 2;
+        want_lines(thread, target, 1);
+        check_wanted($sformatf("thread %0d, target line 63 of its page, depth 0", thread));
+      end
+      write_depth(7);
+
+      // new call after a stop
+      for (int thread = 0; thread < 2; thread++) begin
+        target = at(base, 64 * (105 + 16 * thread) + 60, 0);
+        call_through(thread, at(base, caller_line, 1), target);
+        caller_line += 2;
+        want_lines(thread, target, 4);
+        check_wanted($sformatf("thread %0d, first call, stopped at its page end", thread));
+        target = at(base, 64 * (106 + 16 * thread), 0);
+        call_through(thread, at(base, caller_line, 1), target);
+        caller_line += 2;
+        want_lines(thread, target, 8);
+        check_wanted($sformatf("thread %0d, second call, to the next page", thread));
+      end
+
+      // call from the next page
+      for (int thread = 0; thread < 2; thread++) begin
+        target = at(base, 64 * (107 + 16 * thread) + 60, 0);
+        next_page = at(base, 64 * (108 + 16 * thread), 0);
+        second_target = at(base, 64 * (109 + 16 * thread) + 8, 0);
+        words = blank_line();
+        words[0] = encode_jal(5'd1, offset_to(next_page, second_target));
+        fill_line(next_page, words, thread);
+        call_through(thread, at(base, caller_line, 1), target);
+        caller_line += 2;
+        want_lines(thread, target, 4);
+        want_lines(thread, second_target, 8);
+        check_wanted($sformatf("thread %0d, call from the first line of the next page", thread));
+      end
+
       // prefetch enable
       write_ctrl(7'h3F);
       call_through(0, at(base, 308, 2), at(base, 2400, 0));
@@ -3585,8 +3823,9 @@ module beryl_btb_tb;
       call_through(0, at(base, 310, 2), at(base, 2600, 0));
       cycles(40);
       read_counter(REG_PREFETCH_DROPS, drops);
-      if (drops != 4)
-        fail($sformatf("PREFETCH_DROPS %0d after eight lines into a full queue, expected 4", drops));
+      line_count = prefetch_count(at(base, 2600, 0), 7);
+      if (drops != line_count - 4)
+        fail($sformatf("PREFETCH_DROPS %0d after %0d lines into a full queue, expected %0d", drops, line_count, line_count - 4));
       pf_req_ready = 1;
       cycles(20);
       if (prefetch_log.size() != 4)
@@ -3614,8 +3853,9 @@ module beryl_btb_tb;
       first_part = 0;
       while (first_part < prefetch_log.size() && prefetch_log[first_part].line == (at(base, 330, 0) >> 6) + first_part)
         first_part++;
-      ok = prefetch_log.size() == first_part + 8 && first_part >= 1 && first_part <= 8;
-      for (int index = 0; index < 8 && ok; index++)
+      second_part = prefetch_count(at(base, 3000, 0), 7);
+      ok = prefetch_log.size() == first_part + second_part && first_part >= 1 && first_part <= prefetch_count(at(base, 330, 0), 7);
+      for (int index = 0; index < second_part && ok; index++)
         if (prefetch_log[first_part + index].line != (at(base, 3000, 0) >> 6) + index)
           ok = 0;
       if (!ok)
@@ -3631,8 +3871,9 @@ module beryl_btb_tb;
       flush_tables();
       pf_req_ready = 1;
       cycles(20);
-      if (prefetch_log.size() != 3)
-        fail($sformatf("%0d prefetch requests left after a walk, expected 3", prefetch_log.size()));
+      line_count = prefetch_count(at(base, 3400, 0), 2);
+      if (prefetch_log.size() != line_count)
+        fail($sformatf("%0d prefetch requests left after a walk, expected %0d", prefetch_log.size(), line_count));
       check_prefetches("requests kept across a walk");
       write_depth(7);
 
