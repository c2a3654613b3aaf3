// The address unit reads each access's descriptor and turns its word index
// into the bank, bank row and bit offset of both rows of its window. The
// descriptor macro serves the design side on even edges, and the ring or the
// backdoor on odd edges. Design accesses move one stage every edge, while
// backdoor accesses wait in their last stage until the scheduler admits them.
module bae_address_unit #(
  parameter int SLICES = 4
) (
  input  logic                  clk,
  input  logic                  design_reset_n,
  input  logic                  backdoor_reset_n,
  input  logic                  ring_reset_n,
  input  logic                  scan_mode,
  input  logic                  mid_cycle_next,
  input  logic                  phase_known,

  // core ingress register
  input  logic                  ingress_valid,
  input  logic                  ingress_write,
  input  logic [7:0]            ingress_memory,
  input  logic [22:0]           ingress_index,
  input  logic [127:0]          ingress_wdata,

  // backdoor word accesses and descriptor queries
  input  logic                  bd_req_valid,
  output logic                  bd_req_ready,
  input  logic [1:0]            bd_req_kind,
  input  logic [7:0]            bd_req_memory,
  input  logic [22:0]           bd_req_index,
  input  logic [127:0]          bd_req_wdata,

  // ring descriptor accesses
  input  logic                  desc_req_valid,
  input  logic                  desc_req_write,
  input  logic [7:0]            desc_req_index,
  input  logic [63:0]           desc_req_wdata,
  output logic                  desc_req_done,
  output logic [63:0]           desc_rsp_rdata,

  output logic                  error_design_range,
  output logic                  error_backdoor_range,

  // design stage 5, for the scheduler
  output logic                  design_s5_valid,
  output logic                  design_s5_write_back,
  output logic [1:0][2:0]       design_s5_bank,
  output logic [1:0][7:0]       design_s5_row,
  output logic [1:0]            design_s5_use,

  // design stage 6, for the row engine
  output logic                  design_s6_valid,
  output logic                  design_s6_respond,
  output logic                  design_s6_deliver,
  output logic                  design_s6_merge,
  output logic                  design_s6_write_back,
  output logic [1:0][2:0]       design_s6_bank,
  output logic [1:0][7:0]       design_s6_row,
  output logic [1:0]            design_s6_use,
  output logic [7:0]            design_s6_offset,
  output logic [6:0]            design_s6_width_minus_one,
  output logic [127:0]          design_s6_word,

  // backdoor access waiting for admission
  output logic                  backdoor_s4_valid,
  output logic                  backdoor_s4_deliver,
  output logic                  backdoor_s4_merge,
  output logic                  backdoor_s4_write_back,
  output logic                  backdoor_s4_range_error,
  output logic [1:0][2:0]       backdoor_s4_bank,
  output logic [1:0][7:0]       backdoor_s4_row,
  output logic [1:0]            backdoor_s4_use,
  output logic [7:0]            backdoor_s4_offset,
  output logic [6:0]            backdoor_s4_width_minus_one,
  output logic [127:0]          backdoor_s4_word,
  input  logic                  backdoor_admit
);

  localparam int ROW_BITS = 64 * SLICES;

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_QUERY = 2'd2;

  // Word position. An index that passes the check is below 2^20 and W is at
  // most 128, so 28 bits hold i x W, and a descriptor that was accepted keeps
  // every row number below 2,048.
  function automatic logic [27:0] position_of(input logic [22:0] index, input logic [6:0] width_minus_one);
    return 28'(index[19:0]) * 28'({1'b0, width_minus_one} + 8'd1);
  endfunction

  function automatic logic [10:0] row_number_of(input logic [27:0] position);
    return 11'(position / ROW_BITS);
  endfunction

  function automatic logic [7:0] offset_of(input logic [27:0] position);
    return 8'(position % ROW_BITS);
  endfunction

  // memory row r lies in bank (base_bank + r mod F) mod 8 at bank row base_row + r / F
  function automatic logic [2:0] bank_of(input logic [10:0] row_number, input logic [1:0] fold, input logic [2:0] base_bank);
    logic [2:0] fold_mask;
    fold_mask = 3'((4'd1 << fold) - 4'd1);
    return base_bank + (row_number[2:0] & fold_mask);
  endfunction

  function automatic logic [7:0] bank_row_of(input logic [10:0] row_number, input logic [1:0] fold, input logic [7:0] base_row);
    return base_row + 8'(row_number >> fold);
  endfunction

  logic         unit_clk;
  logic         gate_enable;
  logic [63:0]  descriptor_data;
  logic         descriptor_enable;
  logic         descriptor_write;
  logic [7:0]   descriptor_address;
  logic         design_lookup;
  logic         backdoor_lookup;
  logic         ring_lookup;

  // design stages
  logic         design_s2_valid_q;
  logic         design_s3_valid_q;
  logic [39:0]  design_s3_descriptor_q;
  logic         design_s3_write_q;
  logic [22:0]  design_s3_index_q;
  logic [127:0] design_s3_wdata_q;
  logic         design_s4_valid_q;
  logic         design_s4_write_q;
  logic         design_s4_out_of_range_q;
  logic [27:0]  design_s4_position_q;
  logic [6:0]   design_s4_width_minus_one_q;
  logic [1:0]   design_s4_fold_q;
  logic [2:0]   design_s4_base_bank_q;
  logic [7:0]   design_s4_base_row_q;
  logic [127:0] design_s4_wdata_q;
  logic         design_s5_valid_q;
  logic         design_s5_write_q;
  logic         design_s5_in_range_q;
  logic [1:0][2:0] design_s5_bank_q;
  logic [1:0][7:0] design_s5_row_q;
  logic [1:0]   design_s5_use_q;
  logic [7:0]   design_s5_offset_q;
  logic [6:0]   design_s5_width_minus_one_q;
  logic [127:0] design_s5_wdata_q;
  logic         design_s6_valid_q;
  logic         design_s6_write_q;
  logic         design_s6_in_range_q;
  logic [1:0][2:0] design_s6_bank_q;
  logic [1:0][7:0] design_s6_row_q;
  logic [1:0]   design_s6_use_q;
  logic [7:0]   design_s6_offset_q;
  logic [6:0]   design_s6_width_minus_one_q;
  logic [127:0] design_s6_wdata_q;
  logic         error_design_range_q;

  // backdoor stages
  logic         backdoor_room;
  logic         backdoor_s2_move;
  logic         backdoor_s3_move;
  logic         backdoor_s1_valid_q;
  logic [1:0]   backdoor_s1_kind_q;
  logic [22:0]  backdoor_s1_index_q;
  logic [127:0] backdoor_s1_wdata_q;
  logic         backdoor_s2_valid_q;
  logic [1:0]   backdoor_s2_kind_q;
  logic [22:0]  backdoor_s2_index_q;
  logic [127:0] backdoor_s2_wdata_q;
  logic [63:0]  backdoor_s2_descriptor_q;
  logic         backdoor_s3_valid_q;
  logic [1:0]   backdoor_s3_kind_q;
  logic         backdoor_s3_out_of_range_q;
  logic [27:0]  backdoor_s3_position_q;
  logic [6:0]   backdoor_s3_width_minus_one_q;
  logic [1:0]   backdoor_s3_fold_q;
  logic [2:0]   backdoor_s3_base_bank_q;
  logic [7:0]   backdoor_s3_base_row_q;
  logic [127:0] backdoor_s3_word_q;
  logic         backdoor_s4_valid_q;
  logic         backdoor_s4_deliver_q;
  logic         backdoor_s4_merge_q;
  logic         backdoor_s4_write_back_q;
  logic         backdoor_s4_range_error_q;
  logic [1:0][2:0] backdoor_s4_bank_q;
  logic [1:0][7:0] backdoor_s4_row_q;
  logic [1:0]   backdoor_s4_use_q;
  logic [7:0]   backdoor_s4_offset_q;
  logic [6:0]   backdoor_s4_width_minus_one_q;
  logic [127:0] backdoor_s4_word_q;
  logic         error_backdoor_range_q;

  // ring service
  logic         ring_busy_q;
  logic         ring_done_q;
  logic         ring_wait_q;
  logic [63:0]  ring_rdata_q;

  // address unit clock gate
  assign gate_enable = ingress_valid | bd_req_valid | desc_req_valid
                     | design_s2_valid_q | design_s3_valid_q | design_s4_valid_q | design_s5_valid_q
                     | design_s6_valid_q | error_design_range_q
                     | backdoor_s1_valid_q | backdoor_s2_valid_q | backdoor_s3_valid_q | backdoor_s4_valid_q
                     | error_backdoor_range_q | ring_busy_q | ring_done_q | ring_wait_q
                     | ~design_reset_n | ~backdoor_reset_n | ~ring_reset_n;

  bae_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (unit_clk)
  );

  // descriptor table
  assign design_lookup = ingress_valid & ~mid_cycle_next;
  assign ring_lookup = desc_req_valid & ~ring_wait_q & mid_cycle_next & phase_known;
  assign backdoor_lookup = bd_req_valid & bd_req_ready;

  assign descriptor_enable = design_lookup | ring_lookup | backdoor_lookup;
  assign descriptor_write = ring_lookup & desc_req_write;

  always_comb begin
    if (design_lookup) begin
      descriptor_address = ingress_memory;
    end else if (ring_lookup) begin
      descriptor_address = desc_req_index;
    end else begin
      descriptor_address = bd_req_memory;
    end
  end

  bae_sram_256x64 u_descriptors (
    .clk          (unit_clk),
    .chip_enable  (descriptor_enable),
    .write_enable (descriptor_write),
    .address      (descriptor_address),
    .write_data   (desc_req_wdata),
    .read_data    (descriptor_data)
  );

  // design stage 2: descriptor read
  always_ff @(posedge unit_clk) begin
    if (!design_reset_n) begin
      design_s2_valid_q <= 1'b0;
      design_s3_valid_q <= 1'b0;
      design_s4_valid_q <= 1'b0;
      design_s5_valid_q <= 1'b0;
      design_s6_valid_q <= 1'b0;
      error_design_range_q <= 1'b0;
    end else begin
      design_s2_valid_q <= design_lookup;
      design_s3_valid_q <= design_s2_valid_q;
      design_s4_valid_q <= design_s3_valid_q;
      design_s5_valid_q <= design_s4_valid_q;
      design_s6_valid_q <= design_s5_valid_q;
      error_design_range_q <= design_s4_valid_q & design_s4_out_of_range_q;
    end
  end

  // The ingress register holds its request until edge 3, so stage 3 takes
  // the index and data straight from it.
  always_ff @(posedge unit_clk) begin
    if (design_s2_valid_q) begin
      design_s3_descriptor_q <= descriptor_data[39:0];
      design_s3_write_q <= ingress_write;
      design_s3_index_q <= ingress_index;
      design_s3_wdata_q <= ingress_wdata;
    end
  end

  // design stage 4: i x W and range check
  always_ff @(posedge unit_clk) begin
    if (design_s3_valid_q) begin
      design_s4_write_q <= design_s3_write_q;
      design_s4_out_of_range_q <= design_s3_index_q >= 23'(design_s3_descriptor_q[26:7]);
      design_s4_position_q <= position_of(design_s3_index_q, design_s3_descriptor_q[6:0]);
      design_s4_width_minus_one_q <= design_s3_descriptor_q[6:0];
      design_s4_fold_q <= design_s3_descriptor_q[28:27];
      design_s4_base_bank_q <= design_s3_descriptor_q[31:29];
      design_s4_base_row_q <= design_s3_descriptor_q[39:32];
      design_s4_wdata_q <= design_s3_wdata_q;
    end
  end

  // design stage 5: banks, rows and offset
  always_ff @(posedge unit_clk) begin
    if (design_s4_valid_q) begin
      logic [10:0] row_number;
      logic [7:0]  offset;
      row_number = row_number_of(design_s4_position_q);
      offset = offset_of(design_s4_position_q);
      design_s5_write_q <= design_s4_write_q;
      design_s5_in_range_q <= ~design_s4_out_of_range_q;
      design_s5_bank_q[0] <= bank_of(row_number, design_s4_fold_q, design_s4_base_bank_q);
      design_s5_bank_q[1] <= bank_of(row_number + 11'd1, design_s4_fold_q, design_s4_base_bank_q);
      design_s5_row_q[0] <= bank_row_of(row_number, design_s4_fold_q, design_s4_base_row_q);
      design_s5_row_q[1] <= bank_row_of(row_number + 11'd1, design_s4_fold_q, design_s4_base_row_q);
      design_s5_use_q[0] <= ~design_s4_out_of_range_q;
      design_s5_use_q[1] <= ~design_s4_out_of_range_q
                            & (9'(offset) + 9'(design_s4_width_minus_one_q) >= 9'(ROW_BITS));
      design_s5_offset_q <= offset;
      design_s5_width_minus_one_q <= design_s4_width_minus_one_q;
      design_s5_wdata_q <= design_s4_wdata_q;
    end
  end

  // design stage 6
  always_ff @(posedge unit_clk) begin
    if (design_s5_valid_q) begin
      design_s6_write_q <= design_s5_write_q;
      design_s6_in_range_q <= design_s5_in_range_q;
      design_s6_bank_q <= design_s5_bank_q;
      design_s6_row_q <= design_s5_row_q;
      design_s6_use_q <= design_s5_use_q;
      design_s6_offset_q <= design_s5_offset_q;
      design_s6_width_minus_one_q <= design_s5_width_minus_one_q;
      design_s6_wdata_q <= design_s5_wdata_q;
    end
  end

  assign design_s5_valid = design_s5_valid_q;
  assign design_s5_write_back = design_s5_write_q & design_s5_in_range_q;
  assign design_s5_bank = design_s5_bank_q;
  assign design_s5_row = design_s5_row_q;
  assign design_s5_use = design_s5_use_q;

  assign design_s6_valid = design_s6_valid_q;
  assign design_s6_respond = ~design_s6_write_q;
  assign design_s6_deliver = ~design_s6_write_q & design_s6_in_range_q;
  assign design_s6_merge = design_s6_write_q & design_s6_in_range_q;
  assign design_s6_write_back = design_s6_write_q & design_s6_in_range_q;
  assign design_s6_bank = design_s6_bank_q;
  assign design_s6_row = design_s6_row_q;
  assign design_s6_use = design_s6_use_q;
  assign design_s6_offset = design_s6_offset_q;
  assign design_s6_width_minus_one = design_s6_width_minus_one_q;
  assign design_s6_word = design_s6_wdata_q;
  assign error_design_range = error_design_range_q;

  // Backdoor requests are taken only before odd edges, and only when stage 2
  // is sure to be free one edge later, because the descriptor word is lost
  // if stage 2 cannot take it. No admission happens at an odd edge, so the
  // condition depends on registers alone.
  assign backdoor_room = ~backdoor_s2_valid_q | ~backdoor_s3_valid_q | ~backdoor_s4_valid_q;
  assign bd_req_ready = backdoor_reset_n & phase_known & mid_cycle_next & backdoor_room
                      & ~(desc_req_valid & ~ring_wait_q);

  assign backdoor_s3_move = backdoor_s3_valid_q & (~backdoor_s4_valid_q | backdoor_admit);
  assign backdoor_s2_move = backdoor_s2_valid_q & (~backdoor_s3_valid_q | backdoor_s3_move);

  // backdoor valid bits
  always_ff @(posedge unit_clk) begin
    if (!backdoor_reset_n) begin
      backdoor_s1_valid_q <= 1'b0;
      backdoor_s2_valid_q <= 1'b0;
      backdoor_s3_valid_q <= 1'b0;
      backdoor_s4_valid_q <= 1'b0;
      error_backdoor_range_q <= 1'b0;
    end else begin
      backdoor_s1_valid_q <= backdoor_lookup;
      backdoor_s2_valid_q <= backdoor_s1_valid_q | (backdoor_s2_valid_q & ~backdoor_s2_move);
      backdoor_s3_valid_q <= backdoor_s2_move | (backdoor_s3_valid_q & ~backdoor_s3_move);
      backdoor_s4_valid_q <= backdoor_s3_move | (backdoor_s4_valid_q & ~backdoor_admit);
      error_backdoor_range_q <= backdoor_s4_valid_q & backdoor_admit & backdoor_s4_range_error_q;
    end
  end

  // backdoor stage 1: descriptor read
  always_ff @(posedge unit_clk) begin
    if (backdoor_lookup) begin
      backdoor_s1_kind_q <= bd_req_kind;
      backdoor_s1_index_q <= bd_req_index;
      backdoor_s1_wdata_q <= bd_req_wdata;
    end
  end

  // backdoor stage 2: descriptor register
  always_ff @(posedge unit_clk) begin
    if (backdoor_s1_valid_q) begin
      backdoor_s2_kind_q <= backdoor_s1_kind_q;
      backdoor_s2_index_q <= backdoor_s1_index_q;
      backdoor_s2_wdata_q <= backdoor_s1_wdata_q;
      backdoor_s2_descriptor_q <= descriptor_data;
    end
  end

  // backdoor stage 3: i x W and range check
  always_ff @(posedge unit_clk) begin
    if (backdoor_s2_move) begin
      backdoor_s3_kind_q <= backdoor_s2_kind_q;
      backdoor_s3_out_of_range_q <= backdoor_s2_index_q >= 23'(backdoor_s2_descriptor_q[26:7]);
      backdoor_s3_position_q <= position_of(backdoor_s2_index_q, backdoor_s2_descriptor_q[6:0]);
      backdoor_s3_width_minus_one_q <= backdoor_s2_descriptor_q[6:0];
      backdoor_s3_fold_q <= backdoor_s2_descriptor_q[28:27];
      backdoor_s3_base_bank_q <= backdoor_s2_descriptor_q[31:29];
      backdoor_s3_base_row_q <= backdoor_s2_descriptor_q[39:32];
      backdoor_s3_word_q <= (backdoor_s2_kind_q == KIND_QUERY) ? 128'(backdoor_s2_descriptor_q) : backdoor_s2_wdata_q;
    end
  end

  // backdoor stage 4: banks, rows and offset; a query carries its descriptor
  // as a 64-bit word at offset 0 and touches no bank
  always_ff @(posedge unit_clk) begin
    if (backdoor_s3_move) begin
      logic [10:0] row_number;
      logic [7:0]  offset;
      logic        query;
      logic        write;
      logic        in_range;
      row_number = row_number_of(backdoor_s3_position_q);
      offset = offset_of(backdoor_s3_position_q);
      query = backdoor_s3_kind_q == KIND_QUERY;
      write = backdoor_s3_kind_q == KIND_WRITE;
      in_range = ~query & ~backdoor_s3_out_of_range_q;
      backdoor_s4_deliver_q <= query | (~write & in_range);
      backdoor_s4_merge_q <= query | (write & in_range);
      backdoor_s4_write_back_q <= write & in_range;
      backdoor_s4_range_error_q <= ~query & backdoor_s3_out_of_range_q;
      backdoor_s4_bank_q[0] <= bank_of(row_number, backdoor_s3_fold_q, backdoor_s3_base_bank_q);
      backdoor_s4_bank_q[1] <= bank_of(row_number + 11'd1, backdoor_s3_fold_q, backdoor_s3_base_bank_q);
      backdoor_s4_row_q[0] <= bank_row_of(row_number, backdoor_s3_fold_q, backdoor_s3_base_row_q);
      backdoor_s4_row_q[1] <= bank_row_of(row_number + 11'd1, backdoor_s3_fold_q, backdoor_s3_base_row_q);
      backdoor_s4_use_q[0] <= in_range;
      backdoor_s4_use_q[1] <= in_range & (9'(offset) + 9'(backdoor_s3_width_minus_one_q) >= 9'(ROW_BITS));
      backdoor_s4_offset_q <= query ? 8'd0 : offset;
      backdoor_s4_width_minus_one_q <= query ? 7'd63 : backdoor_s3_width_minus_one_q;
      backdoor_s4_word_q <= backdoor_s3_word_q;
    end
  end

  assign backdoor_s4_valid = backdoor_s4_valid_q;
  assign backdoor_s4_deliver = backdoor_s4_deliver_q;
  assign backdoor_s4_merge = backdoor_s4_merge_q;
  assign backdoor_s4_write_back = backdoor_s4_write_back_q;
  assign backdoor_s4_range_error = backdoor_s4_range_error_q;
  assign backdoor_s4_bank = backdoor_s4_bank_q;
  assign backdoor_s4_row = backdoor_s4_row_q;
  assign backdoor_s4_use = backdoor_s4_use_q;
  assign backdoor_s4_offset = backdoor_s4_offset_q;
  assign backdoor_s4_width_minus_one = backdoor_s4_width_minus_one_q;
  assign backdoor_s4_word = backdoor_s4_word_q;
  assign error_backdoor_range = error_backdoor_range_q;

  // Ring service. The request stays high until the ring node has seen done,
  // so a new one is not served before it has been seen low.
  always_ff @(posedge unit_clk) begin
    if (!ring_reset_n) begin
      ring_busy_q <= 1'b0;
      ring_done_q <= 1'b0;
      ring_wait_q <= 1'b0;
    end else begin
      ring_busy_q <= ring_lookup;
      ring_done_q <= ring_busy_q;
      ring_wait_q <= ring_lookup | (ring_wait_q & desc_req_valid);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ring_busy_q) begin
      ring_rdata_q <= descriptor_data;
    end
  end

  assign desc_req_done = ring_done_q;
  assign desc_rsp_rdata = ring_rdata_q;

endmodule
