// End-of-init detection and the refill sweep slot shared by all banks.
module msa_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slice_init_done,
  input  logic [7:0] bank_init_done,
  output logic       init_done,
  output logic       sweep_slot,
  output logic [6:0] sweep_word
);

  logic [3:0] slice_ready;   // top side of the slice boundary
  logic       all_ready;
  logic [2:0] phase;

  assign all_ready = (&slice_ready) & (&bank_init_done);

  // The first cycle after init is a sweep slot for word 0, and every
  // eighth cycle after it is the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      init_done   <= 1'b0;
      phase       <= '0;
      sweep_slot  <= 1'b0;
      sweep_word  <= '0;
    end else begin
      slice_ready <= slice_init_done;
      init_done   <= all_ready;
      if (init_done)
        phase <= phase + 3'd1;
      sweep_slot <= init_done ? (phase == 3'd7) : all_ready;
      if (sweep_slot)
        sweep_word <= sweep_word + 7'd1;
    end
  end

endmodule
