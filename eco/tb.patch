--- a/tb/mce_ref_model.sv
+++ b/tb/mce_ref_model.sv
@@ -26,6 +26,7 @@
   localparam logic [15:0] REG_DROPS_TOKEN = 16'h0005;
   localparam logic [15:0] REG_DROPS_ROOM = 16'h0006;
   localparam logic [15:0] REG_TRUNCATED = 16'h0007;
+  localparam logic [15:0] REG_DROPS_CREDIT = 16'h0008;
   localparam logic [15:0] REG_BUCKET = 16'h0100;
   localparam logic [15:0] REG_LEVEL = 16'h0140;
   localparam logic [15:0] REG_SESSION = 16'h0200;
@@ -85,6 +86,10 @@
     int          limit;
     int          bucket;
     bit          for_room;
+    int          token_seen;
+    int          credit_seen;
+    bit          replayed;
+    bit          store_open;
     int          cells;
     bit          truncated;
     bit          ended;
@@ -101,6 +106,16 @@
     int      lane_cycle;
   endclass
 
+  // One lane cycle as the staging room sees it: the copies it took in lane order, the
+  // copies that ended in it, and the place of each drop for credit among the copies taken
+  class mce_room_cycle;
+    int      lane_cycle;
+    bit      store_open;
+    mce_copy taken [$];
+    mce_copy ended [$];
+    int      split_at [$];
+  endclass
+
   // One freed pointer waiting for its return
   class mce_free;
     int      ptr;
@@ -152,6 +167,15 @@
     int          open_count;
     bit          desc_discard;
     int          returned [BANKS][$];
+
+    // Staging room as admission judges it, replayed once a cycle's copies are known
+    mce_room_cycle room_q [$];
+    mce_room_cycle room_now;
+    bit          room_known;
+    int          room_reserved;
+    int          room_staged;
+    int          room_arrivals;
+    int          splits_waiting;
     mce_copy     resolved [$];
     int          bank_copies [BANKS];
     int          room_refused;
@@ -172,6 +196,9 @@
     longint      ctr_copies;
     longint      ctr_drops_token;
     longint      ctr_drops_room;
+    longint      ctr_drops_credit;
+    longint      unsplit_room;
+    longint      unsplit_credit;
     longint      ctr_truncated;
     longint      bank_ctr [BANKS][6];
 
@@ -257,7 +284,17 @@
       ctr_copies = 0;
       ctr_drops_token = 0;
       ctr_drops_room = 0;
+      ctr_drops_credit = 0;
+      unsplit_room = 0;
+      unsplit_credit = 0;
       ctr_truncated = 0;
+      room_q.delete();
+      room_now = null;
+      room_known = 1;
+      room_reserved = 0;
+      room_staged = 0;
+      room_arrivals = 0;
+      splits_waiting = 0;
     endfunction
 
     function void core_ready(int c);
@@ -449,6 +486,7 @@
       cp.truncated = truncated;
       cp.ended = 1;
       cp.end_cycle = c;
+      if (room_now != null) room_now.ended.push_back(cp);
       if (cp.state == COPY_ADMITTED && truncated) ctr_truncated++;
       desc_q.push_back(cp);
       open_count--;
@@ -461,7 +499,9 @@
       while (commit_q.size() != 0 && commit_q[0].state != COPY_MAYBE) begin
         mce_copy cp;
         cp = commit_q.pop_front();
-        if (cp.for_room && cp.state == COPY_DROPPED) room_refused = 1;
+        // Only a store that may be full holds every later copy back until a descriptor
+        // leaves. Below that the staging queue frees entries as the store writes them.
+        if (cp.for_room && cp.state == COPY_DROPPED && !cp.store_open) room_refused = 1;
         if (cp.for_room && cp.state == COPY_ADMITTED && room_refused)
           fail($sformatf("copy of bank %0d pointer 0x%04h admitted after an earlier copy was refused for room with no descriptor taken since",
                          cp.bank, cp.ptr));
@@ -475,6 +515,85 @@
         end
       end
       match_descriptors();
+      replay_room();
+    endfunction
+
+    function bit room_settled(mce_room_cycle r);
+      foreach (r.taken[i])
+        if (r.taken[i].state == COPY_MAYBE) return 0;
+      foreach (r.ended[i])
+        if (r.ended[i].state == COPY_MAYBE) return 0;
+      return 1;
+    endfunction
+
+    // Count a drop that had a token but no credit, by the room flag of its rank
+    function void judge_split(int rank);
+      splits_waiting--;
+      if (!room_known) begin
+        unsplit_room++;
+        unsplit_credit++;
+      end else if (room_reserved + rank < STAGING_ENTRIES) begin
+        ctr_drops_credit++;
+      end else begin
+        ctr_drops_room++;
+      end
+    endfunction
+
+    // Replay the decided cycles in order, each once its copies are known. The staging queue
+    // takes an entry at admission and gives it back when the store writes the descriptor,
+    // two a cycle from the second cycle after the copy ends, unless the store may be full.
+    function void replay_room();
+      while (room_q.size() != 0) begin
+        mce_room_cycle r;
+        int rank;
+        int split;
+        int ended;
+        int written;
+        r = room_q[0];
+        if (room_known && !room_settled(r)) begin
+          // Copies cut off by MBIST never show at the pins
+          if (!mbist_requested) return;
+          room_known = 0;
+        end
+        void'(room_q.pop_front());
+
+        // Judge the lanes of the cycle in lane order
+        rank = 0;
+        split = 0;
+        for (int i = 0; i <= r.taken.size(); i++) begin
+          mce_copy cp;
+          while (split < r.split_at.size() && r.split_at[split] == i) begin
+            judge_split(rank);
+            split++;
+          end
+          if (i == r.taken.size()) break;
+          cp = r.taken[i];
+          cp.replayed = 1;
+          if (room_known && cp.state == COPY_ADMITTED && room_reserved + rank >= STAGING_ENTRIES)
+            fail($sformatf("copy of bank %0d pointer 0x%04h admitted in cycle %0d with %0d staging entries taken ahead of it",
+                           cp.bank, cp.ptr, r.lane_cycle, room_reserved + rank));
+          if (room_known && cp.state == COPY_DROPPED && cp.token_seen == 1 && cp.credit_seen == 1 &&
+              room_reserved + rank < STAGING_ENTRIES)
+            fail($sformatf("copy of bank %0d pointer 0x%04h dropped in cycle %0d with %0d staging entries taken ahead of it",
+                           cp.bank, cp.ptr, r.lane_cycle, room_reserved + rank));
+          if (cp.state == COPY_DROPPED && cp.token_seen == 1 && cp.credit_seen != 1) judge_split(rank);
+          if (cp.state == COPY_ADMITTED) rank++;
+        end
+
+        // Move the staging queue on by one cycle
+        if (!room_known) continue;
+        if (room_staged != 0 && !r.store_open) begin
+          room_known = 0;
+          continue;
+        end
+        ended = 0;
+        foreach (r.ended[i])
+          if (r.ended[i].state == COPY_ADMITTED) ended++;
+        written = (room_staged > 1) ? 2 : room_staged;
+        room_reserved += rank - written;
+        room_staged += room_arrivals - written;
+        room_arrivals = ended;
+      end
     endfunction
 
     // An undecided copy turns out admitted
@@ -499,7 +618,14 @@
       count[cp.bank][cp.ptr] = 0;
       bank_ctr[cp.bank][BANK_DECREMENTS]++;
       reserved--;
-      if (cp.for_room) begin
+      if (cp.token_seen == 1 && cp.credit_seen != 1) begin
+        if (!cp.replayed) begin
+          splits_waiting++;
+        end else begin
+          unsplit_room++;
+          unsplit_credit++;
+        end
+      end else if (cp.for_room) begin
         ctr_drops_room++;
       end else begin
         ctr_drops_token++;
@@ -570,7 +696,8 @@
             if (token == 0) begin
               ctr_drops_token++;
             end else if (cred == 0) begin
-              ctr_drops_room++;
+              room_now.split_at.push_back(room_now.taken.size());
+              splits_waiting++;
             end else begin
               cp = new();
               cp.serial = serial++;
@@ -583,6 +710,10 @@
               cp.ended = 0;
               cp.bank = b;
               cp.ptr = p;
+              cp.token_seen = token;
+              cp.credit_seen = cred;
+              cp.replayed = 0;
+              cp.store_open = reserved < STORE_DESCRIPTORS;
               if (token == 1 && room == 1 && cred == 1) begin
                 cp.state = COPY_ADMITTED;
                 cp.for_room = 0;
@@ -599,6 +730,7 @@
                   level_known[bkt] = 0;
               end
               commit_q.push_back(cp);
+              room_now.taken.push_back(cp);
               open_copy[port] = cp;
               open_count++;
               reserved++;
@@ -659,6 +791,16 @@
       cycle = c;
       if (in_reset) return;
 
+      // Pick the staging room up again once no descriptor is outstanding
+      if (!room_known && room_q.size() == 0 && reserved == 0 && !mbist_requested) begin
+        room_known = 1;
+        room_reserved = 0;
+        room_staged = 0;
+        room_arrivals = 0;
+      end
+      room_now = new();
+      room_now.lane_cycle = c;
+
       // Let the staging queue write two descriptors a cycle, from four cycles after a copy ends
       for (int k = 0; k < 2 && staged_end.size() != 0 && staged_end[0] + 4 <= c && reserved < STORE_DESCRIPTORS; k++)
         void'(staged_end.pop_front());
@@ -712,6 +854,13 @@
           lane_cell(c, i, v.lane_ptr[i], v.lane_port[i], v.lane_cell[i], v.lane_last[i], v.lane_mirror[i],
                     v.lane_session[i]);
       commit();
+
+      // Close the cycle for the room replay. The store holds no more descriptors than are
+      // outstanding, so below its size it is never full.
+      room_now.store_open = reserved < STORE_DESCRIPTORS && !mbist_requested;
+      room_q.push_back(room_now);
+      room_now = null;
+      replay_room();
     endfunction
 
     // ------------------------------------------------------------------
@@ -954,7 +1103,14 @@
         REG_ERRORS: value = (ctr_errors > 65535) ? 65535 : ctr_errors;
         REG_COPIES: value = ctr_copies;
         REG_DROPS_TOKEN: value = ctr_drops_token;
-        REG_DROPS_ROOM: value = ctr_drops_room;
+        REG_DROPS_ROOM: begin
+          value = ctr_drops_room;
+          known = splits_waiting == 0 && unsplit_room == 0;
+        end
+        REG_DROPS_CREDIT: begin
+          value = ctr_drops_credit;
+          known = splits_waiting == 0 && unsplit_credit == 0;
+        end
         REG_TRUNCATED: value = ctr_truncated;
         default: begin
           if (addr >= REG_BANK && addr[7:0] < 6 && addr[11:8] < BANKS && addr[15:12] == 1)
@@ -966,12 +1122,27 @@
       if (value > 64'hFFFF_FFFF) value = 64'hFFFF_FFFF;
     endfunction
 
+    // Sum of DROPS_ROOM and DROPS_CREDIT, known until either counter saturates or is
+    // cleared alone while it holds drops that could not be told apart
+    function void drops_sum(output longint value, output bit known);
+      value = ctr_drops_room + ctr_drops_credit + unsplit_room;
+      known = splits_waiting == 0 && unsplit_room == unsplit_credit &&
+              ctr_drops_room + unsplit_room < 64'hFFFF_FFFF && ctr_drops_credit + unsplit_credit < 64'hFFFF_FFFF;
+    endfunction
+
     function void clear_counter(logic [15:0] addr);
       case (addr)
         REG_ERRORS: ctr_errors = 0;
         REG_COPIES: ctr_copies = 0;
         REG_DROPS_TOKEN: ctr_drops_token = 0;
-        REG_DROPS_ROOM: ctr_drops_room = 0;
+        REG_DROPS_ROOM: begin
+          ctr_drops_room = 0;
+          unsplit_room = 0;
+        end
+        REG_DROPS_CREDIT: begin
+          ctr_drops_credit = 0;
+          unsplit_credit = 0;
+        end
         REG_TRUNCATED: ctr_truncated = 0;
         default: if (addr >= REG_BANK && addr[7:0] < 6 && addr[11:8] < BANKS) bank_ctr[addr[11:8]][addr[7:0]] = 0;
       endcase
--- a/tb/sculpin_mce_tb.sv
+++ b/tb/sculpin_mce_tb.sv
@@ -720,11 +720,13 @@
   // Compare every counter with the model, then clear them
   task automatic check_counters(string where);
     logic [15:0] addrs [$];
+    longint      drops_seen;
     addrs.push_back(REG_ERRORS);
     addrs.push_back(REG_COPIES);
     addrs.push_back(REG_DROPS_TOKEN);
     addrs.push_back(REG_DROPS_ROOM);
     addrs.push_back(REG_TRUNCATED);
+    addrs.push_back(REG_DROPS_CREDIT);
     for (int n = 0; n < 4; n++)
       for (int k = 0; k < 6; k++) addrs.push_back(REG_BANK + 16'h100 * n + k);
     foreach (addrs[i]) begin
@@ -736,19 +738,29 @@
       model.counter(addrs[i], want, known);
       if (known && longint'(got) != want)
         fail($sformatf("%s: counter 0x%04h reads %0d, expected %0d", where, addrs[i], got, want));
+      if (addrs[i] == REG_DROPS_ROOM) drops_seen = got;
+      if (addrs[i] == REG_DROPS_CREDIT) drops_seen += got;
     end
     begin
       longint c;
       longint t;
       longint r;
+      longint d;
       longint e;
+      longint sum;
       bit     k;
       model.counter(REG_COPIES, c, k);
       model.counter(REG_DROPS_TOKEN, t, k);
       model.counter(REG_DROPS_ROOM, r, k);
+      model.counter(REG_DROPS_CREDIT, d, k);
       model.counter(REG_ERRORS, e, k);
-      $display("[%0d] %s: counters checked (copies %0d, token drops %0d, room drops %0d, errors %0d)",
-               cyc, where, c, t, r, e);
+
+      // Hold the two drop counters to their sum where the model could not split them
+      model.drops_sum(sum, k);
+      if (k && drops_seen != sum)
+        fail($sformatf("%s: DROPS_ROOM and DROPS_CREDIT add up to %0d, expected %0d", where, drops_seen, sum));
+      $display("[%0d] %s: counters checked (copies %0d, token drops %0d, room drops %0d, credit drops %0d, errors %0d)",
+               cyc, where, c, t, r, d, e);
     end
     foreach (addrs[i]) begin
       reg_write_ok(addrs[i], 0);
@@ -1065,7 +1077,7 @@
     reg_write_ok(REG_SESSION + 63, 32'hFFFF_FFFF);
     reg_expect(REG_SESSION + 63, 32'h0FFF_FFFF);
     reg_write_ok(REG_SESSION + 63, 32'h0);
-    unmapped.push_back(16'h0008);
+    unmapped.push_back(16'h0009);
     unmapped.push_back(16'h00FF);
     unmapped.push_back(16'h0180);
     unmapped.push_back(16'h0240);
@@ -2431,9 +2443,447 @@
     drain("session write");
     check_levels("session write");
     check_counters("session write");
+    drop_split();
     finish_run();
   endtask
 
+  // ------------------------------------------------------------------
+  // Drops for room and for credit
+
+  // Planned cycles of directed traffic, each lane cell enqueued one cycle ahead
+  mce_vec_t plan [$];
+  int       plan_port = 0;
+
+  function automatic void plan_start();
+    plan.delete();
+    plan.push_back('0);
+  endfunction
+
+  // Add a cycle of single-cell mirrored packets, lane n on banks[n] with sessions[n]
+  function automatic void plan_copies(int banks [$], int sessions [$]);
+    mce_vec_t v;
+    v = '0;
+    foreach (banks[n]) begin
+      int b;
+      int p;
+      b = banks[n];
+      p = alloc_ptr(b, -1);
+      plan[plan.size() - 1].enq_valid[b] = 1;
+      plan[plan.size() - 1].enq_ptr[b] = p;
+      plan[plan.size() - 1].enq_refs[b] = 1;
+      v.lane_valid[n] = 1;
+      v.lane_ptr[n] = {b[1:0], p[12:0]};
+      v.lane_port[n] = plan_port;
+      v.lane_last[n] = 1;
+      v.lane_mirror[n] = 1;
+      v.lane_session[n] = sessions[n];
+      plan_port = (plan_port + 1) % 6;
+    end
+    plan.push_back(v);
+  endfunction
+
+  // Add one mirrored packet on lane 0, a cell a cycle
+  function automatic void plan_packet(int b, int port, int session, int cells);
+    for (int i = 0; i < cells; i++) begin
+      mce_vec_t v;
+      int       p;
+      v = '0;
+      p = alloc_ptr(b, -1);
+      plan[plan.size() - 1].enq_valid[b] = 1;
+      plan[plan.size() - 1].enq_ptr[b] = p;
+      plan[plan.size() - 1].enq_refs[b] = 1;
+      v.lane_valid[0] = 1;
+      v.lane_ptr[0] = {b[1:0], p[12:0]};
+      v.lane_port[0] = port;
+      v.lane_cell[0] = i;
+      v.lane_last[0] = i == cells - 1;
+      v.lane_mirror[0] = 1;
+      v.lane_session[0] = session;
+      plan.push_back(v);
+    end
+  endfunction
+
+  function automatic void plan_idle(int cycles);
+    repeat (cycles) plan.push_back('0);
+  endfunction
+
+  task automatic plan_send();
+    foreach (plan[i]) dir_q.push_back(plan[i]);
+    plan.delete();
+    wait_directed();
+  endtask
+
+  // Offer slots on the masked banks until every copy decision has shown at the pins
+  task automatic settle(bit [3:0] mask, string where);
+    int guard;
+    guard = 0;
+    do begin
+      dv_clear();
+      for (int b = 0; b < 4; b++)
+        if (mask[b]) dv_slot(b);
+      dv_push();
+      wait_directed();
+      guard++;
+    end while ((model.maybe_pending() || model.splits_waiting != 0 || guard < 12) && guard < 400);
+    if (model.maybe_pending() || model.splits_waiting != 0)
+      fail($sformatf("%s: copy decisions still open after 400 cycles of slot offers", where));
+  endtask
+
+  // Hold COPIES and the drop counters to the model, then clear them. The model must first
+  // count the drops that the case sets up (-1 takes any count above zero).
+  task automatic check_drops(string where, int room, int credit, int token);
+    logic [15:0] addrs [4];
+    int          planned [4];
+    longint      want [4];
+    bit          known [4];
+    logic [31:0] got [4];
+    addrs = '{REG_COPIES, REG_DROPS_TOKEN, REG_DROPS_ROOM, REG_DROPS_CREDIT};
+    planned = '{-2, token, room, credit};
+
+    // Check the case against its plan
+    for (int i = 0; i < 4; i++) begin
+      model.counter(addrs[i], want[i], known[i]);
+      if (!known[i])
+        fail($sformatf("%s: the model cannot split the drops of counter 0x%04h", where, addrs[i]));
+      else if (planned[i] >= 0 ? want[i] != planned[i] : planned[i] == -1 && want[i] == 0)
+        fail($sformatf("%s: the model counts %0d at 0x%04h, where the case sets up %0d", where, want[i], addrs[i],
+                       planned[i]));
+    end
+
+    // Read each counter, then clear it
+    for (int i = 0; i < 4; i++) begin
+      reg_read_ok(addrs[i], got[i]);
+      @(cycle_done);
+      model.counter(addrs[i], want[i], known[i]);
+      if (longint'(got[i]) != want[i])
+        fail($sformatf("%s: counter 0x%04h reads %0d, expected %0d", where, addrs[i], got[i], want[i]));
+    end
+    $display("[%0d] %s: DROPS_ROOM %0d, DROPS_CREDIT %0d, DROPS_TOKEN %0d and COPIES %0d checked", cyc, where,
+             got[2], got[3], got[1], got[0]);
+    for (int i = 0; i < 4; i++) begin
+      reg_write_ok(addrs[i], 0);
+      @(cycle_done);
+      model.clear_counter(addrs[i]);
+    end
+  endtask
+
+  // Register accesses launched at one phase of clk reach the core the same number of cycles
+  // after their launch. The phase comes back every lock_edges cycles of reg_clk, which are
+  // lock_cycles cycles of clk.
+  realtime clk_fell_at = 0;
+  realtime lock_at;
+  realtime lock_step;
+  int      lock_cycle;
+  int      lock_edges;
+  int      lock_cycles;
+
+  always @(negedge clk) clk_fell_at = $realtime;
+
+  task automatic lock_launches();
+    realtime first;
+    realtime clk_period;
+    realtime reg_period;
+    int      clk_ps;
+    int      reg_ps;
+    int      common;
+
+    // Measure both clocks as the simulator runs them
+    @(posedge clk) first = $realtime;
+    @(posedge clk) clk_period = $realtime - first;
+    @(posedge reg_clk) first = $realtime;
+    @(posedge reg_clk) reg_period = $realtime - first;
+    clk_ps = $rtoi(clk_period / 1ps + 0.5);
+    reg_ps = $rtoi(reg_period / 1ps + 0.5);
+    common = clk_ps;
+    for (int rest = reg_ps; rest != 0;) begin
+      int next;
+      next = common % rest;
+      common = rest;
+      rest = next;
+    end
+    lock_edges = clk_ps / common;
+    lock_cycles = reg_ps / common;
+    lock_step = reg_period * lock_edges;
+
+    // Act 1 ns before a falling reg_clk edge and at least 150 ps from a falling clk edge
+    forever begin
+      int phase;
+      @(posedge reg_clk);
+      #(1ns);
+      phase = $rtoi(($realtime - clk_fell_at) / 1ps + 0.5) % clk_ps;
+      if (phase >= 150 && phase <= clk_ps - 150) break;
+    end
+    lock_at = $realtime;
+    lock_cycle = cyc;
+    $display("[%0d] register accesses locked to one phase of clk (%0d ps) and reg_clk (%0d ps), every %0d cycles",
+             cyc, clk_ps, reg_ps, lock_cycles);
+  endtask
+
+  // Find the next locked instant at least `ahead` cycles away, and the cycle then
+  task automatic lock_next(int ahead, output realtime at, output int at_cycle);
+    int k;
+    k = (cyc + ahead - lock_cycle + lock_cycles - 1) / lock_cycles;
+    at = lock_at + lock_step * k;
+    at_cycle = lock_cycle + lock_cycles * k;
+  endtask
+
+  // Reset the core, release it `lead` cycles before a locked read of DROPS_CREDIT, and
+  // say whether the core took the read
+  task automatic read_after_reset(int lead, output bit taken);
+    realtime     at;
+    int          launch;
+    logic [31:0] rdata;
+    longint      want;
+    bit          known;
+    bit          err;
+    bit          done;
+    lock_next(lead + 16, at, launch);
+    at_cycle(launch - lead - 4);
+    core_reset_req = 1;
+    at_cycle(launch - lead);
+    core_release_req = 1;
+    #(at - $realtime);
+    reg_access(0, REG_DROPS_CREDIT, 0, rdata, err, done);
+    taken = done && !err;
+    if (taken) begin
+      model.counter(REG_DROPS_CREDIT, want, known);
+      if (longint'(rdata) != want)
+        fail($sformatf("DROPS_CREDIT reads %0d in a read launched %0d cycles after the core reset was released, expected %0d",
+                       rdata, lead, want));
+    end
+    $display("[%0d] read of DROPS_CREDIT launched %0d cycles after the release: %s", cyc, lead,
+             taken ? $sformatf("reads %0d", rdata) : "refused during the clear");
+    wait_core_up();
+  endtask
+
+  task automatic split_sessions();
+    set_bucket(20, 255, 15);
+    set_bucket(21, 0, 0);
+    set_session(40, 1, 70, 1, 20);
+    set_session(41, 1, 71, 1, 21);
+    set_session(42, 1, 72, 255, 20);
+    set_refill(1);
+  endtask
+
+  // Clear DROPS_CREDIT under a credit drop every cycle, and read it one locked period later.
+  // A locked read ahead of the clear finds how far the core lags the model in the stream, so
+  // that the model clears in the cycle in which the core does. Returns the credit drops that
+  // the model counts from its clear to the end of the stream.
+  task automatic clear_under_drops(output int counted);
+    realtime     at;
+    int          first;
+    int          start;
+    int          stream;
+    int          lag;
+    bit          lag_found;
+    logic [31:0] rdata;
+    bit          err;
+    bit          done;
+    longint      want;
+    longint      window;
+    bit          known;
+    lock_launches();
+    lag_found = 0;
+    lock_next(60, at, first);
+    at_cycle(first - 40);
+    $display("[%0d] drop split: write-clear of DROPS_CREDIT under a credit drop every cycle", cyc);
+    stream = 2 * lock_cycles + 100;
+    plan_start();
+    for (int i = 0; i < stream; i++) plan_copies('{3}, '{40});
+    plan_idle(4);
+    start = cyc;
+    foreach (plan[i]) dir_q.push_back(plan[i]);
+    plan.delete();
+    fork
+      wait_directed();
+
+      // Read, clear and read again at locked launches
+      begin
+        #(at - $realtime);
+        model.counter(REG_DROPS_CREDIT, want, known);
+        reg_access(0, REG_DROPS_CREDIT, 0, rdata, err, done);
+        if (!done || err || !known) fail("locked read of DROPS_CREDIT ahead of its clear failed");
+        lag = int'(longint'(rdata) - want);
+        lag_found = 1;
+        $display("[%0d] drop split: DROPS_CREDIT reads %0d at a locked launch where the model counts %0d", cyc,
+                 rdata, want);
+        at = at + lock_step;
+        #(at - $realtime);
+        reg_access(1, REG_DROPS_CREDIT, 0, rdata, err, done);
+        if (!done || err) fail("write-clear of DROPS_CREDIT failed");
+        at = at + lock_step;
+        #(at - $realtime);
+        reg_access(0, REG_DROPS_CREDIT, 0, rdata, err, done);
+        if (!done || err) fail("read of DROPS_CREDIT after its clear failed");
+      end
+
+      // Clear and read the model where the core does
+      begin
+        wait (lag_found);
+        at_cycle(first + lock_cycles + lag);
+        model.clear_counter(REG_DROPS_CREDIT);
+        at_cycle(first + 2 * lock_cycles + lag);
+        model.counter(REG_DROPS_CREDIT, window, known);
+      end
+    join
+    if (cyc != start + stream + 5)
+      fail($sformatf("the credit drop stream took %0d cycles for %0d vectors", cyc - start, stream + 5));
+    if (!known || window != lock_cycles)
+      fail($sformatf("the model counts %0d credit drops in the %0d cycles from the clear to the read", window,
+                     lock_cycles));
+    if (longint'(rdata) != window)
+      fail($sformatf("DROPS_CREDIT reads %0d one locked period after its write-clear, expected %0d", rdata, window));
+    $display("[%0d] drop split: DROPS_CREDIT reads %0d one locked period after its write-clear, the model %0d", cyc,
+             rdata, window);
+    counted = start + stream - (first + lock_cycles + lag) + 1;
+  endtask
+
+  // Launch reads of DROPS_CREDIT ever closer to the end of the clear, until one is taken one
+  // cycle after a refused one. The first read follows a reset in mid-traffic.
+  task automatic first_read_after_reset(bit first, inout int low, inout int high);
+    bit taken;
+    int lead;
+    lead = first ? high : low;
+    do begin
+      read_after_reset(lead, taken);
+      if (lead == high && !taken)
+        fail($sformatf("a read launched %0d cycles after the release was refused", high));
+      else if (lead == low && taken)
+        fail($sformatf("a read launched %0d cycles after the release was taken before the clear ended", low));
+      else if (taken)
+        high = lead;
+      else
+        low = lead;
+      lead = (low + high) / 2;
+    end while (!first && high - low > 1);
+    if (!first)
+      $display("[%0d] drop split: first read taken after the clear launched %0d cycles after the release, one cycle after a refused one",
+               cyc, high);
+  endtask
+
+  // Cases of DROPS_ROOM and DROPS_CREDIT. Sessions 40 and 42 have tokens, session 41 has none.
+  task automatic drop_split();
+    int four [$] = '{0, 1, 2, 3};
+    int three [$] = '{0, 1, 2};
+    int tokens [$] = '{40, 40, 40, 40};
+    int low;
+    int high;
+    split_sessions();
+    gen_defaults();
+
+    // Leave bank 3 two credits short of its 128 copy cells
+    $display("[%0d] drop split: 126 copy cells queued on bank 3", cyc);
+    plan_start();
+    plan_packet(3, 5, 42, 126);
+    plan_idle(8);
+    plan_send();
+
+    // Bracket the end of the clear, which takes 128 cycles after the release
+    low = 96;
+    high = 160;
+    for (int step = 0; step < 9; step++) begin
+      string    where;
+      bit [3:0] slots;
+      int       room;
+      int       credit;
+      int       token;
+      slots = 4'b0111;
+      room = 0;
+      credit = 0;
+      token = 0;
+      plan_start();
+      case (step)
+        // Fill the staging queue with eight copies while bank 3 takes its last two credits
+        0: begin
+          where = "room and credit";
+          plan_copies(four, tokens);
+          plan_copies(four, tokens);
+          plan_copies('{3}, '{40});
+          room = 1;
+        end
+
+        // Give bank 3 one credit back with a single slot, and take it while seven copies fill
+        // the staging queue. Lane 0 then takes the last entry, so bank 3 on lane 1 finds no
+        // room at its rank.
+        1: begin
+          where = "room taken by an earlier lane";
+          plan_idle(8);
+          plan[plan.size() - 1].slot_valid[3] = 1;
+          plan_idle(8);
+          plan_copies(four, tokens);
+          plan_copies(three, tokens);
+          plan_copies('{0, 3}, tokens);
+          room = 1;
+        end
+
+        // Copy on bank 3 with the staging queue empty
+        2: begin
+          where = "credit alone";
+          plan_idle(16);
+          plan_copies('{3}, '{40});
+          credit = 1;
+        end
+
+        // Send two cycles of three copies, which leave room for two of the next three
+        3: begin
+          where = "room alone";
+          plan_idle(16);
+          plan_copies(three, tokens);
+          plan_copies(three, tokens);
+          plan_copies(three, tokens);
+          room = 1;
+        end
+
+        // Copy on bank 3 from the session without tokens
+        4: begin
+          where = "token and credit";
+          plan_idle(16);
+          plan_copies('{3}, '{41});
+          token = 1;
+        end
+
+        // Write-clear under credit drops
+        5: begin
+          where = "write-clear";
+          clear_under_drops(credit);
+        end
+
+        // Reset the core under a credit drop, a token drop and a copy every cycle
+        6: begin
+          where = "after the core reset";
+          $display("[%0d] drop split: core reset in mid-traffic", cyc);
+          for (int i = 0; i < lock_cycles + 200; i++) plan_copies('{0, 3, 1}, '{40, 40, 41});
+          foreach (plan[i]) dir_q.push_back(plan[i]);
+          plan.delete();
+          first_read_after_reset(1, low, high);
+          plan_start();
+        end
+
+        7: begin
+          where = "after the reads at the end of the clear";
+          first_read_after_reset(0, low, high);
+        end
+
+        // Send four single-cell copies a cycle, twice what the store writes, with desc_ready high
+        8: begin
+          where = "four copies a cycle";
+          split_sessions();
+          $display("[%0d] drop split: four single-cell copies a cycle with desc_ready high", cyc);
+          ready_mode = 0;
+          for (int i = 0; i < 40; i++) plan_copies(four, tokens);
+          slots = 4'b1111;
+          room = -1;
+        end
+      endcase
+      plan_idle(4);
+      plan_send();
+      settle(slots, where);
+      check_drops(where, room, credit, token);
+    end
+    drain("drop split");
+    check_counters("drop split");
+  endtask
+
   function automatic int pool_take(int b);
     int p;
     if (pool_ptr[b].size() == 0) begin
