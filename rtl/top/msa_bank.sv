// Budget bank: one register file, its debit engine, input arbiter and output FIFO.
module msa_bank
  import msa_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,        // every bank and slice cleared
  output logic             bank_init_done,
  input  logic             sweep_slot,
  input  logic [6:0]       sweep_word,

  // SPINE HEADS
  input  logic [3:0]       head_valid,
  input  logic [3:0][61:0] head_data,
  output logic [3:0]       head_grant,

  // REGISTER OPERATION
  input  logic             op_valid,
  input  logic             op_write,         // budget write
  input  logic             op_clear,         // drop count read and clear
  input  logic [6:0]       op_word,
  input  logic [15:0]      op_burst,
  input  logic [11:0]      op_rate,
  input  logic [16:0]      op_headroom,
  output logic             op_taken,
  output logic             op_done,
  output logic [31:0]      op_rdata,

  // OUTPUT HEAD
  output logic             out_valid,
  output logic [63:0]      out_data,
  input  logic             out_pop
);

  // A copy travels without its session, whose word is the bank word and
  // whose low bits are the bank number. They are put back at the output.
  localparam int PAYLOAD_W = 2 + COPY_SESSION_LSB;   // source pipe and copy[51:0]
  localparam int QUEUED_W  = PAYLOAD_W + 7;          // with the bank word

  // The headroom is burst - rate in 16-byte units, signed. It travels with
  // the entry so that a refill compares it with the credit while the refill
  // sum is formed beside the compare.
  typedef struct packed {
    logic [19:0] credit;
    logic [15:0] burst;
    logic [11:0] rate;
    logic [15:0] drop;
    logic [16:0] headroom;
  } entry_t;

  logic                 gclk;
  logic                 gate_enable;
  logic                 read_clk;
  logic                 merge_clk;
  logic                 result_clk;
  logic                 hold_clk;
  logic                 fifo_clk;
  logic                 fifo_enable;

  // Init
  logic                 init_busy;
  logic [6:0]           init_word;

  // Issue
  logic [3:0]           request;
  logic [3:0]           winner;
  logic                 copy_take;
  logic                 room;             // a FIFO entry for this copy and all in flight
  logic                 room_next;
  logic [1:0]           in_flight;
  logic [63:0]          winner_copy;
  logic [6:0]           read_word;
  logic                 read_enable;

  // Read stage
  logic                 rd_valid;
  logic                 rd_copy;
  logic                 rd_refill;
  logic                 rd_reg;
  logic [6:0]           rd_word;
  logic [PAYLOAD_W-1:0] rd_payload;
  logic [63:0]          rdata;
  entry_t               stored;
  entry_t               merged;
  logic                 match_result;
  logic                 match_hold;

  // Decide stage
  logic                 dec_valid;
  logic                 dec_copy;
  logic                 dec_refill;
  logic                 dec_reg;
  logic [3:0]           dec_forward;      // one copy per field group
  logic [6:0]           dec_word;
  logic [PAYLOAD_W-1:0] dec_payload;
  entry_t               dec_entry;
  entry_t               current;
  entry_t               next;
  logic [13:0]          copy_length;
  logic [20:0]          debit;
  logic [20:0]          refill_sum;
  logic                 passes;
  logic                 at_limit;
  logic [15:0]          drop_raised;
  logic [19:0]          copy_credit;
  logic [19:0]          other_credit;

  // Result and write-back stage
  logic                 res_valid;
  logic                 res_copy;
  logic                 res_passed;
  logic                 res_reg;
  logic [6:0]           res_word;
  logic [PAYLOAD_W-1:0] res_payload;
  entry_t               res_entry;
  logic [31:0]          res_rdata;
  logic                 hold_valid;
  logic [6:0]           hold_word;
  entry_t               hold_entry;
  logic                 write_enable;
  logic [6:0]           write_word;
  logic [63:0]          write_data;

  // Output FIFO
  logic                 arrive;
  logic [QUEUED_W-1:0]  arrive_copy;
  logic [QUEUED_W-1:0]  head_copy;
  logic [3:0]           fifo_valid;
  logic [QUEUED_W-1:0]  fifo_entry [4];
  logic [3:0]           fifo_valid_next;
  logic [3:0]           valid_after_pop;
  logic [3:0]           valid_after_stay;
  logic [1:0][1:0]      room_outcome;     // by pop, then by grant
  logic [3:0]           fill_stay;
  logic [3:0]           fill_shift;

  // CLOCK GATES
  // The engine gate carries the control flops, the arbiter and the register
  // file. Each stage's data registers have a gate of their own that opens
  // only when the stage before it holds an operation, so an idle bank clocks
  // them once per sweep visit. Every such enable implies the engine's. These
  // gates take the clock itself, not the engine's gated clock, because the
  // simulator was seen to mis-order flops behind two gates in series.
  assign gate_enable = !rst_n | init_busy | sweep_slot | op_valid | (|request)
                     | rd_valid | dec_valid | res_valid | hold_valid | fifo_valid[0];

  msa_clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  msa_clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_enable),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  msa_clock_gate u_merge_gate (
    .clk    (clk),
    .enable (rd_valid),
    .scan_en(scan_en),
    .gclk   (merge_clk)
  );

  msa_clock_gate u_result_gate (
    .clk    (clk),
    .enable (dec_valid),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  msa_clock_gate u_hold_gate (
    .clk    (clk),
    .enable (res_valid),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  msa_clock_gate u_fifo_gate (
    .clk    (clk),
    .enable (fifo_enable),
    .scan_en(scan_en),
    .gclk   (fifo_clk)
  );

  // INIT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_word <= '0;
    end else if (init_busy) begin
      init_busy <= init_word != 7'd127;
      init_word <= init_word + 7'd1;
    end
  end

  assign bank_init_done = !init_busy;

  // ISSUE
  // Refill owns the sweep slot, a register operation goes ahead of a copy,
  // and a copy needs a FIFO place for itself and for every copy in flight.
  always_comb begin
    for (int s = 0; s < 4; s++)
      request[s] = head_valid[s] & (head_data[s][COPY_SESSION_LSB +: 3] == BANK);
  end

  assign op_taken  = op_valid & !sweep_slot;
  assign copy_take = init_done & !sweep_slot & !op_valid & room & (|request);

  msa_rr_arbiter #(
    .N(4)
  ) u_arbiter (
    .clk    (gclk),
    .rst_n  (rst_n),
    .request(request),
    .advance(copy_take),
    .grant  (winner)
  );

  assign head_grant = winner & {4{copy_take}};

  always_comb begin
    winner_copy = '0;
    for (int s = 0; s < 4; s++)
      winner_copy = winner_copy | ({64{winner[s]}} & {2'(s), head_data[s]});
  end

  assign read_enable = sweep_slot | op_valid | copy_take;
  assign read_word   = sweep_slot ? sweep_word : (op_valid ? op_word : winner_copy[COPY_SESSION_LSB + 3 +: 7]);

  // REGISTER FILE
  msa_rf_128x64 u_rf (
    .clk  (gclk),
    .ren  (read_enable),
    .raddr(read_word),
    .rdata(rdata),
    .wen  (write_enable),
    .waddr(write_word),
    .wdata(write_data)
  );

  // READ STAGE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_copy   <= 1'b0;
      rd_refill <= 1'b0;
      rd_reg    <= 1'b0;
    end else begin
      rd_valid  <= read_enable;
      rd_copy   <= copy_take;
      rd_refill <= sweep_slot;
      rd_reg    <= op_taken;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_word    <= read_word;
    rd_payload <= {winner_copy[63:62], winner_copy[COPY_SESSION_LSB-1:0]};
  end

  // FORWARD MERGE
  // The operation in write-back and the one written on this read's edge
  // are missing from the read data. The newer of the two replaces it.
  assign stored.credit   = rdata[BANK_CREDIT_LSB +: 20];
  assign stored.burst    = rdata[BANK_BURST_LSB +: 16];
  assign stored.rate     = rdata[BANK_RATE_LSB +: 12];
  assign stored.drop     = rdata[BANK_DROP_LSB +: 16];
  assign stored.headroom = {1'b0, stored.burst} - {5'b0, stored.rate};

  assign match_result = res_valid & (res_word == rd_word);
  assign match_hold   = hold_valid & (hold_word == rd_word);
  assign merged       = match_result ? res_entry : (match_hold ? hold_entry : stored);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_copy    <= 1'b0;
      dec_refill  <= 1'b0;
      dec_reg     <= 1'b0;
      dec_forward <= '0;
    end else begin
      dec_valid   <= rd_valid;
      dec_copy    <= rd_copy;
      dec_refill  <= rd_refill;
      dec_reg     <= rd_reg;
      dec_forward <= {4{rd_valid & dec_valid & (rd_word == dec_word)}};
    end
  end

  always_ff @(posedge merge_clk) begin
    dec_word    <= rd_word;
    dec_payload <= rd_payload;
    dec_entry   <= merged;
  end

  // DEBIT LOOP
  // The operation one cycle ahead enters only through the forward mux, so
  // the loop is the mux, the compare and subtract and the select. The
  // forward select is kept in four copies, because one flop driving all 81
  // mux bits took three buffer levels of the loop.
  assign current.credit   = dec_forward[0] ? res_entry.credit : dec_entry.credit;
  assign current.burst    = dec_forward[1] ? res_entry.burst : dec_entry.burst;
  assign current.rate     = dec_forward[1] ? res_entry.rate : dec_entry.rate;
  assign current.headroom = dec_forward[2] ? res_entry.headroom : dec_entry.headroom;
  assign current.drop     = dec_forward[3] ? res_entry.drop : dec_entry.drop;

  assign copy_length = dec_payload[COPY_LENGTH_LSB +: 14];
  assign debit       = {1'b0, current.credit} - {7'b0, copy_length};
  assign refill_sum  = {1'b0, current.credit} + {5'b0, current.rate, 4'b0};
  assign passes      = !debit[20];
  assign at_limit    = current.headroom[16] | (current.credit[19:4] >= current.headroom[15:0]);
  assign drop_raised = current.drop + {15'b0, !(&current.drop)};

  assign copy_credit  = passes ? debit[19:0] : current.credit;
  assign other_credit = dec_refill ? (at_limit ? {current.burst, 4'b0} : refill_sum[19:0])
                                   : ((dec_reg & op_write) ? {op_burst, 4'b0} : current.credit);

  always_comb begin
    next          = current;
    next.credit   = dec_copy ? copy_credit : other_credit;
    if (dec_copy & !passes)
      next.drop = drop_raised;
    if (dec_reg & op_clear)
      next.drop = '0;
    if (dec_reg & op_write) begin
      next.burst    = op_burst;
      next.rate     = op_rate;
      next.headroom = op_headroom;
    end
  end

  // RESULT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_copy   <= 1'b0;
      res_passed <= 1'b0;
      res_reg    <= 1'b0;
    end else begin
      res_valid  <= dec_valid;
      res_copy   <= dec_copy;
      res_passed <= passes;
      res_reg    <= dec_reg;
    end
  end

  always_ff @(posedge result_clk) begin
    res_word    <= dec_word;
    res_payload <= dec_payload;
    res_entry   <= next;
    res_rdata   <= op_clear ? {16'b0, current.drop} : {current.burst, 4'b0, current.rate};
  end

  assign op_done  = res_valid & res_reg;
  assign op_rdata = res_rdata;

  // WRITE-BACK
  assign write_enable = init_busy | res_valid;
  assign write_word   = init_busy ? init_word : res_word;
  assign write_data   = init_busy ? 64'b0 : {res_entry.credit, res_entry.burst, res_entry.rate, res_entry.drop};

  // The word written on a read's edge reads as unknown, so its result is
  // kept for one more cycle for the merge.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= res_valid;
  end

  always_ff @(posedge hold_clk) begin
    hold_word  <= res_word;
    hold_entry <= res_entry;
  end

  // OUTPUT FIFO
  // A passing copy goes past an empty FIFO when the port takes it at once.
  assign arrive      = res_valid & res_copy & res_passed;
  assign fifo_enable = arrive | fifo_valid[0];
  assign arrive_copy = {res_payload[PAYLOAD_W-1 -: 2], res_word, res_payload[COPY_SESSION_LSB-1:0]};
  assign head_copy   = fifo_valid[0] ? fifo_entry[0] : arrive_copy;
  assign out_valid   = fifo_valid[0] | arrive;
  assign out_data    = {head_copy[QUEUED_W-1 -: 9], BANK, head_copy[COPY_SESSION_LSB-1:0]};

  assign fill_stay[0]  = arrive & !fifo_valid[0];
  assign fill_stay[1]  = arrive & fifo_valid[0] & !fifo_valid[1];
  assign fill_stay[2]  = arrive & fifo_valid[1] & !fifo_valid[2];
  assign fill_stay[3]  = arrive & fifo_valid[2] & !fifo_valid[3];
  assign fill_shift[0] = arrive & fifo_valid[0] & !fifo_valid[1];
  assign fill_shift[1] = arrive & fifo_valid[1] & !fifo_valid[2];
  assign fill_shift[2] = arrive & fifo_valid[2] & !fifo_valid[3];
  assign fill_shift[3] = arrive & fifo_valid[3];

  assign valid_after_pop  = {1'b0, fifo_valid[3:1]} | fill_shift;
  assign valid_after_stay = fifo_valid | fill_stay;
  assign fifo_valid_next  = out_pop ? valid_after_pop : valid_after_stay;

  // ROOM FOR THE NEXT COPY
  // Formed a cycle ahead so that the grant waits on a flop. Every copy in
  // the read, merge and decide stages is counted, whether or not it will
  // pass. The grant of this cycle and the pop from the far end of the spine
  // arrive late, so they select among outcomes formed ahead.
  assign in_flight = {rd_copy & dec_copy, rd_copy ^ dec_copy};

  always_comb begin
    case (in_flight)
      2'd0: begin
        room_outcome[0] = {!valid_after_stay[2], !valid_after_stay[3]};
        room_outcome[1] = {!valid_after_pop[2], !valid_after_pop[3]};
      end
      2'd1: begin
        room_outcome[0] = {!valid_after_stay[1], !valid_after_stay[2]};
        room_outcome[1] = {!valid_after_pop[1], !valid_after_pop[2]};
      end
      default: begin
        room_outcome[0] = {!valid_after_stay[0], !valid_after_stay[1]};
        room_outcome[1] = {!valid_after_pop[0], !valid_after_pop[1]};
      end
    endcase
  end

  assign room_next = room_outcome[out_pop][copy_take];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fifo_valid <= '0;
      room       <= 1'b1;
    end else begin
      fifo_valid <= fifo_valid_next;
      room       <= room_next;
    end
  end

  always_ff @(posedge fifo_clk) begin
    fifo_entry[0] <= out_pop ? (fill_shift[0] ? arrive_copy : fifo_entry[1]) : (fill_stay[0] ? arrive_copy : fifo_entry[0]);
    fifo_entry[1] <= out_pop ? (fill_shift[1] ? arrive_copy : fifo_entry[2]) : (fill_stay[1] ? arrive_copy : fifo_entry[1]);
    fifo_entry[2] <= out_pop ? (fill_shift[2] ? arrive_copy : fifo_entry[3]) : (fill_stay[2] ? arrive_copy : fifo_entry[2]);
    fifo_entry[3] <= (fill_shift[3] | fill_stay[3]) ? arrive_copy : fifo_entry[3];
  end

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  forward_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_valid && !match_result && !match_hold |-> !$isunknown(rdata));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrive && !out_pop |-> !fifo_valid[3]);
  refill_sum_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dec_valid && dec_refill && !at_limit |-> !refill_sum[20]);
  one_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({copy_take, op_taken, sweep_slot}));
`endif

endmodule
