// Before every core edge the scheduler works out what each bank registers for
// its operation at the next edge. Ahead of a D edge that is the design read
// and, when the design read uses none of its banks, the write-back of the
// backdoor access in the merged rows. Ahead of an H edge it is the design
// write-backs, the backdoor write-backs held back by a design read, and the
// waiting backdoor access, which is admitted in the cycle before its read edge
// from registers only. That access must not meet a write-back of another row
// in its banks, and if it writes, no bank that it writes back may be written
// back by the design access that reads one edge later.
module bae_scheduler (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  mid_cycle_next,

  // design access two edges ahead of its read (stage 5)
  input  logic                  design_valid,
  input  logic                  design_write_back,
  input  logic [1:0][2:0]       design_bank,
  input  logic [1:0][7:0]       design_row,
  input  logic [1:0]            design_use,

  // backdoor access waiting for admission
  input  logic                  backdoor_valid,
  input  logic                  backdoor_write_back,
  input  logic [1:0][2:0]       backdoor_bank,
  input  logic [1:0][7:0]       backdoor_row,
  input  logic [1:0]            backdoor_use,

  // row engine window stage: design write-backs, early backdoor write-backs
  input  logic                  window_valid,
  input  logic                  window_backdoor,
  input  logic                  window_write_back,
  input  logic [1:0][2:0]       window_bank,
  input  logic [1:0][7:0]       window_row,
  input  logic [1:0]            window_use,

  // row engine merged stage: held-back backdoor write-backs
  input  logic                  merged_valid,
  input  logic                  merged_backdoor,
  input  logic                  merged_write_back,
  input  logic [1:0][2:0]       merged_bank,
  input  logic [1:0][7:0]       merged_row,
  input  logic [1:0]            merged_use,

  // bank commands for the next edge
  output logic [7:0]            command_read,
  output logic [7:0]            command_write,
  output logic [7:0]            command_backdoor_read,
  output logic [7:0]            command_read_half,
  output logic [7:0]            command_capture,
  output logic [7:0]            command_capture_half,
  output logic [7:0][7:0]       command_address,
  output logic [7:0][1:0]       command_source,

  output logic                  backdoor_admit
);

  logic             design_read_slot;
  logic             design_write_slot;
  logic             backdoor_write_slot;
  logic             backdoor_capture_slot;
  logic [7:0]       bank_conflict;
  logic             early_access;
  logic [7:0]       early_write;
  logic [7:0]       early_write_q;
  logic             candidate_q;
  logic             conflict_q;
  logic             design_clash;

  assign design_read_slot = design_valid & ~mid_cycle_next;
  assign design_write_slot = mid_cycle_next & window_valid & ~window_backdoor & window_write_back;
  assign backdoor_write_slot = mid_cycle_next & merged_valid & merged_backdoor & merged_write_back;
  assign backdoor_capture_slot = ~mid_cycle_next & window_valid & window_backdoor & window_write_back;

  // A backdoor write-back goes early to both banks of its access or to
  // neither, so that a core reset never falls between its two halves.
  always_comb begin
    early_access = backdoor_capture_slot;
    for (int j = 0; j < 2; j++) begin
      for (int h = 0; h < 2; h++) begin
        if (window_use[j] && design_read_slot && design_use[h] && design_bank[h] == window_bank[j]) begin
          early_access = 1'b0;
        end
      end
    end
  end

  // per-bank commands
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] design_hit;
      logic [1:0] write_hit;
      logic [1:0] history_hit;
      logic [1:0] candidate_hit;
      logic [1:0] capture_hit;
      logic       late_write;
      logic [7:0] write_row;
      logic [7:0] candidate_row;

      for (int j = 0; j < 2; j++) begin
        design_hit[j] = design_read_slot & design_use[j] & (design_bank[j] == 3'(b));
        write_hit[j] = design_write_slot & window_use[j] & (window_bank[j] == 3'(b));
        history_hit[j] = backdoor_write_slot & merged_use[j] & (merged_bank[j] == 3'(b)) & ~early_write_q[b];
        candidate_hit[j] = mid_cycle_next & backdoor_valid & backdoor_use[j] & (backdoor_bank[j] == 3'(b));
        capture_hit[j] = backdoor_capture_slot & window_use[j] & (window_bank[j] == 3'(b));
      end

      early_write[b] = |capture_hit & early_access;
      late_write = |write_hit | |history_hit;

      // H-edge write-backs: design ones from the merged row, backdoor ones from the bank's copy of it
      if (write_hit[0]) begin
        write_row = window_row[0];
        command_source[b] = 2'b00;
      end else if (write_hit[1]) begin
        write_row = window_row[1];
        command_source[b] = 2'b01;
      end else if (history_hit[0]) begin
        write_row = merged_row[0];
        command_source[b] = 2'b10;
      end else begin
        write_row = merged_row[1];
        command_source[b] = 2'b11;
      end

      candidate_row = candidate_hit[0] ? backdoor_row[0] : backdoor_row[1];

      command_read[b] = |design_hit;
      command_write[b] = late_write | early_write[b];
      if (early_write[b]) command_source[b] = capture_hit[0] ? 2'b00 : 2'b01;

      // A backdoor half whose row is written back at its read edge skips the
      // read and takes the row from the history.
      command_backdoor_read[b] = |candidate_hit & ~late_write;
      bank_conflict[b] = |candidate_hit & late_write & (write_row != candidate_row);
      command_read_half[b] = design_hit[1] | candidate_hit[1];

      // A held-back backdoor write-back is two edges behind its merged row, so
      // the bank captures its half at the edge in between, early or not.
      command_capture[b] = |capture_hit;
      command_capture_half[b] = capture_hit[1];

      if (early_write[b]) begin
        command_address[b] = capture_hit[0] ? window_row[0] : window_row[1];
      end else if (design_read_slot) begin
        command_address[b] = design_hit[0] ? design_row[0] : design_row[1];
      end else if (late_write) begin
        command_address[b] = write_row;
      end else begin
        command_address[b] = candidate_row;
      end
    end
  end

  // admission
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_q <= 1'b0;
      conflict_q <= 1'b0;
      early_write_q <= '0;
    end else begin
      candidate_q <= mid_cycle_next & backdoor_valid;
      conflict_q <= |bank_conflict;
      early_write_q <= early_write;
    end
  end

  always_comb begin
    design_clash = 1'b0;
    for (int j = 0; j < 2; j++) begin
      for (int h = 0; h < 2; h++) begin
        if (backdoor_write_back && backdoor_use[j] && design_valid && design_write_back && design_use[h]
            && backdoor_bank[j] == design_bank[h]) begin
          design_clash = 1'b1;
        end
      end
    end
  end

  assign backdoor_admit = candidate_q & backdoor_valid & ~conflict_q & ~design_clash;

endmodule
