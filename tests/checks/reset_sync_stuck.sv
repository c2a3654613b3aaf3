// Reset synchronizer that never asserts its output, a lost reset for the reset check's self-test
module bae_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  assign reset_n = 1'b1;

endmodule
