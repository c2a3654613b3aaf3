// push_data_q of bae_host_port beside its copy with sign-off's mutant 95
module push_data_proof (
  input  logic         engine_clock,
  input  logic         host_core_reset_n,
  input  logic         pack_push,
  input  logic [127:0] pack_next,
  input  logic         in_status,
  input  logic [127:0] status_word,
  input  logic         response_write_ready
);

  logic         push_valid_q;
  logic [127:0] push_data_q;
  logic [127:0] mutant_data_q;
  logic         started = 1'b0;

  // Every signal that the registers read, other than themselves, is a free input in every cycle, so the proof
  // holds whatever the burst engine does. in_status stands for state_q == STATE_STATUS.
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      push_valid_q <= 1'b0;
    end else if (pack_push) begin
      push_valid_q <= 1'b1;
    end else if (in_status && !push_valid_q) begin
      push_valid_q <= 1'b1;
    end else if (response_write_ready) begin
      push_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      push_data_q <= '0;
    end else if (pack_push) begin
      push_data_q <= pack_next;
    end else if (in_status && !push_valid_q) begin
      push_data_q <= status_word;
    end
  end

  // mutant 95
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      mutant_data_q <= '0;
    end else if (pack_push) begin
      mutant_data_q <= pack_next;
    end else if (!push_valid_q) begin
      mutant_data_q <= status_word;
    end
  end

  // from reset
  always_ff @(posedge engine_clock) started <= 1'b1;
  always_comb if (!started) assume (!host_core_reset_n);

  // The response FIFO writes its data only with push_valid_q high
  always_comb if (started) assert (!push_valid_q || push_data_q == mutant_data_q);

`ifdef WHOLE_REGISTER
  always_comb if (started) assert (push_data_q == mutant_data_q);
`endif

endmodule
