// New logic of DROPS_PAIR on the named nets of the 1.4 base netlist.
// The pair flag is a spare flop of the register core's islands, taken with
// the command, and bit 10 of the command's address is cleared on its way in
// for a pair read, so that the base decodes the pair as the drop-count read
// of the even session with no new logic after the captured address. Both sit
// on the command's side of the take, where the crossing leaves time.
module msa_pair_delta (
  input  logic [15:11]     cmd_n,         // u_reg_front.cmd_addr, QN, range bits
  input  logic             cmd0_n,        // u_reg_front.cmd_addr[0], QN
  input  logic             cmd_write_n,   // u_reg_front.cmd_write, QN
  input  logic             cmd10,         // bit 10 of the command, as the take multiplexer gets it
  input  logic             take,          // the command's take: IDLE and request seen
  input  logic             pair_n,        // pair flag, QN of its spare flop
  input  logic [2:1]       addr_low_n,    // u_reg_core.addr_q, QN, bank pair bits
  input  logic [2:0]       state_n,       // u_reg_core.state, QN
  input  logic             req_seen_n,    // u_reg_core.u_req_sync.q, QN
  input  logic             init_done_n,   // u_sweep.init_done, QN
  input  logic [3:0]       even_valid_n,  // res_valid of banks 0, 2, 4 and 6, QN
  input  logic [3:0]       even_reg_n,    // res_reg of banks 0, 2, 4 and 6, QN
  input  logic [3:0][15:0] odd_rdata_n,   // res_rdata[15:0] of banks 1, 3, 5 and 7, QN, bank 1 lowest
  input  logic [3:0]       valid_set_n,   // op_valid 1, 3, 5 and 7: input of the inverter into the set term
  input  logic [15:0]      rdata_high_d,  // D of rdata[31:16]
  input  logic             one,           // a tie-high of the base whose net has no load
  output logic             cmd10_pair,    // bit 10 into the take multiplexer
  output logic             pair_d,        // D of the pair flag's spare flop
  output logic [3:0]       valid_set_pair,
  output logic [15:0]      rdata_high_pair_d
);

  // INPUTS
  // The odd banks' read data and the even banks' completion flops lie far
  // from the register core, and their flops are too weak for a second long
  // wire: each such input gets a buffer of its own, placed beside its flop.
  // The register core's control flops carry the base's own paths, so each
  // gets an inverter beside it, which the new logic loads instead.
  logic [3:0][15:0] rdata_n;
  logic [3:0]       valid_n;
  logic [3:0]       reg_n;
  logic [2:1]       addr;
  logic [2:0]       state;
  logic             req_seen;
  logic             init_done;

  for (genvar pair_index = 0; pair_index < 4; pair_index++) begin : g_far
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      (* keep *) BUFx4_ASAP7_75t_L u_data (.A(odd_rdata_n[pair_index][bit_index]), .Y(rdata_n[pair_index][bit_index]));
    end
    (* keep *) BUFx4_ASAP7_75t_L u_valid (.A(even_valid_n[pair_index]), .Y(valid_n[pair_index]));
    (* keep *) BUFx4_ASAP7_75t_L u_reg (.A(even_reg_n[pair_index]), .Y(reg_n[pair_index]));
  end

  for (genvar bit_index = 1; bit_index < 3; bit_index++) begin : g_addr
    (* keep *) INVx2_ASAP7_75t_L u_addr (.A(addr_low_n[bit_index]), .Y(addr[bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_state
    (* keep *) INVx2_ASAP7_75t_L u_state (.A(state_n[bit_index]), .Y(state[bit_index]));
  end
  (* keep *) INVx2_ASAP7_75t_L u_req (.A(req_seen_n), .Y(req_seen));
  (* keep *) INVx2_ASAP7_75t_L u_init (.A(init_done_n), .Y(init_done));

  // TAKING THE COMMAND
  // While the take is on, the take multiplexer passes the command; otherwise
  // the flag holds its own value.
  logic range_rest;
  logic pair;

  assign range_rest = cmd_n[15:11] == 5'b11011 & cmd0_n & cmd_write_n;
  assign cmd10_pair = cmd10 & !range_rest;
  assign pair       = !pair_n;
  assign pair_d     = take ? range_rest & cmd10 : pair;

  // BANK of the control state
  logic finish;

  assign finish = state == 3'd3 & pair;

  // OPERATION VALIDS
  // The D of each odd op_valid is an AO332 whose C term, C1 & C2, sets it:
  // C2 is WAIT out of reset, and C1 the inverse of valid_set_n. The new C1
  // is also 1 for a pair read of that pair once the request is seen and
  // init is done, which with C2 is the pair's start: a NAND of the old
  // input and the pair's term, as an OAI22 with paired inputs, a type that
  // the islands nearest to these AO332 hold. Its old data input,
  // which carries the clear from the sweep slot, is left as it is.
  // The pair's term is built in the register core's islands from the
  // inverters beside its flops: the common part once, buffered, and the
  // bank pair's select for each.
  logic       ready_n;
  logic       common;
  logic       common_b;
  logic [2:1] addr_n;
  logic [3:0] select;

  (* keep *) NAND2x1_ASAP7_75t_L u_ready (.A(req_seen), .B(init_done), .Y(ready_n));
  (* keep *) NOR2x1_ASAP7_75t_L u_common (.A(ready_n), .B(pair_n), .Y(common));
  (* keep *) BUFx4_ASAP7_75t_L u_common_buf (.A(common), .Y(common_b));
  for (genvar bit_index = 1; bit_index < 3; bit_index++) begin : g_addr_n
    (* keep *) INVx2_ASAP7_75t_L u_inv (.A(addr[bit_index]), .Y(addr_n[bit_index]));
  end
  (* keep *) NOR2x1_ASAP7_75t_L u_select0 (.A(addr[2]), .B(addr[1]), .Y(select[0]));
  (* keep *) NOR2x1_ASAP7_75t_L u_select1 (.A(addr[2]), .B(addr_n[1]), .Y(select[1]));
  (* keep *) NOR2x1_ASAP7_75t_L u_select2 (.A(addr_n[2]), .B(addr[1]), .Y(select[2]));
  (* keep *) NOR2x1_ASAP7_75t_L u_select3 (.A(addr_n[2]), .B(addr_n[1]), .Y(select[3]));

  for (genvar pair_index = 0; pair_index < 4; pair_index++) begin : g_pair
    logic start_n;
    (* keep *) NAND2x1_ASAP7_75t_L u_start (.A(common_b), .B(select[pair_index]), .Y(start_n));
    (* keep *) OAI22x1_ASAP7_75t_L u_valid_join (.A1(valid_set_n[pair_index]), .A2(valid_set_n[pair_index]),
                                                 .B1(start_n), .B2(start_n), .Y(valid_set_pair[pair_index]));
  end

  // READ DATA
  // take_bank_n[p] is 0 where pair p's even bank completes a pair read; two
  // copies of it each serve eight bits. Bit i of the odd half: (take_bank_n[p]
  // | rdata_n[p][i]) is 0 where pair p's odd bank gives a 1, so the odd bit is
  // the NAND of both OA22, an OAI211 with paired inputs. The old data input
  // passes one strong gate, an OA21 whose B pin takes a tie-high of the base.
  logic [3:0]       done;
  logic [1:0][3:0]  take_bank_n;

  for (genvar pair_index = 0; pair_index < 4; pair_index++) begin : g_done
    (* keep *) NOR2x1_ASAP7_75t_L u_done (.A(valid_n[pair_index]), .B(reg_n[pair_index]), .Y(done[pair_index]));
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      (* keep *) NAND2x1_ASAP7_75t_L u_take (.A(finish), .B(done[pair_index]), .Y(take_bank_n[copy][pair_index]));
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_high
    logic low_n, high_n, odd_bit;
    (* keep *) OA22x2_ASAP7_75t_L u_low (.A1(take_bank_n[bit_index / 8][0]), .A2(rdata_n[0][bit_index]),
                                         .B1(take_bank_n[bit_index / 8][1]), .B2(rdata_n[1][bit_index]), .Y(low_n));
    (* keep *) OA22x2_ASAP7_75t_L u_high (.A1(take_bank_n[bit_index / 8][2]), .A2(rdata_n[2][bit_index]),
                                          .B1(take_bank_n[bit_index / 8][3]), .B2(rdata_n[3][bit_index]), .Y(high_n));
    (* keep *) OAI211xp5_ASAP7_75t_L u_odd (.A1(low_n), .A2(low_n), .B(high_n), .C(high_n), .Y(odd_bit));
    (* keep *) OA21x2_ASAP7_75t_L u_join (.A1(rdata_high_d[bit_index]), .A2(odd_bit), .B(one),
                                          .Y(rdata_high_pair_d[bit_index]));
  end

endmodule
