// Pipe slice of the MSA: lane FIFOs, session lookup, sampling, truncation and the copy port.
module msa_slice
  import msa_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = 20
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  lane0_valid,
  output logic                  lane0_ready,
  input  logic [REQ_W-1:0]      lane0_data,
  input  logic                  lane1_valid,
  output logic                  lane1_ready,
  input  logic [REQ_W-1:0]      lane1_data,
  output logic                  copy_valid,
  output logic [COPY_W-1:0]     copy_data,
  input  logic                  copy_credit,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [63:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [63:0]           cfg_rdata,
  output logic                  init_done,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int FIELDS_LSB = REQ_HANDLE_LSB;   // handle, length and session are kept
  localparam int FIELDS_W   = REQ_W - FIELDS_LSB;

  logic                     rst_n;
  logic                     pipe_clk;
  logic                     pipe_enable;

  logic [1:0]               lane_valid;
  logic [1:0]               lane_ready;
  logic [1:0][FIELDS_W-1:0] lane_fields;
  logic [1:0]               taken;
  logic [1:0]               head_valid;
  logic [1:0][FIELDS_W-1:0] head_fields;
  logic [1:0][9:0]          head_session;
  logic [1:0][13:0]         head_length;
  logic [1:0][23:0]         head_handle;
  logic [1:0]               pop;

  logic                     init_write;
  logic                     init_rf_write;
  logic [7:0]               init_addr;
  logic                     init_done_next;
  logic                     init_active;

  logic                     cfg_held_write;
  logic [10:0]              cfg_held_addr;
  logic [63:0]              cfg_held_wdata;
  logic                     desc_request;
  logic                     desc_grant;
  logic [63:0]              desc_rdata;
  logic [31:0]              counter_value;
  logic                     cfg_active;

  logic [3:0]               sram_ce;
  logic                     sram_we;
  logic [7:0]               sram_addr;
  logic [63:0]              sram_wdata;
  logic [1:0]               rf_ren;
  logic [6:0]               rf_raddr;

  logic                     s1_valid;
  logic                     s1_lane;
  logic [9:0]               s1_session;
  logic [13:0]              s1_length;
  logic [23:0]              s1_handle;

  logic                     s2_valid;
  logic                     s2_lane;
  logic [9:0]               s2_session;
  logic [13:0]              s2_length;
  logic [23:0]              s2_handle;
  logic [63:0]              s2_word;
  logic [15:0]              s2_count;
  logic                     s2_enable;
  logic                     s2_interval_zero;
  logic [15:0]              s2_interval_minus_one;
  logic [13:0]              s2_snap;
  logic [11:0]              s2_dest;

  logic                     update_write;
  logic [7:0]               update_word;
  logic [63:0]              update_data;
  logic                     copy_push;
  logic                     copy_truncated;
  logic [61:0]              copy_word;
  logic [2:0]               copy_count;
  logic                     copy_active;
  logic                     counters_active;

  // RESET STAGE
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // PIPELINE CLOCK GATE

  // Opens for a request arriving or held anywhere in the slice, a returned credit, a
  // configuration access, init and reset. Nothing may be stranded behind it, and every
  // flop behind it must see its reset.
  assign pipe_enable = ~rst_n
                     | (|lane_valid)
                     | copy_credit
                     | cfg_req
                     | (|head_valid)
                     | s1_valid
                     | s2_valid
                     | copy_active
                     | cfg_active
                     | counters_active
                     | init_active;

  msa_clock_gate u_pipe_gate (
    .clk    (core_clk),
    .enable (pipe_enable),
    .scan_en(scan_en),
    .gclk   (pipe_clk)
  );

  // LANE FIFOS
  assign lane_valid     = {lane1_valid, lane0_valid};
  assign lane_fields[0] = lane0_data[REQ_W-1:FIELDS_LSB];
  assign lane_fields[1] = lane1_data[REQ_W-1:FIELDS_LSB];
  assign lane0_ready    = lane_ready[0];
  assign lane1_ready    = lane_ready[1];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    msa_slice_lane_fifo #(
      .DEPTH(LANE_FIFO_DEPTH),
      .WIDTH(FIELDS_W)
    ) u_fifo (
      .clk      (core_clk),
      .pipe_clk (pipe_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .accept   (init_done_next),
      .in_valid (lane_valid[l]),
      .in_ready (lane_ready[l]),
      .in_data  (lane_fields[l]),
      .taken    (taken[l]),
      .out_valid(head_valid[l]),
      .out_data (head_fields[l]),
      .out_pop  (pop[l])
    );

    assign head_session[l] = head_fields[l][REQ_SESSION_LSB-FIELDS_LSB +: 10];
    assign head_length[l]  = head_fields[l][REQ_LENGTH_LSB-FIELDS_LSB +: 14];
    assign head_handle[l]  = head_fields[l][REQ_HANDLE_LSB-FIELDS_LSB +: 24];
  end

  // INIT
  msa_slice_init u_init (
    .clk      (pipe_clk),
    .rst_n    (rst_n),
    .write    (init_write),
    .rf_write (init_rf_write),
    .addr     (init_addr),
    .done     (init_done),
    .done_next(init_done_next),
    .active   (init_active)
  );

  // CONFIGURATION PORT
  msa_slice_cfg u_cfg (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .init_done    (init_done),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .write        (cfg_held_write),
    .addr         (cfg_held_addr),
    .wdata        (cfg_held_wdata),
    .desc_request (desc_request),
    .desc_grant   (desc_grant),
    .desc_rdata   (desc_rdata),
    .counter_value(counter_value),
    .active       (cfg_active)
  );

  // MERGE AND ISSUE
  msa_slice_issue u_issue (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .init_done   (init_done),
    .init_write  (init_write),
    .init_addr   (init_addr),
    .head_valid  (head_valid),
    .head_session(head_session),
    .head_length (head_length),
    .head_handle (head_handle),
    .pop         (pop),
    .copy_count  (copy_count),
    .s2_valid    (s2_valid),
    .desc_request(desc_request),
    .cfg_write   (cfg_held_write),
    .cfg_session (cfg_held_addr[9:0]),
    .cfg_wdata   (cfg_held_wdata),
    .desc_grant  (desc_grant),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .rf_ren      (rf_ren),
    .rf_raddr    (rf_raddr),
    .s1_valid    (s1_valid),
    .s1_lane     (s1_lane),
    .s1_session  (s1_session),
    .s1_length   (s1_length),
    .s1_handle   (s1_handle)
  );

  // LOOKUP
  msa_slice_lookup u_lookup (
    .clk                  (pipe_clk),
    .rst_n                (rst_n),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we),
    .sram_addr            (sram_addr),
    .sram_wdata           (sram_wdata),
    .desc_rdata           (desc_rdata),
    .rf_ren               (rf_ren),
    .rf_raddr             (rf_raddr),
    .init_rf_write        (init_rf_write),
    .init_addr            (init_addr[6:0]),
    .update_write         (update_write),
    .update_word          (update_word),
    .update_data          (update_data),
    .s1_valid             (s1_valid),
    .s1_lane              (s1_lane),
    .s1_session           (s1_session),
    .s1_length            (s1_length),
    .s1_handle            (s1_handle),
    .s2_valid             (s2_valid),
    .s2_lane              (s2_lane),
    .s2_session           (s2_session),
    .s2_length            (s2_length),
    .s2_handle            (s2_handle),
    .s2_word              (s2_word),
    .s2_count             (s2_count),
    .s2_enable            (s2_enable),
    .s2_interval_zero     (s2_interval_zero),
    .s2_interval_minus_one(s2_interval_minus_one),
    .s2_snap              (s2_snap),
    .s2_dest              (s2_dest)
  );

  // DECIDE
  msa_slice_decide u_decide (
    .s2_valid             (s2_valid),
    .s2_lane              (s2_lane),
    .s2_session           (s2_session),
    .s2_length            (s2_length),
    .s2_handle            (s2_handle),
    .s2_word              (s2_word),
    .s2_count             (s2_count),
    .s2_enable            (s2_enable),
    .s2_interval_zero     (s2_interval_zero),
    .s2_interval_minus_one(s2_interval_minus_one),
    .s2_snap              (s2_snap),
    .s2_dest              (s2_dest),
    .update_write         (update_write),
    .update_word          (update_word),
    .update_data          (update_data),
    .copy_push            (copy_push),
    .copy_truncated       (copy_truncated),
    .copy_word            (copy_word)
  );

  // COPY PORT
  msa_slice_copy_buffer u_copy (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .push       (copy_push),
    .push_copy  (copy_word),
    .copy_credit(copy_credit),
    .copy_valid (copy_valid),
    .copy_data  (copy_data),
    .count      (copy_count),
    .active     (copy_active)
  );

  // LANE COUNTERS
  msa_slice_lane_counters u_counters (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .taken     (taken),
    .sent      (copy_push),
    .truncated (copy_push & copy_truncated),
    .lane      (s2_lane),
    .read_index(cfg_held_addr[3:0]),
    .read_value(counter_value),
    .active    (counters_active)
  );

  // SCAN

  // Chains are stitched after synthesis; until then the outputs are tied low.
  assign scan_out = '0;

  logic unused_bits;
  assign unused_bits = ^{lane0_data[FIELDS_LSB-1:0], lane1_data[FIELDS_LSB-1:0], scan_in,
                         cfg_held_addr[10:4]};

endmodule
