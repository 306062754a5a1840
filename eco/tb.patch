diff -ruN a/tb/msa_model.sv b/tb/msa_model.sv
--- a/tb/msa_model.sv
+++ b/tb/msa_model.sv
@@ -73,6 +73,10 @@
     return {burst[15:0], 4'h0, rate[11:0]};
   endfunction
 
+  function automatic logic [31:0] keep_word(int burst, int rate);
+    return {burst[15:0], 4'h8, rate[11:0]};
+  endfunction
+
   class msa_model;
 
     // SLICE STATE
@@ -83,7 +87,8 @@
     // BANK STATE
     // credit is a lower bound of the bank's credit: it follows every copy and
     // write exactly but takes a refill only where the bench reports one, since
-    // a refill never lowers the credit.
+    // a refill never lowers the credit. A KEEP write keeps the bound, because
+    // min(credit, 16 x B) never falls when the credit rises.
     int unsigned credit [SESSIONS];
     int unsigned burst [SESSIONS];
     int unsigned rate [SESSIONS];
@@ -91,6 +96,7 @@
     int unsigned drops_max [SESSIONS];
     bit          credit_unknown [SESSIONS];
     bit          refill_held [SESSIONS];   // bench guarantees no sweep visit
+    bit          rate_trusted [SESSIONS];  // R has stayed 0 since the credit was last exact
 
     // SWEEP SCHEDULE
     int          sweep_start;                  // word 0's first visit after init
@@ -124,6 +130,7 @@
         drops_max[s] = 0;
         credit_unknown[s] = 0;
         refill_held[s] = 0;
+        rate_trusted[s] = 1;
       end
     endfunction
 
@@ -211,7 +218,7 @@
         credit[session] -= length;
         return PASS;
       end
-      if (rate[session] == 0 || refill_held[session]) begin
+      if ((rate[session] == 0 && rate_trusted[session]) || refill_held[session]) begin
         drops_min[session] = saturate(drops_min[session] + 1);
         drops_max[session] = saturate(drops_max[session] + 1);
         return DROP;
@@ -318,14 +325,46 @@
             desc[p][session] = {data, staging};
         end
       end else if (address >= BUDGET_BASE && address < BUDGET_BASE + 16'h0400) begin
-        session = int'(address[9:0]);
-        burst[session] = int'(data[31:16]);
-        rate[session] = int'(data[11:0]);
-        credit[session] = 16 * burst[session];
-        credit_unknown[session] = 0;
+        budget_write(int'(address[9:0]), data);
       end
     endfunction
 
+    // Budget write as the bank applies it, after every earlier operation of
+    // the entry. Visits that came before it must already have been applied.
+    function void budget_write(int session, logic [31:0] data);
+      int unsigned limit;
+      bit          exact;
+      limit = 16 * int'(data[31:16]);
+
+      // The bound is exact after a fill, or where it already reaches the new
+      // limit, since min(credit, 16 x B) is then 16 x B whatever the credit.
+      exact = !data[15] || limit == 0 || (!credit_unknown[session] && credit[session] >= limit);
+      if (exact) begin
+        credit[session] = limit;
+        credit_unknown[session] = 0;
+        rate_trusted[session] = 1;
+      end else begin
+        rate_trusted[session] = rate_trusted[session] && rate[session] == 0;
+      end
+      burst[session] = int'(data[31:16]);
+      rate[session] = int'(data[11:0]);
+    endfunction
+
+    // Budget write of a tracked session that the bank takes somewhere in
+    // cycles first to last. A visit of the word inside that window may fall
+    // on either side of a KEEP write and leaves the credit unknown. A fill
+    // gives 16 x B either way.
+    function void budget_write_between(int session, logic [31:0] data, int first, int last);
+      bit straddled;
+      refill_until(session, first);
+      straddled = visit_cycle(session / 8, first) <= last;
+      budget_write(session, data);
+      if (straddled && data[15] && data[31:16] != 0)
+        credit_unknown[session] = 1;
+      if (last > refilled_until[session])
+        refilled_until[session] = last;
+    endfunction
+
     // Drop count once a read has shown it
     function void set_drops(int session, int unsigned count);
       drops_min[session] = count;
diff -ruN a/tb/msa_tb.sv b/tb/msa_tb.sv
--- a/tb/msa_tb.sv
+++ b/tb/msa_tb.sv
@@ -150,6 +150,21 @@
     return c >= core_fall + 2 && c <= core_rise + 256;
   endfunction
 
+  // TIMED BUDGET WRITES
+  // A write whose bank cycle is known enters the model in bank order, at the
+  // negedge of the cycle whose handshakes reach the bank in that cycle, and
+  // not at its acknowledgement.
+  typedef struct {
+    int          session;
+    logic [31:0] data;
+    int          bank;            // cycle in which the bank takes the write
+    int          apply;           // cycle in which the model takes it
+  } timed_write_t;
+
+  timed_write_t timed_writes [$];
+  bit  timed_ids [int];           // writes the acknowledgement must not apply again
+  int  write_arrival = -1;        // launch to bank, in core cycles, reg_clk locked
+
   // LANE DRIVERS
   typedef struct {
     logic [95:0] word;
@@ -209,6 +224,7 @@
   int  watch_session = -1;        // session whose pipe order is recorded
   int  watch_pipes [$];
   bit  unsure_allowed = 0;
+  bit  probe_session [SESSIONS];  // verdicts read back by the test, not the model
 
   function automatic int stream_key(int port, logic [63:0] word);
     return port * 8192 + int'(word[63:62]) * 2048 + int'(word[0]) * 1024 + int'(word[61:52]);
@@ -265,7 +281,7 @@
       return;
     end
     outcome = model.request(pipe, lane, word);
-    if (outcome.copied && outcome.verdict == UNSURE)
+    if (outcome.copied && outcome.verdict == UNSURE && !probe_session[session])
       unsure_count++;
     if (outcome.copied && outcome.verdict != DROP)
       push_expect(outcome.port, outcome.word, outcome.verdict == UNSURE, cycle);
@@ -367,6 +383,7 @@
       accepted_session[s] = 0;
       sampling_pool[s] = 0;
       sweep_tracked[s] = 0;
+      probe_session[s] = 0;
     end
   end
 
@@ -409,6 +426,14 @@
       model.start_sweep(cycle);
     end
 
+    // TIMED BUDGET WRITES
+    while (timed_writes.size() > 0 && timed_writes[0].apply <= cycle) begin
+      if (sweep_tracked[timed_writes[0].session])
+        model.refill_until(timed_writes[0].session, timed_writes[0].bank);
+      model.budget_write(timed_writes[0].session, timed_writes[0].data);
+      void'(timed_writes.pop_front());
+    end
+
     // LANES
     for (int i = 0; i < 8; i++) begin
       bit offer;
@@ -554,6 +579,17 @@
     return address < 16'h0800;
   endfunction
 
+  // A budget write of a tracked session lies somewhere between its launch and
+  // its acknowledgement, in the bank's order against the sweep.
+  function automatic void model_write(logic [15:0] address, logic [31:0] data);
+    int session;
+    session = int'(address[9:0]);
+    if (address >= BUDGET_BASE && address < BUDGET_BASE + 16'h0400 && sweep_tracked[session])
+      model.budget_write_between(session, data, host_start_cycle, cycle);
+    else
+      model.write(address, data);
+  endfunction
+
   function automatic void complete(command_t command, logic [31:0] data);
     bit late;
     logic [31:0] expected;
@@ -564,8 +600,10 @@
     result_data[command.id] = data;
     host_latency = cycle - host_start_cycle;
     if (command.write) begin
-      if (!late || (in_desc(command.address) && !command.address[0]))
-        model.write(command.address, command.data);
+      if (timed_ids.exists(command.id))
+        timed_ids.delete(command.id);
+      else if (!late || (in_desc(command.address) && !command.address[0]))
+        model_write(command.address, command.data);
       return;
     end
     if (!command.check)
@@ -1843,6 +1881,541 @@
     check_counters();
   endtask
 
+  // AIMED REGISTER COMMANDS
+  // With reg_clk locked, the low phase before the launch is stretched so that
+  // the host launches in the given core cycle.
+  task automatic launch_at(int target, bit write, logic [15:0] address, logic [31:0] data,
+                           output int id);
+    int rise;
+    host_wait();
+    @(posedge reg_clk);
+    rise = cycle;
+    if (target < rise + 12) begin
+      fail($sformatf("launch aimed at cycle %0d, too close to cycle %0d", target, rise));
+      target = rise + 12;
+    end
+    reg_stretch = (target - rise - 4) % 8;
+    repeat ((target - rise - 4) / 8) @(posedge reg_clk);
+    id = post(write, address, data);
+    while (!(host_busy && host_current.id == id))
+      @(posedge reg_clk);
+    if (host_start_cycle != target)
+      fail($sformatf("command launched in cycle %0d, aimed at %0d", host_start_cycle, target));
+  endtask
+
+  // First cycle from the given one that lies the given number of cycles after a visit cycle
+  function automatic int past_visit(int after, int offset);
+    int slot;
+    slot = after;
+    while (((slot - model.sweep_start) % 8 + 8) % 8 != offset)
+      slot++;
+    return slot;
+  endfunction
+
+  // Budget write that the bank takes in the given cycle. A copy that would
+  // reach the bank in the visit cycle just before it waits behind the write,
+  // so the model takes the write one handshake earlier in that case.
+  task automatic write_at(int session, logic [31:0] data, int bank);
+    timed_write_t entry;
+    int id;
+    if (write_arrival < 0) begin
+      fail("budget write aimed before its arrival was measured");
+      return;
+    end
+    if (model.is_visit(bank))
+      fail($sformatf("budget write aimed at visit cycle %0d", bank));
+    entry.session = session;
+    entry.data = data;
+    entry.bank = bank;
+    entry.apply = model.is_visit(bank - 1) ? bank - 6 : bank - 5;
+    timed_writes.push_back(entry);
+    launch_at(bank - write_arrival, 1, budget_addr(session), data, id);
+    timed_ids[id] = 1;
+    wait_result(id);
+  endtask
+
+  // WRITE ARRIVAL
+  // The interface note gives no core cycle for a register operation at its
+  // bank, so it is measured. A fill from 1,600 to 3,200 bytes (KEEP = 0) is
+  // launched at a fixed phase of the sweep, and a 2,000-byte copy passes only
+  // if it reaches the bank in or after the write's cycle. Arrivals on visit
+  // cycles are skipped, and two phases four cycles apart show a write pushed
+  // by a visit.
+  task automatic probe_write(int session, int phase, int offset, output bit after);
+    int launch;
+    int id;
+    int base;
+    logic [31:0] data;
+    reg_write_word(budget_addr(session), budget_word(100, 0));
+    launch = past_visit(cycle + 60, phase);
+    model.credit_unknown[session] = 1;
+    base = accepted_session[session];
+    send(0, 0, session, 2000, launch + offset - 5);
+    launch_at(launch, 1, budget_addr(session), budget_word(200, 0), id);
+    timed_ids[id] = 1;
+    wait_result(id);
+    drain();
+    clear_optional();
+    after = accepted_session[session] != base;
+    reg_read_word(drops_addr(session), data, 0);
+    if (data != 32'(!after))
+      fail($sformatf("write probe at offset %0d: %0d copies passed and %0d dropped", offset,
+                     accepted_session[session] - base, data));
+    model.set_drops(session, 0);
+  endtask
+
+  task automatic measure_write_arrival(int session);
+    int found [2];
+    int latency;
+
+    configure(session, descriptor(1, 1, 0, 12'h7F1), 100, 0);
+    host_wait();
+    probe_session[session] = 1;
+    reg_write_word(budget_addr(session), budget_word(100, 0));
+    latency = host_latency;
+
+    for (int n = 0; n < 2; n++) begin
+      int low;
+      int high;
+      bit after;
+      low = 1;
+      high = latency;
+      probe_write(session, 4 * n, low, after);
+      if (after)
+        fail("budget write reached its bank one cycle after the launch");
+      probe_write(session, 4 * n, high, after);
+      if (!after)
+        fail($sformatf("budget write not at its bank at the acknowledgement, %0d cycles on", high));
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        if ((4 * n + middle) % 8 == 0) begin
+          if (middle + 1 < high)
+            middle++;
+          else if (middle - 1 > low)
+            middle--;
+          else
+            break;
+        end
+        probe_write(session, 4 * n, middle, after);
+        if (after)
+          high = middle;
+        else
+          low = middle;
+      end
+      found[n] = high;
+    end
+
+    // A write that arrives in a visit cycle is taken one cycle later
+    write_arrival = (found[0] < found[1]) ? found[0] : found[1];
+    for (int n = 0; n < 2; n++)
+      if (found[n] != write_arrival + int'((4 * n + write_arrival) % 8 == 0))
+        fail($sformatf("budget write taken %0d cycles after the launch at phase %0d, %0d at the other",
+                       found[n], 4 * n, found[1 - n]));
+    $display("budget write taken %0d cycles after its launch (%0d and %0d at two phases), acknowledged after %0d",
+             write_arrival, found[0], found[1], latency);
+    reg_write_word(budget_addr(session), budget_word(100, 0));
+    probe_session[session] = 0;
+  endtask
+
+  // CREDIT PROBES
+  // The model must hold the credit that the interface note gives, and the
+  // bank must then pass a copy of exactly that credit and drop one byte more.
+  task automatic probe_credit(int session, int expected, int pipe = 0, int lane = 0);
+    int left;
+    if (sweep_tracked[session])
+      model.refill_until(session, cycle);
+    if (model.credit_unknown[session] || model.credit[session] != expected)
+      fail($sformatf("session %0d: model credit %0d%s, %0d by the interface note", session,
+                     model.credit[session], model.credit_unknown[session] ? " (unknown)" : "",
+                     expected));
+    left = expected;
+    while (left > 16382) begin
+      send(pipe, lane, session, 16383);
+      left -= 16383;
+    end
+    send(pipe, lane, session, left + 1);
+    if (left > 0)
+      send(pipe, lane, session, left);
+    send(pipe, lane, session, 1);
+    drain();
+  endtask
+
+  function automatic void track(int session);
+    sweep_tracked[session] = 1;
+    model.hold_refill(session, 1);
+  endfunction
+
+  // KEEP AGAINST THE CREDIT LEVEL
+  task automatic test_keep_credit();
+    int sessions [$];
+    int session;
+    int visit;
+    int offsets [6];
+    int base;
+    logic [31:0] data;
+
+    reg_locked = 1;
+    start_run();
+    host_gap_max = 0;
+    measure_write_arrival(1023);
+    for (int k = 0; k < 15; k++) begin
+      session = 8 * (4 + 8 * k) + k % 8;
+      sessions.push_back(session);
+      track(session);
+    end
+
+    // Credit above 16 x B: cut to 16 x B
+    session = sessions[0];
+    configure(session, descriptor(1, 1, 0, 12'h401), 200, 0);
+    host_wait();
+    write_at(session, keep_word(100, 0), past_visit(cycle + 80, 3));
+    reg_check(budget_addr(session));
+    probe_credit(session, 1600);
+
+    // Credit equal to 16 x B
+    session = sessions[1];
+    configure(session, descriptor(1, 1, 0, 12'h802), 100, 0);
+    host_wait();
+    send(1, 0, session, 608);
+    drain();
+    write_at(session, keep_word(62, 0), past_visit(cycle + 80, 5));
+    probe_credit(session, 992, 1, 0);
+
+    // Credit below 16 x B: kept, so a larger B grants no burst
+    session = sessions[2];
+    configure(session, descriptor(1, 1, 0, 12'hC03), 100, 0);
+    host_wait();
+    send(2, 1, session, 600);
+    drain();
+    write_at(session, keep_word(200, 0), past_visit(cycle + 80, 2));
+    reg_check(budget_addr(session));
+    probe_credit(session, 1000, 2, 1);
+
+    // The same write with KEEP = 0 fills the credit
+    session = sessions[3];
+    configure(session, descriptor(1, 1, 0, 12'h004), 100, 0);
+    host_wait();
+    send(3, 0, session, 600);
+    drain();
+    write_at(session, budget_word(200, 0), past_visit(cycle + 80, 6));
+    probe_credit(session, 3200, 3, 0);
+
+    // B = 0 empties the credit, a later KEEP write leaves it empty, and a
+    // visit at rate 100 cannot raise it past 16 x 0
+    session = sessions[4];
+    configure(session, descriptor(1, 1, 0, 12'h405), 100, 0);
+    host_wait();
+    write_at(session, keep_word(0, 100), past_visit(cycle + 80, 1));
+    probe_credit(session, 0, 0, 1);
+    visit = model.visit_cycle(session / 8, cycle + 40);
+    while (cycle < visit + 20)
+      core_wait(1);
+    probe_credit(session, 0, 0, 1);
+    write_at(session, keep_word(100, 0), past_visit(cycle + 80, 4));
+    probe_credit(session, 0, 0, 1);
+    write_at(session, budget_word(100, 0), past_visit(cycle + 80, 7));
+    probe_credit(session, 1600, 0, 1);
+
+    // B = 65,535: equal to a full bucket, then cut by 16 bytes
+    session = sessions[5];
+    configure(session, descriptor(1, 1, 0, 12'h806), 65535, 0);
+    host_wait();
+    write_at(session, keep_word(65535, 0), past_visit(cycle + 80, 2));
+    write_at(session, keep_word(65534, 0), past_visit(cycle + 80, 5));
+    probe_credit(session, 1048544, 1, 1);
+
+    // B = 65,535 and R = 4,095 over a small credit, probed before the next visit
+    session = sessions[6];
+    configure(session, descriptor(1, 1, 0, 12'hC07), 100, 0);
+    host_wait();
+    visit = model.visit_cycle(session / 8, cycle + 80);
+    write_at(session, keep_word(65535, 4095), visit + 3);
+    reg_check(budget_addr(session));
+    probe_credit(session, 1600, 2, 0);
+
+    // Refill visit before and after the write's bank cycle. The visit before
+    // adds 16 x 10 to 1,000 under the old B = 100; the write then keeps 1,160.
+    // After the write, the visit adds 16 x 50 under the new B = 105 (1,680).
+    offsets = '{-3, -2, -1, 1, 2, 3};
+    for (int n = 0; n < 6; n++) begin
+      session = sessions[7 + n];
+      configure(session, descriptor(1, 1, 0, {2'(n), 10'(8 + n)}), 100, 10);
+      host_wait();
+      visit = model.visit_cycle(session / 8, cycle + 120);
+      send(n % 4, 0, session, 600);
+      write_at(session, keep_word(105, 50), visit + offsets[n]);
+      while (cycle < visit + 10)
+        core_wait(1);
+      probe_credit(session, (offsets[n] > 0) ? 1160 : 1680, n % 4, 1);
+    end
+
+    // R changed to 0 after a visit raised the credit: copies judged after
+    // the next visit still see 1,160, and a 1,500-byte copy is dropped
+    session = sessions[13];
+    configure(session, descriptor(1, 1, 0, 12'h40D), 100, 10);
+    host_wait();
+    send(1, 0, session, 600);
+    drain();
+    visit = model.visit_cycle(session / 8, cycle + 20);
+    write_at(session, keep_word(100, 0), past_visit(visit + 40, 2));
+    reg_check(budget_addr(session));
+    while (cycle < visit + 1040)
+      core_wait(1);
+    send(1, 0, session, 1500);
+    probe_credit(session, 1160, 1, 0);
+
+    // A visit with the old rate, then a KEEP write that raises R. Applying the
+    // visit after the write, with R = 50, would give 1,600 and pass the copy.
+    session = sessions[14];
+    configure(session, descriptor(1, 1, 0, 12'h80E), 100, 10);
+    host_wait();
+    send(2, 0, session, 600);
+    drain();
+    visit = model.visit_cycle(session / 8, cycle + 20);
+    write_at(session, keep_word(100, 50), past_visit(visit + 40, 3));
+    send(2, 0, session, 1500);
+    probe_credit(session, 1160, 2, 0);
+
+    // The same with the visit left out of the model, whose credit is then
+    // only a floor. R = 0 does not make that floor exact, so the model may
+    // not call the 1,100-byte copy a drop. The bank holds 1,160, and 60 after
+    // that copy. A further KEEP write must leave the unknown credit unknown,
+    // where the stale floor of 1,000 would pass a 500-byte copy.
+    session = 8 * 125 + 7;
+    configure(session, descriptor(1, 1, 0, 12'hC0F), 100, 10);
+    host_wait();
+    send(3, 1, session, 600);
+    drain();
+    visit = model.visit_cycle(session / 8, cycle + 20);
+    write_at(session, keep_word(100, 0), past_visit(visit + 40, 4));
+    probe_session[session] = 1;
+    base = accepted_session[session];
+    send(3, 1, session, 1100);
+    send(3, 1, session, 61);
+    drain();
+    write_at(session, keep_word(100, 0), past_visit(cycle + 80, 4));
+    send(3, 1, session, 500);
+    drain();
+    clear_optional();
+    reg_read_word(drops_addr(session), data, 0);
+    if (accepted_session[session] - base != 1 || data != 2)
+      fail($sformatf("session %0d: %0d of 1,100, 61 and 500 bytes passed on 1,160, %0d dropped", session,
+                     accepted_session[session] - base, data));
+    model.set_drops(session, 0);
+    probe_session[session] = 0;
+
+    foreach (sessions[n])
+      check_drops(sessions[n]);
+  endtask
+
+  // REGISTER READS IN MID-TRAFFIC
+  // Only a budget write may change the credit. The reads carry write data
+  // with bit 15 and B set, which would cut or fill the credit if a read were
+  // taken for a write.
+  task automatic test_keep_reads();
+    logic [31:0] patterns [8];
+    int session;
+    int other;
+    int reads;
+    int id;
+
+    start_run();
+    host_gap_max = 0;
+    patterns = '{32'hFFFF_FFFF, 32'h0001_8000, 32'h0001_0000, 32'hFFFF_0FFF,
+                 32'h0000_8000, 32'h8000_8001, 32'h0000_0000, 32'h0400_8FFF};
+    session = 8 * 37 + 5;
+    other = 8 * 37 + 4;
+    configure(session, descriptor(1, 1, 0, 12'h815), 1000, 0);
+    configure(other, descriptor(1, 1, 0, 12'h414), 200, 0);
+    host_wait();
+
+    // Three drops for the first drop count read
+    for (int n = 0; n < 3; n++)
+      send(1, 0, session, 16383);
+    drain();
+
+    // 9,600 bytes from four pipes while both registers are read back to back
+    for (int p = 0; p < 4; p++)
+      for (int n = 0; n < 150; n++)
+        send(p, 0, session, 16, cycle + 20 + 4 * n + p);
+    for (int n = 0; n < 150; n++)
+      send(n % 4, 1, other, 8, cycle + 20 + 4 * n);
+    reads = 0;
+    while (lane_queue[0].size() > 0 || lane_queue[6].size() > 0) begin
+      id = post(0, (reads % 2) ? budget_addr(session) : drops_addr(session), patterns[reads % 8]);
+      wait_result(id);
+      if (reads % 3 == 2) begin
+        id = post(0, budget_addr(other), patterns[(reads + 3) % 8]);
+        wait_result(id);
+      end
+      reads++;
+    end
+    $display("%0d reads of sessions %0d and %0d under traffic", reads, session, other);
+    if (reads < 8)
+      fail($sformatf("only %0d reads under traffic", reads));
+
+    // Writes with no effect, with bit 15 set
+    reg_write_word(drops_addr(session), 32'hFFFF_FFFF);
+    reg_write_word(16'h1400, 32'h0001_8000);
+    drain();
+
+    probe_credit(session, 6400, 2, 0);
+    probe_credit(other, 2000, 3, 1);
+    reg_check(budget_addr(session));
+    check_drops(session);
+    check_drops(other);
+  endtask
+
+  // KEEP WRITE AT EVERY SPACING FROM COPIES
+  // The write cuts 3,200 bytes to 1,600. A 2,000-byte copy that the bank
+  // judges before it passes and leaves 1,200; one judged after it is dropped.
+  // The copy reaches the bank up to 5 cycles before or after the write, at
+  // each phase of the write against the visit cycles. The copies that follow
+  // show which.
+  task automatic test_keep_spacing();
+    int session;
+    int pair_session;
+    int bank;
+    int first_count;
+
+    reg_locked = 1;
+    start_run();
+    host_gap_max = 0;
+    measure_write_arrival(1022);
+    session = 8 * 50 + 2;
+    pair_session = 8 * 51 + 2;
+    configure(session, descriptor(1, 1, 0, 12'h432), 200, 0);
+    configure(pair_session, descriptor(1, 1, 0, 12'h833), 200, 0);
+    host_wait();
+
+    for (int spacing = -5; spacing <= 5; spacing++) begin
+      first_count = 0;
+      for (int phase = 1; phase < 8; phase++) begin
+        reg_write_word(budget_addr(session), budget_word(200, 0));
+        bank = past_visit(cycle + 80, phase);
+        send(0, 0, session, 2000, bank + spacing - 5);
+        write_at(session, keep_word(100, 0), bank);
+        if (model.credit[session] == 1200)
+          first_count++;
+        send(0, 0, session, 1201);
+        send(0, 0, session, 1200);
+        drain();
+      end
+      $display("copy %0d cycles from the write: judged first at %0d of 7 phases", spacing, first_count);
+    end
+    check_drops(session);
+
+    // Two pipes, one copy a cycle before the write and one in its cycle
+    for (int phase = 2; phase < 8; phase++) begin
+      reg_write_word(budget_addr(pair_session), budget_word(200, 0));
+      bank = past_visit(cycle + 80, phase);
+      send(1, 0, pair_session, 1000, bank - 6);
+      send(2, 1, pair_session, 1600, bank - 5);
+      write_at(pair_session, keep_word(100, 0), bank);
+      send(3, 0, pair_session, 1, bank + 30);
+      drain();
+    end
+    check_drops(pair_session);
+  endtask
+
+  // KEEP WRITE PENDING ACROSS A CORE RESET
+  // Init clears the entry, so a KEEP write performed after it leaves the
+  // credit at 0 and visits raise it by 16 x R up to 16 x B. A fill in the
+  // same place gives 16 x B at once. The words' first visits come some 800
+  // cycles after init, well after the acknowledgements.
+  task automatic after_reset(int session, bit keep, logic [11:0] destination);
+    logic [63:0] word;
+    int visit;
+
+    word = descriptor(1, 1, 0, destination);
+    reg_check(budget_addr(session));
+    reg_write_word(desc_lo_addr(session), word[31:0]);
+    reg_write_word(desc_hi_addr(session), word[63:32]);
+    model.hold_refill(session, 1);
+    if (!keep) begin
+      probe_credit(session, 640, 1, 0);
+      return;
+    end
+    visit = model.visit_cycle(session / 8, cycle);
+    if (visit < cycle + 100)
+      fail($sformatf("visit of word %0d in cycle %0d, too soon after the write", session / 8, visit));
+    probe_credit(session, 0, 0, 0);
+
+    // 320 bytes after the first visit, and the limit of 640 after three
+    while (cycle < visit + 20)
+      core_wait(1);
+    model.refill_until(session, cycle);
+    if (model.credit[session] != 320)
+      fail($sformatf("model credit %0d after one visit, 320 by the interface note", model.credit[session]));
+    send(2, 0, session, 321);
+    drain();
+    while (cycle < visit + 2068)
+      core_wait(1);
+    probe_credit(session, 640, 3, 1);
+  endtask
+
+  task automatic test_keep_reset();
+    int sessions [4];
+    int id;
+
+    start_run();
+    sessions = '{8 * 100 + 3, 8 * 101 + 4, 8 * 102 + 5, 8 * 103 + 6};
+    foreach (sessions[n]) begin
+      configure(sessions[n], descriptor(1, 1, 0, {2'(n), 10'(sessions[n])}), 100, 0);
+      sweep_tracked[sessions[n]] = 1;
+    end
+    host_wait();
+
+    // Both launched in the first reg_clk cycle after the reset
+    release_command.push_back('{id: host_next_id++, write: 1, address: budget_addr(sessions[0]),
+                                data: keep_word(40, 20), check: 1});
+    release_command.push_back('{id: host_next_id++, write: 1, address: budget_addr(sessions[1]),
+                                data: budget_word(40, 20), check: 1});
+    core_reset(16);
+    wait_ready();
+    host_wait();
+    after_reset(sessions[1], 0, 12'h801);
+    after_reset(sessions[0], 1, 12'h400);
+    check_drops(sessions[0]);
+    check_drops(sessions[1]);
+
+    // Launched one cycle before the reset begins, one reset each
+    for (int n = 2; n < 4; n++) begin
+      configure(sessions[n], descriptor(1, 1, 0, {2'(n), 10'(sessions[n])}), 100, 0);
+      host_wait();
+      core_reset_arm = 0;
+      id = post(1, budget_addr(sessions[n]), (n == 2) ? keep_word(40, 20) : budget_word(40, 20));
+      wait_result(id);
+      if (result_before[id] || result_late[id])
+        fail($sformatf("write to session %0d completed before the reset", sessions[n]));
+      wait_ready();
+      after_reset(sessions[n], n == 2, {2'(n), 10'(n)});
+      check_drops(sessions[n]);
+    end
+  endtask
+
+  // The byte budget cases in one run: the refill order of 1.1, then each
+  // KEEP case from a core reset of its own.
+  task automatic test_budget();
+    test_budget_refill();
+    between_cases();
+    test_keep_credit();
+    between_cases();
+    test_keep_reads();
+    between_cases();
+    test_keep_spacing();
+    between_cases();
+    test_keep_reset();
+  endtask
+
+  task automatic between_cases();
+    host_wait();
+    drain();
+    core_reset();
+    wait_ready();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload":      test_workload();
@@ -1857,6 +2430,11 @@
       "budget_refill": test_budget_refill();
       "reset_clear":   test_reset_clear();
       "sweep":         test_sweep();
+      "budget":        test_budget();
+      "keep_credit":   test_keep_credit();
+      "keep_reads":    test_keep_reads();
+      "keep_spacing":  test_keep_spacing();
+      "keep_reset":    test_keep_reset();
       default:         fail({"unknown test ", name});
     endcase
   endtask
