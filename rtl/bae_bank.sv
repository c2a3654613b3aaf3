// One storage bank: SLICES macros side by side under the bank's own clock gate.
// The scheduler's command for the next edge is registered here, beside the
// macros, and a backdoor read fires only if the access is admitted in the
// cycle before that edge. A bank that read at the last edge ORs its data into
// its window half of the read chain that passes through it, and the chain
// leaves the bank unchanged otherwise. Design write-backs and early backdoor
// write-backs take their row straight from the merged rows, while a backdoor
// write-back held back to the H edge writes a copy of its row that the bank
// captured from the merged rows one edge earlier.
module bae_bank #(
  parameter int SLICES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_mode,

  input  logic                     command_read,
  input  logic                     command_write,
  input  logic                     command_backdoor_read,
  input  logic                     command_read_half,
  input  logic                     command_capture,
  input  logic                     command_capture_half,
  input  logic [7:0]               command_address,
  input  logic [1:0]               command_source,
  input  logic                     backdoor_admit,

  input  logic [128*SLICES-1:0]    merged_rows,
  input  logic [128*SLICES-1:0]    chain_in,
  output logic [128*SLICES-1:0]    chain_out
);

  localparam int ROW_BITS = 64 * SLICES;

  logic                 bank_clk;
  logic                 gate_enable;
  logic                 read_q;
  logic                 write_q;
  logic                 backdoor_read_q;
  logic                 read_half_q;
  logic [1:0]           fired_q;
  logic                 capture_q;
  logic                 capture_half_q;
  logic [7:0]           address_q;
  logic [1:0]           source_q;
  logic                 chip_enable;
  logic                 fire;
  logic [ROW_BITS-1:0]  write_data_q;
  logic [ROW_BITS-1:0]  write_row;
  logic [ROW_BITS-1:0]  macro_data;

  // bank clock gate
  assign gate_enable = command_read | command_write | command_backdoor_read | command_capture
                     | read_q | write_q | backdoor_read_q | (|fired_q) | capture_q | ~reset_n;

  bae_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk)
  );

  // command registers
  assign fire = read_q | (backdoor_read_q & backdoor_admit);

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      backdoor_read_q <= 1'b0;
      fired_q <= '0;
      capture_q <= 1'b0;
    end else begin
      read_q <= command_read;
      write_q <= command_write;
      backdoor_read_q <= command_backdoor_read;
      fired_q <= {fire & read_half_q, fire & ~read_half_q};
      capture_q <= command_capture;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (command_read || command_write || command_backdoor_read) begin
      address_q <= command_address;
      source_q <= command_source;
      read_half_q <= command_read_half;
    end
    if (command_capture) begin
      capture_half_q <= command_capture_half;
    end
  end

  assign chip_enable = read_q | write_q | (backdoor_read_q & backdoor_admit);

  // backdoor write data
  always_ff @(posedge bank_clk) begin
    if (capture_q) begin
      write_data_q <= capture_half_q ? merged_rows[ROW_BITS +: ROW_BITS] : merged_rows[0 +: ROW_BITS];
    end
  end

  // write data select
  always_comb begin
    case (source_q)
      2'b00:   write_row = merged_rows[0 +: ROW_BITS];
      2'b01:   write_row = merged_rows[ROW_BITS +: ROW_BITS];
      default: write_row = write_data_q;
    endcase
  end

  // storage macros
  bae_sram_256x64 u_slice [SLICES-1:0] (
    .clk          (bank_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (write_row),
    .read_data    (macro_data)
  );

  // read chain
  assign chain_out[0 +: ROW_BITS] = chain_in[0 +: ROW_BITS] | (fired_q[0] ? macro_data : '0);
  assign chain_out[ROW_BITS +: ROW_BITS] = chain_in[ROW_BITS +: ROW_BITS] | (fired_q[1] ? macro_data : '0);

endmodule
