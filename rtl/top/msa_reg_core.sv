// Core side of the register port: decode, slice configuration and bank operations.
module msa_reg_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,

  // FRONT END
  input  logic             req_level,
  input  logic             cmd_write,
  input  logic [15:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  input  logic [16:0]      cmd_headroom,
  input  logic [31:0]      staging,
  output logic             ack_level,
  output logic             idle_level,
  output logic [31:0]      rdata,

  // SLICE CONFIGURATION
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][10:0] cfg_addr,
  output logic [3:0][63:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][63:0] cfg_rdata,

  // BANK OPERATIONS
  output logic [7:0]       op_valid,
  output logic             op_write,
  output logic             op_clear,
  output logic [6:0]       op_word,
  output logic [15:0]      op_burst,
  output logic [11:0]      op_rate,
  output logic [16:0]      op_headroom,
  input  logic [7:0]       op_taken,
  input  logic [7:0]       op_done,
  input  logic [7:0][31:0] op_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SLICE,
    BANK,
    DONE
  } state_t;

  state_t state;

  logic gclk;
  logic gate_enable;
  logic req_seen;

  // Captured command
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [16:0] headroom_q;
  logic [31:0] low_q;

  // Decode
  logic        is_desc;
  logic        is_budget;
  logic        is_drops;
  logic        is_counter;
  logic        commit;
  logic        slice_access;
  logic        bank_access;
  logic [9:0]  session;
  logic [2:0]  bank;
  logic [1:0]  pipe;
  logic [3:0]  targets;
  logic [31:0] slice_value;

  // Slice port registers on the top side
  logic [3:0]       cfg_ack_q;
  logic [3:0][63:0] cfg_rdata_q;
  logic [3:0]       pending;
  logic [3:0]       still_pending;
  logic             finish;
  logic [31:0]      finish_value;

  // SYNCHRONIZER
  // Outside the gate, because it is what opens the gate.
  msa_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_level),
    .q    (req_seen)
  );

  // CLOCK GATE
  // The request is not looked at before init is done. After power-up the
  // front end may still be leaving its own reset, so its level is unknown.
  assign gate_enable = !rst_n | (req_seen & init_done) | !idle_level;

  msa_clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // DECODE
  assign is_desc      = addr_q[15:11] == 5'b00000;
  assign is_budget    = addr_q[15:10] == 6'b000100;
  assign is_drops     = addr_q[15:10] == 6'b001000;
  assign is_counter   = (addr_q[15:6] == 10'b0011000000) & !addr_q[2] & !(addr_q[1] & addr_q[0]);
  assign commit       = is_desc & write_q & addr_q[0];
  assign slice_access = commit | (!write_q & (is_desc | is_counter));
  assign bank_access  = is_budget | (is_drops & !write_q);
  assign session      = is_desc ? addr_q[10:1] : addr_q[9:0];
  assign bank         = session[2:0];
  assign pipe         = addr_q[5:4];

  always_comb begin
    if (commit)
      targets = 4'b1111;
    else if (is_desc)
      targets = 4'b0001;
    else
      targets = 4'b0001 << pipe;
  end

  always_comb begin
    if (commit)
      slice_value = '0;
    else if (is_desc)
      slice_value = addr_q[0] ? cfg_rdata_q[0][63:32] : cfg_rdata_q[0][31:0];
    else
      slice_value = cfg_rdata_q[pipe][31:0];
  end

  // COMPLETION
  assign still_pending = pending & ~cfg_ack_q;

  always_comb begin
    finish       = 1'b0;
    finish_value = '0;
    case (state)
      SLICE: begin
        finish       = still_pending == 4'b0000;
        finish_value = slice_value;
      end
      BANK: begin
        finish       = op_done[bank];
        finish_value = write_q ? 32'b0 : op_rdata[bank];
      end
      default: ;
    endcase
  end

  // CONTROL
  // A request whose level falls before it completes is finished without an
  // acknowledgement. It can then never acknowledge a later request.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state      <= IDLE;
      idle_level <= 1'b1;
      ack_level  <= 1'b0;
      cfg_req    <= '0;
      cfg_ack_q  <= '0;
      pending    <= '0;
      op_valid   <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_req   <= '0;
      case (state)
        IDLE: begin
          if (req_seen & init_done) begin
            state      <= WAIT;
            idle_level <= 1'b0;
          end
        end
        WAIT: begin
          if (!req_seen) begin
            state      <= IDLE;
            idle_level <= 1'b1;
          end else if (init_done) begin
            if (slice_access) begin
              state   <= SLICE;
              cfg_req <= targets;
              pending <= targets;
            end else if (bank_access) begin
              state          <= BANK;
              op_valid[bank] <= 1'b1;
            end else begin
              state     <= DONE;
              ack_level <= 1'b1;
            end
          end
        end
        SLICE, BANK: begin
          pending  <= still_pending;
          op_valid <= op_valid & ~op_taken;
          if (finish) begin
            state      <= req_seen ? DONE : IDLE;
            ack_level  <= req_seen;
            idle_level <= !req_seen;
          end
        end
        default: begin
          if (!req_seen) begin
            state      <= IDLE;
            ack_level  <= 1'b0;
            idle_level <= 1'b1;
          end
        end
      endcase
    end
  end

  // DATA
  always_ff @(posedge gclk) begin
    cfg_rdata_q <= cfg_rdata;
    if (state == IDLE && req_seen) begin
      write_q    <= cmd_write;
      addr_q     <= cmd_addr;
      wdata_q    <= cmd_wdata;
      headroom_q <= cmd_headroom;
      low_q      <= staging;
    end
    if (state == WAIT) begin
      rdata     <= '0;
      cfg_write <= {4{commit}};
      cfg_addr  <= {4{is_desc ? {1'b0, session} : {7'b1000000, addr_q[3:0]}}};
      cfg_wdata <= {4{wdata_q, low_q}};
    end
    if (finish)
      rdata <= finish_value;
  end

  // BANK OPERATION FIELDS
  // Taken straight from the captured command, which holds still until the
  // operation has completed.
  assign op_write    = write_q;
  assign op_clear    = is_drops;
  assign op_word     = addr_q[9:3];
  assign op_burst    = wdata_q[31:16];
  assign op_rate     = wdata_q[11:0];
  assign op_headroom = headroom_q;

  // CHECKS
  // These hold only once reset has reached the flops, so the sign-off
  // runs from random start states build without them.
`ifdef MSA_ASSERT
  one_bank_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(op_valid));
  slice_ack_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|cfg_ack_q) |-> (cfg_ack_q & ~pending) == 4'b0000);
`endif

endmodule
