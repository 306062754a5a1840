// MSA top: four pipe slices, the spine banks, both crossbars and the register port.
module msa_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // PIPE LANES
  input  logic        pipe0_lane0_valid,
  output logic        pipe0_lane0_ready,
  input  logic [95:0] pipe0_lane0_data,
  input  logic        pipe0_lane1_valid,
  output logic        pipe0_lane1_ready,
  input  logic [95:0] pipe0_lane1_data,
  input  logic        pipe1_lane0_valid,
  output logic        pipe1_lane0_ready,
  input  logic [95:0] pipe1_lane0_data,
  input  logic        pipe1_lane1_valid,
  output logic        pipe1_lane1_ready,
  input  logic [95:0] pipe1_lane1_data,
  input  logic        pipe2_lane0_valid,
  output logic        pipe2_lane0_ready,
  input  logic [95:0] pipe2_lane0_data,
  input  logic        pipe2_lane1_valid,
  output logic        pipe2_lane1_ready,
  input  logic [95:0] pipe2_lane1_data,
  input  logic        pipe3_lane0_valid,
  output logic        pipe3_lane0_ready,
  input  logic [95:0] pipe3_lane0_data,
  input  logic        pipe3_lane1_valid,
  output logic        pipe3_lane1_ready,
  input  logic [95:0] pipe3_lane1_data,

  // ENQUEUE PORTS
  output logic        enq0_valid,
  input  logic        enq0_ready,
  output logic [63:0] enq0_data,
  output logic        enq1_valid,
  input  logic        enq1_ready,
  output logic [63:0] enq1_data,
  output logic        enq2_valid,
  input  logic        enq2_ready,
  output logic [63:0] enq2_data,
  output logic        enq3_valid,
  input  logic        enq3_ready,
  output logic [63:0] enq3_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst_n;
  logic port_rst_n;
  logic [3:0] slice_rst_n;

  // Slice ports
  logic [3:0]       copy_valid;
  logic [3:0][61:0] copy_data;
  logic [3:0]       copy_credit;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][10:0] cfg_addr;
  logic [3:0][63:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][63:0] cfg_rdata;
  logic [3:0]       slice_init_done;
  logic [7:0]       scan_slice0;
  logic [7:0]       scan_slice1;
  logic [7:0]       scan_slice3;
  logic [7:0]       unused_scan_tail;   // the top's own segment is stitched later

  // Spine
  logic [3:0]       head_valid;
  logic [3:0][61:0] head_data;
  logic [3:0]       head_pop;
  logic [7:0][3:0]  head_grant;

  // Banks
  logic             init_done;
  logic [7:0]       bank_init_done;
  logic             sweep_slot;
  logic [6:0]       sweep_word;
  logic [7:0]       bank_valid;
  logic [7:0][63:0] bank_data;
  logic [7:0]       bank_pop;
  logic [3:0][7:0]  port_pop;

  // Register operations
  logic [7:0]       op_valid;
  logic             op_write;
  logic             op_clear;
  logic [6:0]       op_word;
  logic [15:0]      op_burst;
  logic [11:0]      op_rate;
  logic [16:0]      op_headroom;
  logic [7:0]       op_taken;
  logic [7:0]       op_done;
  logic [7:0][31:0] op_rdata;

  // Register port crossing
  logic             req_level;
  logic             cmd_write;
  logic [15:0]      cmd_addr;
  logic [31:0]      cmd_wdata;
  logic [16:0]      cmd_headroom;
  logic [31:0]      staging;
  logic             ack_level;
  logic             idle_level;
  logic [31:0]      core_rdata;

  // Enqueue ports
  logic [3:0]       enq_valid;
  logic [3:0]       enq_ready;
  logic [3:0][63:0] enq_data;

  // RESET
  msa_core_reset u_core_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // SLICES
  // Lanes go straight to the slices. The chains run through slices 0, 1, 3
  // and 2, and scan_out stays 0 until the top's segment is stitched.
  msa_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n[0]),
    .lane0_valid(pipe0_lane0_valid),
    .lane0_ready(pipe0_lane0_ready),
    .lane0_data (pipe0_lane0_data),
    .lane1_valid(pipe0_lane1_valid),
    .lane1_ready(pipe0_lane1_ready),
    .lane1_data (pipe0_lane1_data),
    .copy_valid (copy_valid[0]),
    .copy_credit(copy_credit[0]),
    .copy_data  (copy_data[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .init_done  (slice_init_done[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_slice0)
  );

  msa_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n[1]),
    .lane0_valid(pipe1_lane0_valid),
    .lane0_ready(pipe1_lane0_ready),
    .lane0_data (pipe1_lane0_data),
    .lane1_valid(pipe1_lane1_valid),
    .lane1_ready(pipe1_lane1_ready),
    .lane1_data (pipe1_lane1_data),
    .copy_valid (copy_valid[1]),
    .copy_credit(copy_credit[1]),
    .copy_data  (copy_data[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .init_done  (slice_init_done[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_slice0),
    .scan_out   (scan_slice1)
  );

  msa_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n[2]),
    .lane0_valid(pipe2_lane0_valid),
    .lane0_ready(pipe2_lane0_ready),
    .lane0_data (pipe2_lane0_data),
    .lane1_valid(pipe2_lane1_valid),
    .lane1_ready(pipe2_lane1_ready),
    .lane1_data (pipe2_lane1_data),
    .copy_valid (copy_valid[2]),
    .copy_credit(copy_credit[2]),
    .copy_data  (copy_data[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .init_done  (slice_init_done[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_slice3),
    .scan_out   (unused_scan_tail)
  );

  msa_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n[3]),
    .lane0_valid(pipe3_lane0_valid),
    .lane0_ready(pipe3_lane0_ready),
    .lane0_data (pipe3_lane0_data),
    .lane1_valid(pipe3_lane1_valid),
    .lane1_ready(pipe3_lane1_ready),
    .lane1_data (pipe3_lane1_data),
    .copy_valid (copy_valid[3]),
    .copy_credit(copy_credit[3]),
    .copy_data  (copy_data[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .init_done  (slice_init_done[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_slice1),
    .scan_out   (scan_slice3)
  );

  assign scan_out = 8'b0;

  // SPINE FIFOS
  always_comb begin
    head_pop = '0;
    for (int k = 0; k < 8; k++)
      head_pop = head_pop | head_grant[k];
  end

  for (genvar s = 0; s < 4; s++) begin : g_spine
    msa_spine_fifo u_fifo (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .copy_valid (copy_valid[s]),
      .copy_data  (copy_data[s]),
      .copy_credit(copy_credit[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s]),
      .pop        (head_pop[s])
    );
  end

  // SWEEP AND INIT
  msa_sweep u_sweep (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .slice_init_done(slice_init_done),
    .bank_init_done (bank_init_done),
    .init_done      (init_done),
    .sweep_slot     (sweep_slot),
    .sweep_word     (sweep_word)
  );

  // BANKS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    msa_bank #(
      .BANK(3'(k))
    ) u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .init_done     (init_done),
      .bank_init_done(bank_init_done[k]),
      .sweep_slot    (sweep_slot),
      .sweep_word    (sweep_word),
      .head_valid    (head_valid),
      .head_data     (head_data),
      .head_grant    (head_grant[k]),
      .op_valid      (op_valid[k]),
      .op_write      (op_write),
      .op_clear      (op_clear),
      .op_word       (op_word),
      .op_burst      (op_burst),
      .op_rate       (op_rate),
      .op_headroom   (op_headroom),
      .op_taken      (op_taken[k]),
      .op_done       (op_done[k]),
      .op_rdata      (op_rdata[k]),
      .out_valid     (bank_valid[k]),
      .out_data      (bank_data[k]),
      .out_pop       (bank_pop[k])
    );
  end

  // ENQUEUE PORTS
  always_comb begin
    bank_pop = '0;
    for (int q = 0; q < 4; q++)
      bank_pop = bank_pop | port_pop[q];
  end

  for (genvar q = 0; q < 4; q++) begin : g_enqueue
    msa_enqueue_port #(
      .PORT(2'(q))
    ) u_port (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .port_rst_n(port_rst_n),
      .scan_en   (scan_en),
      .bank_valid(bank_valid),
      .bank_data (bank_data),
      .bank_pop  (port_pop[q]),
      .enq_valid (enq_valid[q]),
      .enq_data  (enq_data[q]),
      .enq_ready (enq_ready[q])
    );
  end
  assign enq0_valid  = enq_valid[0];
  assign enq1_valid  = enq_valid[1];
  assign enq2_valid  = enq_valid[2];
  assign enq3_valid  = enq_valid[3];
  assign enq0_data   = enq_data[0];
  assign enq1_data   = enq_data[1];
  assign enq2_data   = enq_data[2];
  assign enq3_data   = enq_data[3];
  assign enq_ready    = {enq3_ready, enq2_ready, enq1_ready, enq0_ready};

  // REGISTER PORT
  msa_reg_front u_reg_front (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .req_level   (req_level),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_headroom(cmd_headroom),
    .staging     (staging),
    .ack_level   (ack_level),
    .idle_level  (idle_level),
    .core_rdata  (core_rdata)
  );

  msa_reg_core u_reg_core (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .req_level   (req_level),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_headroom(cmd_headroom),
    .staging     (staging),
    .ack_level   (ack_level),
    .idle_level  (idle_level),
    .rdata       (core_rdata),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_clear    (op_clear),
    .op_word     (op_word),
    .op_burst    (op_burst),
    .op_rate     (op_rate),
    .op_headroom (op_headroom),
    .op_taken    (op_taken),
    .op_done     (op_done),
    .op_rdata    (op_rdata)
  );

endmodule
