// Read-word extraction from the merged two-row window. The first registered
// step moves the window down by whole 16-bit steps of the offset and keeps 143
// bits. The second step, left combinational for the register that takes the
// word, moves by the low four offset bits and clears every bit at W and above.
module bae_unpack #(
  parameter int SLICES = 4
) (
  input  logic                    clk,
  input  logic                    load,
  input  logic [128*SLICES-1:0]   window,
  input  logic [7:0]              offset,
  input  logic [6:0]              width_minus_one,
  input  logic                    deliver,
  output logic [127:0]            word
);

  localparam int FIRST_BITS = 143;

  logic [FIRST_BITS-1:0] first_q;
  logic [3:0]            fine_q;
  logic [6:0]            width_minus_one_q;
  logic                  deliver_q;
  logic [FIRST_BITS-1:0] fine_shifted;
  logic [127:0]          width_mask;

  // stage one: 16-bit steps
  always_ff @(posedge clk) begin
    if (load) begin
      first_q <= FIRST_BITS'(window >> {offset[7:4], 4'b0000});
      fine_q <= offset[3:0];
      width_minus_one_q <= width_minus_one;
      deliver_q <= deliver;
    end
  end

  // stage two: fine shift and width
  assign fine_shifted = first_q >> fine_q;

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      width_mask[k] = deliver_q && (7'(k) <= width_minus_one_q);
    end
  end

  assign word = fine_shifted[127:0] & width_mask;

endmodule
