`timescale 1ns/1ps

// Counts the backdoor's slots, accesses and yields at the scheduler, over the run and the full-load window
module backdoor_monitor;

  localparam int RUN = 0;
  localparam int FULL_LOAD = 1;

  longint start_ns;
  longint end_ns;

  // Tallies, one entry a scope
  string scope_name [2] = '{"run", "full_load"};
  int slots [2] = '{0, 0};
  int offered [2] = '{0, 0};
  int accesses [2] = '{0, 0};
  int outside [2] = '{0, 0};
  int yields_design_write [2] = '{0, 0};
  int yields_design_clash [2] = '{0, 0};
  int yields_own_write [2] = '{0, 0};
  int lost [2] = '{0, 0};
  int unknown = 0;

  // State of the slot decided in the cycle before
  logic slot_q = 1'b0;
  logic waiting_q = 1'b0;
  logic design_write_q = 1'b0;
  logic own_write_q = 1'b0;

  initial begin
    if (!$value$plusargs("full_start_ns=%d", start_ns) || !$value$plusargs("full_end_ns=%d", end_ns)) begin
      $fatal(1, "backdoor_monitor: +full_start_ns and +full_end_ns are needed");
    end
  end

  // Bank conflicts of the waiting access, split by who writes the bank back.
  // They are taken from the bank commands rather than from conflict_q, so that
  // a fault in the scheduler's own conflict logic shows up as a lost slot.
  function automatic void conflicts(output logic design_write, output logic own_write);
    design_write = 1'b0;
    own_write = 1'b0;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 2; j++) begin
        if (bae_tb.dut.u_scheduler.backdoor_use[j] && bae_tb.dut.u_scheduler.backdoor_bank[j] == 3'(b)
            && bae_tb.dut.u_scheduler.command_write[b]
            && bae_tb.dut.u_scheduler.command_address[b] != bae_tb.dut.u_scheduler.backdoor_row[j]) begin
          if (bae_tb.dut.u_scheduler.command_source[b][1]) own_write = 1'b1;
          else design_write = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic design_clash();
    design_clash = 1'b0;
    for (int j = 0; j < 2; j++) begin
      for (int h = 0; h < 2; h++) begin
        if (bae_tb.dut.u_scheduler.backdoor_write_back && bae_tb.dut.u_scheduler.backdoor_use[j]
            && bae_tb.dut.u_scheduler.design_valid && bae_tb.dut.u_scheduler.design_write_back
            && bae_tb.dut.u_scheduler.design_use[h]
            && bae_tb.dut.u_scheduler.backdoor_bank[j] == bae_tb.dut.u_scheduler.design_bank[h]) begin
          design_clash = 1'b1;
        end
      end
    end
  endfunction

  // A slot is decided in a cycle with mid_cycle_next high, from the commands
  // that the banks get at its edge, and the access is admitted or held back in
  // the cycle after. We sample at the falling edge, where every input of the
  // scheduler has settled, because they all come from clk_core registers.
  always @(negedge bae_tb.dut.u_scheduler.clk) begin
    logic valid;
    logic admit;
    logic waiting;
    logic access;
    logic clash;
    logic design_write;
    logic own_write;
    bit in_window;

    valid = bae_tb.dut.u_scheduler.backdoor_valid;
    admit = bae_tb.dut.u_scheduler.backdoor_admit;
    if (bae_tb.dut.u_scheduler.reset_n !== 1'b1) begin
      slot_q = 1'b0;
      waiting_q = 1'b0;
    end else if ($isunknown({bae_tb.dut.u_scheduler.mid_cycle_next, valid, admit})) begin
      unknown++;
      slot_q = 1'b0;
      waiting_q = 1'b0;
    end else begin
      // The bench prints the window in whole ns, so either end may be off by one cycle
      in_window = $realtime >= start_ns * 1ns && $realtime < end_ns * 1ns;
      waiting = waiting_q & valid;
      access = admit & valid;
      clash = design_clash();

      for (int s = 0; s < 2; s++) begin
        if (s == FULL_LOAD && !in_window) continue;
        slots[s] += slot_q;
        offered[s] += waiting;
        accesses[s] += access;
        if (access && !waiting) outside[s]++;
        // A wait on the backdoor's own write-back of another row is a bank
        // conflict too, but not a yield to the design side, so it is kept apart.
        if (waiting && !access) begin
          if (design_write_q) yields_design_write[s]++;
          else if (clash) yields_design_clash[s]++;
          else if (own_write_q) yields_own_write[s]++;
          else lost[s]++;
        end
      end

      conflicts(design_write, own_write);
      slot_q = bae_tb.dut.u_scheduler.mid_cycle_next;
      waiting_q = bae_tb.dut.u_scheduler.mid_cycle_next & valid;
      design_write_q = design_write;
      own_write_q = own_write;
    end
  end

  // Report
  final begin
    for (int s = 0; s < 2; s++) begin
      string suffix;
      int yields;
      suffix = scope_name[s];
      yields = yields_design_write[s] + yields_design_clash[s] + yields_own_write[s];
      $display("CHECK backdoor_slots_%s %0d - PASS", suffix, slots[s]);
      $display("CHECK backdoor_slots_offered_%s %0d - PASS", suffix, offered[s]);
      $display("CHECK backdoor_accesses_%s %0d - PASS", suffix, accesses[s]);
      if (slots[s] == 0) begin
        $display("CHECK backdoor_accesses_per_kslot_%s none 1000 FAIL", suffix);
      end else begin
        $display("CHECK backdoor_accesses_per_kslot_%s %0d 1000 %s", suffix, accesses[s] * 1000 / slots[s],
                 accesses[s] <= slots[s] ? "PASS" : "FAIL");
      end
      $display("CHECK backdoor_accesses_outside_slots_%s %0d 0 %s", suffix, outside[s],
               outside[s] == 0 ? "PASS" : "FAIL");
      $display("CHECK backdoor_yields_%s %0d - PASS", suffix, yields);
      $display("note: %s yields %0d on a design write-back, %0d on a design clash, %0d on an own write-back",
               suffix, yields_design_write[s], yields_design_clash[s], yields_own_write[s]);
      $display("CHECK backdoor_slots_lost_%s %0d 0 %s", suffix, lost[s], lost[s] == 0 ? "PASS" : "FAIL");
    end
    $display("CHECK backdoor_unknown_samples %0d 0 %s", unknown, unknown == 0 ? "PASS" : "FAIL");
  end

endmodule
