// Write-word alignment for the merge. The word is cut to its width W and moved
// to its bit offset in the two-row window in two registered steps: first by
// the low four offset bits, then by whole 16-bit steps. A mask of the word's
// bits travels with it, so the merge replaces exactly those bits and a read
// (merge low) leaves the window as it is.
module bae_pack #(
  parameter int SLICES = 4
) (
  input  logic                    clk,
  input  logic                    load_first,
  input  logic                    load_second,
  input  logic [127:0]            word,
  input  logic [6:0]              width_minus_one,
  input  logic                    merge,
  input  logic [7:0]              offset,
  output logic [128*SLICES-1:0]   window_data,
  output logic [128*SLICES-1:0]   window_mask
);

  localparam int WINDOW_BITS = 128 * SLICES;
  localparam int FIRST_BITS = 143;

  logic [127:0]            width_mask;
  logic [FIRST_BITS-1:0]   first_data_q;
  logic [FIRST_BITS-1:0]   first_mask_q;
  logic [3:0]              first_step_q;
  logic [WINDOW_BITS-1:0]  second_data;
  logic [WINDOW_BITS-1:0]  second_mask;

  // word bits below W
  always_comb begin
    for (int k = 0; k < 128; k++) begin
      width_mask[k] = merge && (7'(k) <= width_minus_one);
    end
  end

  // stage one: fine shift
  always_ff @(posedge clk) begin
    if (load_first) begin
      first_data_q <= FIRST_BITS'(word & width_mask) << offset[3:0];
      first_mask_q <= FIRST_BITS'(width_mask) << offset[3:0];
      first_step_q <= offset[7:4];
    end
  end

  // stage two: 16-bit steps
  assign second_data = WINDOW_BITS'(first_data_q) << {first_step_q, 4'b0000};
  assign second_mask = WINDOW_BITS'(first_mask_q) << {first_step_q, 4'b0000};

  always_ff @(posedge clk) begin
    if (load_second) begin
      window_data <= second_data;
      window_mask <= second_mask;
    end
  end

endmodule
