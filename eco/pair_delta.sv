// New logic of DROPS_PAIR on the named nets of the 1.4 base netlist.
module msa_pair_delta (
  input  logic [15:10]     addr_n,        // u_reg_core.addr_q, QN, range bits
  input  logic [2:0]       addr_low_n,    // u_reg_core.addr_q, QN, bank bits
  input  logic             write_n,       // u_reg_core.write_q, QN
  input  logic [2:0]       state_n,       // u_reg_core.state, QN
  input  logic             req_seen_n,    // u_reg_core.u_req_sync.q, QN
  input  logic             init_done_n,   // u_sweep.init_done, QN
  input  logic             reset,         // u_core_reset.u_sync.rst_n_out, QN
  input  logic [3:0]       even_valid_n,  // res_valid of banks 0, 2, 4 and 6, QN
  input  logic [3:0]       even_reg_n,    // res_reg of banks 0, 2, 4 and 6, QN
  input  logic [3:0][15:0] odd_rdata_n,   // res_rdata[15:0] of banks 1, 3, 5 and 7, QN, bank 1 lowest
  input  logic [3:0]       odd_valid_d,   // D of op_valid 1, 3, 5 and 7
  input  logic [15:0]      rdata_high_d,  // D of rdata[31:16]
  output logic             addr10_n,      // addr_q[10], QN, as the range decode takes it
  output logic [3:0]       odd_valid_pair_d,
  output logic [15:0]      rdata_high_pair_d
);

  logic [15:0] addr;
  logic [2:0]  state;
  logic        pair_read;
  logic        start;
  logic        finish;

  // FAR INPUTS
  // Banks 3 and 7 and the even banks' completion flops lie far from the
  // register core, and their flops are too weak for a second long wire. Each
  // such input gets a buffer of its own, placed beside its flop.
  logic [3:0][15:0] rdata_n;
  logic [3:0]       valid_n;
  logic [3:0]       reg_n;

  assign rdata_n[0] = odd_rdata_n[0];
  assign rdata_n[2] = odd_rdata_n[2];

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_far
    (* keep *) BUFx4_ASAP7_75t_L u_bank3 (.A(odd_rdata_n[1][bit_index]), .Y(rdata_n[1][bit_index]));
    (* keep *) BUFx4_ASAP7_75t_L u_bank7 (.A(odd_rdata_n[3][bit_index]), .Y(rdata_n[3][bit_index]));
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_done
    (* keep *) BUFx4_ASAP7_75t_L u_valid (.A(even_valid_n[pair]), .Y(valid_n[pair]));
    (* keep *) BUFx4_ASAP7_75t_L u_reg (.A(even_reg_n[pair]), .Y(reg_n[pair]));
  end

  assign addr[15:10] = ~addr_n;
  assign addr[2:0]   = ~addr_low_n;
  assign state       = ~state_n;

  // A pair read decodes as the drop-count read of the even session.
  assign pair_read = addr[15:10] == 6'b001001 & !addr[0] & write_n;
  assign addr10_n  = !(addr[10] & !pair_read);

  // WAIT and BANK of the control state
  assign start  = !reset & !req_seen_n & !init_done_n & state == 3'd1 & pair_read;
  assign finish = state == 3'd3 & pair_read;

  always_comb begin
    rdata_high_pair_d = rdata_high_d;
    for (int pair = 0; pair < 4; pair++) begin
      odd_valid_pair_d[pair] = odd_valid_d[pair] | (start & addr[2:1] == pair);
      if (finish & addr[2:1] == pair & !valid_n[pair] & !reg_n[pair])
        rdata_high_pair_d = rdata_high_pair_d | ~rdata_n[pair];
    end
  end

endmodule
