// Every access reads its two-row window at its read edge R, merges its write
// word into it at R+2, and is written back from here. The merged rows of the
// last four accesses are kept with their (bank, row) tags, and each half of a
// new window takes the youngest written row that matches, else the bank data,
// which arrives as the OR of the two read chains through the banks.
// The youngest entry closes a one-cycle loop through the merge, while the three
// older ones are selected a cycle early into the window register.
module bae_row_engine #(
  parameter int SLICES = 4
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             backdoor_reset_n,
  input  logic                             scan_mode,

  // design access, stage 6
  input  logic                             design_valid,
  input  logic                             design_respond,
  input  logic                             design_deliver,
  input  logic                             design_merge,
  input  logic                             design_write_back,
  input  logic [1:0][2:0]                  design_bank,
  input  logic [1:0][7:0]                  design_row,
  input  logic [1:0]                       design_use,
  input  logic [7:0]                       design_offset,
  input  logic [6:0]                       design_width_minus_one,
  input  logic [127:0]                     design_word,

  // backdoor access waiting for admission
  input  logic                             backdoor_valid,
  input  logic                             backdoor_admit,
  input  logic                             backdoor_deliver,
  input  logic                             backdoor_merge,
  input  logic                             backdoor_write_back,
  input  logic                             backdoor_range_error,
  input  logic [1:0][2:0]                  backdoor_bank,
  input  logic [1:0][7:0]                  backdoor_row,
  input  logic [1:0]                       backdoor_use,
  input  logic [7:0]                       backdoor_offset,
  input  logic [6:0]                       backdoor_width_minus_one,
  input  logic [127:0]                     backdoor_word,

  // ends of the west and east read chains
  input  logic [128*SLICES-1:0]            west_read_data,
  input  logic [128*SLICES-1:0]            east_read_data,

  // tags for the scheduler
  output logic                             window_valid,
  output logic                             window_backdoor,
  output logic                             window_write_back,
  output logic [1:0][2:0]                  window_bank,
  output logic [1:0][7:0]                  window_row,
  output logic [1:0]                       window_use,
  output logic                             merged_valid,
  output logic                             merged_backdoor,
  output logic                             merged_write_back,
  output logic [1:0][2:0]                  merged_bank,
  output logic [1:0][7:0]                  merged_row,
  output logic [1:0]                       merged_use,

  // write-back rows for the banks
  output logic [128*SLICES-1:0]            merged_rows,

  // read words
  output logic                             egress_load,
  output logic [127:0]                     egress_word,
  output logic                             bd_rsp_valid,
  output logic [127:0]                     bd_rsp_data,
  output logic                             bd_rsp_range_error
);

  localparam int ROW_BITS = 64 * SLICES;
  localparam int WINDOW_BITS = 2 * ROW_BITS;

  // An entry of the row history matches when it was written back and one of
  // its halves holds the wanted (bank, row).
  function automatic logic entry_hit(
    input logic       valid,
    input logic       write_back,
    input logic       entry_use,
    input logic [2:0] entry_bank,
    input logic [7:0] entry_row,
    input logic [2:0] want_bank,
    input logic [7:0] want_row
  );
    return valid && write_back && entry_use && (entry_bank == want_bank) && (entry_row == want_row);
  endfunction

  logic engine_clk;
  logic gate_enable;
  logic take_design;
  logic take_backdoor;

  // read stage (R)
  logic                 read_valid_q;
  logic                 read_backdoor_q;
  logic                 read_respond_q;
  logic                 read_deliver_q;
  logic                 read_write_back_q;
  logic                 read_range_error_q;
  logic [1:0][2:0]      read_bank_q;
  logic [1:0][7:0]      read_row_q;
  logic [1:0]           read_use_q;
  logic [7:0]           read_offset_q;
  logic [6:0]           read_width_minus_one_q;
  logic [1:0][2:0]      next_bank;
  logic [1:0][7:0]      next_row;
  logic [1:0]           next_use;
  logic [1:0][1:0]      read_hit_merged_q;
  logic [1:0][1:0]      read_hit_history1_q;
  logic [1:0][1:0]      read_hit_history2_q;

  // window stage (R+1)
  logic                 window_valid_q;
  logic                 window_backdoor_q;
  logic                 window_respond_q;
  logic                 window_deliver_q;
  logic                 window_write_back_q;
  logic                 window_range_error_q;
  logic [1:0][2:0]      window_bank_q;
  logic [1:0][7:0]      window_row_q;
  logic [1:0]           window_use_q;
  logic [7:0]           window_offset_q;
  logic [6:0]           window_width_minus_one_q;
  logic [1:0][ROW_BITS-1:0] window_q;
  logic [1:0][ROW_BITS-1:0] window_next;
  logic [1:0][ROW_BITS-1:0] bank_window;
  logic [WINDOW_BITS-1:0]   packed_data;
  logic [WINDOW_BITS-1:0]   packed_mask;

  // merged stage (R+2)
  logic                 merged_valid_q;
  logic                 merged_backdoor_q;
  logic                 merged_respond_q;
  logic                 merged_deliver_q;
  logic                 merged_write_back_q;
  logic                 merged_range_error_q;
  logic [1:0][2:0]      merged_bank_q;
  logic [1:0][7:0]      merged_row_q;
  logic [1:0]           merged_use_q;
  logic [7:0]           merged_offset_q;
  logic [6:0]           merged_width_minus_one_q;
  logic [1:0][ROW_BITS-1:0] merged_q;
  logic [1:0][ROW_BITS-1:0] forwarded;
  logic [WINDOW_BITS-1:0]   merge_result;

  // older history entries (R+3, R+4)
  logic                 history1_valid_q;
  logic                 history1_write_back_q;
  logic [1:0][2:0]      history1_bank_q;
  logic [1:0][7:0]      history1_row_q;
  logic [1:0]           history1_use_q;
  logic [1:0][ROW_BITS-1:0] history1_q;
  logic [1:0][ROW_BITS-1:0] history2_q;

  // unpack stage (R+3) and backdoor response (R+4)
  logic                 unpack_valid_q;
  logic                 unpack_backdoor_q;
  logic                 unpack_range_error_q;
  logic [127:0]         unpack_word;
  logic                 response_valid_q;
  logic [127:0]         response_data_q;
  logic                 response_range_error_q;

  // row engine clock gate
  assign gate_enable = design_valid | backdoor_valid | read_valid_q | window_valid_q | merged_valid_q
                     | history1_valid_q | unpack_valid_q | response_valid_q
                     | ~reset_n | ~backdoor_reset_n;

  bae_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (engine_clk)
  );

  // Design accesses load on odd edges and admitted backdoor accesses on even
  // edges, so the two never meet here.
  assign take_design = design_valid;
  assign take_backdoor = backdoor_valid & backdoor_admit;

  // read stage
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= take_design | take_backdoor;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (take_design) begin
      read_backdoor_q <= 1'b0;
      read_respond_q <= design_respond;
      read_deliver_q <= design_deliver;
      read_write_back_q <= design_write_back;
      read_range_error_q <= 1'b0;
      read_bank_q <= design_bank;
      read_row_q <= design_row;
      read_use_q <= design_use;
      read_offset_q <= design_offset;
      read_width_minus_one_q <= design_width_minus_one;
    end else if (take_backdoor) begin
      read_backdoor_q <= 1'b1;
      read_respond_q <= 1'b1;
      read_deliver_q <= backdoor_deliver;
      read_write_back_q <= backdoor_write_back;
      read_range_error_q <= backdoor_range_error;
      read_bank_q <= backdoor_bank;
      read_row_q <= backdoor_row;
      read_use_q <= backdoor_use;
      read_offset_q <= backdoor_offset;
      read_width_minus_one_q <= backdoor_width_minus_one;
    end
  end

  // The read stage's matches against the three older entries are found one
  // cycle ahead, against the stages that become those entries at the read
  // edge, so the window select starts from registered bits.
  assign next_bank = take_design ? design_bank : backdoor_bank;
  assign next_row = take_design ? design_row : backdoor_row;
  assign next_use = take_design ? design_use : backdoor_use;

  always_ff @(posedge engine_clk) begin
    if (take_design || take_backdoor) begin
      for (int j = 0; j < 2; j++) begin
        for (int h = 0; h < 2; h++) begin
          read_hit_merged_q[j][h] <= next_use[j] && entry_hit(window_valid_q, window_write_back_q, window_use_q[h],
                                                              window_bank_q[h], window_row_q[h], next_bank[j], next_row[j]);
          read_hit_history1_q[j][h] <= next_use[j] && entry_hit(merged_valid_q, merged_write_back_q, merged_use_q[h],
                                                                merged_bank_q[h], merged_row_q[h], next_bank[j], next_row[j]);
          read_hit_history2_q[j][h] <= next_use[j] && entry_hit(history1_valid_q, history1_write_back_q, history1_use_q[h],
                                                                history1_bank_q[h], history1_row_q[h], next_bank[j], next_row[j]);
        end
      end
    end
  end

  // write word alignment
  bae_pack #(.SLICES(SLICES)) u_pack (
    .clk             (engine_clk),
    .load_first      (take_design | take_backdoor),
    .load_second     (read_valid_q),
    .word            (take_design ? design_word : backdoor_word),
    .width_minus_one (take_design ? design_width_minus_one : backdoor_width_minus_one),
    .merge           (take_design ? design_merge : backdoor_merge),
    .offset          (take_design ? design_offset : backdoor_offset),
    .window_data     (packed_data),
    .window_mask     (packed_mask)
  );

  // window assembly from the older entries and the banks
  assign bank_window = west_read_data | east_read_data;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (!read_use_q[j]) begin
        window_next[j] = '0;
      end else if (read_hit_merged_q[j][0]) begin
        window_next[j] = merged_q[0];
      end else if (read_hit_merged_q[j][1]) begin
        window_next[j] = merged_q[1];
      end else if (read_hit_history1_q[j][0]) begin
        window_next[j] = history1_q[0];
      end else if (read_hit_history1_q[j][1]) begin
        window_next[j] = history1_q[1];
      end else if (read_hit_history2_q[j][0]) begin
        window_next[j] = history2_q[0];
      end else if (read_hit_history2_q[j][1]) begin
        window_next[j] = history2_q[1];
      end else begin
        window_next[j] = bank_window[j];
      end
    end
  end

  // window stage
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (read_valid_q) begin
      window_backdoor_q <= read_backdoor_q;
      window_respond_q <= read_respond_q;
      window_deliver_q <= read_deliver_q;
      window_write_back_q <= read_write_back_q;
      window_range_error_q <= read_range_error_q;
      window_bank_q <= read_bank_q;
      window_row_q <= read_row_q;
      window_use_q <= read_use_q;
      window_offset_q <= read_offset_q;
      window_width_minus_one_q <= read_width_minus_one_q;
      window_q <= window_next;
    end
  end

  // Forwarding loop. The compare uses registered tags only, and its result
  // selects every bit of the window. This is the path that sets the clock.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (window_use_q[j] && entry_hit(merged_valid_q, merged_write_back_q, merged_use_q[0], merged_bank_q[0], merged_row_q[0], window_bank_q[j], window_row_q[j])) begin
        forwarded[j] = merged_q[0];
      end else if (window_use_q[j] && entry_hit(merged_valid_q, merged_write_back_q, merged_use_q[1], merged_bank_q[1], merged_row_q[1], window_bank_q[j], window_row_q[j])) begin
        forwarded[j] = merged_q[1];
      end else begin
        forwarded[j] = window_q[j];
      end
    end
  end

  assign merge_result = (forwarded & ~packed_mask) | (packed_data & packed_mask);

  // merged stage
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      merged_valid_q <= 1'b0;
    end else begin
      merged_valid_q <= window_valid_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (window_valid_q) begin
      merged_backdoor_q <= window_backdoor_q;
      merged_respond_q <= window_respond_q;
      merged_deliver_q <= window_deliver_q;
      merged_write_back_q <= window_write_back_q;
      merged_range_error_q <= window_range_error_q;
      merged_bank_q <= window_bank_q;
      merged_row_q <= window_row_q;
      merged_use_q <= window_use_q;
      merged_offset_q <= window_offset_q;
      merged_width_minus_one_q <= window_width_minus_one_q;
      merged_q <= merge_result;
    end
  end

  // history shift
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      history1_valid_q <= 1'b0;
    end else begin
      history1_valid_q <= merged_valid_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (merged_valid_q) begin
      history1_write_back_q <= merged_write_back_q;
      history1_bank_q <= merged_bank_q;
      history1_row_q <= merged_row_q;
      history1_use_q <= merged_use_q;
      history1_q <= merged_q;
    end
    if (history1_valid_q) begin
      history2_q <= history1_q;
    end
  end

  // read word extraction
  bae_unpack #(.SLICES(SLICES)) u_unpack (
    .clk             (engine_clk),
    .load            (merged_valid_q & merged_respond_q),
    .window          (merged_q),
    .offset          (merged_offset_q),
    .width_minus_one (merged_width_minus_one_q),
    .deliver         (merged_deliver_q),
    .word            (unpack_word)
  );

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      unpack_valid_q <= 1'b0;
    end else begin
      unpack_valid_q <= merged_valid_q & merged_respond_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (merged_valid_q && merged_respond_q) begin
      unpack_backdoor_q <= merged_backdoor_q;
      unpack_range_error_q <= merged_range_error_q;
    end
  end

  // backdoor response register
  always_ff @(posedge engine_clk) begin
    if (!reset_n || !backdoor_reset_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= unpack_valid_q & unpack_backdoor_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (unpack_valid_q && unpack_backdoor_q) begin
      response_data_q <= unpack_word;
      response_range_error_q <= unpack_range_error_q;
    end
  end

  // outputs
  assign window_valid = window_valid_q;
  assign window_backdoor = window_backdoor_q;
  assign window_write_back = window_write_back_q;
  assign window_bank = window_bank_q;
  assign window_row = window_row_q;
  assign window_use = window_use_q;
  assign merged_valid = merged_valid_q;
  assign merged_backdoor = merged_backdoor_q;
  assign merged_write_back = merged_write_back_q;
  assign merged_bank = merged_bank_q;
  assign merged_row = merged_row_q;
  assign merged_use = merged_use_q;
  assign merged_rows = merged_q;

  assign egress_load = unpack_valid_q & ~unpack_backdoor_q;
  assign egress_word = unpack_word;
  assign bd_rsp_valid = response_valid_q;
  assign bd_rsp_data = response_data_q;
  assign bd_rsp_range_error = response_range_error_q;

endmodule
