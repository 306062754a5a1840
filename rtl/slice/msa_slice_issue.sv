// Round-robin merge of the two lanes and arbitration of the descriptor and counter memory ports.
module msa_slice_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,

  // INIT
  input  logic             init_write,
  input  logic [7:0]       init_addr,

  // LANE HEADS
  input  logic [1:0]       head_valid,
  input  logic [1:0][9:0]  head_session,
  input  logic [1:0][13:0] head_length,
  input  logic [1:0][23:0] head_handle,
  output logic [1:0]       pop,

  // ROOM DOWNSTREAM
  input  logic [2:0]       copy_count,
  input  logic             s2_valid,

  // CONFIGURATION ACCESS
  input  logic             desc_request,
  input  logic             cfg_write,
  input  logic [9:0]       cfg_session,
  input  logic [63:0]      cfg_wdata,
  output logic             desc_grant,

  // DESCRIPTOR SRAMS
  output logic [3:0]       sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [63:0]      sram_wdata,

  // COUNTER REGISTER FILES, READ PORT
  output logic [1:0]       rf_ren,
  output logic [6:0]       rf_raddr,

  // ISSUE STAGE
  output logic             s1_valid,
  output logic             s1_lane,
  output logic [9:0]       s1_session,
  output logic [13:0]      s1_length,
  output logic [23:0]      s1_handle
);

  logic       last_lane;
  logic       pick;
  logic       issue;
  logic       room;
  logic [2:0] in_flight;
  logic [9:0] session;

  // SLOT, ROOM AND LANE CHOICE

  // Every request in flight is counted as a future copy, so the pipeline never has to stall.
  assign in_flight = copy_count + {2'b00, s1_valid} + {2'b00, s2_valid};
  assign room      = in_flight < 3'd4;

  // An issue in the last cycle leaves this one to configuration.
  assign issue = rst_n & init_done & ~s1_valid & room & (|head_valid);
  assign pick  = (&head_valid) ? ~last_lane : head_valid[1];

  assign pop[0] = issue & ~pick;
  assign pop[1] = issue & pick;

  assign session    = head_session[pick];
  assign desc_grant = desc_request & ~issue;

  // DESCRIPTOR PORT
  always_comb begin
    if (init_write)
      sram_addr = init_addr;
    else if (issue)
      sram_addr = session[7:0];
    else
      sram_addr = cfg_session[7:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram_ce
    assign sram_ce[k] = init_write
                      | (issue & (session[9:8] == 2'(k)))
                      | (desc_grant & (cfg_session[9:8] == 2'(k)));
  end

  assign sram_we    = init_write | (desc_grant & cfg_write);
  assign sram_wdata = init_write ? '0 : cfg_wdata;

  // COUNTER READ PORT
  assign rf_ren[0] = issue & ~session[9];
  assign rf_ren[1] = issue & session[9];
  assign rf_raddr  = session[8:2];

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      last_lane <= 1'b0;
    end else begin
      s1_valid <= issue;
      if (issue)
        last_lane <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_lane    <= pick;
      s1_session <= session;
      s1_length  <= head_length[pick];
      s1_handle  <= head_handle[pick];
    end
  end

endmodule
