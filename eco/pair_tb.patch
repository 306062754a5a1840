diff -ruN a/tb/msa_model.sv b/tb/msa_model.sv
--- a/tb/msa_model.sv
+++ b/tb/msa_model.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] DESC_BASE   = 16'h0000;
   localparam logic [15:0] BUDGET_BASE = 16'h1000;
   localparam logic [15:0] DROPS_BASE  = 16'h2000;
+  localparam logic [15:0] PAIR_BASE   = 16'h2400;
   localparam logic [15:0] COUNT_BASE  = 16'h3000;
 
   typedef enum int {PASS, DROP, UNSURE} verdict_t;
@@ -65,6 +66,10 @@
     return DROPS_BASE + 16'(session);
   endfunction
 
+  function automatic logic [15:0] pair_addr(int session);
+    return PAIR_BASE + 16'(session);
+  endfunction
+
   function automatic logic [15:0] count_addr(int pipe, int lane, int counter);
     return COUNT_BASE + 16'(16 * pipe + 8 * lane + counter);
   endfunction
@@ -77,6 +82,10 @@
     return {burst[15:0], 4'h8, rate[11:0]};
   endfunction
 
+  function automatic bit in_pair_range(logic [15:0] address);
+    return address >= PAIR_BASE && address < PAIR_BASE + 16'h0400;
+  endfunction
+
   class msa_model;
 
     // SLICE STATE
@@ -94,6 +103,7 @@
     int unsigned rate [SESSIONS];
     int unsigned drops_min [SESSIONS];
     int unsigned drops_max [SESSIONS];
+    int unsigned drops_total [SESSIONS];   // certain drops since the last core reset, unsaturated
     bit          credit_unknown [SESSIONS];
     bit          refill_held [SESSIONS];   // bench guarantees no sweep visit
     bit          rate_trusted [SESSIONS];  // R has stayed 0 since the credit was last exact
@@ -128,6 +138,7 @@
         rate[s] = 0;
         drops_min[s] = 0;
         drops_max[s] = 0;
+        drops_total[s] = 0;
         credit_unknown[s] = 0;
         refill_held[s] = 0;
         rate_trusted[s] = 1;
@@ -219,6 +230,7 @@
         return PASS;
       end
       if ((rate[session] == 0 && rate_trusted[session]) || refill_held[session]) begin
+        drops_total[session]++;
         drops_min[session] = saturate(drops_min[session] + 1);
         drops_max[session] = saturate(drops_max[session] + 1);
         return DROP;
@@ -299,6 +311,8 @@
         return budget_word(burst[address[9:0]], rate[address[9:0]]);
       if (address >= DROPS_BASE && address < DROPS_BASE + 16'h0400)
         return 32'(drops_min[address[9:0]]);
+      if (in_pair_range(address))
+        return address[0] ? '0 : {16'(drops_min[address[9:0] + 1]), 16'(drops_min[address[9:0]])};
       if (address >= COUNT_BASE && address < COUNT_BASE + 16'h0040 && address[2:0] < 3)
         return lane_count[address[5:4]][address[3]][address[1:0]];
       return '0;
@@ -311,9 +325,23 @@
         drops_min[address[9:0]] = 0;
         drops_max[address[9:0]] = 0;
       end
+      if (in_pair_range(address) && !address[0])
+        for (int s = int'(address[9:0]); s < int'(address[9:0]) + 2; s++) begin
+          drops_min[s] = 0;
+          drops_max[s] = 0;
+        end
       return value;
     endfunction
 
+    // Largest drop counts that a read acknowledged now may return
+    function logic [31:0] peek_max(logic [15:0] address);
+      if (address >= DROPS_BASE && address < DROPS_BASE + 16'h0400)
+        return 32'(drops_max[address[9:0]]);
+      if (in_pair_range(address))
+        return address[0] ? '0 : {16'(drops_max[address[9:0] + 1]), 16'(drops_max[address[9:0]])};
+      return peek(address);
+    endfunction
+
     function void write(logic [15:0] address, logic [31:0] data);
       int session;
       if (address < 16'h0800) begin
diff -ruN a/tb/msa_tb.sv b/tb/msa_tb.sv
--- a/tb/msa_tb.sv
+++ b/tb/msa_tb.sv
@@ -553,6 +553,18 @@
   command_t release_command [$];  // launched in the first reg_clk cycle after a core reset
   int  core_reset_arm = -1;       // core reset this many core_clk cycles after the next launch
   bit  result_before [int];       // acknowledged before a core reset began
+  logic [31:0] result_floor [int];    // certain drop counts at the launch
+  logic [31:0] result_ceiling [int];  // every drop counted by the acknowledgement
+  real host_start_ns = 0.0;
+
+  typedef struct {
+    int  start_cycle;
+    int  ack_cycle;
+    int  reg_cycles;
+    real ns;
+  } access_t;
+
+  access_t result_access [int];
 
   int  reg_cycle = 0;
   int  reg_reset_request = 0;
@@ -599,6 +611,10 @@
     result_aborted[command.id] = 0;
     result_data[command.id] = data;
     host_latency = cycle - host_start_cycle;
+    result_access[command.id] = '{start_cycle: host_start_cycle, ack_cycle: cycle,
+                                  reg_cycles: reg_cycle - host_start, ns: $realtime - host_start_ns};
+    result_floor[command.id] = host_peek;
+    result_ceiling[command.id] = model.peek_max(command.address);
     if (command.write) begin
       if (timed_ids.exists(command.id))
         timed_ids.delete(command.id);
@@ -688,6 +704,7 @@
       host_acked = 0;
       host_start = reg_cycle;
       host_start_cycle = cycle;
+      host_start_ns = $realtime;
       host_start_epoch = core_epoch;
       host_peek = model.peek(host_current.address);
       if (core_reset_arm >= 0) begin
@@ -1036,7 +1053,7 @@
 
     start_run();
     host_gap_max = 3;
-    unmapped = '{16'h0800, 16'h0801, 16'h0FFF, 16'h1400, 16'h1FFF, 16'h2400, 16'h2FFF,
+    unmapped = '{16'h0800, 16'h0801, 16'h0FFF, 16'h1400, 16'h1FFF, 16'h2800, 16'h2FFF,
                  16'h3003, 16'h3007, 16'h3040, 16'h30FF, 16'h3FFF, 16'h4000, 16'h5001,
                  16'h8000, 16'h9000, 16'hA000, 16'hB000, 16'hC001, 16'hFFFF};
     sessions = '{0, 1, 2, 511, 512, 1022, 1023};
@@ -1047,6 +1064,7 @@
       reg_check(desc_hi_addr(sessions[n]));
       reg_check(budget_addr(sessions[n]));
       reg_check(drops_addr(sessions[n]));
+      reg_check(pair_addr(sessions[n]));
     end
     check_counters();
     foreach (unmapped[n])
@@ -1178,6 +1196,9 @@
     model.set_drops(300, 0);
     reg_check(budget_addr(301));
     check_counters();
+
+    test_pair_registers();
+    test_pair_traffic();
   endtask
 
   // SAMPLING AND TRUNCATION
@@ -1385,6 +1406,8 @@
       $display("%0.1f ns: core reset %0d cycles after the launch of a %s: %s", $realtime, k + 1,
                kind ? "read" : "write", outcome);
     end
+
+    test_pair_core_reset();
   endtask
 
   // REGISTER RESET
@@ -1465,6 +1488,8 @@
     drain(40000);
     enq_mode = 0;
     check_counters();
+
+    test_pair_reg_reset();
   endtask
 
   // BOTH RESETS
@@ -1879,13 +1904,17 @@
     for (int j = 0; j < 16; j++)
       check_drops(sessions[j]);
     check_counters();
+
+    test_pair_offsets();
+    test_pair_sweep();
+    test_pair_saturation();
   endtask
 
   // AIMED REGISTER COMMANDS
   // With reg_clk locked, the low phase before the launch is stretched so that
   // the host launches in the given core cycle.
   task automatic launch_at(int target, bit write, logic [15:0] address, logic [31:0] data,
-                           output int id);
+                           output int id, input bit check = 1);
     int rise;
     host_wait();
     @(posedge reg_clk);
@@ -1896,7 +1925,7 @@
     end
     reg_stretch = (target - rise - 4) % 8;
     repeat ((target - rise - 4) / 8) @(posedge reg_clk);
-    id = post(write, address, data);
+    id = post(write, address, data, check);
     while (!(host_busy && host_current.id == id))
       @(posedge reg_clk);
     if (host_start_cycle != target)
@@ -2416,6 +2445,380 @@
     wait_ready();
   endtask
 
+  // DROP-COUNT PAIRS
+  // A read reaches its banks 8 or more cycles after the host raises the
+  // request, and a copy on a free path reaches its bank 5 or 6 cycles after
+  // the lane took it, so the read counts every drop taken before its launch.
+  // Under full load up to 8 x 20 lane FIFO entries and 4 x 8 entries of the
+  // slices and spine FIFOs may still be on their way, and the floor of a read
+  // is lowered by that many.
+  localparam int PAIR_QUEUED = 8 * 20 + 4 * 8;
+
+  int  pair_slack = 0;            // dropped copies that may reach the bank after a read
+  int  pair_peak = 0;             // largest half of a loose pair read
+  int  drops_read [SESSIONS];     // returned by loose pair reads since the count began
+  int  drops_before [SESSIONS];   // drops of the model when the count began
+
+  initial
+    for (int s = 0; s < SESSIONS; s++) begin
+      drops_read[s] = 0;
+      drops_before[s] = 0;
+    end
+
+  task automatic configure_dropping(int session);
+    configure(session, descriptor(1, 1, 0, {2'(session % 4), 10'(session)}), 0, 0);
+  endtask
+
+  // Each half lies between the certain drops at the launch and every drop
+  // counted by the acknowledgement, and is then taken off the model.
+  function automatic void check_pair(int id, int session);
+    logic [31:0] data;
+    data = result_data[id];
+    if (result_aborted[id]) begin
+      fail($sformatf("read of pair %0d cut off", session));
+      return;
+    end
+    for (int half = 0; half < 2; half++) begin
+      int s;
+      int value;
+      int floor;
+      int ceiling;
+      s = session + half;
+      value = int'(data[16 * half +: 16]);
+      floor = int'(result_floor[id][16 * half +: 16]) - pair_slack;
+      ceiling = int'(result_ceiling[id][16 * half +: 16]);
+      if (floor < 0)
+        floor = 0;
+      if (value < floor || value > ceiling)
+        fail($sformatf("pair %0d read %0d drops of session %0d, outside %0d to %0d", session, value, s,
+                       floor, ceiling));
+      model.drops_min[s] = (value > model.drops_min[s]) ? 0 : model.drops_min[s] - value;
+      model.drops_max[s] = (value > model.drops_max[s]) ? 0 : model.drops_max[s] - value;
+      drops_read[s] += value;
+      if (value > pair_peak)
+        pair_peak = value;
+    end
+  endfunction
+
+  task automatic read_pair_loose(int session);
+    int id;
+    id = post(0, pair_addr(session), '0, 0);
+    wait_result(id);
+    check_pair(id, session);
+  endtask
+
+  function automatic void start_pair_count(int session);
+    for (int s = session; s < session + 2; s++) begin
+      drops_read[s] = 0;
+      drops_before[s] = model.drops_total[s];
+    end
+  endfunction
+
+  // Once the traffic has drained, a last read must bring the sum of each
+  // session to the drops that the model counted.
+  task automatic check_pair_totals(int session);
+    read_pair_loose(session);
+    for (int s = session; s < session + 2; s++)
+      if (drops_read[s] != model.drops_total[s] - drops_before[s])
+        fail($sformatf("session %0d: pair reads add to %0d, %0d dropped", s, drops_read[s],
+                       model.drops_total[s] - drops_before[s]));
+  endtask
+
+  // REGISTER MAP OF THE PAIRS
+  // Every bank pair of the first and last words, each session with a count
+  // of its own
+  task automatic test_pair_registers();
+    int sessions [$];
+
+    for (int n = 0; n < 8; n++) begin
+      sessions.push_back(n);
+      sessions.push_back(1016 + n);
+    end
+    foreach (sessions[n])
+      configure_dropping(sessions[n]);
+    host_wait();
+    foreach (sessions[n])
+      for (int k = 0; k <= sessions[n] % 8 + (sessions[n] / 512) * 8; k++)
+        send(n % 4, (n / 4) % 2, sessions[n], 100 + k);
+    drain();
+
+    // Odd addresses and writes
+    foreach (sessions[n])
+      if (sessions[n] % 2)
+        reg_check(pair_addr(sessions[n]));
+    reg_write_word(pair_addr(0), 32'hFFFF_FFFF);
+    reg_write_word(pair_addr(1), 32'hFFFF_FFFF);
+    reg_write_word(pair_addr(1022), 32'h0001_8001);
+    reg_write_word(pair_addr(1023), 32'h0001_0001);
+    reg_check(budget_addr(0));
+    reg_check(budget_addr(1));
+    reg_check(budget_addr(1022));
+    reg_check(budget_addr(1023));
+
+    // DROPS of one session
+    reg_check(drops_addr(2));
+    reg_check(drops_addr(1020));
+    reg_check(drops_addr(1021));
+
+    // Both halves, then both cleared
+    foreach (sessions[n])
+      if (sessions[n] % 2 == 0)
+        reg_check(pair_addr(sessions[n]));
+    foreach (sessions[n]) begin
+      reg_check(drops_addr(sessions[n]));
+      reg_check(pair_addr(sessions[n]));
+    end
+
+    // Range edges
+    for (int n = 0; n < 4; n++)
+      send(n, 0, 1023, 64);
+    send(0, 1, 0, 64);
+    drain();
+    reg_check(16'h27FF);
+    reg_check(16'h2800);
+    reg_check(16'h23FF);
+    reg_check(pair_addr(1022));
+    reg_check(pair_addr(0));
+  endtask
+
+  // PAIR READ UNDER DROPS OF BOTH SESSIONS
+  // Reads back to back, with a DROPS read of the even session among them,
+  // while each session takes a dropped copy every three cycles.
+  task automatic test_pair_traffic();
+    int pair;
+    int reads;
+    int single;
+
+    pair = 8 * 45 + 4;
+    configure_dropping(pair);
+    configure_dropping(pair + 1);
+    host_wait();
+    host_gap_max = 0;
+    start_pair_count(pair);
+    single = 0;
+    for (int n = 0; n < 600; n++) begin
+      send(2 * (n % 2), 0, pair, 10 + n % 7, cycle + 20 + 3 * n);
+      send(2 * (n % 2) + 1, 1, pair + 1, 20 + n % 5, cycle + 21 + 3 * n);
+    end
+    reads = 0;
+    while (lane_queue[0].size() > 0 || lane_queue[4].size() > 0) begin
+      read_pair_loose(pair);
+      if (reads % 4 == 3)
+        read_drops_loose(pair, single);
+      reads++;
+    end
+    drain();
+    core_wait(50);
+    drops_read[pair] += single;
+    check_pair_totals(pair);
+    $display("%0d pair reads under drops of sessions %0d and %0d", reads, pair, pair + 1);
+    if (reads < 20)
+      fail($sformatf("only %0d pair reads under traffic", reads));
+  endtask
+
+  // PAIR READ AT EACH OFFSET FROM THE SWEEP SLOT
+  // The launch steps through the eight phases of the sweep, so the read
+  // reaches its banks at each offset from a slot once. Dropped copies of
+  // both sessions reach the banks in the cycles around the read.
+  task automatic test_pair_offsets();
+    int pair;
+    int launch;
+    int id;
+
+    reg_locked = 1;
+    host_gap_max = 0;
+    repeat (3) @(posedge reg_clk);
+    for (int phase = 0; phase < 8; phase++) begin
+      pair = 8 * (60 + phase) + 2 * (phase % 4);
+      configure_dropping(pair);
+      configure_dropping(pair + 1);
+      host_wait();
+      start_pair_count(pair);
+      for (int n = 0; n <= phase; n++)
+        send(0, 0, pair, 64);
+      for (int n = 0; n < 8 - phase; n++)
+        send(1, 0, pair + 1, 64);
+      drain();
+      launch = past_visit(cycle + 60, phase);
+      for (int n = 0; n < 6; n++) begin
+        send(2 * (n % 2), 1, pair, 32, launch - 2 + 2 * n);
+        send(2 * (n % 2) + 1, 1, pair + 1, 32, launch - 1 + 2 * n);
+      end
+      launch_at(launch, 0, pair_addr(pair), '0, id, 0);
+      wait_result(id);
+      check_pair(id, pair);
+      drain();
+      check_pair_totals(pair);
+    end
+    reg_locked = 0;
+    repeat (3) @(posedge reg_clk);
+  endtask
+
+  // BACK-TO-BACK SWEEP OF EVERY PAIR UNDER FULL DROP LOAD
+  // Every lane offers copies of the two sessions of one pair in every cycle
+  // while the host reads all 512 pairs back to back. The dropped copies still
+  // in the lane FIFOs when the load stops leave no trace at the ports, so the
+  // last read waits for them.
+  task automatic test_pair_sweep();
+    int loaded;
+    int ids [512];
+    int sweep_cycles;
+    int reg_cycles;
+    real ns;
+
+    loaded = 8 * 64 + 6;
+    configure_dropping(loaded);
+    configure_dropping(loaded + 1);
+    host_wait();
+    start_pair_count(loaded);
+    feed_sessions = '{loaded, loaded + 1};
+    feed_gap = 0;
+    feed_length_min = 1;
+    feed_length_max = 16383;
+    feed_random = 1;
+    core_wait(400);
+
+    host_gap_max = 0;
+    pair_slack = PAIR_QUEUED;
+    pair_peak = 0;
+    for (int p = 0; p < 512; p++)
+      ids[p] = post(0, pair_addr(2 * p), '0, 0);
+    reg_cycles = 0;
+    ns = 0.0;
+    for (int p = 0; p < 512; p++) begin
+      wait_result(ids[p]);
+      check_pair(ids[p], 2 * p);
+      reg_cycles += result_access[ids[p]].reg_cycles;
+      ns += result_access[ids[p]].ns;
+    end
+    sweep_cycles = result_access[ids[511]].ack_cycle - result_access[ids[0]].start_cycle;
+    feed_random = 0;
+    pair_slack = 0;
+    drain();
+    core_wait(400);
+    check_pair_totals(loaded);
+
+    $display("pair sweep under load: %0d and %0d drops, largest read %0d", drops_read[loaded],
+             drops_read[loaded + 1], pair_peak);
+    if (pair_peak >= 65535)
+      fail("a drop count saturated in the pair sweep");
+    $display("FIGURE drop_sweep_cycles %0d", sweep_cycles);
+    $display("FIGURE pair_access_cycles %0.2f", reg_cycles / 512.0);
+    $display("FIGURE pair_access_ns %0.2f", ns / 512.0);
+  endtask
+
+  // SATURATED PAIR
+  // Every bit of both halves is set once the counts saturate.
+  task automatic test_pair_saturation();
+    int pair;
+
+    pair = 8 * 100;
+    configure_dropping(pair);
+    configure_dropping(pair + 1);
+    host_wait();
+    feed_sessions = '{pair, pair + 1};
+    feed_gap = 0;
+    feed_length_min = 1;
+    feed_length_max = 16383;
+    feed_random = 1;
+    while (model.drops_total[pair] < 65600 || model.drops_total[pair + 1] < 65600)
+      core_wait(100);
+    feed_random = 0;
+    drain();
+    core_wait(400);
+    reg_check(pair_addr(pair));
+    reg_check(pair_addr(pair));
+    reg_check(drops_addr(pair + 1));
+  endtask
+
+  // PAIR READ ACROSS A CORE RESET
+  // The reset falls at each cycle of the transfer. The read then either
+  // completes before it, is acknowledged in it with the counts from before,
+  // or is performed after init and finds both counts cleared.
+  task automatic test_pair_core_reset();
+    int pair;
+    int id;
+    string outcome;
+
+    pair = 8 * 70 + 4;
+    for (int k = 0; k < 48; k++) begin
+      configure_dropping(pair);
+      configure_dropping(pair + 1);
+      host_wait();
+      for (int n = 0; n < 3 + k % 5; n++)
+        send(n % 4, 0, pair, 80);
+      for (int n = 0; n < 9; n++)
+        send(n % 4, 1, pair + 1, 90);
+      drain();
+      core_reset_arm = k;
+      id = post(0, pair_addr(pair), '0);
+      wait_result(id);
+      while (core_rst_n !== 1'b0 && core_reset_start >= cycle)
+        core_wait(1);
+      core_wait(20);
+      wait_ready();
+      host_wait();
+      reg_check(pair_addr(pair));
+      reg_check(drops_addr(pair + 1));
+      outcome = result_before[id] ? "completed before the reset" :
+                result_late[id] ? "acknowledged in the reset" : "performed after init";
+      $display("%0.1f ns: core reset %0d cycles after the launch of a pair read: %s", $realtime, k + 1,
+               outcome);
+    end
+  endtask
+
+  // PAIR READ CUT OFF BY A REGISTER RESET
+  // A read cut off by the reset may or may not have been performed, but it
+  // clears both counts or neither. It follows a budget read back to back,
+  // so a reset in its first cycle finds it still waiting for the core to go
+  // idle.
+  task automatic test_pair_reg_reset();
+    int pair;
+    int id;
+    int follow;
+    logic [31:0] counts;
+    logic [31:0] data;
+    string outcome;
+
+    pair = 8 * 80 + 2;
+    configure_dropping(pair);
+    configure_dropping(pair + 1);
+    host_wait();
+    for (int k = 0; k < 8; k++) begin
+      for (int n = 0; n < 2 + k; n++)
+        send(n % 4, 0, pair, 70);
+      for (int n = 0; n < 12 - k; n++)
+        send(n % 4, 1, pair + 1, 70);
+      drain();
+      host_wait();
+      counts = model.peek(pair_addr(pair));
+      void'(post(0, budget_addr(pair), '0));
+      id = post(0, pair_addr(pair), '0, 0);
+      while (!(host_busy && host_current.id == id))
+        @(posedge reg_clk);
+      repeat (k) @(posedge reg_clk);
+      reg_reset_request = 4;
+      follow = post(0, budget_addr(pair + 1), '0);
+      wait_result(id);
+      wait_result(follow);
+      outcome = "completed";
+      if (!result_aborted[id]) begin
+        if (result_data[id] !== counts)
+          fail($sformatf("pair %0d read %h before a register reset, expected %h", pair,
+                         result_data[id], counts));
+      end else begin
+        reg_read_word(pair_addr(pair), data, 0);
+        outcome = (data === 32'h0) ? "cut off after clearing both counts" : "cut off before the banks";
+        if (data !== counts && data !== 32'h0)
+          fail($sformatf("pair %0d reads %h after a cut-off read, %h or 0 expected", pair, data, counts));
+      end
+      void'(model.read(pair_addr(pair)));
+      reg_check(drops_addr(pair));
+      reg_check(drops_addr(pair + 1));
+      $display("%0.1f ns: register reset %0d cycles into a pair read: %s", $realtime, k, outcome);
+    end
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload":      test_workload();
