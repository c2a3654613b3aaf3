`timescale 1ns/1ps

// Busia-BAE top-level testbench
module bae_tb;
  import bae_model_pkg::*;

  localparam int ERROR_LIMIT = 20;

  localparam logic [3:0] RESET_CORE = 4'b0001;
  localparam logic [3:0] RESET_EMU = 4'b0010;
  localparam logic [3:0] RESET_HOST = 4'b0100;
  localparam logic [3:0] RESET_RING = 4'b1000;
  localparam logic [3:0] RESET_ALL = 4'b1111;

  // Clocks
  real period_ns = 0.909;
  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_host = 1'b0;
  logic clk_ring = 1'b0;

  // Resets fall just after time zero, ahead of the first clock edge
  logic rst_core_n = 1'b1;
  logic rst_emu_n = 1'b1;
  logic rst_host_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic         emu_req_valid;
  logic         emu_req_ready;
  logic         emu_req_write;
  logic [7:0]   emu_req_memory;
  logic [22:0]  emu_req_index;
  logic [127:0] emu_req_wdata;
  logic         emu_rsp_valid;
  logic [127:0] emu_rsp_rdata;

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_command;
  logic [127:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic         host_rsp_reset;
  logic [127:0] host_rsp_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_header;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_header;
  logic [31:0]  ring_out_data;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // clk_emu toggles with every rising clk_core edge, in the same statement group, so aligned edges share a time step
  int core_ps = 909;
  int core_low_ps = 455;

  initial begin : core_and_emu_clocks
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    core_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_low_ps = core_ps - core_ps / 2;
    high_ns = (core_ps / 2) / 1000.0;
    low_ns = core_low_ps / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_emu = !clk_emu;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin : host_clock
    #0.313;
    forever #1.25 clk_host = !clk_host;
  end

  initial begin : ring_clock
    #1.777;
    forever #5 clk_ring = !clk_ring;
  end

  bae dut (
    .clk_core         (clk_core),
    .clk_emu          (clk_emu),
    .clk_host         (clk_host),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_emu_n        (rst_emu_n),
    .rst_host_n       (rst_host_n),
    .rst_ring_n       (rst_ring_n),
    .emu_req_valid    (emu_req_valid),
    .emu_req_ready    (emu_req_ready),
    .emu_req_write    (emu_req_write),
    .emu_req_memory   (emu_req_memory),
    .emu_req_index    (emu_req_index),
    .emu_req_wdata    (emu_req_wdata),
    .emu_rsp_valid    (emu_rsp_valid),
    .emu_rsp_rdata    (emu_rsp_rdata),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_command (host_req_command),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_reset   (host_rsp_reset),
    .host_rsp_data    (host_rsp_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_header   (ring_in_header),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_header  (ring_out_header),
    .ring_out_data    (ring_out_data),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  bae_emu_agent u_emu (
    .clk_emu        (clk_emu),
    .rst_core_n     (rst_core_n),
    .rst_emu_n      (rst_emu_n),
    .emu_req_valid  (emu_req_valid),
    .emu_req_ready  (emu_req_ready),
    .emu_req_write  (emu_req_write),
    .emu_req_memory (emu_req_memory),
    .emu_req_index  (emu_req_index),
    .emu_req_wdata  (emu_req_wdata),
    .emu_rsp_valid  (emu_rsp_valid),
    .emu_rsp_rdata  (emu_rsp_rdata)
  );

  bae_host_agent u_host (
    .clk_host         (clk_host),
    .rst_core_n       (rst_core_n),
    .rst_host_n       (rst_host_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_command (host_req_command),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_reset   (host_rsp_reset),
    .host_rsp_data    (host_rsp_data)
  );

  bae_ring_agent u_ring (
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data)
  );

  // Errors and the end of a run

  int bench_errors = 0;
  string test_name = "random";
  bit test_ready = 1'b0;

  function automatic void fail(string message);
    bench_errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + u_emu.error_count + u_host.error_count + u_ring.error_count;
  endfunction

  task automatic finish_run();
    int errors;
    errors = total_errors();
    $display("%t %s: %0d design requests, %0d backdoor commands, %0d ring packets passed, %0d errors", $realtime,
             test_name, u_emu.accepted, u_host.commands_done, u_ring.transit_passed, errors);
    $display("FIGURE cycles %0d", u_emu.cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin : error_limit
    forever begin
      #1000;
      if (total_errors() >= ERROR_LIMIT) begin
        $display("%t stopping after %0d errors", $realtime, total_errors());
        finish_run();
      end
    end
  end

  // Scan is idle in functional mode
  longint core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle++;
    if (core_cycle > 3 && scan_out !== '0) fail($sformatf("scan_out is %h in functional mode", scan_out));
  end

  bit idle_junk = 1'b1;
  always @(posedge clk_ring) scan_in <= idle_junk ? 16'($urandom) : '0;

  // Resets

  realtime core_minimum = 80ns;
  realtime emu_minimum = 29.088ns;
  realtime host_minimum = 40ns;
  realtime ring_minimum = 80ns;

  // The design port's assertions in the RTL judge the tile once its reset has acted. From a random start the
  // port's registers, and the reset synchronizer's plain stages, can show a known phase with the reset released
  // until the reset reaches the logic. So every assertion is held off until rst_core_n or rst_emu_n, which both
  // reset that port, has been applied once: from the fourth rising clk_core edge after the pin falls, when the
  // port is in reset (Resets), the assertions are on and stay on.
  initial begin : assertions_after_reset
    $assertoff;
    wait (rst_core_n === 1'b0 || rst_emu_n === 1'b0);
    repeat (4) @(posedge clk_core);
    $asserton;
  end

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(rst_core_n or rst_emu_n or rst_host_n or rst_ring_n)
    if (trace) $display("%t trace resets core %b emu %b host %b ring %b", $realtime, rst_core_n, rst_emu_n, rst_host_n,
                        rst_ring_n);

  // True within a few picoseconds of any clock edge; reset pins never change there, to avoid a race with the sampling
  function automatic bit near_clock_edge();
    real now_ns;
    longint now_ps;
    longint offsets [4];
    longint periods [4];
    // Copied first, because Verilator truncates $realtime inside an expression
    now_ns = $realtime;
    now_ps = longint'($rtoi(now_ns * 1000.0 + 0.5));
    offsets = '{0, core_low_ps, 313, 1777};
    periods = '{core_ps, core_ps, 1250, 5000};
    for (int c = 0; c < 4; c++) begin
      longint phase;
      phase = (now_ps - offsets[c]) % periods[c];
      if (phase < 0) phase += periods[c];
      if (phase <= 3 || phase >= periods[c] - 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge()) #0.007;
  endtask

  task automatic assert_resets(logic [3:0] which);
    clear_of_edges();
    if (which[0]) rst_core_n = 1'b0;
    if (which[1]) rst_emu_n = 1'b0;
    if (which[2]) rst_host_n = 1'b0;
    if (which[3]) rst_ring_n = 1'b0;
  endtask

  task automatic release_resets(logic [3:0] which);
    clear_of_edges();
    if (which[0]) rst_core_n = 1'b1;
    if (which[1]) rst_emu_n = 1'b1;
    if (which[2]) rst_host_n = 1'b1;
    if (which[3]) rst_ring_n = 1'b1;
  endtask

  // Each chosen reset at its minimum length, all falling together
  task automatic run_minimum_resets(logic [3:0] which);
    realtime lengths [4];
    realtime start;
    realtime elapsed;
    lengths = '{core_minimum, emu_minimum, host_minimum, ring_minimum};
    assert_resets(which);
    start = $realtime;
    elapsed = 0;
    for (int released = 0; released < 4; released++) begin
      int next;
      next = -1;
      for (int r = 0; r < 4; r++)
        if (which[r] && (next < 0 || lengths[r] < lengths[next])) next = r;
      if (next < 0) break;
      // Two resets of one length come due together, and the wait for a quiet edge can then leave a negative delay
      if (lengths[next] > elapsed) #(lengths[next] - elapsed);
      release_resets(4'(1 << next));
      elapsed = $realtime;
      elapsed -= start;
      which[next] = 1'b0;
    end
  endtask

  // Ports come back: ready, the reset beat taken and the ring answering
  task automatic run_recover(logic [3:0] which);
    if (which[0] || which[1]) u_emu.wait_ready();
    if (which[0] || which[2]) u_host.wait_reset_beat();
    if (which[3]) repeat (4) @(posedge clk_ring);
  endtask

  // Storage plan and contents

  task automatic define_memory(int memory, int width, int depth, int fold_field, owner_t owner, int base_bank = -1);
    logic [63:0] descriptor;
    bit taken;
    if (base_bank < 0) base_bank = $urandom_range(BANKS - 1);
    descriptor = model.allocate(width, depth, fold_field, base_bank);
    if (descriptor == '0) begin
      fail($sformatf("no room for memory %0d", memory));
      return;
    end
    u_ring.write_descriptor(memory, descriptor, taken);
    if (!taken) fail($sformatf("descriptor %h for memory %0d was refused", descriptor, memory));
    model.plan_memory(memory, owner);
  endtask

  task automatic run_standard_plan();
    int memories [11][5] = '{
      '{1, 8, 256, 1, OWNER_DESIGN},
      '{2, 24, 200, 2, OWNER_SPLIT},
      '{3, 128, 64, 3, OWNER_SPLIT},
      '{0, 1, 300, 1, OWNER_DESIGN},
      '{5, 100, 100, 2, OWNER_HOST},
      '{6, 37, 150, 1, OWNER_SPLIT},
      '{7, 64, 128, 3, OWNER_HOST},
      '{200, 13, 333, 2, OWNER_DESIGN},
      '{255, 127, 40, 1, OWNER_SPLIT},
      '{40, 128, 256, 3, OWNER_HOST},
      '{-1, 0, 0, 0, 0}
    };
    for (int m = 0; memories[m][0] >= 0; m++)
      define_memory(memories[m][0], memories[m][1], memories[m][2], memories[m][3], owner_t'(memories[m][4]));
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Every planned word gets a known value through the backdoor
  task automatic run_fill_storage();
    foreach (model.plan[p]) begin
      logic [127:0] words [$];
      for (int i = 0; i < model.plan[p].depth; i++) words.push_back(random_word());
      void'(u_host.write_burst(model.plan[p].memory, 0, words));
    end
    u_host.wait_idle();
  endtask

  // Every planned word read back through the backdoor and compared
  task automatic run_check_storage(string where);
    int errors_before;
    errors_before = total_errors();
    foreach (model.plan[p]) void'(u_host.read_burst(model.plan[p].memory, 0, model.plan[p].depth));
    u_host.wait_idle();
    if (total_errors() != errors_before) fail($sformatf("storage check %s failed", where));
  endtask

  // Words left uncertain by a reset are read back, checked against their candidates and taken as they are
  task automatic run_resync();
    longint keys [$];
    int ids [$];
    foreach (model.candidates[key]) keys.push_back(key);
    foreach (keys[k]) ids.push_back(u_host.read_burst(int'(keys[k] >> 32), keys[k] & 32'hffffffff, 1));
    u_host.wait_idle();
    foreach (ids[k]) begin
      if (u_host.commands[ids[k]].aborted || u_host.commands[ids[k]].received.size() != 1) continue;
      model.adopt(int'(keys[k] >> 32), keys[k] & 32'hffffffff, u_host.commands[ids[k]].received[0]);
    end
  endtask

  task automatic run_quiesce();
    u_emu.random_traffic = 1'b0;
    host_traffic = 1'b0;
    u_ring.transit_percent = 0;
    u_emu.wait_idle();
    wait_host_traffic_stopped();
    u_host.wait_idle();
    u_ring.wait_idle();
  endtask

  // Random backdoor traffic on words the host owns

  bit host_traffic = 1'b0;
  bit host_traffic_running = 1'b0;
  int host_range_percent = 0;
  int host_burst_limit = 24;

  function automatic bit host_word(int p, longint index);
    return !model.design_owns(p, index);
  endfunction

  // Runs while host_traffic is set
  initial begin : host_traffic_process
    forever begin
      while (!host_traffic) @(posedge clk_host);
      host_traffic_running = 1'b1;
      while (host_traffic) begin
        int p;
        longint start;
        longint count;
        int tries;
        if (u_host.pending.size() >= 4) begin
          @(posedge clk_host);
          continue;
        end
        tries = 0;
        do begin
          p = $urandom_range(model.plan.size() - 1);
          tries++;
        end while (model.plan[p].owner == OWNER_DESIGN && tries < 20);
        if (model.plan[p].owner == OWNER_DESIGN) begin
          @(posedge clk_host);
          continue;
        end
        if (model.plan[p].owner == OWNER_HOST && $urandom_range(99) < host_range_percent) begin
          start = model.plan[p].depth - $urandom_range(3);
          count = $urandom_range(6, 1);
        end else if (model.plan[p].owner == OWNER_SPLIT) begin
          longint group;
          group = 2 * $urandom_range(model.plan[p].depth / 16 - 1) + 1;
          start = group * 8 + $urandom_range(7);
          count = $urandom_range(group * 8 + 8 - start, 1);
          if (start + count > model.plan[p].depth) count = model.plan[p].depth - start;
          if (count < 1) begin
            @(posedge clk_host);
            continue;
          end
        end else begin
          start = $urandom_range(model.plan[p].depth - 1);
          count = $urandom_range(host_burst_limit, 1);
          if (start + count > model.plan[p].depth) count = model.plan[p].depth - start;
        end
        if ($urandom_range(1)) begin
          logic [127:0] words [$];
          words.delete();
          for (longint j = 0; j < count; j++) words.push_back(random_word());
          void'(u_host.write_burst(model.plan[p].memory, start, words));
        end else begin
          void'(u_host.read_burst(model.plan[p].memory, start, count));
        end
        repeat ($urandom_range(3)) @(posedge clk_host);
      end
      host_traffic_running = 1'b0;
    end
  end

  task automatic start_host_traffic();
    host_traffic = 1'b1;
    while (!host_traffic_running) @(posedge clk_host);
  endtask

  task automatic wait_host_traffic_stopped();
    while (host_traffic_running) @(posedge clk_host);
  endtask

  task automatic start_traffic(int write_percent = 50, int range_percent = 2);
    u_emu.write_percent = write_percent;
    u_emu.range_percent = range_percent;
    u_emu.random_traffic = 1'b1;
    start_host_traffic();
    u_ring.transit_percent = 30;
  endtask

  // Power-up and the checks every run starts with

  // Resets fall together and rise one by one, 100 ns to 120 ns later
  task automatic power_up();
    logic [31:0] config_value;
    realtime hold;
    realtime release_at [4];
    realtime start;
    logic [3:0] held;
    hold = 100ns;
    #0.2;
    assert_resets(RESET_ALL);
    start = $realtime;
    for (int r = 0; r < 4; r++) release_at[r] = hold + $urandom_range(20) * 1ns;
    held = RESET_ALL;
    while (held != '0) begin
      realtime next;
      realtime elapsed;
      logic [3:0] due;
      next = -1;
      for (int r = 0; r < 4; r++)
        if (held[r] && (next < 0 || release_at[r] < next)) next = release_at[r];
      due = '0;
      for (int r = 0; r < 4; r++)
        if (held[r] && release_at[r] == next) due[r] = 1'b1;
      elapsed = $realtime;
      elapsed -= start;
      if (next > elapsed) #(next - elapsed);
      release_resets(due);
      held &= ~due;
    end
    recover(RESET_ALL);
    u_ring.read_register(REG_CONFIG, config_value);
    if (config_value[15:8] !== 8'd8 || config_value[31:16] !== '0 || !(config_value[7:0] inside {8'd2, 8'd3, 8'd4}))
      fail($sformatf("CONFIG reads %h", config_value));
    else model.set_slices(config_value[7:0]);
  endtask

  task automatic run_check_register_reset_values();
    logic [31:0] value;
    u_ring.read_register(REG_DESC_INDEX, value);
    if (value !== '0) fail($sformatf("DESC_INDEX resets to %h", value));
    u_ring.read_register(REG_DESC_DATA_LOW, value);
    if (value !== '0) fail($sformatf("DESC_DATA_LOW resets to %h", value));
    u_ring.read_register(REG_DESC_DATA_HIGH, value);
    if (value !== '0) fail($sformatf("DESC_DATA_HIGH resets to %h", value));
    u_ring.read_register(REG_DESC_COMMAND, value);
    if (value !== '0) fail($sformatf("DESC_COMMAND resets to %h", value));
    u_ring.read_register(REG_ERROR, value);
    if (value !== '0) fail($sformatf("ERROR resets to %h", value));
  endtask

  task automatic run_for(realtime length);
    #(length);
  endtask

  // Multi-step tasks run in one server process, so that each exists once in the compiled bench

  typedef enum int {
    STEP_RESETS, STEP_RECOVER, STEP_PLAN, STEP_FILL, STEP_CHECK_STORAGE, STEP_RESYNC, STEP_QUIESCE,
    STEP_REGISTER_RESET_VALUES, STEP_DESIGN_IDLE, STEP_HOST_IDLE, STEP_HOST_COMMAND, STEP_CHECK_ERRORS
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int argument;
    string where;
  } step_t;

  step_t steps [$];
  int steps_issued = 0;
  int steps_done = 0;
  event step_wake;
  event step_finished;

  initial begin : step_server
    forever begin
      step_t next;
      while (steps.size() == 0) @(step_wake);
      next = steps.pop_front();
      case (next.kind)
        STEP_RESETS: run_minimum_resets(4'(next.argument));
        STEP_RECOVER: run_recover(4'(next.argument));
        STEP_PLAN: run_standard_plan();
        STEP_FILL: run_fill_storage();
        STEP_CHECK_STORAGE: run_check_storage(next.where);
        STEP_RESYNC: run_resync();
        STEP_QUIESCE: run_quiesce();
        STEP_REGISTER_RESET_VALUES: run_check_register_reset_values();
        STEP_DESIGN_IDLE: u_emu.wait_idle();
        STEP_HOST_IDLE: u_host.wait_idle();
        STEP_HOST_COMMAND: u_host.wait_command(next.argument);
        default: u_ring.check_errors(next.where);
      endcase
      steps_done++;
      -> step_finished;
    end
  end

  // A posted step lets the caller go on while the server runs it. Tasks use this in place of fork, because a
  // fork inside a task fails to compile in Verilator once C functions are split.
  task automatic post_step(output int ticket, input step_kind_t kind, input int argument = 0, input string where = "");
    step_t next;
    next.kind = kind;
    next.argument = argument;
    next.where = where;
    steps.push_back(next);
    ticket = ++steps_issued;
    -> step_wake;
  endtask

  task automatic wait_step(int ticket);
    while (steps_done < ticket) @(step_finished);
  endtask

  task automatic step(step_kind_t kind, int argument = 0, string where = "");
    int ticket;
    post_step(ticket, kind, argument, where);
    wait_step(ticket);
  endtask

  task automatic minimum_resets(logic [3:0] which);
    step(STEP_RESETS, which);
  endtask

  task automatic recover(logic [3:0] which);
    step(STEP_RECOVER, which);
  endtask

  task automatic standard_plan();
    step(STEP_PLAN);
  endtask

  task automatic fill_storage();
    step(STEP_FILL);
  endtask

  task automatic check_storage(string where);
    step(STEP_CHECK_STORAGE, 0, where);
  endtask

  task automatic resync();
    step(STEP_RESYNC);
  endtask

  task automatic quiesce();
    step(STEP_QUIESCE);
  endtask

  task automatic check_register_reset_values();
    step(STEP_REGISTER_RESET_VALUES);
  endtask

  task automatic design_idle();
    step(STEP_DESIGN_IDLE);
  endtask

  task automatic host_idle();
    step(STEP_HOST_IDLE);
  endtask

  task automatic host_command(int id);
    step(STEP_HOST_COMMAND, id);
  endtask

  task automatic check_errors(string where);
    step(STEP_CHECK_ERRORS, 0, where);
  endtask

  // Tests

  // Directed traffic

  function automatic int plan_index(int memory);
    foreach (model.plan[p]) if (model.plan[p].memory == memory) return p;
    return -1;
  endfunction

  task automatic wait_design_taken(longint target);
    do begin
      @(posedge clk_emu);
      #0.05;
    end while (u_emu.accepted < target);
  endtask

  // A reset that starts a chosen number of core cycles after the edge that took a design write
  task automatic design_sweep(logic [3:0] which, int memory, int first_index);
    for (int k = 0; k < 16; k++) begin
      longint target;
      design_idle();
      target = u_emu.accepted + 1;
      u_emu.push(1'b1, memory, first_index + 2 * k, random_word());
      u_emu.push(1'b0, memory, first_index + 2 * k + 1);
      u_emu.push(1'b0, memory, first_index + 2 * k);
      wait_design_taken(target);
      #(k * period_ns + 0.15);
      minimum_resets(which);
      recover(which);
      design_idle();
      host_idle();
      resync();
    end
  endtask

  // A reset that starts a chosen number of core cycles after a backdoor data beat was taken
  task automatic backdoor_sweep(logic [3:0] which, int memory, int steps, real step_ns);
    for (int k = 0; k < steps; k++) begin
      logic [127:0] words [$];
      int id;
      host_idle();
      words.delete();
      words.push_back(random_word());
      id = u_host.write_burst(memory, 4 * k, words);
      do begin
        @(posedge clk_host);
        #0.05;
      end while (u_host.beats.size() > 0);
      #(k * step_ns + 0.15);
      minimum_resets(which);
      recover(which);
      host_idle();
      resync();
    end
  endtask

  // Design reads of index 0 in every clk_emu cycle while feed_memory is set
  int feed_memory = -1;

  initial begin : design_read_feed
    forever begin
      @(posedge clk_emu);
      if (feed_memory >= 0 && u_emu.requests.size() < 2) u_emu.push(1'b0, feed_memory, 0);
    end
  end

  // Straddling words of a memory whose low half lies in the given bank
  function automatic void straddling_words(int memory, int bank, ref longint indices [$]);
    indices.delete();
    for (longint i = 0; i < model.depth(memory); i++) begin
      int low;
      int high;
      word_banks(memory, i, low, high);
      if (high >= 0 && low == bank) indices.push_back(i);
    end
  endfunction

  // One-word writes to straddling words, with the design side reading one bank of their pair in every cycle. The
  // reset of write k falls k core cycles after its data beat is taken. The sweep stops at the first write whose
  // status beat arrives before its reset, so it spans the path from beat to banks without knowing its length.
  task automatic straddle_sweep(int host_memory, longint indices [$], int design_memory);
    int ids [$];
    int swept;
    bit outran;
    feed_memory = design_memory;
    swept = 0;
    outran = 1'b0;
    while (swept < indices.size() && !outran) begin
      logic [127:0] words [$];
      int id;
      host_idle();
      words.push_back(random_word());
      id = u_host.write_burst(host_memory, indices[swept], words);
      do begin
        @(posedge clk_host);
        #0.05;
      end while (u_host.beats.size() > 0);
      #(swept * period_ns + 0.15);
      minimum_resets(RESET_CORE);
      recover(RESET_CORE);
      outran = !u_host.commands[id].aborted;
      swept++;
    end
    if (!outran)
      fail($sformatf("all %0d writes to memory %0d were cut, so the sweep may end short of the banks", swept,
                     host_memory));

    // Old or new word, never a mix
    host_idle();
    foreach (indices[k]) if (k < swept) ids.push_back(u_host.read_burst(host_memory, indices[k], 1));
    host_idle();
    foreach (ids[k]) begin
      candidate_t values [$];
      if (u_host.commands[ids[k]].aborted || u_host.commands[ids[k]].received.size() != 1) begin
        fail($sformatf("memory %0d index %0d was not read back", host_memory, indices[k]));
        continue;
      end
      model.possible(host_memory, indices[k], values);
      if (!model.among(u_host.commands[ids[k]].received[0], values, width_mask(model.width(host_memory))))
        fail($sformatf("memory %0d index %0d torn by a core reset %0d core cycles after its data beat", host_memory,
                       indices[k], k));
      model.adopt(host_memory, indices[k], u_host.commands[ids[k]].received[0]);
    end
    $display("%t note: %0d reset offsets in memory %0d with design reads in memory %0d", $realtime, swept,
             host_memory, design_memory);
    feed_memory = -1;
    design_idle();
  endtask

  // Descriptor write whose command starts just before a reset; returns the old entry and the one written
  task automatic descriptor_under_reset(int memory, logic [3:0] which, int ring_cycles, output logic [63:0] prior,
                                        output logic [63:0] after);
    prior = model.descriptors[memory];
    after = prior ^ 64'hA5A5_0000_0000_0000;
    void'(u_ring.post_write(REG_DESC_INDEX, memory));
    void'(u_ring.post_write(REG_DESC_DATA_LOW, after[31:0]));
    void'(u_ring.post_write(REG_DESC_DATA_HIGH, after[63:32]));
    void'(u_ring.post_write(REG_DESC_COMMAND, DESC_COMMAND_WRITE));
    do begin
      @(posedge clk_ring);
      #0.05;
    end while (u_ring.flits.size() > 0);
    repeat (ring_cycles) @(posedge clk_ring);
    #1;
    minimum_resets(which);
  endtask

  task automatic adopt_descriptor(int memory, logic [63:0] prior, logic [63:0] after);
    logic [63:0] value;
    u_ring.read_descriptor(memory, value);
    if (value !== prior && value !== after)
      fail($sformatf("descriptor %0d reads %h after the reset, neither %h nor %h", memory, value, prior, after));
    else if (value === after) model.descriptors[memory] = value;
  endtask

  // Throughput of one long backdoor burst, in word accesses per 1,000 slots of two core cycles
  function automatic int burst_rate(int id);
    real slots;
    slots = (u_host.commands[id].finished - u_host.commands[id].started) / (2.0 * period_ns * 1ns);
    return $rtoi(u_host.commands[id].count * 1000.0 / slots);
  endfunction

  // Design word against backdoor words in its banks

  // Banks of a word's window, high being -1 for a word that does not straddle
  function automatic void word_banks(int memory, longint index, output int low, output int high);
    location_t place;
    place = model.locate(memory, index);
    low = place.bank_low;
    high = (place.offset + model.width(memory) > model.row_bits) ? place.bank_high : -1;
  endfunction

  function automatic void word_rows(int memory, longint index, output int low, output int high);
    location_t place;
    place = model.locate(memory, index);
    low = model.global_row(place.bank_low, place.row_low);
    high = model.global_row(place.bank_high, place.row_high);
  endfunction

  function automatic bit shares_bank(int memory, longint index, int design_low, int design_high);
    int low;
    int high;
    word_banks(memory, index, low, high);
    return low inside {design_low, design_high} || (high >= 0 && high inside {design_low, design_high});
  endfunction

  // First word of a memory that straddles two rows, skipping one whose low bank is given
  function automatic longint straddling_word(int memory, int skip_bank = -1);
    for (longint i = 0; i < model.depth(memory); i++) begin
      int low;
      int high;
      word_banks(memory, i, low, high);
      if (high >= 0 && low != skip_bank) return i;
    end
    return -1;
  endfunction

  // Single-word backdoor writes that share a bank with the design word but not its rows, taken in turn from each
  // way in which the window halves meet. The design word is written every third cycle, so the backdoor finds free
  // slots just before and just after a design write, and random gaps between host beats move it across them.
  task automatic bank_shared_rows(int design_memory, longint design_index, int host_memory);
    int design_low;
    int design_high;
    int rows [$];
    longint indices [$];
    longint groups [int][$];
    realtime limit;
    word_banks(design_memory, design_index, design_low, design_high);
    begin
      int low;
      int high;
      word_rows(design_memory, design_index, low, high);
      rows.push_back(low);
      rows.push_back(high);
    end
    for (longint i = 0; i < model.depth(host_memory); i++) begin
      int low;
      int high;
      int pairing;
      if (!shares_bank(host_memory, i, design_low, design_high)) continue;
      word_rows(host_memory, i, low, high);
      if (low inside {rows} || high inside {rows}) continue;
      word_banks(host_memory, i, low, high);
      pairing = {low == design_low, low == design_high, high == design_low, high == design_high};
      groups[pairing].push_back(i);
    end
    while (indices.size() < 16 && groups.size() > 0) begin
      int emptied [$];
      foreach (groups[pairing]) begin
        if (indices.size() < 16) indices.push_back(groups[pairing].pop_front());
        if (groups[pairing].size() == 0) emptied.push_back(pairing);
      end
      foreach (emptied[e]) groups.delete(emptied[e]);
    end
    if (indices.size() < 6) fail($sformatf("memory %0d has only %0d words beside the design word", host_memory,
                                           indices.size()));
    foreach (indices[k]) begin
      logic [127:0] words [$];
      words.push_back(random_word());
      void'(u_host.write_burst(host_memory, indices[k], words));
    end
    u_host.request_gap_percent = 25;
    limit = $realtime + 4us;
    while (!u_host.idle() && $realtime < limit) begin
      if (u_emu.requests.size() < 4) begin
        u_emu.push(1'b1, design_memory, design_index, random_word());
        u_emu.push_idle(2);
      end
      @(posedge clk_emu);
    end
    u_host.request_gap_percent = 0;
    design_idle();
    host_idle();
    u_emu.push(1'b0, design_memory, design_index);
    foreach (indices[k]) u_emu.push(1'b0, host_memory, indices[k]);
    void'(u_host.read_burst(host_memory, 0, model.depth(host_memory)));
    design_idle();
    host_idle();
  endtask

  // Backdoor bursts clear of the design word's banks must not wait for its writes. Each burst ends just before a
  // word in those banks, so that whatever index a command leaves behind points into them.
  task automatic bank_busy_beside(int design_memory, longint design_index, int host_memory);
    int design_low;
    int design_high;
    realtime limit;
    int bursts;
    longint start;
    word_banks(design_memory, design_index, design_low, design_high);
    bursts = 0;
    start = 0;
    while (bursts < 8 && start < model.depth(host_memory) - 1) begin
      longint count;
      count = 0;
      for (longint c = 1; c <= 4 && count == 0; c++) begin
        if (start + c >= model.depth(host_memory)) break;
        if (shares_bank(host_memory, start + c - 1, design_low, design_high)) break;
        if (shares_bank(host_memory, start + c, design_low, design_high)) count = c;
      end
      if (count == 0) begin
        start++;
        continue;
      end
      begin
        logic [127:0] words [$];
        for (longint j = 0; j < count; j++) words.push_back(random_word());
        void'(u_host.write_burst(host_memory, start, words));
        void'(u_host.read_burst(host_memory, start, count));
      end
      bursts += 2;
      start += count + 1;
    end
    if (bursts < 4) fail($sformatf("memory %0d leaves no bursts beside the design word", host_memory));
    limit = $realtime + 3us;
    while (!u_host.idle() && $realtime < limit) begin
      if (u_emu.requests.size() < 4) u_emu.push(1'b1, design_memory, design_index, random_word());
      @(posedge clk_emu);
    end
    if (!u_host.idle())
      fail($sformatf("backdoor bursts clear of banks %0d and %0d stalled behind design writes", design_low,
                     design_high));
    design_idle();
    host_idle();
  endtask

  // First word of a memory that lies within one row
  function automatic longint single_row_word(int memory);
    for (longint i = 0; i < model.depth(memory); i++) begin
      int low;
      int high;
      word_banks(memory, i, low, high);
      if (high < 0) return i;
    end
    return -1;
  endfunction

  // Design stream first, then the backdoor writes behind it. Every eighth slot reads the design word instead of
  // writing it, so that one backdoor slot is left free of design write-backs just ahead of the next design write.
  // A backdoor write admitted there must still come out whole. We stop the stream after 400 ns, because the
  // backdoor may yield to it for as long as it lasts.
  task automatic backdoor_writes_under_stream(int design_memory, longint design_index, int host_memory,
                                              longint indices [$]);
    longint target;
    bit queued;
    int slot;
    realtime stop;
    target = u_emu.accepted + 1;
    queued = 1'b0;
    slot = 0;
    stop = $realtime + 400ns;
    while ($realtime < stop) begin
      if (u_emu.requests.size() < 4) begin
        if (slot % 8 == 7) u_emu.push(1'b0, design_memory, design_index);
        else u_emu.push(1'b1, design_memory, design_index, random_word());
        slot++;
      end
      if (!queued && u_emu.accepted >= target) begin
        foreach (indices[k]) begin
          logic [127:0] words [$];
          words.push_back(random_word());
          void'(u_host.write_burst(host_memory, indices[k], words));
        end
        queued = 1'b1;
      end
      @(posedge clk_emu);
    end
    design_idle();
    host_idle();

    // Every status beat came back, so each word must hold its new value
    u_emu.push(1'b0, design_memory, design_index);
    foreach (indices[k]) void'(u_host.read_burst(host_memory, indices[k], 1));
    design_idle();
    host_idle();
  endtask

  // Single-word backdoor writes to other rows of the design word's bank while the design side writes that word in
  // every cycle. Some of them straddle into the bank from the bank before it and the others start in it.
  task automatic bank_written_every_cycle(int design_memory, longint design_index, int host_memory);
    int bank;
    int design_high;
    int rows [$];
    longint from_below [$];
    longint from_bank [$];
    longint indices [$];
    if (design_index < 0) begin
      fail($sformatf("memory %0d has no word within one row", design_memory));
      return;
    end
    word_banks(design_memory, design_index, bank, design_high);
    begin
      int low;
      int high;
      word_rows(design_memory, design_index, low, high);
      rows.push_back(low);
      rows.push_back(high);
    end

    // Words beside the design word's rows
    for (longint i = 0; i < model.depth(host_memory); i++) begin
      int low;
      int high;
      word_rows(host_memory, i, low, high);
      if (low inside {rows} || high inside {rows}) continue;
      word_banks(host_memory, i, low, high);
      if (high == bank) from_below.push_back(i);
      else if (low == bank) from_bank.push_back(i);
    end
    if (from_below.size() < 3 || from_bank.size() < 3)
      fail($sformatf("memory %0d has %0d words straddling into bank %0d and %0d starting in it, too few",
                     host_memory, from_below.size(), bank, from_bank.size()));
    while (indices.size() < 12 && (from_below.size() > 0 || from_bank.size() > 0)) begin
      if (from_below.size() > 0) indices.push_back(from_below.pop_front());
      if (from_bank.size() > 0) indices.push_back(from_bank.pop_front());
    end

    backdoor_writes_under_stream(design_memory, design_index, host_memory, indices);
    $display("%t note: %0d backdoor writes in bank %0d beside design writes in every cycle", $realtime,
             indices.size(), bank);
  endtask

  // Words of a memory whose window runs from one given bank into another
  function automatic void words_between(int memory, int low_bank, int high_bank, ref longint indices [$]);
    indices.delete();
    for (longint i = 0; i < model.depth(memory); i++) begin
      int low;
      int high;
      word_banks(memory, i, low, high);
      if (low == low_bank && high == high_bank) indices.push_back(i);
    end
  endfunction

  // The design word straddles from the bank below into the given bank, and the backdoor words straddle from the
  // bank above into it. Only the two upper halves share a bank, so the clash between them is the one thing that
  // must hold these backdoor writes back.
  task automatic upper_halves_written_every_cycle(int design_memory, int host_memory, int bank);
    int below;
    int above;
    longint design_words [$];
    longint indices [$];
    below = (bank + BANKS - 1) % BANKS;
    above = (bank + 1) % BANKS;
    words_between(design_memory, below, bank, design_words);
    words_between(host_memory, above, bank, indices);
    if (design_words.size() == 0 || indices.size() < 4) begin
      fail($sformatf("memories %0d and %0d have %0d and %0d words with upper halves in bank %0d, clash not checked",
                     design_memory, host_memory, design_words.size(), indices.size(), bank));
      return;
    end
    while (indices.size() > 8) void'(indices.pop_back());

    backdoor_writes_under_stream(design_memory, design_words[0], host_memory, indices);
    $display("%t note: %0d backdoor writes meeting design writes only in the upper half in bank %0d", $realtime,
             indices.size(), bank);
  endtask

  // Every width from 1 to 128 on the same rows, written and read through both ports. Write words carry random
  // bits above the width, and each word is read with its neighbours.
  task automatic width_sweep(int memory);
    logic [127:0] words [$];
    define_memory(memory, 128, 24, 1, OWNER_HOST);
    for (int i = 0; i < 24; i++) words.push_back(random_word());
    void'(u_host.write_burst(memory, 0, words));
    host_idle();
    for (int width = 1; width <= 128; width++) begin
      descriptor_t entry;
      bit taken;
      entry = model.descriptors[memory];
      entry.width_minus_one = 7'(width - 1);
      u_ring.write_descriptor(memory, entry, taken);
      if (!taken) fail($sformatf("width %0d refused for memory %0d", width, memory));
      for (int i = 0; i < 4; i++) u_emu.push(1'b1, memory, i, random_word());
      words.delete();
      for (int i = 0; i < 6; i++) words.push_back(random_word());
      void'(u_host.write_burst(memory, 4, words));
      design_idle();
      host_idle();
      for (int i = 0; i < 12; i++) u_emu.push(1'b0, memory, i);
      void'(u_host.read_burst(memory, 0, 12));
      design_idle();
      host_idle();
    end
  endtask

  task automatic test_workload();
    int widths [3] = '{8, 32, 128};
    int counts [3];
    longint total_words;
    real total_slots;
    longint start_cycle;
    longint start_accepted;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;

    // The 128-bit memory takes 32 rows of every bank at any slice count (512 words at four slices), since
    // at two slices the standard plan leaves too few rows free for 512.
    counts = '{1024, 1024, 128 * model.slices};
    standard_plan();
    fill_storage();
    define_memory(10, 8, counts[0], 1, OWNER_HOST);
    define_memory(11, 32, counts[1], 2, OWNER_HOST);
    define_memory(12, 128, counts[2], 3, OWNER_HOST);
    check_errors("after the descriptors");

    // Backdoor alone
    total_words = 0;
    total_slots = 0;
    for (int w = 0; w < 3; w++) begin
      logic [127:0] words [$];
      int write_id;
      int read_id;
      for (int i = 0; i < counts[w]; i++) words.push_back(random_word());
      write_id = u_host.write_burst(10 + w, 0, words);
      host_command(write_id);
      read_id = u_host.read_burst(10 + w, 0, counts[w]);
      host_command(read_id);
      $display("FIGURE backdoor_write_w%0d_per_kslot %0d", widths[w], burst_rate(write_id));
      $display("FIGURE backdoor_read_w%0d_per_kslot %0d", widths[w], burst_rate(read_id));
      if (w == 0) begin
        total_words = 2 * counts[w];
        total_slots = (u_host.commands[write_id].finished - u_host.commands[write_id].started +
                       u_host.commands[read_id].finished - u_host.commands[read_id].started) / (2.0 * period_ns * 1ns);
      end
    end
    $display("FIGURE backdoor_accesses_per_kslot %0d", $rtoi(total_words * 1000.0 / total_slots));

    // Full load: a design request every cycle, backdoor bursts back to back, ring traffic
    host_burst_limit = 64;
    u_host.response_ready_percent = 100;
    start_traffic(50, 0);
    run_for(200ns);
    full_start = $realtime;
    start_cycle = u_emu.cycle;
    start_accepted = u_emu.accepted;
    run_for(2200ns);
    full_end = $realtime;
    $display("FIGURE design_accesses_per_kcycle %0d",
             $rtoi((u_emu.accepted - start_accepted) * 1000.0 / (u_emu.cycle - start_cycle)));
    $display("FIGURE full_start_ns %0d", $rtoi(full_start / 1ns));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end / 1ns));
    quiesce();

    // Idle: every clock running, nothing offered and the inputs held
    idle_junk = 1'b0;
    u_emu.idle_junk = 1'b0;
    u_host.idle_junk = 1'b0;
    u_ring.idle_junk = 1'b0;
    run_for(200ns);
    idle_start = $realtime;
    run_for(2200ns);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start / 1ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end / 1ns));
    idle_junk = 1'b1;
    u_emu.idle_junk = 1'b1;
    u_host.idle_junk = 1'b1;
    u_ring.idle_junk = 1'b1;

    $display("FIGURE read_latency_emu_cycles %0d", u_emu.largest_latency);
    check_storage("after the workload");
    check_errors("after the workload");

    // Backdoor write bursts at fold 2, on storage planned afresh
    model.release_plan();
    backdoor_rate_bursts();
  endtask

  // Write bursts of n and n / 2 words into a memory that fills all 256 rows of two banks, the design side idle.
  // We take the rate from the difference of the two durations, so that the command and status latency cancels.
  task automatic backdoor_rate_bursts();
    int widths [2] = '{100, 127};
    real host_period_ns = 2.5;

    for (int w = 0; w < 2; w++) begin
      int memory;
      int width;
      int per_beat;
      int depth;
      int ids [2];
      descriptor_t entry;
      realtime durations [2];
      real slots;
      real rate;
      real bound;
      bit measured;

      // Memory over banks 4w and 4w + 1
      memory = 10 + w;
      width = widths[w];
      per_beat = words_per_beat(width);
      depth = 512 * model.row_bits / width;
      if (depth > 4000) depth = 4000;
      define_memory(memory, width, depth, 1, OWNER_HOST, 4 * w);
      entry = model.descriptors[memory];
      if (!model.described[memory] || model.depth(memory) != depth || entry.base_row != 0) begin
        fail($sformatf("memory %0d (W = %0d, %0d words) is not placed from bank row 0, rate not measured", memory,
                       width, depth));
        continue;
      end

      // Long burst, then short burst
      for (int b = 0; b < 2; b++) begin
        logic [127:0] words [$];
        for (int i = 0; i < (b == 0 ? depth : depth / 2); i++) words.push_back(random_word());
        ids[b] = u_host.write_burst(memory, 0, words);
        host_command(ids[b]);
      end

      measured = 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (!u_host.commands[ids[b]].done || u_host.commands[ids[b]].aborted ||
            u_host.commands[ids[b]].status !== STATUS_DONE) measured = 1'b0;
        durations[b] = u_host.commands[ids[b]].finished;
        durations[b] -= u_host.commands[ids[b]].started;
      end
      slots = (durations[0] - durations[1]) / (2.0 * period_ns * 1ns);
      if (!measured || slots <= 0.0) begin
        fail($sformatf("write bursts of memory %0d did not complete in order, rate not measured", memory));
        continue;
      end

      rate = (depth - depth / 2) * 1000.0 / slots;
      bound = per_beat * 2.0 * period_ns * 1000.0 / host_period_ns;
      if (bound > 1000.0) bound = 1000.0;
      $display("RATE backdoor_write_fold2_w%0d_per_kslot %0d bound %0d", width, $rtoi(rate), $rtoi(bound));
      if (rate < 0.97 * bound)
        fail($sformatf("backdoor write rate at W = %0d and %0d slices is %0d per 1,000 slots, below 97%% of %0d",
                       width, model.slices, $rtoi(rate), $rtoi(bound)));

      void'(u_host.read_burst(memory, 0, depth));
      host_idle();
    end

    check_errors("after the rate bursts");
  endtask

  // One width and fold of the rate sweep (+rate_width, +rate_fold): write bursts of n and n / 2 words, then
  // read bursts of the same, into a memory that fills its banks, with the design side idle. It is no run
  // of the sign-off; scripts/bench_runs.py --rate runs it over every width and fold.
  task automatic test_rate_sweep();
    int width;
    int fold_field;
    int depth;
    real host_period_ns = 2.5;
    real bound;

    if (!$value$plusargs("rate_width=%d", width) || !$value$plusargs("rate_fold=%d", fold_field)
        || width < 1 || width > 128 || fold_field < 1 || fold_field > 3) begin
      fail("rate_sweep needs +rate_width=1..128 and +rate_fold=1..3");
      return;
    end
    depth = 256 * (1 << fold_field) * model.row_bits / width;
    if (depth > 4000) depth = 4000;
    define_memory(10, width, depth, fold_field, OWNER_HOST, 0);
    bound = words_per_beat(width) * 2.0 * period_ns * 1000.0 / host_period_ns;
    if (bound > 1000.0) bound = 1000.0;

    for (int kind = 0; kind < 2; kind++) begin
      int ids [2];
      realtime durations [2];
      real slots;
      real rate;
      for (int b = 0; b < 2; b++) begin
        if (kind == 0) begin
          logic [127:0] words [$];
          for (int i = 0; i < (b == 0 ? depth : depth / 2); i++) words.push_back(random_word());
          ids[b] = u_host.write_burst(10, 0, words);
        end else begin
          ids[b] = u_host.read_burst(10, 0, b == 0 ? depth : depth / 2);
        end
        host_command(ids[b]);
        if (!u_host.commands[ids[b]].done || u_host.commands[ids[b]].aborted ||
            u_host.commands[ids[b]].status !== STATUS_DONE) fail("rate_sweep burst did not complete");
        durations[b] = u_host.commands[ids[b]].finished;
        durations[b] -= u_host.commands[ids[b]].started;
      end
      slots = (durations[0] - durations[1]) / (2.0 * period_ns * 1ns);
      rate = slots > 0.0 ? (depth - depth / 2) * 1000.0 / slots : 0.0;
      $display("RATE %s slices %0d banks %0d width %0d depth %0d per_kslot %0d bound %0d", kind == 0 ? "write" : "read",
               model.slices, 1 << fold_field, width, depth, $rtoi(rate), $rtoi(bound));
      if (rate < 0.97 * bound)
        fail($sformatf("backdoor %s rate at W = %0d over %0d banks is %0d per 1,000 slots, below 97%% of %0d",
                       kind == 0 ? "write" : "read", width, 1 << fold_field, $rtoi(rate), $rtoi(bound)));
    end
    check_errors("after the rate sweep");
  endtask

  // Register reads beside random traffic, while reading_registers is set
  bit reading_registers = 1'b0;

  initial begin : register_reader
    forever begin
      wait (reading_registers);
      while (reading_registers) begin
        logic [31:0] value;
        logic [63:0] descriptor;
        int p;
        u_ring.read_register(REG_CONFIG, value);
        if (value !== {16'd0, 8'd8, 8'(model.slices)}) fail($sformatf("CONFIG reads %h", value));
        p = $urandom_range(model.plan.size() - 1);
        u_ring.read_descriptor(model.plan[p].memory, descriptor);
        if (descriptor !== model.descriptors[model.plan[p].memory])
          fail($sformatf("descriptor %0d reads %h, expected %h", model.plan[p].memory, descriptor,
                         model.descriptors[model.plan[p].memory]));
      end
    end
  end

  task automatic test_random();
    standard_plan();
    fill_storage();
    host_range_percent = 4;
    start_traffic(50, 2);
    reading_registers = 1'b1;
    run_for(5us);
    reading_registers = 1'b0;
    quiesce();
    check_storage("after random traffic");
    check_errors("after random traffic");
    u_ring.clear_errors(5'h1f);
    check_errors("after clearing");
  endtask

  task automatic test_ordering();
    logic [127:0] words [$];
    logic [127:0] old_words [$];
    logic [127:0] known_bits;
    int id;
    longint target;

    standard_plan();
    fill_storage();

    // Design after design: same word in following cycles, a straddling word, neighbours in one row
    u_emu.push(1'b1, 6, 6, random_word());
    u_emu.push(1'b0, 6, 6);
    u_emu.push(1'b1, 6, 6, random_word());
    u_emu.push(1'b1, 6, 7, random_word());
    u_emu.push(1'b0, 6, 6);
    u_emu.push(1'b0, 6, 7);
    u_emu.push(1'b0, 6, 5);
    for (int i = 0; i < 8; i++) u_emu.push(1'b1, 1, 32 + i, random_word());
    for (int i = 0; i < 8; i++) u_emu.push(1'b0, 1, 32 + i);
    for (int distance = 1; distance <= 7; distance++) begin
      u_emu.push(1'b1, 200, distance, random_word());
      u_emu.push_idle(distance - 1);
      u_emu.push(1'b0, 200, distance);
    end
    for (int i = 0; i < 6; i++) begin
      u_emu.push(1'b1, 255, i, random_word());
      u_emu.push(1'b0, 255, i);
    end
    design_idle();

    // Isolated requests after idle gaps
    for (int gap = 1; gap <= 5; gap++) begin
      u_emu.push_idle(gap);
      u_emu.push(1'b1, 0, 10 * gap, random_word());
      u_emu.push_idle(gap);
      u_emu.push(1'b0, 0, 10 * gap);
      u_emu.push_idle(gap);
      u_emu.push(1'b0, 200, 40 + gap);
    end
    u_emu.push_idle(20);
    u_emu.push(1'b0, 1, 3);
    design_idle();

    // Design and backdoor writes in the same rows
    u_emu.write_percent = 100;
    u_emu.host_words_readable = 1'b0;
    u_emu.random_traffic = 1'b1;
    start_host_traffic();
    run_for(1500ns);
    u_emu.write_percent = 0;
    u_emu.host_words_readable = 1'b1;
    host_burst_limit = 64;
    run_for(1500ns);
    quiesce();
    check_storage("after shared rows");

    // A host write burst with design reads of its words in flight: old or new, never a mix
    old_words.delete();
    words.delete();
    for (int i = 0; i < 16; i++) begin
      logic [127:0] value;
      model.peek(5, i, value, known_bits);
      old_words.push_back(value);
      words.push_back(random_word());
    end
    id = u_host.write_burst(5, 0, words);
    for (int i = 0; i < 16; i++) model.uncertain_write(5, i, old_words[i], words[i]);
    for (int round = 0; round < 6; round++) for (int i = 0; i < 16; i++) u_emu.push(1'b0, 5, i);
    host_command(id);
    for (int i = 0; i < 16; i++) void'(model.write_word(5, i, words[i]));
    for (int i = 0; i < 16; i++) u_emu.push(1'b0, 5, i);
    design_idle();

    // A backdoor read started after a design write was taken sees it
    target = u_emu.accepted + 1;
    u_emu.push(1'b1, 5, 20, random_word());
    wait_design_taken(target);
    @(posedge clk_host);
    id = u_host.read_burst(5, 20, 1);
    host_command(id);

    // Design and host writes to one word at once: one of the two remains
    begin
      logic [127:0] design_word;
      logic [127:0] host_word;
      design_word = random_word();
      host_word = random_word();
      words.delete();
      words.push_back(host_word);
      id = u_host.write_burst(5, 30, words);
      repeat (6) @(posedge clk_host);
      u_emu.push(1'b1, 5, 30, design_word);
      host_command(id);
      design_idle();
      model.candidates.delete(model.word_key(5, 30));
      model.uncertain_write(5, 30, design_word, host_word);
      u_emu.push(1'b0, 5, 30);
      design_idle();
      resync();
      u_emu.push(1'b0, 5, 30);
      design_idle();
    end

    // A host read burst with design writes to its words in flight
    u_host.response_ready_percent = 0;
    id = u_host.read_burst(5, 40, 8);
    old_words.delete();
    words.delete();
    for (int i = 0; i < 8; i++) begin
      logic [127:0] value;
      model.peek(5, 40 + i, value, known_bits);
      old_words.push_back(value);
      words.push_back(random_word());
      u_emu.push(1'b1, 5, 40 + i, words[i]);
    end
    design_idle();
    for (int i = 0; i < 8; i++) model.uncertain_write(5, 40 + i, old_words[i], words[i]);
    u_host.response_ready_percent = 100;
    host_command(id);
    for (int i = 0; i < 8; i++) void'(model.write_word(5, 40 + i, words[i]));

    // Backdoor commands take effect in order
    words.delete();
    for (int i = 0; i < 24; i++) words.push_back(random_word());
    void'(u_host.write_burst(7, 8, words));
    void'(u_host.read_burst(7, 0, 40));
    words.delete();
    for (int i = 0; i < 5; i++) words.push_back(random_word());
    void'(u_host.write_burst(7, 10, words));
    void'(u_host.read_burst(7, 8, 8));
    host_idle();

    // A design word of memory 15 (two banks) against backdoor words of memory 14 (eight banks). Straddling
    // design words from an even and from an odd row between them meet every pairing of window halves. Memory 16
    // (two banks, one above memory 15) meets memory 15 in one bank only.
    define_memory(14, 96, 96, 3, OWNER_HOST, 0);
    define_memory(15, 96, 16, 1, OWNER_HOST, 2);
    define_memory(16, 96, 64, 1, OWNER_HOST, 3);
    for (int memory = 14; memory <= 16; memory++) begin
      words.delete();
      for (int i = 0; i < model.depth(memory); i++) words.push_back(random_word());
      void'(u_host.write_burst(memory, 0, words));
    end
    host_idle();
    begin
      longint even_word;
      longint odd_word;
      location_t place;
      even_word = straddling_word(15);
      place = model.locate(15, even_word);
      odd_word = straddling_word(15, place.bank_low);
      bank_shared_rows(15, even_word, 14);
      bank_shared_rows(15, odd_word, 14);
      bank_busy_beside(15, even_word, 14);
      bank_written_every_cycle(15, single_row_word(15), 14);
      upper_halves_written_every_cycle(15, 16, 3);
    end

    check_storage("after ordering");
    check_errors("after ordering");
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [63:0] descriptor;
    logic [63:0] prior;
    bit taken;
    int id;
    descriptor_t entry;

    check_register_reset_values();
    define_memory(1, 16, 64, 1, OWNER_DESIGN);
    define_memory(2, 128, 8, 1, OWNER_HOST);
    define_memory(3, 5, 100, 2, OWNER_SPLIT);
    fill_storage();

    // Refused descriptors leave the old entry. At W = 128 over two banks, 4 x row_bits words fill all 256 rows of
    // both (1,024 words at four slices), so one more is refused and exactly that many is taken below.
    prior = model.descriptors[1];
    entry = '0;
    entry.width_minus_one = 7'd127;
    entry.depth = 20'(4 * model.row_bits + 1);
    entry.fold = 2'd1;
    u_ring.write_descriptor(1, entry, taken);
    if (taken) fail($sformatf("depth %0d at W = 128 and fold 2 was not refused by the model", entry.depth));
    entry.fold = 2'd0;
    entry.depth = 20'd4;
    u_ring.write_descriptor(1, entry, taken);
    entry.width_minus_one = 7'd0;
    entry.depth = 20'd1;
    entry.fold = 2'd2;
    entry.base_row = 8'd255;
    entry.base_bank = 3'd7;
    u_ring.write_descriptor(20, entry, taken);
    entry.width_minus_one = 7'd63;
    entry.depth = 20'(3 * model.row_bits / 64);
    entry.fold = 2'd1;
    u_ring.write_descriptor(21, entry, taken);
    entry.width_minus_one = 7'd127;
    entry.depth = 20'(4 * model.row_bits);
    entry.base_row = 8'd0;
    u_ring.write_descriptor(22, entry, taken);
    if (!taken) fail($sformatf("depth %0d at W = 128 and fold 2 from bank row 0 was refused by the model", entry.depth));
    entry.depth = 20'd0;
    entry.reserved = 24'hC3A55A;
    u_ring.write_descriptor(23, entry, taken);
    u_ring.read_descriptor(1, descriptor);
    if (descriptor !== prior) fail($sformatf("refused descriptor changed entry 1 to %h", descriptor));
    u_ring.read_descriptor(23, descriptor);
    if (descriptor !== entry) fail($sformatf("descriptor 23 reads %h, written %h", descriptor, entry));
    u_emu.push(1'b0, 1, 63);
    u_emu.push(1'b0, 1, 64);
    design_idle();
    check_errors("after refused descriptors");
    u_ring.clear_errors(5'h1f);

    // Design accesses out of range
    u_emu.push(1'b0, 1, 64);
    u_emu.push(1'b1, 1, 64, random_word());
    u_emu.push(1'b0, 1, 23'h7fffff);
    u_emu.push(1'b1, 1, 23'h400000, random_word());
    u_emu.push(1'b0, 23, 0);
    u_emu.push(1'b1, 23, 0, random_word());
    u_emu.push(1'b0, 1, 63);
    design_idle();
    repeat (20) @(posedge clk_ring);
    check_errors("after design accesses out of range");
    u_ring.write_register(REG_ERROR, 32'h0);
    check_errors("after writing zero to ERROR");
    u_ring.clear_errors(5'b00001);
    check_errors("after clearing bit 0");

    // Backdoor words out of range, bad opcodes and empty commands
    begin
      logic [127:0] words [$];
      for (int i = 0; i < 5; i++) words.push_back(random_word());
      void'(u_host.write_burst(2, 6, words));
      void'(u_host.read_burst(2, 5, 6));
      void'(u_host.read_burst(23, 0, 2));
    end
    host_idle();
    repeat (20) @(posedge clk_ring);
    check_errors("after backdoor words out of range");
    u_ring.clear_errors(5'b00010);
    for (int k = 0; k < 4; k++) begin
      logic [3:0] opcodes [4] = '{4'd0, 4'd3, 4'd4, 4'd15};
      void'(u_host.raw_command(command_beat(opcodes[k], 8'd2, 23'd0, 24'd1), STATUS_BAD_COMMAND));
      void'(u_host.read_burst(2, 0, 2));
    end
    begin
      logic [127:0] words [$];
      void'(u_host.write_burst(2, 3, words));
      void'(u_host.read_burst(2, 3, 0));
      words.push_back(random_word());
      words.push_back(random_word());
      void'(u_host.write_burst(3, 8, words));
      void'(u_host.read_burst(3, 8, 2));
    end
    begin
      logic [127:0] beat;
      beat = command_beat(OP_READ, 8'd3, 23'd9, 24'd3);
      beat[7:4] = 4'hF;
      beat[127:64] = {$urandom, $urandom};
      id = u_host.raw_command(beat, STATUS_DONE);
      u_host.commands[id].per_beat = words_per_beat(5);
      u_host.commands[id].width = 5;
      u_host.commands[id].data_beats = 1;
      for (int j = 0; j < 3; j++) begin
        logic [127:0] expected;
        logic [127:0] known_bits;
        model.peek(3, 9 + j, expected, known_bits);
        u_host.commands[id].expected.push_back(expected);
        u_host.commands[id].known_bits.push_back(known_bits);
      end
    end
    host_idle();
    repeat (20) @(posedge clk_ring);
    check_errors("after bad opcodes");
    u_ring.clear_errors(5'h1f);
    check_errors("after clearing");

    // Registers
    u_ring.write_register(REG_DESC_INDEX, 32'h0000_00A7);
    u_ring.read_register(REG_DESC_INDEX, value);
    if (value !== 32'h0000_00A7) fail($sformatf("DESC_INDEX reads %h", value));
    u_ring.write_register(REG_DESC_DATA_LOW, 32'h1234_5678);
    u_ring.write_register(REG_DESC_DATA_HIGH, 32'h9ABC_DEF0);
    for (int k = 0; k < 7; k++) begin
      logic [15:0] addresses [7] = '{16'h0002, 16'h0018, 16'h0104, 16'h0108, 16'h0114, 16'hFFFC, 16'h0015};
      u_ring.read_register(addresses[k], value);
      u_ring.write_register(addresses[k], 32'hFFFF_FFFF);
    end
    u_ring.write_register(REG_CONFIG, 32'hFFFF_FFFF);
    u_ring.read_register(REG_CONFIG, value);
    if (value !== {16'd0, 8'd8, 8'(model.slices)}) fail($sformatf("CONFIG reads %h after a write", value));
    u_ring.read_register(REG_DESC_INDEX, value);
    if (value !== 32'h0000_00A7) fail($sformatf("DESC_INDEX reads %h after writes elsewhere", value));
    u_ring.read_register(REG_DESC_DATA_LOW, value);
    if (value !== 32'h1234_5678) fail($sformatf("DESC_DATA_LOW reads %h", value));
    u_ring.read_register(REG_DESC_DATA_HIGH, value);
    if (value !== 32'h9ABC_DEF0) fail($sformatf("DESC_DATA_HIGH reads %h", value));
    check_errors("after unmapped addresses");

    // Sticky bits clear only where a one is written
    u_emu.push(1'b0, 1, 64);
    void'(u_host.read_burst(2, 8, 1));
    void'(u_host.raw_command(command_beat(4'd7, 8'd2, 23'd0, 24'd1), STATUS_BAD_COMMAND));
    host_idle();
    design_idle();
    repeat (20) @(posedge clk_ring);
    check_errors("with three bits set");
    u_ring.clear_errors(5'b00010);
    check_errors("after clearing bit 1");
    u_ring.clear_errors(5'b00101);
    check_errors("after clearing bits 0 and 2");

    // Writes while busy are ignored
    begin
      int conclusive;
      conclusive = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        logic [31:0] busy;
        logic [31:0] low;
        int busy_id;
        bit timed_out;
        void'(u_ring.post_write(REG_DESC_INDEX, 3));
        void'(u_ring.post_write(REG_DESC_DATA_LOW, model.descriptors[3][31:0]));
        void'(u_ring.post_write(REG_DESC_DATA_HIGH, model.descriptors[3][63:32]));
        void'(u_ring.post_write(REG_DESC_COMMAND, DESC_COMMAND_WRITE));
        void'(u_ring.post_write(REG_DESC_DATA_LOW, 32'hDEAD_BEEF));
        busy_id = u_ring.post_read(REG_DESC_COMMAND);
        u_ring.wait_packet(busy_id);
        busy = u_ring.packets[busy_id].response_data;
        u_ring.wait_not_busy(timed_out);
        u_ring.read_register(REG_DESC_DATA_LOW, low);
        // Busy still high after the write means the write met busy
        if (busy[0] === 1'b1) begin
          conclusive++;
          if (low !== model.descriptors[3][31:0]) fail($sformatf("DESC_DATA_LOW written while busy: %h", low));
        end
        u_ring.read_descriptor(3, descriptor);
        if (descriptor !== model.descriptors[3]) fail($sformatf("descriptor 3 reads %h", descriptor));
      end
      if (conclusive == 0) $display("%t note: busy was never seen around the write to DESC_DATA_LOW", $realtime);
    end

    // Ring pass-through under back-pressure, with own accesses among it
    u_ring.ready_percent = 50;
    u_ring.transit_percent = 70;
    for (int k = 0; k < 30; k++) begin
      u_ring.read_register(REG_CONFIG, value);
      u_ring.read_register(16'h0030, value);
    end
    void'(u_ring.send_packet(1'b0, ring_header(KIND_READ, 6'd1, 1'b0, 16'h0014), 32'h0));
    void'(u_ring.send_packet(1'b0, ring_header(KIND_WRITE, 6'd63, 1'b0, 16'h0014), 32'hFFFF_FFFF));
    void'(u_ring.send_packet(1'b0, ring_header(KIND_RESPONSE, 6'd0, 1'b1, 16'h0010), 32'h1));
    void'(u_ring.send_packet(1'b0, 32'hFFFF_FFFF, 32'h5555_AAAA));
    u_ring.transit_percent = 0;
    u_ring.wait_idle();
    u_ring.ready_percent = 100;
    check_errors("after pass-through");

    width_sweep(30);
    check_errors("after the width sweep");

    check_storage("after the error cases");
  endtask

  task automatic test_reset_emu();
    standard_plan();
    fill_storage();

    // Alone in mid-traffic: the backdoor and the ring carry on
    start_traffic(50, 0);
    run_for(600ns);
    @(posedge clk_emu);
    #0.3;
    minimum_resets(RESET_EMU);
    recover(RESET_EMU);
    run_for(400ns);
    @(posedge clk_emu);
    #(period_ns + 0.2);
    assert_resets(RESET_EMU);
    #(200ns);
    release_resets(RESET_EMU);
    recover(RESET_EMU);
    run_for(300ns);
    quiesce();
    resync();

    // The first cycle after the reset takes a request
    for (int k = 0; k < 2; k++) begin
      longint index;
      int ticket;
      index = 100 + k;
      post_step(ticket, STEP_RESETS, RESET_EMU);
      repeat (4) @(posedge clk_emu);
      u_emu.push(1'b1, 1, index, random_word());
      u_emu.push(1'b0, 1, index);
      u_emu.push(1'b0, 1, index + 10);
      wait_step(ticket);
      recover(RESET_EMU);
      design_idle();
      if (u_emu.first_take_cycle != u_emu.first_ready_cycle)
        fail($sformatf("first request after the reset taken at cycle %0d, ready rose at cycle %0d",
                       u_emu.first_take_cycle, u_emu.first_ready_cycle));
    end

    // A read, then three writes of its word, which rst_emu_n cuts while the read may still be answered. The read
    // was taken first, so it must return the word from before the writes.
    for (int k = 0; k < 4; k++) begin
      longint target;
      longint answered;
      logic [127:0] value;
      logic [127:0] known_bits;
      design_idle();
      model.peek(200, 300 + k, value, known_bits);
      target = u_emu.accepted + 1;
      answered = u_emu.responses;
      u_emu.push(1'b0, 200, 300 + k);
      for (int w = 1; w <= 3; w++) u_emu.push(1'b1, 200, 300 + k, value ^ 128'(w));
      wait_design_taken(target);
      #((7 + 2 * k) * period_ns + 0.1);
      minimum_resets(RESET_EMU);
      recover(RESET_EMU);
      design_idle();
      if (u_emu.responses == answered)
        $display("%t note: the read of memory 200 index %0d before its cut writes was not answered", $realtime,
                 300 + k);
      resync();
    end

    // Reset start swept over the core cycles of a design access
    design_sweep(RESET_EMU, 1, 120);
    check_storage("after emulation resets");
    check_errors("after emulation resets");
  endtask

  task automatic test_reset_core();
    logic [127:0] words [$];
    logic [127:0] fake_command;
    logic [63:0] prior;
    logic [63:0] after;
    int id;

    standard_plan();
    fill_storage();

    // Design writes in flight: only their own words may change
    u_emu.write_percent = 100;
    u_emu.range_percent = 0;
    u_emu.random_traffic = 1'b1;
    run_for(400ns);
    minimum_resets(RESET_CORE);
    recover(RESET_CORE);
    run_for(200ns);
    quiesce();
    resync();
    check_storage("after a core reset in design writes");

    // A core reset in a host write burst whose data beats look like commands; the held beat must be discarded
    fake_command = command_beat(OP_READ, 8'd5, 23'd0, 24'd4);
    words.delete();
    for (int i = 0; i < 256; i++) words.push_back(fake_command);
    id = u_host.write_burst(40, 0, words);
    run_for(150ns);
    minimum_resets(RESET_CORE);
    recover(RESET_CORE);
    if (!u_host.commands[id].aborted) fail("write burst survived the core reset");
    if (u_host.orphans == 0) $display("%t note: no data beat was held through the core reset", $realtime);
    words.delete();
    for (int i = 0; i < 4; i++) words.push_back(random_word());
    void'(u_host.write_burst(40, 2, words));
    void'(u_host.read_burst(40, 0, 8));
    host_idle();
    u_emu.push(1'b0, 1, 0);
    design_idle();
    resync();

    // A core reset after the host took 3 of 8 read data beats
    id = u_host.read_burst(40, 16, 8);
    do begin
      @(posedge clk_host);
      #0.05;
    end while (u_host.commands[id].beats_received < 3 && !u_host.commands[id].done);
    u_host.response_ready_percent = 0;
    if (u_host.commands[id].beats_received != 3) fail("read burst did not stop after 3 beats");
    minimum_resets(RESET_CORE);
    u_host.response_ready_percent = 100;
    recover(RESET_CORE);
    if (!u_host.commands[id].aborted) fail("read burst survived the core reset");
    id = u_host.read_burst(40, 16, 8);
    host_command(id);
    if (u_host.commands[id].beats_received != 8) fail("restarted read burst did not return 8 beats");

    // Descriptor access cut short, ring traffic passing through the core reset
    u_ring.transit_percent = 40;
    u_ring.clear_errors(5'h1f);
    descriptor_under_reset(7, RESET_CORE, 0, prior, after);
    recover(RESET_CORE);
    begin
      bit timed_out;
      u_ring.wait_not_busy(timed_out);
    end
    model.set_error(ERROR_DESC_ABORTED);
    check_errors("after a descriptor access cut short");
    adopt_descriptor(7, prior, after);
    u_ring.clear_errors(5'h1f);
    u_ring.transit_percent = 0;
    u_ring.wait_idle();

    // Reset start swept over a design access and over a backdoor data beat
    design_sweep(RESET_CORE, 1, 120);
    backdoor_sweep(RESET_CORE, 7, 16, period_ns);

    // Core reset in straddling backdoor writes, the design side reading their low bank and then their high bank
    begin
      int pair;
      longint indices [$];
      logic [127:0] fill [$];
      pair = $urandom_range(BANKS - 1);
      define_memory(20, 100, 96 * model.slices, 1, OWNER_HOST, pair);
      define_memory(21, 64, 2, 1, OWNER_DESIGN, pair);
      define_memory(22, 64, 2, 1, OWNER_DESIGN, (pair + 1) % BANKS);
      for (int memory = 20; memory <= 22; memory++) begin
        fill.delete();
        for (int i = 0; i < model.depth(memory); i++) fill.push_back(random_word());
        void'(u_host.write_burst(memory, 0, fill));
      end
      host_idle();
      for (int memory = 21; memory <= 22; memory++) begin
        int low;
        int high;
        word_banks(memory, 0, low, high);
        if (low != (pair + memory - 21) % BANKS || high >= 0)
          fail($sformatf("memory %0d index 0 is not in bank %0d alone", memory, (pair + memory - 21) % BANKS));
      end
      straddling_words(20, pair, indices);
      straddle_sweep(20, indices, 21);
      straddle_sweep(20, indices, 22);
    end
    check_storage("after core resets");
    check_errors("after core resets");
  endtask

  task automatic test_reset_host();
    logic [127:0] words [$];
    int id;

    standard_plan();
    fill_storage();

    // Host reset in mid-burst, design traffic and ring carrying on
    u_emu.write_percent = 50;
    u_emu.range_percent = 0;
    u_emu.random_traffic = 1'b1;
    u_ring.transit_percent = 30;
    words.delete();
    for (int i = 0; i < 256; i++) words.push_back(command_beat(OP_WRITE, 8'd5, 23'd0, 24'd1));
    id = u_host.write_burst(40, 0, words);
    run_for(200ns);
    minimum_resets(RESET_HOST);
    recover(RESET_HOST);
    if (!u_host.commands[id].aborted) fail("write burst survived the host reset");
    if (u_host.orphans == 0) $display("%t note: no data beat was held through the host reset", $realtime);
    words.delete();
    for (int i = 0; i < 3; i++) words.push_back(random_word());
    void'(u_host.write_burst(40, 1, words));
    void'(u_host.read_burst(40, 0, 6));
    host_idle();

    // A host reset in a read burst
    u_host.response_ready_percent = 50;
    id = u_host.read_burst(7, 0, 64);
    run_for(60ns);
    minimum_resets(RESET_HOST);
    recover(RESET_HOST);
    u_host.response_ready_percent = 100;
    id = u_host.read_burst(7, 0, 64);
    host_command(id);

    start_host_traffic();
    run_for(500ns);
    minimum_resets(RESET_HOST);
    recover(RESET_HOST);
    run_for(300ns);
    quiesce();
    resync();

    // Two write bursts on one word, each cut by rst_host_n before it reaches the word, then a read: the word may
    // hold its value from before the first burst or either burst's value (Resets, Writes cut by a reset)
    two_cut_bursts(40, 255);

    // Reset start swept over the host cycles of a data beat
    backdoor_sweep(RESET_HOST, 7, 16, 2.5);
    check_storage("after host resets");
    check_errors("after host resets");
  endtask

  task automatic two_cut_bursts(int memory, longint index);
    logic [127:0] prior_word;
    logic [127:0] prior_known;
    logic [127:0] words [$];
    int id;
    int read_id;
    model.peek(memory, index, prior_word, prior_known);
    for (int cut = 0; cut < 2; cut++) begin
      words.delete();
      for (longint i = 0; i <= index; i++) words.push_back(random_word());
      id = u_host.write_burst(memory, 0, words);
      run_for(200ns);
      minimum_resets(RESET_HOST);
      recover(RESET_HOST);
      if (!u_host.commands[id].aborted) fail("write burst survived the host reset");
    end
    read_id = u_host.read_burst(memory, index, 1);
    host_command(read_id);
    if (u_host.commands[read_id].received.size() != 1)
      fail($sformatf("read of memory %0d index %0d after two cut bursts returned no word", memory, index));
    else if (u_host.commands[read_id].received[0] !== prior_word)
      $display("%t note: memory %0d index %0d was reached by a cut burst", $realtime, memory, index);
    resync();
  endtask

  task automatic test_reset_ring();
    logic [63:0] prior;
    logic [63:0] after;
    logic [31:0] value;
    int cut_id;
    int whole_id;
    longint dropped_before;
    longint answered_before;
    longint headers_before;

    standard_plan();
    fill_storage();

    // Ring reset alone with the ring quiet; design and backdoor carry on
    u_emu.write_percent = 50;
    u_emu.range_percent = 0;
    u_emu.random_traffic = 1'b1;
    start_host_traffic();
    run_for(300ns);
    minimum_resets(RESET_RING);
    recover(RESET_RING);
    check_register_reset_values();

    // Swept over the ring cycles of a descriptor access
    for (int k = 0; k < 8; k++) begin
      descriptor_under_reset(1 + k % 3, RESET_RING, k, prior, after);
      recover(RESET_RING);
      u_ring.read_register(REG_ERROR, value);
      if (value !== '0) fail($sformatf("ERROR reads %h after a ring reset", value));
      adopt_descriptor(1 + k % 3, prior, after);
      u_ring.write_register(REG_DESC_INDEX, 0);
    end

    // In transit traffic: packets inside the node may be lost, the others pass in order
    u_ring.transit_percent = 30;
    run_for(400ns);
    minimum_resets(RESET_RING);
    recover(RESET_RING);
    check_register_reset_values();
    run_for(300ns);
    quiesce();

    // Header taken, then the ring reset, then the data flit and a whole request. The data flit looks like a
    // write header, so that a node which ignored the header flag would answer it.
    dropped_before = u_ring.dropped_in;
    answered_before = u_ring.own_answered;
    u_ring.hold_data = 1'b1;
    cut_id = u_ring.post_write(REG_DESC_INDEX, ring_header(KIND_WRITE, 6'd0, 1'b0, REG_DESC_DATA_LOW));
    do begin
      @(posedge clk_ring);
      #1;
    end while (!(u_ring.mid_packet && u_ring.flits.size() == 1));
    minimum_resets(RESET_RING);
    recover(RESET_RING);
    u_ring.hold_data = 1'b0;
    whole_id = u_ring.post_read(REG_DESC_DATA_HIGH);
    u_ring.wait_packet(whole_id);
    u_ring.wait_idle();
    if (u_ring.dropped_in != dropped_before + 1 || !u_ring.packets[cut_id].lost)
      fail("no request was cut between its header and its data flit");
    if (u_ring.packets[whole_id].lost || u_ring.packets[whole_id].response_data !== '0)
      fail($sformatf("DESC_DATA_HIGH reads %h after the cut request", u_ring.packets[whole_id].response_data));
    if (u_ring.own_answered != answered_before + 1)
      fail($sformatf("%0d responses to the cut and the whole request", u_ring.own_answered - answered_before));
    u_ring.read_register(REG_DESC_INDEX, value);
    if (value !== '0) fail($sformatf("DESC_INDEX reads %h after the cut request", value));
    u_ring.read_register(REG_DESC_DATA_LOW, value);
    if (value !== '0) fail($sformatf("DESC_DATA_LOW reads %h after the cut request", value));

    // Packets that a reset of the node before the tile cut short
    headers_before = u_ring.headers_passed;
    answered_before = u_ring.own_answered;
    void'(u_ring.send_header_only(1'b0, ring_header(KIND_WRITE, 6'd5, 1'b0, 16'h0104)));
    void'(u_ring.send_header_only(1'b1, ring_header(KIND_READ, 6'd0, 1'b0, REG_CONFIG)));
    void'(u_ring.send_packet(1'b0, ring_header(KIND_RESPONSE, 6'd0, 1'b0, REG_ERROR), 32'h0000_0003));
    void'(u_ring.send_stray_data(ring_header(KIND_READ, 6'd0, 1'b0, REG_ERROR)));
    void'(u_ring.send_stray_data(ring_header(KIND_WRITE, 6'd0, 1'b0, REG_DESC_INDEX)));
    u_ring.read_register(REG_DESC_INDEX, value);
    if (value !== '0) fail($sformatf("DESC_INDEX reads %h after stray data flits", value));
    u_ring.wait_idle();
    if (u_ring.headers_passed != headers_before + 1) fail("the transit header sent alone did not leave alone");
    if (u_ring.own_answered != answered_before + 1)
      fail($sformatf("%0d responses to a cut request and a whole one", u_ring.own_answered - answered_before));

    check_storage("after ring resets");
    check_errors("after ring resets");
  endtask

  task automatic test_reset_all();
    logic [127:0] words [$];
    int id;

    // From the power-up state with no traffic: nothing may come out
    check_register_reset_values();
    run_for(1us);
    minimum_resets(RESET_ALL);
    recover(RESET_ALL);
    run_for(500ns);
    check_register_reset_values();

    standard_plan();
    fill_storage();

    // Each reset alone at its minimum length, then all four, in mid-traffic
    for (int k = 0; k < 5; k++) begin
      logic [3:0] choices [5] = '{RESET_CORE, RESET_EMU, RESET_HOST, RESET_RING, RESET_ALL};
      start_traffic(50, 0);
      run_for(300ns);
      minimum_resets(choices[k]);
      recover(choices[k]);
      run_for(200ns);
      quiesce();
      resync();
    end
    check_storage("after minimum-length resets");

    // Core released while the emulation reset is still low; a host burst lands across the emulation release
    assert_resets(RESET_CORE | RESET_EMU);
    #(core_minimum);
    release_resets(RESET_CORE);
    u_host.wait_reset_beat();
    words.delete();
    for (int i = 0; i < 256; i++) words.push_back(random_word());
    id = u_host.write_burst(40, 0, words);
    run_for(200ns);
    release_resets(RESET_EMU);
    host_command(id);
    if (u_host.commands[id].aborted || u_host.commands[id].status !== STATUS_DONE)
      fail("host burst across the emulation reset release did not complete");
    u_emu.wait_ready();
    for (int i = 0; i < 256; i += 17) u_emu.push(1'b0, 40, i);
    design_idle();
    void'(u_host.read_burst(40, 0, 256));
    host_idle();
    check_storage("after the core release with the emulation reset low");
    check_errors("after resets");
  endtask

  initial begin : watchdog
    realtime limit;
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 400;
    limit = limit_us * 1us;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    finish_run();
  end

  initial begin : run
    int seed;
    model = new(4);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    emu_minimum = 32 * period_ns * 1ns;
    power_up();
    test_ready = 1'b1;
    if (!(test_name inside {"workload", "random", "ordering", "errors", "reset_emu", "reset_core", "reset_host",
                            "reset_ring", "reset_all", "rate_sweep"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  // One process a test keeps each test in a function of its own in the compiled bench

  initial begin : workload
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : random
    wait (test_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin : ordering
    wait (test_ready);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin : errors
    wait (test_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : reset_emu
    wait (test_ready);
    if (test_name == "reset_emu") begin
      test_reset_emu();
      finish_run();
    end
  end

  initial begin : reset_core
    wait (test_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin : reset_host
    wait (test_ready);
    if (test_name == "reset_host") begin
      test_reset_host();
      finish_run();
    end
  end

  initial begin : reset_ring
    wait (test_ready);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin : reset_all
    wait (test_ready);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin : rate_sweep
    wait (test_ready);
    if (test_name == "rate_sweep") begin
      test_rate_sweep();
      finish_run();
    end
  end

endmodule
