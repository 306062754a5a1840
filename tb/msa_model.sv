package msa_model_pkg;

  import msa_pkg::*;

  localparam int PIPES    = 4;
  localparam int LANES    = 2;
  localparam int SESSIONS = 1024;
  localparam int PORTS    = 4;

  // REGISTER MAP
  localparam logic [15:0] DESC_BASE   = 16'h0000;
  localparam logic [15:0] BUDGET_BASE = 16'h1000;
  localparam logic [15:0] DROPS_BASE  = 16'h2000;
  localparam logic [15:0] COUNT_BASE  = 16'h3000;

  typedef enum int {PASS, DROP, UNSURE} verdict_t;

  // Result of one request through the slice and the bank
  typedef struct {
    bit          copied;      // sampled request of an enabled session
    bit          truncated;
    logic [63:0] word;        // copy as seen at the enqueue port
    int          port;
    verdict_t    verdict;
  } outcome_t;

  // FIELD HELPERS
  function automatic logic [95:0] request_word(int session, int length, int handle,
                                               logic [31:0] extra = 32'h0);
    logic [95:0] word;
    word = '0;
    word[95:86] = session[9:0];
    word[85:72] = length[13:0];
    word[71:48] = handle[23:0];
    word[47:40] = extra[7:0];
    word[39:32] = extra[15:8];
    word[31:0]  = extra;
    return word;
  endfunction

  function automatic logic [63:0] descriptor(bit enable, int interval, int snap, int destination,
                                             logic [63:0] spare = 64'h0);
    logic [63:0] word;
    word = spare;
    word[63]    = enable;
    word[47:32] = interval[15:0];
    word[31:18] = snap[13:0];
    word[11:0]  = destination[11:0];
    return word;
  endfunction

  function automatic logic [15:0] desc_lo_addr(int session);
    return DESC_BASE + 16'(2 * session);
  endfunction

  function automatic logic [15:0] desc_hi_addr(int session);
    return DESC_BASE + 16'(2 * session + 1);
  endfunction

  function automatic logic [15:0] budget_addr(int session);
    return BUDGET_BASE + 16'(session);
  endfunction

  function automatic logic [15:0] drops_addr(int session);
    return DROPS_BASE + 16'(session);
  endfunction

  function automatic logic [15:0] count_addr(int pipe, int lane, int counter);
    return COUNT_BASE + 16'(16 * pipe + 8 * lane + counter);
  endfunction

  function automatic logic [31:0] budget_word(int burst, int rate);
    return {burst[15:0], 4'h0, rate[11:0]};
  endfunction

  class msa_model;

    // SLICE STATE
    logic [63:0] desc [PIPES][SESSIONS];
    logic [15:0] sample_count [PIPES][SESSIONS];
    logic [31:0] lane_count [PIPES][LANES][3];

    // BANK STATE
    // credit is a lower bound of the bank's credit: it follows every copy and
    // write exactly but takes a refill only where the bench reports one, since
    // a refill never lowers the credit.
    int unsigned credit [SESSIONS];
    int unsigned burst [SESSIONS];
    int unsigned rate [SESSIONS];
    int unsigned drops_min [SESSIONS];
    int unsigned drops_max [SESSIONS];
    bit          credit_unknown [SESSIONS];
    bit          refill_held [SESSIONS];   // bench guarantees no sweep visit

    // SWEEP SCHEDULE
    int          sweep_start;                  // word 0's first visit after init
    int          refilled_until [SESSIONS];    // visits up to this cycle applied

    // FRONT END
    logic [31:0] staging;

    function new();
      staging = '0;
      reset_core();
      start_sweep(0);
    endfunction

    // RESETS
    function void reset_core();
      for (int p = 0; p < PIPES; p++) begin
        for (int s = 0; s < SESSIONS; s++) begin
          desc[p][s] = '0;
          sample_count[p][s] = '0;
        end
        for (int l = 0; l < LANES; l++)
          for (int c = 0; c < 3; c++)
            lane_count[p][l][c] = '0;
      end
      for (int s = 0; s < SESSIONS; s++) begin
        credit[s] = 0;
        burst[s] = 0;
        rate[s] = 0;
        drops_min[s] = 0;
        drops_max[s] = 0;
        credit_unknown[s] = 0;
        refill_held[s] = 0;
      end
    endfunction

    function void reset_reg();
      staging = '0;
    endfunction

    // SLICE
    function outcome_t request(int pipe, int lane, logic [95:0] word);
      outcome_t    result;
      int          session;
      int          length;
      int          interval;
      int          snap;
      logic [63:0] entry;

      result = '{copied: 0, truncated: 0, word: '0, port: 0, verdict: DROP};
      session = int'(word[95:86]);
      length  = int'(word[85:72]);
      entry   = desc[pipe][session];
      lane_count[pipe][lane][0]++;
      if (!entry[63])
        return result;

      interval = int'(entry[47:32]);
      if (interval > 1 && int'(sample_count[pipe][session]) < interval - 1) begin
        sample_count[pipe][session]++;
        return result;
      end
      sample_count[pipe][session] = '0;

      snap = int'(entry[31:18]);
      result.copied = 1;
      if (snap != 0 && length > snap) begin
        length = snap;
        result.truncated = 1;
      end
      lane_count[pipe][lane][1]++;
      if (result.truncated)
        lane_count[pipe][lane][2]++;

      result.word[63:62] = pipe[1:0];
      result.word[61:52] = session[9:0];
      result.word[51:38] = length[13:0];
      result.word[37:14] = word[71:48];
      result.word[13:2]  = entry[11:0];
      result.word[1]     = result.truncated;
      result.word[0]     = lane[0];
      result.port        = int'(entry[11:10]);
      result.verdict     = bank_copy(session, length);
      return result;
    endfunction

    // Copy word as if the request were sampled, without side effects
    function outcome_t copy_of(int pipe, int lane, logic [95:0] word);
      return copy_with(desc[pipe][int'(word[95:86])], pipe, lane, word);
    endfunction

    function outcome_t copy_with(logic [63:0] entry, int pipe, int lane, logic [95:0] word);
      outcome_t    result;
      int          session;
      int          length;
      int          snap;

      session = int'(word[95:86]);
      length  = int'(word[85:72]);
      snap    = int'(entry[31:18]);
      result  = '{copied: entry[63], truncated: 0, word: '0, port: int'(entry[11:10]), verdict: UNSURE};
      if (snap != 0 && length > snap) begin
        length = snap;
        result.truncated = 1;
      end
      result.word = {pipe[1:0], session[9:0], length[13:0], word[71:48], entry[11:0],
                     result.truncated, lane[0]};
      return result;
    endfunction

    // BANK
    function verdict_t bank_copy(int session, int length);
      if (credit_unknown[session]) begin
        drops_max[session] = saturate(drops_max[session] + 1);
        return UNSURE;
      end
      if (credit[session] >= length) begin
        credit[session] -= length;
        return PASS;
      end
      if (rate[session] == 0 || refill_held[session]) begin
        drops_min[session] = saturate(drops_min[session] + 1);
        drops_max[session] = saturate(drops_max[session] + 1);
        return DROP;
      end
      credit_unknown[session] = 1;
      drops_max[session] = saturate(drops_max[session] + 1);
      return UNSURE;
    endfunction

    function int unsigned saturate(int unsigned count);
      return (count > 65535) ? 65535 : count;
    endfunction

    // One sweep visit that the bench knows has happened
    function void refill(int session);
      int unsigned sum;
      int unsigned limit;
      sum = (credit[session] + 16 * rate[session]) & 32'h001F_FFFF;
      limit = 16 * burst[session];
      credit[session] = (sum < limit) ? sum : limit;
    endfunction

    function void hold_refill(int session, bit hold);
      refill_held[session] = hold;
    endfunction

    // Word 0 is visited two cycles after lane ready first rises, word k eight
    // cycles later per word, and the whole sweep again every 1,024 cycles.
    function void start_sweep(int ready_cycle);
      sweep_start = ready_cycle + 2;
      for (int s = 0; s < SESSIONS; s++)
        refilled_until[s] = sweep_start - 1;
    endfunction

    function int visit_cycle(int word, int after);
      int visit;
      visit = sweep_start + 8 * word;
      if (after > visit)
        visit += 1024 * ((after - visit + 1023) / 1024);
      return visit;
    endfunction

    function bit is_visit(int cycle);
      return cycle >= sweep_start && (cycle - sweep_start) % 8 == 0;
    endfunction

    // Bank cycle of a copy whose request was taken in the given cycle, with its
    // slice and bank otherwise idle. The sweep keeps its own cycle.
    function int bank_cycle(int handshake);
      return is_visit(handshake + 5) ? handshake + 6 : handshake + 5;
    endfunction

    // Every visit of the session's word before the given cycle
    function void refill_until(int session, int cycle);
      int visit;
      visit = visit_cycle(session / 8, refilled_until[session] + 1);
      while (visit < cycle) begin
        refill(session);
        visit += 1024;
      end
      if (cycle - 1 > refilled_until[session])
        refilled_until[session] = cycle - 1;
    endfunction

    function bit drops_known(int session);
      return drops_min[session] == drops_max[session];
    endfunction

    // REGISTER PORT
    // Read value without side effects
    function logic [31:0] peek(logic [15:0] address);
      int session;
      if (address < 16'h0800) begin
        session = int'(address[10:1]);
        return address[0] ? desc[0][session][63:32] : desc[0][session][31:0];
      end
      if (address >= BUDGET_BASE && address < BUDGET_BASE + 16'h0400)
        return budget_word(burst[address[9:0]], rate[address[9:0]]);
      if (address >= DROPS_BASE && address < DROPS_BASE + 16'h0400)
        return 32'(drops_min[address[9:0]]);
      if (address >= COUNT_BASE && address < COUNT_BASE + 16'h0040 && address[2:0] < 3)
        return lane_count[address[5:4]][address[3]][address[1:0]];
      return '0;
    endfunction

    function logic [31:0] read(logic [15:0] address);
      logic [31:0] value;
      value = peek(address);
      if (address >= DROPS_BASE && address < DROPS_BASE + 16'h0400) begin
        drops_min[address[9:0]] = 0;
        drops_max[address[9:0]] = 0;
      end
      return value;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      int session;
      if (address < 16'h0800) begin
        session = int'(address[10:1]);
        if (!address[0]) begin
          staging = data;
        end else begin
          for (int p = 0; p < PIPES; p++)
            desc[p][session] = {data, staging};
        end
      end else if (address >= BUDGET_BASE && address < BUDGET_BASE + 16'h0400) begin
        session = int'(address[9:0]);
        burst[session] = int'(data[31:16]);
        rate[session] = int'(data[11:0]);
        credit[session] = 16 * burst[session];
        credit_unknown[session] = 0;
      end
    endfunction

    // Drop count once a read has shown it
    function void set_drops(int session, int unsigned count);
      drops_min[session] = count;
      drops_max[session] = count;
    endfunction

  endclass

endpackage
