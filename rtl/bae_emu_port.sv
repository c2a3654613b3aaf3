// Design-side port. A request taken at a clk_emu edge crosses into the core on
// the following mid-cycle core edge, and a read word crosses back from the
// design egress register, which loads only on mid-cycle edges, into the
// clk_emu response register. The core finds the mid-cycle edges from a clk_emu
// toggle bit: its sample changes exactly after a mid-cycle edge, and a phase
// bit that flips every core cycle is corrected from that change.
module bae_emu_port (
  input  logic           clk_emu,
  input  logic           clk_core,
  input  logic           scan_mode,
  input  logic           emu_reset_n,
  input  logic           emu_toggle_reset_n,
  input  logic           core_reset_n,
  input  logic           emu_core_reset_n,

  input  logic           emu_req_valid,
  output logic           emu_req_ready,
  input  logic           emu_req_write,
  input  logic [7:0]     emu_req_memory,
  input  logic [22:0]    emu_req_index,
  input  logic [127:0]   emu_req_wdata,
  output logic           emu_rsp_valid,
  output logic [127:0]   emu_rsp_rdata,

  // core phase
  output logic           mid_cycle_next,
  output logic           phase_known,

  // core ingress register
  output logic           ingress_valid,
  output logic           ingress_write,
  output logic [7:0]     ingress_memory,
  output logic [22:0]    ingress_index,
  output logic [127:0]   ingress_wdata,

  // read word from the row engine
  input  logic           egress_load,
  input  logic [127:0]   egress_word
);

  logic           request_clk;
  logic           response_clk;
  logic           port_clk;
  logic           request_gate_enable;
  logic           response_gate_enable;
  logic           port_gate_enable;

  logic [159:0]   request_q;
  logic           request_valid_q;
  logic           ready_q;
  logic           toggle_q;
  logic [127:0]   response_q;
  logic           response_valid_q;

  logic           toggle_sample_q;
  logic           toggle_previous_q;
  logic [1:0]     samples_q;
  logic           mid_cycle_q;
  logic           phase_known_q;
  logic           toggle_seen;
  logic           ingress_load;
  logic [159:0]   ingress_q;
  logic           ingress_valid_q;
  logic [127:0]   egress_q;
  logic           egress_valid_q;

  // clk_emu request register
  // Nothing in the tile knows of a request before the edge that takes it, so
  // this gate opens straight from the port's valid.
  assign request_gate_enable = emu_req_valid | ~emu_reset_n;

  bae_clock_gate u_request_gate (
    .clk         (clk_emu),
    .enable      (request_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= {emu_req_write, emu_req_memory, emu_req_index, emu_req_wdata};
  end

  always_ff @(posedge clk_emu) begin
    if (!emu_reset_n) begin
      request_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_valid_q <= emu_req_valid & ready_q;
      ready_q <= phase_known_q;
    end
  end

  // The toggle bit keeps running through an emulation reset so that the core
  // does not lose the phase.
  always_ff @(posedge clk_emu) begin
    if (!emu_toggle_reset_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  // core phase
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      toggle_sample_q <= 1'b0;
      toggle_previous_q <= 1'b0;
      samples_q <= 2'b00;
      mid_cycle_q <= 1'b0;
      phase_known_q <= 1'b0;
    end else begin
      toggle_sample_q <= toggle_q;
      toggle_previous_q <= toggle_sample_q;
      samples_q <= {samples_q[0], 1'b1};
      mid_cycle_q <= toggle_seen ? 1'b0 : ~mid_cycle_q;
      phase_known_q <= phase_known_q | toggle_seen;
    end
  end

  assign toggle_seen = samples_q[1] & (toggle_sample_q ^ toggle_previous_q);

  // core ingress and egress registers
  assign ingress_load = request_valid_q & phase_known_q & ~mid_cycle_q;
  assign port_gate_enable = ((request_valid_q | egress_load) & ~mid_cycle_q) | ~emu_core_reset_n;

  bae_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (port_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (ingress_load) begin
      ingress_q <= request_q;
    end
    if (egress_load && !mid_cycle_q) begin
      egress_q <= egress_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!emu_core_reset_n) begin
      ingress_valid_q <= 1'b0;
      egress_valid_q <= 1'b0;
    end else if (!mid_cycle_q) begin
      ingress_valid_q <= request_valid_q & phase_known_q;
      egress_valid_q <= egress_load;
    end
  end

  // clk_emu response register
  assign response_gate_enable = egress_valid_q | response_valid_q | ~emu_reset_n;

  bae_clock_gate u_response_gate (
    .clk         (clk_emu),
    .enable      (response_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!emu_reset_n) begin
      response_q <= '0;
    end else begin
      response_q <= egress_valid_q ? egress_q : '0;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (!emu_reset_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= egress_valid_q;
    end
  end

  // Both crossing registers may change only on mid-cycle edges, where the
  // timing constraints give them a core period of hold margin.
  assert property (@(posedge clk_core) disable iff (!emu_core_reset_n || !phase_known_q)
                   !mid_cycle_q |-> $stable(ingress_q));
  assert property (@(posedge clk_core) disable iff (!emu_core_reset_n || !phase_known_q)
                   !mid_cycle_q |-> $stable(egress_q));

  assign emu_req_ready = ready_q;
  assign emu_rsp_valid = response_valid_q;
  assign emu_rsp_rdata = response_q;

  assign mid_cycle_next = ~mid_cycle_q;
  assign phase_known = phase_known_q;
  assign ingress_valid = ingress_valid_q;
  assign ingress_write = ingress_q[159];
  assign ingress_memory = ingress_q[158:151];
  assign ingress_index = ingress_q[150:128];
  assign ingress_wdata = ingress_q[127:0];

endmodule
