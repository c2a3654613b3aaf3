`timescale 1ns/1ps

// Design-side port driver, monitor and scoreboard
module bae_emu_agent (
  input  logic         clk_emu,
  input  logic         rst_core_n,
  input  logic         rst_emu_n,
  output logic         emu_req_valid,
  input  logic         emu_req_ready,
  output logic         emu_req_write,
  output logic [7:0]   emu_req_memory,
  output logic [22:0]  emu_req_index,
  output logic [127:0] emu_req_wdata,
  input  logic         emu_rsp_valid,
  input  logic [127:0] emu_rsp_rdata
);
  import bae_model_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int WRITE_HISTORY = 24;
  localparam int UNCERTAIN_CYCLES = 16;

  typedef struct {
    bit idle;
    bit write;
    int memory;
    longint index;
    logic [127:0] data;
  } request_t;

  typedef struct {
    longint taken;
    int memory;
    longint index;
    logic [127:0] expected;
    logic [127:0] known_bits;
    bit maybe;
    bit either;
    bit loose;
    int ticket;
  } read_t;

  typedef struct {
    longint taken;
    int memory;
    longint index;
    int ticket;
    logic [127:0] after;
  } write_t;

  // Test controls
  request_t requests [$];
  bit random_traffic = 1'b0;
  int write_percent = 50;
  int range_percent = 0;
  int reuse_percent = 20;
  bit host_words_readable = 1'b1;
  bit checks_on = 1'b1;
  bit idle_junk = 1'b1;
  int effect_edge = 4;
  bit trace = 1'b0;

  // Counters
  longint cycle = 0;
  longint offered = 0;
  longint accepted = 0;
  longint reads_accepted = 0;
  longint writes_accepted = 0;
  longint responses = 0;
  int largest_latency = 0;
  int error_count = 0;
  longint last_accept_cycle = 0;
  longint first_ready_cycle = 0;
  longint first_take_cycle = 0;
  bit first_take_open = 1'b0;
  longint last_range_cycle = -100;
  longint latency_takes [$];

  // Reset tracking
  logic core_low_previous = 1'b0;
  logic emu_low_previous = 1'b0;
  longint core_low_since = 0;
  longint emu_low_since = 0;
  bit awaiting_ready = 1'b0;
  longint release_cycle = 0;
  logic ready_previous = 1'b0;
  longint resets_seen = 0;

  read_t outstanding [$];
  write_t recent_writes [$];
  longint recent_indices [$];
  int recent_memories [$];

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("reset_effect_edge=%d", effect_edge)) effect_edge = 4;
    emu_req_valid = 1'b0;
    emu_req_write = 1'b0;
    emu_req_memory = '0;
    emu_req_index = '0;
    emu_req_wdata = '0;
  end

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR design port: %s", $realtime, message);
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && requests.size() == 0 && !emu_req_valid;
  endfunction

  function automatic bit ready();
    return ready_previous === 1'b1;
  endfunction

  // Random traffic

  function automatic request_t random_request();
    request_t request;
    int plan_index;
    int tries;
    longint depth_value;
    request.idle = 1'b0;
    request.write = ($urandom_range(99) < write_percent);
    request.data = {$urandom, $urandom, $urandom, $urandom};
    tries = 0;
    forever begin
      tries++;
      plan_index = $urandom_range(model.plan.size() - 1);
      request.memory = model.plan[plan_index].memory;
      depth_value = model.plan[plan_index].depth;
      if (recent_indices.size() > 0 && $urandom_range(99) < reuse_percent) begin
        int pick;
        pick = $urandom_range(recent_indices.size() - 1);
        request.memory = recent_memories[pick];
        request.index = recent_indices[pick] + longint'(int'($urandom_range(2))) - 1;
        if (request.index < 0) request.index = 0;
        foreach (model.plan[p]) if (model.plan[p].memory == request.memory) plan_index = p;
        depth_value = model.plan[plan_index].depth;
        if (request.index >= depth_value && range_percent == 0) request.index = depth_value - 1;
      end else if ($urandom_range(99) < range_percent) begin
        request.index = ($urandom_range(3) == 0) ? longint'($urandom_range(23'h7fffff)) :
                        depth_value + $urandom_range(40);
        if (request.index > 23'h7fffff) request.index = 23'h7fffff;
        return request;
      end else begin
        request.index = $urandom_range(int'(depth_value) - 1);
      end
      if (request.index >= depth_value) return request;
      if (model.design_owns(plan_index, request.index)) return request;
      if (!request.write && host_words_readable &&
          !model.host_pending.exists(model.word_key(request.memory, request.index))) return request;
      if (tries > 50) begin
        request.write = 1'b0;
        request.index = depth_value;
        return request;
      end
    end
  endfunction

  // Requests taken at an edge

  task automatic take(request_t request);
    accepted++;
    last_accept_cycle = cycle;
    recent_memories.push_back(request.memory);
    recent_indices.push_back(request.index);
    if (recent_indices.size() > 8) begin
      void'(recent_memories.pop_front());
      void'(recent_indices.pop_front());
    end
    if (first_take_open) begin
      first_take_cycle = cycle;
      first_take_open = 1'b0;
    end
    if (!model.in_range(request.memory, request.index)) begin
      model.set_error(ERROR_DESIGN_RANGE, reset_near());
      last_range_cycle = cycle;
    end
    if (trace)
      $display("%t trace design %s memory %0d index %0d data %h", $realtime, request.write ? "write" : "read",
               request.memory, request.index, request.data);
    if (request.write) begin
      write_t record;
      writes_accepted++;
      if (!model.in_range(request.memory, request.index)) return;
      record.taken = cycle;
      record.memory = request.memory;
      record.index = request.index;
      record.after = request.data;
      record.ticket = model.queue_write(request.memory, request.index, request.data, PORT_DESIGN);
      if (reset_near()) model.cut_write(record.ticket, record.memory, record.index, record.after);
      recent_writes.push_back(record);
      if (recent_writes.size() > WRITE_HISTORY) model.retire(recent_writes.pop_front().ticket);
    end else begin
      read_t read;
      reads_accepted++;
      read.taken = cycle;
      read.memory = request.memory;
      read.index = request.index;
      model.peek(request.memory, request.index, read.expected, read.known_bits);
      read.ticket = model.take_read(request.memory, request.index, PORT_DESIGN);
      read.maybe = reset_near();
      if (!read.maybe) latency_takes.push_back(cycle);
      read.either = 1'b0;
      foreach (model.plan[p])
        if (model.plan[p].memory == request.memory && model.in_range(request.memory, request.index))
          read.either = !model.design_owns(p, request.index);
      // A host write queued a cycle before the read may reach the bank before or after it
      read.loose = model.host_pending.exists(model.word_key(request.memory, request.index));
      outstanding.push_back(read);
    end
  endtask

  function automatic bit reset_near();
    return rst_core_n !== 1'b1 || rst_emu_n !== 1'b1;
  endfunction

  // A reset reaching the port falls at this edge
  function automatic void reset_falls();
    resets_seen++;
    foreach (recent_writes[w]) begin
      if (recent_writes[w].taken >= cycle - UNCERTAIN_CYCLES)
        model.cut_write(recent_writes[w].ticket, recent_writes[w].memory, recent_writes[w].index,
                        recent_writes[w].after);
      model.retire(recent_writes[w].ticket);
    end
    recent_writes.delete();
    latency_takes.delete();
    if (cycle - last_range_cycle <= UNCERTAIN_CYCLES) model.set_error(ERROR_DESIGN_RANGE, 1'b1);
    foreach (outstanding[r])
      if (outstanding[r].taken + READ_LATENCY >= cycle) outstanding[r].maybe = 1'b1;
  endfunction

  // Response at this edge
  function automatic void check_response();
    logic valid;
    logic [127:0] data;
    valid = emu_rsp_valid;
    data = emu_rsp_rdata;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("emu_rsp_valid is unknown");
      return;
    end
    if (valid === 1'b0 && data !== '0) fail($sformatf("emu_rsp_rdata is %h with emu_rsp_valid low", data));
    while (outstanding.size() > 0 && cycle - outstanding[0].taken > READ_LATENCY) begin
      if (!outstanding[0].maybe)
        fail($sformatf("read of memory %0d index %0d taken at cycle %0d got no response",
                       outstanding[0].memory, outstanding[0].index, outstanding[0].taken));
      void'(outstanding.pop_front());
    end
    while (latency_takes.size() > 0 && cycle - latency_takes[0] > 16) void'(latency_takes.pop_front());
    if (valid === 1'b1 && latency_takes.size() > 0) begin
      longint latency;
      latency = cycle - latency_takes.pop_front();
      if (latency > largest_latency) largest_latency = int'(latency);
    end
    if (valid === 1'b1) begin
      responses++;
      if (outstanding.size() == 0 || cycle - outstanding[0].taken < READ_LATENCY) begin
        fail("emu_rsp_valid high with no read due");
        return;
      end
      begin
        read_t read;
        logic [127:0] now_value;
        logic [127:0] now_known;
        read = outstanding.pop_front();
        model.peek(read.memory, read.index, now_value, now_known);
        if (read.loose) begin
          if ((data & ~width_mask(model.width(read.memory))) !== '0)
            fail($sformatf("read of memory %0d index %0d returned %h, with bits above the width", read.memory,
                           read.index, data));
        end else if (!model.word_matches(read.memory, read.index, data, read.expected, read.known_bits,
                                         read.either && now_known === '1, now_value, read.ticket))
          fail($sformatf("read of memory %0d index %0d taken at cycle %0d returned %h, expected %h (known %h)",
                         read.memory, read.index, read.taken, data, read.expected, read.known_bits));
      end
    end else if (outstanding.size() > 0 && cycle - outstanding[0].taken == READ_LATENCY) begin
      if (!outstanding[0].maybe)
        fail($sformatf("read of memory %0d index %0d taken at cycle %0d returned nothing after %0d cycles",
                       outstanding[0].memory, outstanding[0].index, outstanding[0].taken, READ_LATENCY));
      void'(outstanding.pop_front());
    end
  endfunction

  // Edges since the earlier reset pin of this episode fell, the first edge after the fall being 1
  function automatic longint fall_edge();
    longint since;
    since = cycle;
    if (rst_core_n !== 1'b1 && core_low_since < since) since = core_low_since;
    if (rst_emu_n !== 1'b1 && emu_low_since < since) since = emu_low_since;
    return cycle - since + 1;
  endfunction

  // Sample at the edge

  always @(posedge clk_emu) begin : sample
    logic core_low;
    logic emu_low;
    logic ready_now;
    bit in_reset_window;
    cycle++;
    core_low = (rst_core_n !== 1'b1);
    emu_low = (rst_emu_n !== 1'b1);
    ready_now = emu_req_ready;

    if ((core_low && !core_low_previous) || (emu_low && !emu_low_previous)) begin
      if (!(core_low_previous || emu_low_previous)) reset_falls();
      else resets_seen++;
    end
    if (core_low && !core_low_previous) core_low_since = cycle;
    if (emu_low && !emu_low_previous) emu_low_since = cycle;
    if (!core_low && !emu_low && (core_low_previous || emu_low_previous)) begin
      awaiting_ready = 1'b1;
      release_cycle = cycle;
    end
    in_reset_window = (core_low && cycle >= core_low_since + effect_edge - 1) ||
                      (emu_low && cycle >= emu_low_since + effect_edge - 1);

    if (checks_on && cycle >= effect_edge) begin
      if (ready_now !== 1'b0 && ready_now !== 1'b1) fail("emu_req_ready is unknown");
      if (in_reset_window) begin
        if (ready_now !== 1'b0)
          fail($sformatf("emu_req_ready high in reset, edge %0d after the pin fell", fall_edge()));
        if (emu_rsp_valid !== 1'b0)
          fail($sformatf("emu_rsp_valid high in reset, edge %0d after the pin fell", fall_edge()));
      end
      if (ready_previous === 1'b1 && ready_now === 1'b0 && !core_low && !emu_low)
        fail("emu_req_ready fell with no reset");
      if (awaiting_ready && ready_now !== 1'b1 && cycle - release_cycle >= 8) begin
        fail($sformatf("emu_req_ready still low %0d cycles after reset release", cycle - release_cycle + 1));
        awaiting_ready = 1'b0;
      end
      check_response();
    end
    if (ready_now === 1'b1 && awaiting_ready) begin
      awaiting_ready = 1'b0;
      first_ready_cycle = cycle;
      first_take_open = 1'b1;
    end

    if (emu_req_valid === 1'b1) offered++;
    if (emu_req_valid === 1'b1 && ready_now === 1'b1) begin
      request_t request;
      request.idle = 1'b0;
      request.write = emu_req_write;
      request.memory = emu_req_memory;
      request.index = emu_req_index;
      request.data = emu_req_wdata;
      take(request);
    end

    core_low_previous = core_low;
    emu_low_previous = emu_low;
    ready_previous = ready_now;

    #(DRIVE_DELAY);
    drive(ready_now === 1'b1);
  end

  // Drive after the edge

  task automatic drive(bit taken_or_free);
    request_t request;
    bit have;
    if (emu_req_valid === 1'b1 && !(taken_or_free)) return;
    have = 1'b0;
    if (requests.size() > 0) begin
      request = requests.pop_front();
      have = !request.idle;
    end else if (random_traffic && model.plan.size() > 0) begin
      request = random_request();
      have = 1'b1;
    end
    if (have) begin
      emu_req_valid = 1'b1;
      emu_req_write = request.write;
      emu_req_memory = request.memory[7:0];
      emu_req_index = request.index[22:0];
      emu_req_wdata = request.data;
    end else begin
      emu_req_valid = 1'b0;
      emu_req_write = idle_junk ? 1'($urandom) : 1'b0;
      emu_req_memory = idle_junk ? 8'($urandom) : '0;
      emu_req_index = idle_junk ? 23'($urandom) : '0;
      emu_req_wdata = idle_junk ? {$urandom, $urandom, $urandom, $urandom} : '0;
    end
  endtask

  // Waits for tests

  task automatic push(bit write, int memory, longint index, logic [127:0] data = '0);
    request_t request;
    request.idle = 1'b0;
    request.write = write;
    request.memory = memory;
    request.index = index;
    request.data = data;
    requests.push_back(request);
  endtask

  task automatic push_idle(int cycles);
    request_t request;
    request.idle = 1'b1;
    request.write = 1'b0;
    request.memory = 0;
    request.index = 0;
    request.data = '0;
    repeat (cycles) requests.push_back(request);
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk_emu);
      waited++;
      if (waited > limit) begin
        fail("design port did not go idle");
        return;
      end
    end
    repeat (2) @(posedge clk_emu);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (ready_previous !== 1'b1) begin
      @(posedge clk_emu);
      waited++;
      if (waited > limit) begin
        fail("emu_req_ready never rose");
        return;
      end
    end
  endtask

endmodule
