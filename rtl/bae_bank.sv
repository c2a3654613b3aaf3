// One storage bank: SLICES macros side by side under the bank's own clock gate.
// The scheduler's command for the next edge is registered here, beside the
// macros, and a backdoor read fires only if the access is admitted in the
// cycle before that edge. Read data leave the bank as zero unless the bank
// read at the last edge, so the row engine can OR the banks together.
module bae_bank #(
  parameter int SLICES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_mode,

  input  logic                     command_read,
  input  logic                     command_write,
  input  logic                     command_backdoor_read,
  input  logic [7:0]               command_address,
  input  logic [1:0]               command_source,
  input  logic                     backdoor_admit,

  input  logic [128*SLICES-1:0]    merged_rows,
  input  logic [128*SLICES-1:0]    history_rows,
  output logic [64*SLICES-1:0]     read_data
);

  localparam int ROW_BITS = 64 * SLICES;

  logic                 bank_clk;
  logic                 gate_enable;
  logic                 read_q;
  logic                 write_q;
  logic                 backdoor_read_q;
  logic                 fired_q;
  logic [7:0]           address_q;
  logic [1:0]           source_q;
  logic                 chip_enable;
  logic [ROW_BITS-1:0]  write_row;
  logic [ROW_BITS-1:0]  macro_data;

  // bank clock gate
  assign gate_enable = command_read | command_write | command_backdoor_read
                     | read_q | write_q | backdoor_read_q | fired_q | ~reset_n;

  bae_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk)
  );

  // command registers
  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      backdoor_read_q <= 1'b0;
      fired_q <= 1'b0;
    end else begin
      read_q <= command_read;
      write_q <= command_write;
      backdoor_read_q <= command_backdoor_read;
      fired_q <= read_q | (backdoor_read_q & backdoor_admit);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (command_read || command_write || command_backdoor_read) begin
      address_q <= command_address;
      source_q <= command_source;
    end
  end

  assign chip_enable = read_q | write_q | (backdoor_read_q & backdoor_admit);

  // write data select
  always_comb begin
    case (source_q)
      2'b00:   write_row = merged_rows[0 +: ROW_BITS];
      2'b01:   write_row = merged_rows[ROW_BITS +: ROW_BITS];
      2'b10:   write_row = history_rows[0 +: ROW_BITS];
      default: write_row = history_rows[ROW_BITS +: ROW_BITS];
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

  // read data gating
  assign read_data = fired_q ? macro_data : '0;

endmodule
