// New logic of one budget bank for the KEEP change, on the 1.1 netlist's signals.
module msa_keep_cells (
  input  logic        forward_n,       // dec_forward[0], inverted like every register input
  input  logic [19:0] res_credit_n,    // res_entry credit
  input  logic [19:0] dec_credit_n,    // dec_entry credit
  input  logic        reg_n,           // dec_reg
  input  logic        copy_n,          // dec_copy
  input  logic        refill_n,        // dec_refill
  input  logic        write_n,         // captured write
  input  logic        keep_n,          // captured write data, bit 15
  input  logic [15:0] burst_n,         // captured write data, bits 31:16
  input  logic [19:0] credit_d,        // 1.1 data input of the credit result register
  output logic [19:0] credit_keep_d
);

  logic [19:0] current;
  logic        keep;

  assign current = !forward_n ? ~res_credit_n : ~dec_credit_n;

  // A credit below 16 x B in its upper bits is at most 16 x B. Where the upper
  // bits equal B, 16 x B is the smaller or the same value, so it is taken.
  assign keep = !reg_n & copy_n & refill_n & !write_n & !keep_n & (current[19:4] < ~burst_n);

  assign credit_keep_d = keep ? current : credit_d;

endmodule
