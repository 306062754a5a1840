// Sampling decision, counter update and truncation of one request.
module msa_slice_decide (
  input  logic        s2_valid,
  input  logic        s2_lane,
  input  logic [9:0]  s2_session,
  input  logic [13:0] s2_length,
  input  logic [23:0] s2_handle,
  input  logic [63:0] s2_word,
  input  logic [15:0] s2_count,
  input  logic        s2_enable,
  input  logic        s2_interval_zero,
  input  logic [15:0] s2_interval_minus_one,
  input  logic [13:0] s2_snap,
  input  logic [11:0] s2_dest,

  // COUNTER WRITE-BACK
  output logic        update_write,
  output logic [7:0]  update_word,
  output logic [63:0] update_data,

  // COPY
  output logic        copy_push,
  output logic        copy_truncated,
  output logic [61:0] copy_word
);

  import msa_pkg::*;

  logic        sample;
  logic        truncate;
  logic [15:0] count_next;
  logic [13:0] copy_length;

  // SAMPLING
  assign sample     = s2_interval_zero | (s2_count >= s2_interval_minus_one);
  assign count_next = sample ? 16'd0 : s2_count + 16'd1;

  assign update_write = s2_valid & s2_enable;
  assign update_word  = s2_session[9:2];

  // Each field is written through a constant select. A variable select here is read back
  // for the mutant runs as a select that starts below bit 0, which the simulator misreads.
  always_comb begin
    update_data = s2_word;
    for (int field = 0; field < 4; field++)
      if (s2_session[1:0] == 2'(field))
        update_data[16*field +: 16] = count_next;
  end

  // TRUNCATION
  assign truncate    = (s2_snap != 14'd0) & (s2_length > s2_snap);
  assign copy_length = truncate ? s2_snap : s2_length;

  // COPY WORD
  assign copy_push      = update_write & sample;
  assign copy_truncated = truncate;

  always_comb begin
    copy_word = '0;
    copy_word[COPY_SESSION_LSB +: 10] = s2_session;
    copy_word[COPY_LENGTH_LSB +: 14]  = copy_length;
    copy_word[COPY_HANDLE_LSB +: 24]  = s2_handle;
    copy_word[COPY_DEST_LSB +: 12]    = s2_dest;
    copy_word[COPY_TRUNCATED]         = truncate;
    copy_word[COPY_LANE]              = s2_lane;
  end

endmodule
