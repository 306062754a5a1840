`timescale 1ns/1ps

module msa_tb;

  import msa_model_pkg::*;

  // CLOCKS
  real period_ns = 1.25;
  real reg_half_ns = 5.003;       // slightly off 10 ns so the crossing phase drifts
  bit  reg_locked = 0;            // reg_clk locked to eight core_clk cycles
  int  reg_stretch = 0;           // extra core_clk cycles in the next locked low phase
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Locked mode: reg_clk rises a quarter core period after a core_clk edge.
  initial begin
    #2.3;
    forever begin
      if (reg_locked) begin
        @(posedge core_clk);
        #(period_ns / 4.0) reg_clk = 1'b1;
        repeat (4) @(posedge core_clk);
        #(period_ns / 4.0) reg_clk = 1'b0;
        repeat (3 + reg_stretch) @(posedge core_clk);
        reg_stretch = 0;
      end else begin
        #(reg_half_ns) reg_clk = 1'b1;
        #(reg_half_ns) reg_clk = 1'b0;
      end
    end
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  lane_valid = '0;
  logic [7:0]  lane_ready;
  logic [95:0] lane_data [8];
  logic [3:0]  enq_valid;
  logic [3:0]  enq_ready = '0;
  logic [63:0] enq_data [4];
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  initial
    for (int i = 0; i < 8; i++)
      lane_data[i] = '0;

  msa_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .pipe0_lane0_valid (lane_valid[0]),
    .pipe0_lane0_ready (lane_ready[0]),
    .pipe0_lane0_data  (lane_data[0]),
    .pipe0_lane1_valid (lane_valid[1]),
    .pipe0_lane1_ready (lane_ready[1]),
    .pipe0_lane1_data  (lane_data[1]),
    .pipe1_lane0_valid (lane_valid[2]),
    .pipe1_lane0_ready (lane_ready[2]),
    .pipe1_lane0_data  (lane_data[2]),
    .pipe1_lane1_valid (lane_valid[3]),
    .pipe1_lane1_ready (lane_ready[3]),
    .pipe1_lane1_data  (lane_data[3]),
    .pipe2_lane0_valid (lane_valid[4]),
    .pipe2_lane0_ready (lane_ready[4]),
    .pipe2_lane0_data  (lane_data[4]),
    .pipe2_lane1_valid (lane_valid[5]),
    .pipe2_lane1_ready (lane_ready[5]),
    .pipe2_lane1_data  (lane_data[5]),
    .pipe3_lane0_valid (lane_valid[6]),
    .pipe3_lane0_ready (lane_ready[6]),
    .pipe3_lane0_data  (lane_data[6]),
    .pipe3_lane1_valid (lane_valid[7]),
    .pipe3_lane1_ready (lane_ready[7]),
    .pipe3_lane1_data  (lane_data[7]),
    .enq0_valid        (enq_valid[0]),
    .enq0_ready        (enq_ready[0]),
    .enq0_data         (enq_data[0]),
    .enq1_valid        (enq_valid[1]),
    .enq1_ready        (enq_ready[1]),
    .enq1_data         (enq_data[1]),
    .enq2_valid        (enq_valid[2]),
    .enq2_ready        (enq_ready[2]),
    .enq2_data         (enq_data[2]),
    .enq3_valid        (enq_valid[3]),
    .enq3_ready        (enq_ready[3]),
    .enq3_data         (enq_data[3]),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // RESULTS
  msa_model model = new();
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns MISS %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL %s: too many misses", test_name);
      $finish;
    end
  endfunction

  // CORE CYCLE COUNT
  // Edge n ends cycle n-1. Everything on core_clk is judged and driven at the
  // falling edge: in cycle c the bench sees the flops set by edge c, and what
  // it drives is sampled by edge c+1.
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // CORE RESET STATE
  int  core_reset_start = -1;     // cycle at which the bench pulls core_rst_n low
  int  core_reset_length = 16;
  int  core_reset_left = 16;
  int  core_fall = 0;             // first cycle with core_rst_n low
  int  core_rise = 1 << 30;       // first cycle with core_rst_n high again
  int  core_epoch = 0;
  real core_fall_ns = 0.0;
  real core_rise_ns = 1.0e9;
  bit  core_checks = 0;           // outputs are judged once a reset has acted
  int  ready_rise = 0;            // first cycle with lane ready high after init
  bit  ready_pending = 1;

  function automatic bit lane_blackout(int c);
    return c >= core_fall + 4 && c <= core_rise + 256;
  endfunction

  function automatic bit enq_blackout(int c);
    return c >= core_fall + 2 && c <= core_rise + 256;
  endfunction

  // LANE DRIVERS
  typedef struct {
    logic [95:0] word;
    int          start;           // not offered before this cycle
  } lane_item_t;

  lane_item_t lane_queue [8][$];
  int  lane_sequence [8];
  int  handshakes [8];
  int  last_handshake [8];
  bit  lane_noise = 0;            // random valid and data while ready is low
  bit  lane_flood = 0;            // offer a request in every cycle
  bit  feed_random = 0;           // keep the lanes loaded from the session list
  int  feed_gap = 0;              // up to this many idle cycles between fed requests
  int  feed_sessions [$];
  int  feed_length_min = 64;
  int  feed_length_max = 1500;
  bit  sampling_pool [SESSIONS];  // session whose sampled requests depend on merge order
  bit  sweep_tracked [SESSIONS];  // copies judged against the model's sweep schedule
  bit  commit_window [SESSIONS];  // lookups may see either descriptor
  logic [63:0] commit_old [SESSIONS];
  logic [63:0] commit_new [SESSIONS];
  bit  stream_switched [int];     // a stream has shown the new descriptor
  bit  stream_unswitched [int];   // a stream has shown the old descriptor

  function automatic logic [95:0] next_request(int lane_index, int session, int length);
    int handle;
    handle = (lane_index << 21) | (lane_sequence[lane_index] & 21'h1F_FFFF);
    lane_sequence[lane_index]++;
    return request_word(session, length, handle, $urandom);
  endfunction

  function automatic void send(int pipe, int lane, int session, int length, int start = 0);
    lane_item_t item;
    int index;
    index = 2 * pipe + lane;
    item.word = next_request(index, session, length);
    item.start = start;
    lane_queue[index].push_back(item);
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [63:0] word;
    logic [63:0] other;           // the copy under the other descriptor, in a commit window
    bit          optional;        // verdict or sampling left open by the specification
    int          handshake;
  } expect_t;

  expect_t streams [int][$];
  int  mandatory_pending = 0;
  int  accepted_total = 0;
  int  accepted_session [SESSIONS];
  int  latency_worst = 0;
  bit  latency_track = 0;
  int  unsure_count = 0;          // verdicts that the model could not predict
  int  watch_session = -1;        // session whose pipe order is recorded
  int  watch_pipes [$];
  bit  unsure_allowed = 0;

  function automatic int stream_key(int port, logic [63:0] word);
    return port * 8192 + int'(word[63:62]) * 2048 + int'(word[0]) * 1024 + int'(word[61:52]);
  endfunction

  function automatic void push_expect(int port, logic [63:0] word, bit optional, int handshake);
    expect_t entry;
    entry.word = word;
    entry.other = word;
    entry.optional = optional;
    entry.handshake = handshake;
    streams[stream_key(port, word)].push_back(entry);
    if (!optional)
      mandatory_pending++;
  endfunction

  function automatic void flush_streams();
    streams.delete();
    mandatory_pending = 0;
  endfunction

  function automatic void handshake(int index, logic [95:0] word);
    outcome_t outcome;
    int pipe;
    int lane;
    int session;
    pipe = index / 2;
    lane = index % 2;
    session = int'(word[95:86]);
    handshakes[index]++;
    last_handshake[index] = cycle;
    if (sweep_tracked[session])
      model.refill_until(session, model.bank_cycle(cycle));
    if (sampling_pool[session]) begin
      outcome = model.copy_of(pipe, lane, word);
      model.lane_count[pipe][lane][0]++;
      if (outcome.copied)
        push_expect(outcome.port, outcome.word, 1, cycle);
      return;
    end
    if (commit_window[session]) begin
      outcome_t old_copy;
      outcome_t new_copy;
      expect_t  entry;
      old_copy = model.copy_with(commit_old[session], pipe, lane, word);
      new_copy = model.copy_with(commit_new[session], pipe, lane, word);
      void'(model.request(pipe, lane, word));
      entry.word = old_copy.word;
      entry.other = new_copy.word;
      entry.optional = 0;
      entry.handshake = cycle;
      streams[stream_key(old_copy.port, old_copy.word)].push_back(entry);
      mandatory_pending++;
      return;
    end
    outcome = model.request(pipe, lane, word);
    if (outcome.copied && outcome.verdict == UNSURE)
      unsure_count++;
    if (outcome.copied && outcome.verdict != DROP)
      push_expect(outcome.port, outcome.word, outcome.verdict == UNSURE, cycle);
  endfunction

  function automatic void accept(int port, logic [63:0] word);
    int key;
    key = stream_key(port, word);
    accepted_total++;
    accepted_session[word[61:52]]++;
    if (int'(word[61:52]) == watch_session)
      watch_pipes.push_back(int'(word[63:62]));
    if (sampling_pool[word[61:52]]) begin
      model.lane_count[word[63:62]][word[0]][1]++;
      if (word[1])
        model.lane_count[word[63:62]][word[0]][2]++;
    end
    if (!streams.exists(key) || streams[key].size() == 0) begin
      fail($sformatf("enq%0d took a copy that nothing expects: %h", port, word));
      return;
    end
    while (streams[key].size() > 0) begin
      expect_t head;
      head = streams[key][0];
      if (head.word !== head.other && (head.word === word || head.other === word)) begin
        if (head.word === word && stream_switched.exists(key))
          fail($sformatf("enq%0d copy %h used the old descriptor after the new one", port, word));
        if (head.other === word)
          stream_switched[key] = 1;
        else
          stream_unswitched[key] = 1;
        void'(streams[key].pop_front());
        mandatory_pending--;
        return;
      end
      if (head.word === word) begin
        void'(streams[key].pop_front());
        if (!head.optional)
          mandatory_pending--;
        if (latency_track && cycle - head.handshake > latency_worst)
          latency_worst = cycle - head.handshake;
        return;
      end
      if (!head.optional) begin
        fail($sformatf("enq%0d copy %h, expected %h next in its stream", port, word, head.word));
        void'(streams[key].pop_front());
        mandatory_pending--;
        return;
      end
      void'(streams[key].pop_front());
    end
    fail($sformatf("enq%0d took a copy out of its stream order: %h", port, word));
  endfunction

  // ENQUEUE SINKS
  int  enq_mode = 0;              // 0 always ready, 1 random patterns, 2 blocked
  int  sink_kind [4];
  int  sink_left [4];
  bit  sink_held [4];
  logic [63:0] sink_held_data [4];

  function automatic bit sink_ready(int port);
    if (enq_mode == 0)
      return 1;
    if (enq_mode == 2)
      return 0;
    if (sink_left[port] <= 0) begin
      sink_kind[port] = $urandom_range(3, 0);
      case (sink_kind[port])
        0: sink_left[port] = $urandom_range(40, 8);     // single-cycle pulses
        1: sink_left[port] = $urandom_range(250, 40);   // long stall
        2: sink_left[port] = $urandom_range(60, 10);    // random
        default: sink_left[port] = $urandom_range(80, 10);
      endcase
    end
    sink_left[port]--;
    case (sink_kind[port])
      0: return ($urandom_range(4, 0) == 0);
      1: return 0;
      2: return $urandom_range(1, 0) == 1;
      default: return 1;
    endcase
  endfunction

  // Arrays start cleared even where a simulator fills undefined bench state
  initial begin
    for (int i = 0; i < 8; i++) begin
      lane_sequence[i] = 0;
      handshakes[i] = 0;
      last_handshake[i] = -1000;
    end
    for (int q = 0; q < 4; q++) begin
      sink_kind[q] = 0;
      sink_left[q] = 0;
      sink_held[q] = 0;
      sink_held_data[q] = '0;
    end
    for (int s = 0; s < SESSIONS; s++) begin
      accepted_session[s] = 0;
      sampling_pool[s] = 0;
      sweep_tracked[s] = 0;
    end
  end

  // CORE-SIDE BENCH
  always @(negedge core_clk) begin
    // RESET DRIVE
    if (cycle == core_reset_start)
      core_reset_left = core_reset_length;
    if (core_reset_left > 0) begin
      if (core_rst_n !== 1'b0) begin
        core_fall = cycle;
        core_fall_ns = $realtime;
        core_rise = 1 << 30;
        core_rise_ns = 1.0e9;
        core_epoch++;
      end
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (core_rst_n === 1'b0) begin
        core_rise = cycle;
        core_rise_ns = $realtime;
        ready_pending = 1;
      end
      core_rst_n = 1'b1;
    end

    // Requests taken up to here are lost in the slices' reset
    if (cycle == core_fall + 4) begin
      flush_streams();
      model.reset_core();
      core_checks = 1;
      for (int i = 0; i < 8; i++)
        sink_held[i % 4] = 0;
    end

    if (ready_pending && cycle > core_rise && lane_ready[0] === 1'b1) begin
      ready_rise = cycle;
      ready_pending = 0;
      model.start_sweep(cycle);
    end

    // LANES
    for (int i = 0; i < 8; i++) begin
      bit offer;
      bit ready_now;
      ready_now = lane_ready[i] === 1'b1;
      if (core_checks && lane_ready[i] !== 1'b0 && lane_ready[i] !== 1'b1)
        fail($sformatf("lane %0d ready is unknown", i));
      if (feed_random && lane_queue[i].size() < 2 && feed_sessions.size() > 0) begin
        lane_item_t item;
        int session;
        session = feed_sessions[$urandom_range(feed_sessions.size() - 1, 0)];
        item.word = next_request(i, session, $urandom_range(feed_length_max, feed_length_min));
        item.start = cycle + $urandom_range(feed_gap, 0);
        lane_queue[i].push_back(item);
      end
      offer = lane_queue[i].size() > 0 && lane_queue[i][0].start <= cycle;
      if (offer) begin
        lane_valid[i] = 1'b1;
        lane_data[i] = lane_queue[i][0].word;
      end else if (lane_flood || (lane_noise && !ready_now)) begin
        lane_valid[i] = lane_flood ? 1'b1 : 1'($urandom_range(1, 0));
        lane_data[i] = {$urandom, $urandom, $urandom};
      end else begin
        lane_valid[i] = 1'b0;
      end
      if (lane_blackout(cycle) && lane_ready[i] !== 1'b0) begin
        if (lane_valid[i])
          fail($sformatf("lane %0d took a request in reset or init (cycle %0d after the reset began)",
                         i, cycle - core_fall));
        else
          fail($sformatf("lane %0d ready high in reset or init", i));
      end else if (ready_now && lane_valid[i]) begin
        if (offer) begin
          handshake(i, lane_queue[i][0].word);
          void'(lane_queue[i].pop_front());
        end else begin
          handshakes[i]++;
          last_handshake[i] = cycle;
          void'(model.request(i / 2, i % 2, lane_data[i]));
        end
      end
    end

    // ENQUEUE PORTS
    for (int q = 0; q < 4; q++) begin
      bit ready_next;
      if (core_checks && enq_valid[q] !== 1'b0 && enq_valid[q] !== 1'b1)
        fail($sformatf("enq%0d valid is unknown", q));
      if (enq_blackout(cycle)) begin
        if (enq_valid[q] !== 1'b0)
          fail($sformatf("enq%0d valid high in reset or init (cycle %0d after the reset began)",
                         q, cycle - core_fall));
        sink_held[q] = 0;
      end else if (sink_held[q] && core_checks) begin
        if (enq_valid[q] !== 1'b1 || enq_data[q] !== sink_held_data[q])
          fail($sformatf("enq%0d changed a stalled copy: %h to %h (valid %b)",
                         q, sink_held_data[q], enq_data[q], enq_valid[q]));
      end
      ready_next = sink_ready(q);
      enq_ready[q] = ready_next;
      if (enq_valid[q] === 1'b1 && ready_next && core_checks && !enq_blackout(cycle)) begin
        if ($isunknown(enq_data[q]))
          fail($sformatf("enq%0d data unknown while valid", q));
        else
          accept(q, enq_data[q]);
      end
      sink_held[q] = enq_valid[q] === 1'b1 && !ready_next;
      sink_held_data[q] = enq_data[q];
    end
  end

  // FLOP-DRIVEN OUTPUTS
  // Lane ready and the enqueue outputs must not follow the inputs that the
  // bench has just driven, so they are sampled again a quarter period later.
  always @(negedge core_clk) begin
    logic [7:0]  ready_before;
    logic [3:0]  valid_before;
    logic [63:0] data_before [4];
    ready_before = lane_ready;
    valid_before = enq_valid;
    data_before = enq_data;
    #(period_ns / 4.0);
    if (core_checks && core_rst_n === 1'b1) begin
      if (lane_ready !== ready_before)
        fail($sformatf("lane ready moved between edges: %b to %b", ready_before, lane_ready));
      for (int q = 0; q < 4; q++)
        if (enq_valid[q] !== valid_before[q] || (valid_before[q] && enq_data[q] !== data_before[q]))
          fail($sformatf("enq%0d output moved between edges", q));
    end
  end

  // REGISTER HOST
  typedef struct {
    int          id;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          check;           // compare read data with the model
  } command_t;

  command_t host_queue [$];
  command_t host_current;
  int  host_next_id = 0;
  bit  host_busy = 0;
  bit  host_acked = 0;
  int  host_ack_cycle = 0;
  int  host_start = 0;
  int  host_start_cycle = 0;      // core cycle of the launch
  int  host_start_epoch = 0;
  logic [31:0] host_peek;
  int  host_gap_max = 0;
  int  host_gap_left = 0;
  int  host_latency = 0;          // core cycles from launch to the last acknowledgement
  logic [31:0] result_data [int];
  bit  result_late [int];
  bit  result_aborted [int];
  command_t release_command [$];  // launched in the first reg_clk cycle after a core reset
  int  core_reset_arm = -1;       // core reset this many core_clk cycles after the next launch
  bit  result_before [int];       // acknowledged before a core reset began

  int  reg_cycle = 0;
  int  reg_reset_request = 0;
  int  reg_reset_left = 4;
  int  reg_fall = 0;
  int  reg_rise = 1 << 30;
  bit  reg_checks = 0;
  bit  ack_before = 0;
  bit  core_low_seen = 0;
  bit  trace_host = 0;

  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  function automatic bit reg_blackout(int r);
    bit front;
    bit core;
    front = r >= reg_fall + 2 && r <= reg_rise + 1;
    // A completed request may still be acknowledged in the first cycles of a core reset
    core = $realtime > core_fall_ns + 4.0 * 10.0 + period_ns && $realtime < core_rise_ns + 256.0 * period_ns;
    return front || core;
  endfunction

  function automatic bit in_desc(logic [15:0] address);
    return address < 16'h0800;
  endfunction

  function automatic void complete(command_t command, logic [31:0] data);
    bit late;
    logic [31:0] expected;
    late = core_epoch != host_start_epoch && $realtime <= core_fall_ns + 4.0 * 10.0 + period_ns;
    result_late[command.id] = late;
    result_before[command.id] = core_epoch == host_start_epoch;
    result_aborted[command.id] = 0;
    result_data[command.id] = data;
    host_latency = cycle - host_start_cycle;
    if (command.write) begin
      if (!late || (in_desc(command.address) && !command.address[0]))
        model.write(command.address, command.data);
      return;
    end
    if (!command.check)
      return;
    expected = late ? host_peek : model.read(command.address);
    if (data !== expected)
      fail($sformatf("read of %h returned %h, expected %h%s", command.address, data, expected,
                     late ? " (acknowledged in the core reset)" : ""));
  endfunction

  always @(negedge reg_clk) begin
    // RESET DRIVE
    if (reg_reset_request > 0) begin
      reg_reset_left = reg_reset_request;
      reg_reset_request = 0;
    end
    if (reg_reset_left > 0) begin
      if (reg_rst_n !== 1'b0) begin
        reg_fall = reg_cycle;
        reg_rise = 1 << 30;
      end
      reg_rst_n = 1'b0;
      reg_reset_left--;
      model.reset_reg();
    end else begin
      if (reg_rst_n === 1'b0)
        reg_rise = reg_cycle;
      reg_rst_n = 1'b1;
    end
    if (reg_cycle == reg_fall + 3)
      reg_checks = 1;

    // Queue a release command once the core reset has ended
    if (core_rst_n === 1'b0)
      core_low_seen = 1;
    else if (core_low_seen) begin
      core_low_seen = 0;
      while (release_command.size() > 0)
        host_queue.push_front(release_command.pop_back());
    end

    // ACKNOWLEDGE MONITOR
    if (reg_checks) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    if (trace_host && (reg_ack !== 1'b0 || !reg_rst_n))
      $display("%0.1f ns: reg cycle %0d ack %b data %h reset %b", $realtime, reg_cycle, reg_ack, reg_rdata, reg_rst_n);
    if (reg_ack === 1'b1 && reg_checks) begin
      if (ack_before)
        fail("reg_ack high for more than one cycle");
      else if (reg_blackout(reg_cycle))
        fail("reg_ack in reset or init");
      else if (!host_busy || host_acked)
        fail($sformatf("reg_ack without a request (busy %0d, launched %0d cycles ago, acknowledged %0d)",
                       host_busy, reg_cycle - host_start, host_acked));
      else begin
        host_acked = 1;
        host_ack_cycle = reg_cycle;
        complete(host_current, reg_rdata);
      end
    end

    // HOST
    if (host_busy && host_acked && host_ack_cycle < reg_cycle) begin
      host_busy = 0;
      host_gap_left = $urandom_range(host_gap_max, 0);
    end
    if (!reg_rst_n) begin
      if (host_busy && !host_acked) begin
        result_aborted[host_current.id] = 1;
        result_late[host_current.id] = 0;
        result_data[host_current.id] = '0;
      end
      host_busy = 0;
      reg_req = 1'b0;
    end else if (!host_busy && host_queue.size() > 0 && host_gap_left == 0) begin
      host_current = host_queue.pop_front();
      host_busy = 1;
      host_acked = 0;
      host_start = reg_cycle;
      host_start_cycle = cycle;
      host_start_epoch = core_epoch;
      host_peek = model.peek(host_current.address);
      if (core_reset_arm >= 0) begin
        core_reset_length = 16;
        core_reset_start = cycle + 1 + core_reset_arm;
        core_reset_arm = -1;
      end
      if (trace_host)
        $display("%0.1f ns: reg cycle %0d launch %0d %s %h %h", $realtime, reg_cycle, host_current.id,
                 host_current.write ? "write" : "read", host_current.address, host_current.data);
      reg_req = 1'b1;
      reg_write = host_current.write;
      reg_addr = host_current.address;
      reg_wdata = host_current.data;
    end else if (!host_busy) begin
      if (host_gap_left > 0)
        host_gap_left--;
      reg_req = 1'b0;
      reg_write = 1'($urandom_range(1, 0));
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end

    ack_before = reg_ack === 1'b1;
  end

  // HOST TASKS
  function automatic int post(bit write, logic [15:0] address, logic [31:0] data, bit check = 1);
    command_t command;
    command.id = host_next_id++;
    command.write = write;
    command.address = address;
    command.data = data;
    command.check = check;
    host_queue.push_back(command);
    return command.id;
  endfunction

  task automatic wait_result(int id, int limit = 4000);
    int waited;
    waited = 0;
    while (!result_data.exists(id)) begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("register request %0d not acknowledged", id));
        result_data[id] = 'x;
        result_late[id] = 0;
        result_aborted[id] = 1;
      end
    end
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    int id;
    id = post(1, address, data);
    wait_result(id);
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data, input bit check = 1);
    int id;
    id = post(0, address, '0, check);
    wait_result(id);
    data = result_data[id];
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    reg_read_word(address, data);
  endtask

  task automatic host_wait();
    int waited;
    waited = 0;
    while (host_queue.size() > 0 || host_busy) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 20000) begin
        fail("register host stuck");
        host_queue.delete();
        host_busy = 0;
      end
    end
  endtask

  // SEQUENCE HELPERS
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (lane_ready !== 8'hFF) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("lanes not ready after reset");
        return;
      end
    end
  endtask

  task automatic core_reset(int length = 16, int delay = 1);
    core_reset_length = length;
    core_reset_start = cycle + delay;
    core_wait(delay + length + 2);
  endtask

  task automatic reg_reset(int length = 4);
    @(posedge reg_clk);
    reg_reset_request = length;
    repeat (length + 2) @(posedge reg_clk);
  endtask

  task automatic configure(int session, logic [63:0] descriptor_word, int burst, int rate);
    void'(post(1, desc_lo_addr(session), descriptor_word[31:0]));
    void'(post(1, desc_hi_addr(session), descriptor_word[63:32]));
    void'(post(1, budget_addr(session), budget_word(burst, rate)));
  endtask

  // Wait until every lane queue is empty, every expected copy has been taken
  // and the ports have been quiet long enough for a full lane FIFO to issue
  task automatic drain(int limit = 20000);
    int waited;
    int quiet;
    int seen;
    waited = 0;
    quiet = 0;
    seen = accepted_total;
    while (quiet < 100) begin
      bit busy;
      @(posedge core_clk);
      busy = mandatory_pending > 0 || accepted_total != seen;
      seen = accepted_total;
      for (int i = 0; i < 8; i++)
        if (lane_queue[i].size() > 0 || last_handshake[i] >= cycle - 2)
          busy = 1;
      quiet = busy ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d copies never arrived", mandatory_pending));
        report_pending();
        flush_streams();
        for (int i = 0; i < 8; i++)
          lane_queue[i].delete();
        return;
      end
    end
  endtask

  function automatic void report_pending();
    int shown;
    shown = 0;
    foreach (streams[key])
      foreach (streams[key][n])
        if (!streams[key][n].optional && shown < 8) begin
          $display("  missing on enq%0d: %h", key / 8192, streams[key][n].word);
          shown++;
        end
  endfunction

  function automatic void clear_optional();
    foreach (streams[key])
      streams[key].delete();
    mandatory_pending = 0;
  endfunction

  task automatic check_counters();
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < 8; c++)
          void'(post(0, count_addr(p, l, c), '0));
    host_wait();
  endtask

  task automatic check_drops(int session);
    logic [31:0] data;
    if (!model.drops_known(session)) begin
      reg_read_word(drops_addr(session), data, 0);
      if (data < model.drops_min[session] || data > model.drops_max[session])
        fail($sformatf("session %0d drop count %0d outside %0d to %0d", session, data,
                       model.drops_min[session], model.drops_max[session]));
      model.set_drops(session, 0);
    end else begin
      reg_read_word(drops_addr(session), data);
    end
  endtask

  function automatic int align(int value, int step);
    return ((value + step - 1) / step) * step;
  endfunction

  // One cycle ahead of the model's visit of a word. The cases that use it
  // scan a window of cycles around it.
  function automatic int sweep_visit(int word, int after);
    int visit;
    visit = ready_rise + 1 + 8 * word;
    while (visit < after)
      visit += 1024;
    return visit;
  endfunction

  task automatic start_run();
    core_reset_left = 16;
    reg_reset_left = 4;
    core_wait(20);
    wait_ready();
  endtask

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    int  first;
    int  window;
    int  copies;
    int  rate;

    start_run();
    for (int k = 0; k < 32; k++) begin
      configure(k, descriptor(1, 1, (k % 3 == 0) ? 100 : 0, ((k / 8) << 10) | k), 65535, 4095);
      feed_sessions.push_back(k);
    end
    feed_length_min = 40;
    feed_length_max = 300;
    host_wait();
    core_wait(50);

    // Idle window: clocks running, no copies offered
    idle_start = $realtime;
    core_wait(1500);
    idle_end = $realtime;

    // Full rate on every lane
    load_start = $realtime;
    feed_random = 1;
    core_wait(600);
    first = accepted_total;
    window = 40000;
    core_wait(window);
    copies = accepted_total - first;
    feed_random = 0;
    load_end = $realtime;
    drain();

    $display("%0d copies in %0d cycles", copies, window);
    rate = (copies * 1000 + window / 2) / window;
    $display("FIGURE copies_per_kcycle %0d", rate);
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    $display("FIGURE load_start_ns %0d", int'(load_start));
    $display("FIGURE load_end_ns %0d", int'(load_end));
    if (rate < 2000)
      fail($sformatf("%0d copies per 1,000 cycles, below 2,000", rate));
    check_counters();
    for (int k = 0; k < 32; k += 5)
      check_drops(k);
  endtask

  // LATENCY
  // Counted from the cycle of the lane handshake to the first cycle in which
  // the copy is valid at its enqueue port (ready is held high here).
  task automatic test_latency();
    start_run();
    for (int i = 0; i < 8; i++)
      configure(100 + i, descriptor(1, 1, 0, ((i % 4) << 10) | i), 65535, 4095);
    host_wait();
    latency_track = 1;

    // First request after a long idle
    core_wait(3000);
    send(0, 0, 100, 200, cycle + 2);
    drain();

    // Single requests on every lane at each of the eight sweep phases
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 8; k++) begin
        send(i / 2, i % 2, 100 + i, 64 + 8 * k, align(cycle + 20, 8) + k);
        drain();
      end

    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 12)
      fail($sformatf("uncontended latency %0d cycles, above 12", latency_worst));
  endtask

  // RANDOM ENQUEUE READY
  task automatic test_enq_ready();
    start_run();
    for (int k = 0; k < 16; k++) begin
      int session;
      session = 200 + 37 * k;
      configure(session, descriptor(1, 1, (k % 4 == 1) ? 100 : 0, ((k % 4) << 10) | (5 * k)), 65535, 4095);
      feed_sessions.push_back(session);
    end
    host_wait();

    enq_mode = 1;
    lane_noise = 1;
    feed_gap = 3;
    feed_length_min = 1;
    feed_length_max = 400;
    feed_random = 1;
    core_wait(6000);
    feed_random = 0;
    drain(40000);
    enq_mode = 0;
    lane_noise = 0;
    check_counters();
  endtask

  // LOOSE READS UNDER TRAFFIC
  task automatic read_drops_loose(int session, inout int total);
    logic [31:0] data;
    reg_read_word(drops_addr(session), data, 0);
    if (data > model.drops_max[session])
      fail($sformatf("session %0d drop count %0d above the %0d drops so far", session, data,
                     model.drops_max[session]));
    model.drops_min[session] = (data > model.drops_min[session]) ? 0 : model.drops_min[session] - data;
    model.drops_max[session] = (data > model.drops_max[session]) ? 0 : model.drops_max[session] - data;
    total += data;
  endtask

  task automatic read_count_loose(int pipe, int lane, int counter, inout logic [31:0] last);
    logic [31:0] data;
    reg_read_word(count_addr(pipe, lane, counter), data, 0);
    if (data > model.lane_count[pipe][lane][counter] || data < last)
      fail($sformatf("lane counter %0d.%0d.%0d read %0d, outside %0d to %0d", pipe, lane, counter,
                     data, last, model.lane_count[pipe][lane][counter]));
    last = data;
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] last [3];
    int          total;
    logic [15:0] unmapped [$];
    int          sessions [$];
    int          aliases [$];

    start_run();
    host_gap_max = 3;
    unmapped = '{16'h0800, 16'h0801, 16'h0FFF, 16'h1400, 16'h1FFF, 16'h2400, 16'h2FFF,
                 16'h3003, 16'h3007, 16'h3040, 16'h30FF, 16'h3FFF, 16'h4000, 16'h5001,
                 16'h8000, 16'h9000, 16'hA000, 16'hB000, 16'hC001, 16'hFFFF};
    sessions = '{0, 1, 2, 511, 512, 1022, 1023};

    // Values after reset
    foreach (sessions[n]) begin
      reg_check(desc_lo_addr(sessions[n]));
      reg_check(desc_hi_addr(sessions[n]));
      reg_check(budget_addr(sessions[n]));
      reg_check(drops_addr(sessions[n]));
    end
    check_counters();
    foreach (unmapped[n])
      reg_check(unmapped[n]);

    // Descriptors keep every bit
    foreach (sessions[n]) begin
      word = {$urandom, $urandom};
      reg_write_word(desc_lo_addr(sessions[n]), word[31:0]);
      reg_write_word(desc_hi_addr(sessions[n]), word[63:32] & 32'h7FFF_FFFF);
    end
    foreach (sessions[n]) begin
      reg_check(desc_lo_addr(sessions[n]));
      reg_check(desc_hi_addr(sessions[n]));
    end

    // One staging register for all sessions
    reg_write_word(desc_lo_addr(10), 32'h1111_1111);
    reg_write_word(desc_lo_addr(11), 32'h2222_2222);
    reg_write_word(desc_hi_addr(11), 32'h0333_3333);
    reg_write_word(desc_hi_addr(10), 32'h0444_4444);
    reg_check(desc_lo_addr(10));
    reg_check(desc_lo_addr(11));
    reg_check(desc_hi_addr(10));

    // Budget fields
    reg_write_word(budget_addr(5), 32'hFFFF_FFFF);
    reg_check(budget_addr(5));
    reg_write_word(budget_addr(6), 32'h1234_5678);
    reg_check(budget_addr(6));

    // Writes with no effect
    reg_write_word(drops_addr(5), 32'hFFFF_FFFF);
    reg_write_word(count_addr(1, 1, 0), 32'hFFFF_FFFF);
    reg_write_word(count_addr(2, 0, 5), 32'hFFFF_FFFF);
    foreach (unmapped[n])
      reg_write_word(unmapped[n], 32'hFFFF_FFFF);
    foreach (unmapped[n])
      reg_check(unmapped[n]);
    reg_check(drops_addr(5));
    reg_check(desc_lo_addr(0));
    reg_check(desc_hi_addr(0));
    reg_check(desc_lo_addr(1023));
    reg_check(budget_addr(0));
    reg_check(budget_addr(5));
    reg_check(budget_addr(1023));
    check_counters();

    // Every replica takes the commit
    configure(301, descriptor(1, 1, 50, 12'hC05), 1000, 0);
    host_wait();
    for (int i = 0; i < 8; i++)
      send(i / 2, i % 2, 301, 80, cycle + 5);
    drain();
    reg_check(desc_lo_addr(301));
    reg_check(desc_hi_addr(301));

    // Every descriptor address bit, in every replica
    // Sessions one bit away from a base are written after it, so an address bit
    // that is stuck or ignored leaves the base holding a later descriptor.
    for (int memory = 0; memory < 4; memory++) begin
      aliases.push_back(256 * memory);
      for (int b = 0; b < 8; b++)
        aliases.push_back(256 * memory + (1 << b));
    end
    foreach (aliases[n])
      configure(aliases[n], descriptor(1, 1, 0, {2'(n % 4), 10'(aliases[n])}), 65535, 4095);
    host_wait();
    foreach (aliases[n]) begin
      reg_check(desc_lo_addr(aliases[n]));
      reg_check(desc_hi_addr(aliases[n]));
    end
    for (int p = 0; p < 4; p++)
      foreach (aliases[n])
        send(p, n % 2, aliases[n], 64 + n);
    drain();

    // Descriptor commit in mid-traffic: each pipe switches once and never
    // shows a half-written descriptor
    commit_old[302] = descriptor(1, 1, 100, 12'h4A1);
    commit_new[302] = descriptor(1, 1, 200, 12'h5B2);
    configure(302, commit_old[302], 65535, 0);
    host_wait();
    commit_window[302] = 1;
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < 120; n++)
        send(i / 2, i % 2, 302, 300 + n, cycle + 10 + 3 * n);
    core_wait(60);
    reg_write_word(desc_lo_addr(302), commit_new[302][31:0]);
    reg_write_word(desc_hi_addr(302), commit_new[302][63:32]);
    drain();
    commit_window[302] = 0;
    if (stream_switched.size() != 8 || stream_unswitched.size() != 8)
      fail($sformatf("%0d of 8 lanes showed the old descriptor and %0d the new one",
                     stream_unswitched.size(), stream_switched.size()));
    stream_switched.delete();
    stream_unswitched.delete();
    reg_check(desc_lo_addr(302));

    // Read and clear of the drop count
    configure(300, descriptor(1, 1, 0, 12'h400), 0, 0);
    host_wait();
    for (int n = 0; n < 5; n++)
      send(1, 0, 300, 100);
    drain();
    reg_check(drops_addr(300));
    reg_check(drops_addr(300));

    // Drop count and lane counters read under traffic, back to back
    host_gap_max = 0;
    total = 0;
    for (int n = 0; n < 400; n++)
      send(2, 1, 300, 10);
    for (int n = 0; n < 300; n++)
      send(3, 0, 301, 20);
    last = '{0, 0, 0};
    while (lane_queue[5].size() > 0 || lane_queue[6].size() > 0) begin
      read_drops_loose(300, total);
      read_count_loose(3, 0, 0, last[0]);
      read_count_loose(3, 0, 1, last[1]);
      read_count_loose(3, 0, 2, last[2]);
    end
    drain();
    core_wait(50);
    reg_read_word(drops_addr(300), data, 0);
    total += data;
    if (total != 400 || data != model.drops_min[300])
      fail($sformatf("drop reads under traffic add to %0d, expected 400", total));
    model.set_drops(300, 0);
    reg_check(budget_addr(301));
    check_counters();
  endtask

  // SAMPLING AND TRUNCATION
  task automatic test_sampling();
    int intervals [6];
    int snaps [6];
    int lengths [$];
    int base;

    start_run();
    intervals = '{0, 1, 2, 3, 5, 16};
    snaps = '{1, 100, 16383, 0, 2, 8191};
    for (int j = 0; j < 6; j++) begin
      configure(400 + j, descriptor(1, intervals[j], 64 * j, (j % 4) << 10 | (16 + j)), 65535, 4095);
      configure(420 + j, descriptor(1, 1, snaps[j], ((j + 1) % 4) << 10 | (32 + j)), 65535, 4095);
    end
    configure(410, descriptor(1, 3, 0, 12'h40A), 65535, 4095);
    configure(411, descriptor(1, 2, 300, 12'h80B), 65535, 4095);
    configure(412, descriptor(1, 1000, 0, 12'hC0C), 65535, 4095);
    host_wait();

    // Intervals on lane 0 of every pipe, truncation edges on lane 1
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 48; n++) begin
        int snap;
        send(p, 0, 400 + n % 6, $urandom_range(16383, 0));
        snap = snaps[n % 6];
        lengths = '{0, 1, 2, snap - 1, snap, snap + 1, 16383, $urandom_range(16383, 0)};
        send(p, 1, 420 + n % 6, (lengths[n / 6] < 0) ? 0 : (lengths[n / 6] > 16383) ? 16383 : lengths[n / 6]);
      end
    drain();

    // Same session back to back on one lane
    for (int n = 0; n < 30; n++)
      send(2, 0, 410, 100 + n);
    drain();

    // The same intervals in the second counter file, with sessions taking turns
    for (int j = 0; j < 6; j++)
      configure(900 + 8 * j, descriptor(1, intervals[j], 0, (j % 4) << 10 | (48 + j)), 65535, 4095);
    host_wait();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 96; n++)
        send(p, (n % 6) % 2, 900 + 8 * (n % 6), 200 + n);
    drain();

    // Same session on both lanes of one slice: the merge order picks which are sampled
    sampling_pool[411] = 1;
    base = accepted_session[411];
    for (int n = 0; n < 20; n++) begin
      send(3, 0, 411, 200 + 10 * n);
      send(3, 1, 411, 250 + 10 * n);
    end
    drain();
    clear_optional();
    if (accepted_session[411] - base != 20)
      fail($sformatf("session 411 gave %0d copies from 40 requests at interval 2",
                     accepted_session[411] - base));
    sampling_pool[411] = 0;
    model.sample_count[3][411] = 0;

    // A disabled session leaves its counter alone
    configure(413, descriptor(1, 3, 0, 12'h00D), 65535, 4095);
    host_wait();
    send(0, 1, 413, 70);
    send(0, 1, 413, 71);
    drain();
    reg_write_word(desc_lo_addr(413), descriptor(0, 3, 0, 12'h00D) >> 0);
    reg_write_word(desc_hi_addr(413), 32'(descriptor(0, 3, 0, 12'h00D) >> 32));
    for (int n = 0; n < 5; n++)
      send(0, 1, 413, 72 + n);
    drain();
    reg_write_word(desc_lo_addr(413), descriptor(1, 3, 0, 12'h00D) >> 0);
    reg_write_word(desc_hi_addr(413), 32'(descriptor(1, 3, 0, 12'h00D) >> 32));
    for (int n = 0; n < 4; n++)
      send(0, 1, 413, 80 + n);
    drain();

    // Interval lowered from 1,000 to 10 with the counter at 500
    for (int n = 0; n < 500; n++)
      send(1, 0, 412, 64);
    drain();
    reg_write_word(desc_lo_addr(412), descriptor(1, 10, 0, 12'hC0C) >> 0);
    reg_write_word(desc_hi_addr(412), 32'(descriptor(1, 10, 0, 12'hC0C) >> 32));
    base = accepted_session[412];
    for (int n = 0; n < 21; n++)
      send(1, 0, 412, 64 + n);
    drain();
    if (accepted_session[412] - base != 3)
      fail($sformatf("session 412 gave %0d copies after the interval fell to 10, expected 3",
                     accepted_session[412] - base));

    // A count past bit 14, each step taken from the forward path
    configure(601, descriptor(1, 16390, 0, 12'h40D), 65535, 4095);
    host_wait();
    for (int n = 0; n < 16390; n++)
      send(2, 0, 601, 64);
    drain(40000);
    check_counters();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [63:0] word;
    int id;

    start_run();
    for (int k = 0; k < 8; k++) begin
      configure(500 + k, descriptor(1, 1, (k == 3) ? 90 : 0, ((k % 4) << 10) | k), 65535, 4095);
      feed_sessions.push_back(500 + k);
    end
    host_wait();

    // Mid-traffic, minimum length, lanes offering in every cycle around both edges
    feed_random = 1;
    enq_mode = 1;
    core_wait(400);
    feed_random = 0;
    lane_flood = 1;
    release_command.push_back('{id: host_next_id++, write: 0, address: desc_hi_addr(500),
                                data: 0, check: 1});
    release_command.push_back('{id: host_next_id++, write: 1, address: budget_addr(501),
                                data: budget_word(77, 7), check: 1});
    core_reset(16);
    wait_ready();
    core_wait(120);
    lane_flood = 0;
    for (int i = 0; i < 8; i++)
      lane_queue[i].delete();
    enq_mode = 0;
    host_wait();
    drain();
    reg_check(budget_addr(501));
    check_counters();

    // Lane FIFO holding requests through a reset with valid low
    configure(510, descriptor(1, 1, 0, 12'h410), 65535, 4095);
    configure(511, descriptor(1, 1, 0, 12'h411), 65535, 4095);
    host_wait();
    enq_mode = 2;
    for (int n = 0; n < 60; n++)
      send(2, 0, 510, 100);
    while (lane_ready[4] !== 1'b0)
      core_wait(1);
    core_wait(30);
    for (int n = 0; n < 5; n++)
      send(2, 1, 511, 100);
    while (lane_queue[5].size() > 0)
      core_wait(1);
    lane_queue[4].delete();
    core_wait(10);
    core_reset(16);
    wait_ready();
    core_wait(20);
    configure(510, descriptor(1, 1, 0, 12'h410), 65535, 4095);
    configure(511, descriptor(1, 1, 0, 12'h411), 65535, 4095);
    host_wait();
    enq_mode = 0;
    core_wait(200);
    for (int n = 0; n < 3; n++)
      send(2, 1, 511, 300);
    send(2, 0, 510, 301);
    drain();
    check_counters();

    // Core reset between the two descriptor halves
    word = descriptor(1, 1, 128, 12'h801);
    reg_write_word(desc_lo_addr(520), word[31:0]);
    core_reset(16);
    wait_ready();
    reg_check(desc_lo_addr(520));
    reg_write_word(desc_hi_addr(520), word[63:32]);
    reg_write_word(budget_addr(520), budget_word(65535, 0));
    reg_check(desc_lo_addr(520));
    reg_check(desc_hi_addr(520));
    send(0, 0, 520, 500);
    send(1, 1, 520, 100);
    send(3, 0, 520, 128);
    send(2, 1, 520, 129);
    drain();

    // Reset at each core_clk cycle of a transfer, and an access right after it
    for (int k = 0; k < 48; k++) begin
      bit    kind;
      string outcome;
      kind = k % 2;
      if (kind)
        reg_write_word(budget_addr(531), budget_word(777, 55));
      host_wait();
      core_reset_arm = k;
      id = kind ? post(0, budget_addr(531), '0) : post(1, budget_addr(530), budget_word(300 + k, k));
      release_command.push_back('{id: host_next_id++, write: 0, address: budget_addr(532),
                                  data: 0, check: 1});
      wait_result(id);
      while (core_rst_n !== 1'b0 && core_reset_start >= cycle)
        core_wait(1);
      core_wait(20);
      wait_ready();
      host_wait();
      release_command.delete();
      reg_check(budget_addr(530));
      reg_check(budget_addr(531));
      outcome = result_before[id] ? "completed before the reset" :
                result_late[id] ? "acknowledged in the reset" : "performed after init";
      $display("%0.1f ns: core reset %0d cycles after the launch of a %s: %s", $realtime, k + 1,
               kind ? "read" : "write", outcome);
    end
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    int id;
    int follow;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] low;
    logic [63:0] word;

    start_run();
    for (int k = 0; k < 6; k++) begin
      configure(600 + k, descriptor(1, 1, (k == 2) ? 70 : 0, ((k % 4) << 10) | k), 65535, 4095);
      feed_sessions.push_back(600 + k);
    end
    reg_write_word(budget_addr(621), budget_word(4321, 123));
    host_wait();
    feed_gap = 4;
    feed_random = 1;
    enq_mode = 1;

    for (int k = 0; k < 30; k++) begin
      int kind;
      kind = k % 3;
      if (kind == 2) begin
        word = {$urandom, $urandom} & 64'h7FFF_FFFF_FFFF_FFFF;
        reg_write_word(desc_lo_addr(622), word[31:0]);
      end
      host_wait();
      case (kind)
        0: id = post(1, budget_addr(620), budget_word(1000 + k, k));
        1: id = post(0, budget_addr(621), '0);
        default: id = post(1, desc_hi_addr(622), word[63:32]);
      endcase
      while (!(host_busy && host_current.id == id))
        @(posedge reg_clk);
      repeat (k / 3) @(posedge reg_clk);
      reg_reset_request = 4;
      follow = post(0, budget_addr(621), '0);
      wait_result(id);
      wait_result(follow);
      if (!result_aborted[id])
        $display("%0.1f ns: request %0d acknowledged before the reset", $realtime, id);

      // The cut-off request may or may not have taken effect
      case (kind)
        0: begin
          reg_read_word(budget_addr(620), data, 0);
          if (data == budget_word(1000 + k, k))
            model.write(budget_addr(620), data);
          else if (data != model.peek(budget_addr(620)))
            fail($sformatf("budget 620 reads %h after a cut-off write", data));
        end
        2: begin
          reg_read_word(desc_lo_addr(622), low, 0);
          reg_read_word(desc_hi_addr(622), high, 0);
          if ({high, low} == word) begin
            for (int p = 0; p < 4; p++)
              model.desc[p][622] = word;
          end else if ({high, low} != model.desc[0][622])
            fail($sformatf("descriptor 622 reads %h after a cut-off commit", {high, low}));
        end
        default: ;
      endcase
      $display("%0.1f ns: register reset %0d cycles into a transfer: %s", $realtime, k / 3,
               result_aborted[id] ? "cut off" : "completed");
    end

    // The register reset clears the staging register
    reg_write_word(desc_lo_addr(623), 32'hDEAD_BEEF);
    reg_reset(4);
    reg_write_word(desc_hi_addr(623), 32'h0000_0001);
    reg_check(desc_lo_addr(623));
    reg_check(desc_hi_addr(623));

    feed_random = 0;
    drain(40000);
    enq_mode = 0;
    check_counters();
  endtask

  // BOTH RESETS
  task automatic test_both_reset();
    int id;
    int follow;
    logic [31:0] data;

    start_run();
    for (int k = 0; k < 20; k++) begin
      configure(700, descriptor(1, 1, 0, 12'h400), 65535, 4095);
      configure(701, descriptor(1, 1, 40, 12'hC01), 65535, 4095);
      host_wait();
      feed_sessions = '{700, 701};
      feed_gap = 2;
      feed_random = 1;
      enq_mode = 1;
      core_wait(100);
      id = post(1, budget_addr(640), budget_word(2000 + k, 7));
      while (!(host_busy && host_current.id == id))
        @(posedge reg_clk);
      repeat (k / 2) @(posedge reg_clk);
      if (k % 2) begin
        feed_random = 0;
        lane_flood = 1;
      end
      core_reset_length = 16;
      core_reset_start = cycle + 1;
      reg_reset_request = 4;
      follow = post(0, budget_addr(641), '0);
      wait_result(id);
      wait_result(follow);
      lane_flood = 0;
      feed_random = 0;
      for (int i = 0; i < 8; i++)
        lane_queue[i].delete();
      wait_ready();
      reg_read_word(budget_addr(640), data, 0);
      if (data == budget_word(2000 + k, 7))
        model.write(budget_addr(640), data);
      else if (data != 0)
        fail($sformatf("budget 640 reads %h after both resets", data));
      drain();
      check_counters();
    end
    enq_mode = 0;
  endtask

  // BUDGET BANK
  task automatic test_bank();
    logic [31:0] data;
    int total;
    int base;
    int words [24];
    int visits [24];
    int session;

    start_run();
    unsure_allowed = 1;
    configure(43, descriptor(1, 1, 0, 12'h42B), 188, 0);
    configure(44, descriptor(1, 1, 0, 12'h82C), 0, 0);
    configure(7, descriptor(1, 1, 0, 12'h807), 65535, 4095);
    configure(12, descriptor(1, 1, 0, 12'hC0C), 625, 0);
    host_wait();

    // Two pipes' copies of one session at spacings 0 to 5, on each sweep phase
    for (int d = 0; d <= 5; d++)
      for (int phase = 0; phase < 8; phase++) begin
        int start;
        reg_write_word(budget_addr(43), budget_word(188, 0));
        model.credit_unknown[43] = 1;
        base = accepted_session[43];
        start = align(cycle + 30, 8) + phase;
        send(0, 0, 43, 2000, start);
        send(1, 0, 43, 2000, start + d);
        drain();
        clear_optional();
        reg_read_word(drops_addr(43), data, 0);
        if (accepted_session[43] - base != 1 || data != 1)
          fail($sformatf("spacing %0d phase %0d: %0d copies passed and %0d dropped on 3,008 bytes",
                         d, phase, accepted_session[43] - base, data));
        model.set_drops(43, 0);
      end

    // One lane, copies two cycles apart, each against the credit the last left
    reg_write_word(budget_addr(43), budget_word(156, 0));
    for (int n = 0; n < 3; n++)
      send(0, 1, 43, 1000);
    drain();
    check_drops(43);
    reg_write_word(budget_addr(43), budget_word(93, 0));
    send(0, 1, 43, 2000);
    send(0, 1, 43, 1000);
    send(0, 1, 43, 600);
    send(0, 1, 43, 488);
    send(0, 1, 43, 1);
    drain();
    check_drops(43);
    reg_check(budget_addr(43));

    // Drop count cleared while drops keep coming
    total = 0;
    host_gap_max = 0;
    for (int n = 0; n < 400; n++)
      send(2, 0, 44, 10);
    while (lane_queue[4].size() > 0)
      read_drops_loose(44, total);
    drain();
    core_wait(50);
    reg_read_word(drops_addr(44), data, 0);
    total += data;
    if (total != 400)
      fail($sformatf("drop reads add to %0d, expected 400", total));
    model.set_drops(44, 0);

    // Budget reads under copies of the same entry, and a budget write that
    // keeps the drop count
    configure(46, descriptor(1, 1, 0, 12'h42E), 625, 0);
    host_wait();
    for (int n = 0; n < 120; n++)
      send(3, 1, 46, 100);
    while (lane_queue[7].size() > 0)
      reg_check(budget_addr(46));
    drain();
    reg_write_word(budget_addr(46), budget_word(10, 0));
    check_drops(46);

    // Every pipe and lane against one budget
    model.credit_unknown[12] = 1;
    base = accepted_session[12];
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < 4; n++)
        send(i / 2, i % 2, 12, 1000, cycle + 10);
    drain();
    clear_optional();
    reg_read_word(drops_addr(12), data, 0);
    if (accepted_session[12] - base != 10 || data != 22)
      fail($sformatf("%0d of 32 copies passed on 10,000 bytes, %0d dropped",
                     accepted_session[12] - base, data));
    model.set_drops(12, 0);

    // Refill one cycle after a copy of the same word, scanned over the visit
    for (int j = 0; j < 24; j++) begin
      words[j] = 3 + 5 * j;
      session = 8 * words[j] + 6;
      if (j == 0)
        void'(post(1, desc_lo_addr(session), descriptor(1, 1, 0, 12'h8C6) >> 0));
      void'(post(1, desc_hi_addr(session), 32'(descriptor(1, 1, 0, 12'h8C6) >> 32)));
      void'(post(1, budget_addr(session), budget_word(200, 50)));
    end
    host_wait();
    visits[0] = sweep_visit(words[0], cycle + 60);
    for (int j = 0; j < 24; j++) begin
      visits[j] = visits[0] + 8 * (words[j] - words[0]);
      send(j % 4, 0, 8 * words[j] + 6, 2000, visits[j] - 8 + (j - 12));
      send(j % 4, 1, 8 * words[j] + 6, 2001, visits[j] + 150);
      send(j % 4, 1, 8 * words[j] + 6, 1200, visits[j] + 152);
    end
    for (int j = 0; j < 24; j++) begin
      while (cycle < visits[j] + 40)
        @(posedge core_clk);
      model.refill(8 * words[j] + 6);
      model.hold_refill(8 * words[j] + 6, 1);
    end
    drain();
    for (int j = 0; j < 24; j++)
      check_drops(8 * words[j] + 6);

    // Largest burst and rate: a full bucket keeps its credit through a refill
    reg_write_word(budget_addr(7), budget_word(65535, 4095));
    core_wait(1100);
    model.refill(7);
    for (int n = 0; n < 64; n++)
      send(n % 4, (n / 4) % 2, 7, 16383);
    send(1, 1, 7, 48);
    drain();
    check_drops(7);
    reg_check(budget_addr(7));

    // Round robin between the pipes at every bank
    // All four pipes hold copies of one session while the ports are blocked, so
    // once they open, any four copies in a row come from four different pipes.
    for (int bank = 0; bank < 8; bank++) begin
      session = 720 + bank;
      configure(session, descriptor(1, 1, 0, (bank % 4) << 10 | (32 + bank)), 65535, 4095);
      host_wait();
      watch_session = session;
      watch_pipes.delete();
      enq_mode = 2;
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 8; n++)
          send(p, 0, session, 64 + n, cycle + 10);
      core_wait(200);
      enq_mode = 0;
      drain();
      if (watch_pipes.size() != 32)
        fail($sformatf("bank %0d passed %0d of 32 copies", bank, watch_pipes.size()));
      for (int n = 1; n < watch_pipes.size(); n++) begin
        bit repeated;
        repeated = 0;
        for (int m = (n > 3) ? n - 3 : 0; m < n; m++)
          repeated |= watch_pipes[m] == watch_pipes[n];
        if (repeated) begin
          fail($sformatf("bank %0d took pipe %0d twice in four copies, at copy %0d",
                         bank, watch_pipes[n], n));
          break;
        end
      end
    end
    watch_session = -1;

    // Drop count saturates
    configure(45, descriptor(1, 1, 0, 12'h02D), 0, 0);
    host_wait();
    for (int n = 0; n < 65540; n++)
      send(n % 4, (n / 4) % 2, 45, 1);
    drain(200000);
    core_wait(2000);
    reg_check(drops_addr(45));
    reg_check(drops_addr(45));
  endtask

  // BUDGET WRITE AGAINST THE REFILL OF ITS WORD
  task automatic test_budget_refill();
    int words [4];
    int latency;
    int offset_low;
    int offset_high;
    int trials;
    int placed_min;
    int placed_max;
    int id;
    int next_visit;

    reg_locked = 1;
    start_run();
    host_gap_max = 0;
    words = '{8, 40, 72, 104};
    void'(post(1, desc_lo_addr(8 * words[0] + 5), descriptor(1, 1, 0, 12'hC15) >> 0));
    foreach (words[i]) begin
      void'(post(1, desc_hi_addr(8 * words[i] + 5), 32'(descriptor(1, 1, 0, 12'hC15) >> 32)));
      void'(post(1, budget_addr(8 * words[i] + 5), budget_word(60000, 10)));
    end
    host_wait();
    reg_write_word(budget_addr(8 * words[0] + 5), budget_word(60000, 10));
    latency = host_latency;
    offset_low = -6;
    offset_high = latency - 8;
    placed_min = 1 << 30;
    placed_max = -(1 << 30);
    trials = 0;

    // Offset = visit cycle minus launch cycle of the budget write
    for (int offset = offset_low; offset <= offset_high; offset++) begin
      int word;
      int session;
      int visit;
      int target;
      int rise_cycle;
      int steps;
      word = words[trials % 4];
      session = 8 * word + 5;
      reg_write_word(budget_addr(session), budget_word(60000, 10));
      visit = sweep_visit(word, cycle + offset + 40);
      target = visit - offset;
      @(posedge reg_clk);
      rise_cycle = cycle;
      steps = (target - rise_cycle - 4) / 8;
      reg_stretch = (target - rise_cycle - 4) % 8;
      repeat (steps) @(posedge reg_clk);
      id = post(1, budget_addr(session), budget_word(100, 100));
      wait_result(id);
      if (host_start_cycle != target)
        fail($sformatf("budget write launched in cycle %0d, aimed at %0d", host_start_cycle, target));
      placed_min = (visit - host_start_cycle < placed_min) ? visit - host_start_cycle : placed_min;
      placed_max = (visit - host_start_cycle > placed_max) ? visit - host_start_cycle : placed_max;
      while (cycle < visit + 20)
        @(posedge core_clk);
      model.refill(session);
      model.hold_refill(session, 1);
      send(trials % 4, 0, session, 1600, cycle + 2);
      send(trials % 4, 0, session, 1600, cycle + 2);
      trials++;
    end
    drain();
    foreach (words[i])
      check_drops(8 * words[i] + 5);
    $display("budget writes placed %0d to %0d cycles before the refill visit, %0d trials",
             placed_min, placed_max, trials);

    // Every bank stops the refill at the burst limit
    for (int bank = 0; bank < 8; bank++)
      configure(480 + bank, descriptor(1, 1, 0, (bank % 4) << 10 | (16 + bank)), 100, 100);
    host_wait();
    next_visit = sweep_visit(60, cycle + 40);
    while (cycle < next_visit + 20)
      @(posedge core_clk);
    for (int bank = 0; bank < 8; bank++) begin
      model.refill(480 + bank);
      model.hold_refill(480 + bank, 1);
      send(bank % 4, bank / 4, 480 + bank, 1600, cycle + 2);
      send(bank % 4, bank / 4, 480 + bank, 1600, cycle + 2);
    end
    drain();
    for (int bank = 0; bank < 8; bank++)
      check_drops(480 + bank);
  endtask

  // WHAT A CORE RESET CLEARS
  task automatic test_reset_clear();
    logic [63:0] word;
    int waited;
    int visit;

    start_run();
    configure(530, descriptor(1, 1, 0, 'hC12), 65535, 4095);
    word = descriptor(1, 1, 0, 'h813);
    void'(post(1, budget_addr(540), budget_word(65535, 4095)));
    void'(post(1, desc_lo_addr(540), word[31:0]));
    void'(post(1, desc_hi_addr(540), word[63:32]));
    host_wait();
    for (int i = 0; i < 8; i++)
      send(i / 2, i % 2, 540, 100 + i);
    drain();

    // Commit as the last command before the reset, and a copy stalled on port 3
    // No replica may replay the commit after init, and the stalled copy is lost.
    enq_mode = 2;
    send(1, 0, 530, 200);
    waited = 0;
    while (enq_valid[3] !== 1'b1 && waited < 100) begin
      core_wait(1);
      waited++;
    end
    if (enq_valid[3] !== 1'b1)
      fail("enq3 never offered its copy");
    core_wait(20);
    core_reset(16);
    wait_ready();
    enq_mode = 0;
    core_wait(50);

    // Session 540 is disabled in every replica after init
    reg_check(desc_lo_addr(540));
    reg_check(desc_hi_addr(540));
    reg_write_word(budget_addr(540), budget_word(65535, 4095));
    for (int i = 0; i < 8; i++)
      send(i / 2, i % 2, 540, 200 + i);
    drain();
    check_counters();

    // Budget write that waits through a reset and init
    // Its word is visited a few cycles after the write takes effect, and the
    // copies then spend the credit that both left.
    release_command.push_back('{id: host_next_id++, write: 1, address: budget_addr(9),
                                data: budget_word(100, 10), check: 1});
    core_reset(16);
    wait_ready();
    host_wait();
    reg_check(budget_addr(9));
    word = descriptor(1, 1, 0, 'h809);
    reg_write_word(desc_lo_addr(9), word[31:0]);
    reg_write_word(desc_hi_addr(9), word[63:32]);
    sweep_tracked[9] = 1;
    model.hold_refill(9, 1);
    visit = model.visit_cycle(1, cycle + 20);
    send(0, 0, 9, 800, visit + 10);
    send(1, 0, 9, 800, visit + 20);
    send(2, 0, 9, 160, visit + 30);
    send(3, 1, 9, 160, visit + 1050);
    send(0, 1, 9, 1, visit + 1060);
    drain();
    check_drops(9);
    reg_check(budget_addr(9));
    check_counters();
  endtask

  // REFILL SWEEP SCHEDULE
  // Burst equal to rate lets every visit fill the bucket, whatever the credit
  // before it. With the credit spent, each pipe sends one copy that reaches
  // the bank a few cycles before or after the visit of the session's word.
  task automatic test_sweep();
    int sessions [16];
    int offsets [3][4];
    int first;

    start_run();
    offsets = '{'{-3, -1, 0, 2}, '{-2, -1, 1, 3}, '{-4, -3, 1, 2}};
    for (int j = 0; j < 16; j++) begin
      sessions[j] = 8 * (20 + j) + j % 8;
      configure(sessions[j], descriptor(1, 1, 0, ((j % 4) << 10) | j), 64, 64);
      sweep_tracked[sessions[j]] = 1;
      model.hold_refill(sessions[j], 1);
    end
    host_wait();

    // Offsets are bank cycles from the visit: 0 meets the sweep slot and
    // waits one cycle, so it sees the refill
    for (int round = 0; round < 3; round++) begin
      int passed;
      passed = accepted_total;
      first = model.visit_cycle(20, cycle + 400);
      for (int j = 0; j < 16; j++)
        send(j % 4, 0, sessions[j], 1024, first + 8 * j - 300);
      for (int j = 0; j < 16; j++)
        for (int p = 0; p < 4; p++)
          send(p, 1, sessions[j], 1024, first + 8 * j - 5 + offsets[round][(p + j) % 4]);
      drain();
      $display("sweep round %0d: visits from cycle %0d, %0d of 80 copies passed", round, first,
               accepted_total - passed);
    end
    for (int j = 0; j < 16; j++)
      check_drops(sessions[j]);
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "enq_ready":     test_enq_ready();
      "registers":     test_registers();
      "sampling":      test_sampling();
      "core_reset":    test_core_reset();
      "reg_reset":     test_reg_reset();
      "both_reset":    test_both_reset();
      "bank":          test_bank();
      "budget_refill": test_budget_refill();
      "reset_clear":   test_reset_clear();
      "sweep":         test_sweep();
      default:         fail({"unknown test ", name});
    endcase
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.1f us", test_name, limit_us);
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    trace_host = $test$plusargs("trace_host");
    run_test(test_name);
    host_wait();
    drain();
    if (unsure_count > 0 && !unsure_allowed)
      fail($sformatf("%0d copy verdicts were left open by the stimulus", unsure_count));
    if (errors == 0 && mandatory_pending == 0) begin
      $display("%0.1f ns: %s done at cycle %0d", $realtime, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d misses", test_name, errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
