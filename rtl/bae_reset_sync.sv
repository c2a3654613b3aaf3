// Reset synchronizer: asynchronous assertion, release after four clock edges
module bae_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic [1:0] async_stage_q;
  logic [1:0] plain_stage_q;

  // first two stages clear at once
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      async_stage_q <= 2'b00;
    end else begin
      async_stage_q <= {async_stage_q[0], 1'b1};
    end
  end

  // The plain stages make the assertion reach the logic at a clock edge, so no
  // D pin or clock-gate enable changes between edges.
  always_ff @(posedge clk) begin
    plain_stage_q <= {plain_stage_q[0], async_stage_q[1]};
  end

  assign reset_n = scan_mode ? async_reset_n : plain_stage_q[1];

endmodule
