// 64 x 64 register file macro with its clocks gated by the port enables
module bae_fifo_ram_64x64 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        scan_mode
);

  logic write_clock_gated;
  logic read_clock_gated;

  bae_clock_gate u_write_gate (
    .clk         (write_clock),
    .enable      (write_enable),
    .test_enable (scan_mode),
    .gated_clk   (write_clock_gated)
  );

  bae_clock_gate u_read_gate (
    .clk         (read_clock),
    .enable      (read_enable),
    .test_enable (scan_mode),
    .gated_clk   (read_clock_gated)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clock_gated),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock_gated),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
