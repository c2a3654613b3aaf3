`timescale 1ns/1ps

// Ring neighbours: the node before the tile sends, the node after it receives and checks
module bae_ring_agent (
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic        ring_in_header,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic        ring_out_header,
  input  logic [31:0] ring_out_data
);
  import bae_model_pkg::*;

  localparam realtime DRIVE_DELAY = 0.5ns;

  typedef struct {
    int id;
    bit own;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] out_header;
    logic [31:0] out_data;
    bit expect_error;
    bit header_only;
    bit sent;
    bit maybe_lost;
    bit done;
    bit lost;
    logic [31:0] response_data;
    bit response_error;
  } packet_t;

  typedef struct {
    logic [31:0] data;
    int id;
    bit header;
  } flit_t;

  // Test controls
  int transit_percent = 0;
  int ready_percent = 100;
  int gap_percent = 0;
  bit checks_on = 1'b1;
  bit idle_junk = 1'b1;
  bit trace = 1'b0;
  bit hold_data = 1'b0;
  int effect_edge = 4;

  packet_t packets [int];
  flit_t flits [$];
  int transit_expected [$];
  int own_expected [$];
  int next_id = 1;
  longint cycle = 0;
  int error_count = 0;
  longint transit_passed = 0;
  longint own_answered = 0;
  longint headers_passed = 0;
  longint dropped_in = 0;
  longint dropped_out = 0;

  logic ring_low_previous = 1'b0;
  logic core_low_previous = 1'b0;
  longint ring_low_since = 0;
  logic valid_previous = 1'b0;
  logic ready_previous = 1'b0;
  logic [31:0] data_previous = '0;
  logic flag_previous = 1'b0;
  bit header_held = 1'b0;
  bit header_cut = 1'b0;
  logic [31:0] header_received = '0;
  bit mid_packet = 1'b0;

  initial begin
    if (!$value$plusargs("reset_effect_edge=%d", effect_edge)) effect_edge = 4;
    trace = $test$plusargs("trace");
    ring_in_valid = 1'b0;
    ring_in_header = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
  end

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR ring: %s", $realtime, message);
  endfunction

  function automatic bit register_address(logic [15:0] address);
    return address inside {REG_CONFIG, REG_DESC_INDEX, REG_DESC_DATA_LOW, REG_DESC_DATA_HIGH, REG_DESC_COMMAND,
                           REG_ERROR};
  endfunction

  function automatic bit idle();
    return flits.size() == 0 && transit_expected.size() == 0 && own_expected.size() == 0 && !ring_in_valid;
  endfunction

  function automatic packet_t new_packet(bit own, logic [31:0] header, logic [31:0] data);
    packet_t packet;
    packet.id = next_id++;
    packet.own = own;
    packet.header = header;
    packet.data = data;
    packet.out_header = header;
    packet.out_data = data;
    packet.expect_error = 1'b0;
    packet.header_only = 1'b0;
    packet.sent = 1'b0;
    packet.maybe_lost = 1'b0;
    packet.done = 1'b0;
    packet.lost = 1'b0;
    packet.response_data = '0;
    packet.response_error = 1'b0;
    return packet;
  endfunction

  function automatic void push_flit(int id, bit header, logic [31:0] data);
    flit_t flit;
    flit.id = id;
    flit.header = header;
    flit.data = data;
    flits.push_back(flit);
  endfunction

  function automatic int send_packet(bit own, logic [31:0] header, logic [31:0] data, bit header_only = 1'b0);
    packet_t packet;
    packet = new_packet(own, header, data);
    packet.header_only = header_only;
    if (own) begin
      packet.expect_error = !register_address(header[15:0]);
      packet.out_header = ring_header(KIND_RESPONSE, 6'd0, packet.expect_error, header[15:0]);
      packet.out_data = '0;
      // A request ended by the next header is never answered
      if (header_only) begin
        packet.lost = 1'b1;
        packet.done = 1'b1;
      end else begin
        own_expected.push_back(packet.id);
      end
    end else begin
      if (header[31:30] == KIND_READ || header[31:30] == KIND_WRITE) packet.out_header[29:24] = header[29:24] - 6'd1;
      transit_expected.push_back(packet.id);
    end
    packets[packet.id] = packet;
    push_flit(packet.id, 1'b1, header);
    if (!header_only) push_flit(packet.id, 1'b0, data);
    return packet.id;
  endfunction

  // Flits as a neighbour sends them after its own reset cut a packet short
  function automatic int send_header_only(bit own, logic [31:0] header);
    return send_packet(own, header, '0, 1'b1);
  endfunction

  function automatic int send_stray_data(logic [31:0] data);
    packet_t packet;
    packet = new_packet(1'b0, '0, data);
    packet.lost = 1'b1;
    packet.done = 1'b1;
    packets[packet.id] = packet;
    push_flit(packet.id, 1'b0, data);
    return packet.id;
  endfunction

  function automatic int random_transit();
    logic [31:0] header;
    header = '0;
    case ($urandom_range(3))
      0, 1: header = ring_header($urandom_range(1), 6'($urandom_range(63, 1)), 1'b0, 16'($urandom));
      2: header = ring_header(KIND_RESPONSE, 6'($urandom_range(63, 1)), 1'($urandom), 16'($urandom));
      default: header = {KIND_RESERVED, 30'($urandom)};
    endcase
    return send_packet(1'b0, header, $urandom);
  endfunction

  // Matching of packets that leave the tile

  function automatic bit packet_matches(int id, logic [31:0] header, logic [31:0] data, bit header_only);
    if (packets[id].header_only != header_only) return 1'b0;
    if (header_only) return header === packets[id].out_header;
    if (!packets[id].own) return header === packets[id].out_header && data === packets[id].out_data;
    return {header[31:17], header[15:0]} === {packets[id].out_header[31:17], packets[id].out_header[15:0]};
  endfunction

  // The oldest expected packet that matches; older ones must have been allowed to be lost
  function automatic int find_match(int expected [$], logic [31:0] header, logic [31:0] data, bit header_only);
    foreach (expected[e]) begin
      if (packet_matches(expected[e], header, data, header_only)) return e;
      if (!packets[expected[e]].maybe_lost) return -1;
    end
    return -1;
  endfunction

  function automatic void complete(int id, logic [31:0] header, logic [31:0] data);
    packets[id].done = 1'b1;
    packets[id].response_data = data;
    packets[id].response_error = header[16];
    if (packets[id].own && header[16] !== packets[id].expect_error)
      fail($sformatf("response to register %h has error bit %b", packets[id].header[15:0], header[16]));
    if (packets[id].own && packets[id].header[31:30] == KIND_WRITE && data !== '0)
      fail($sformatf("write response to register %h carries %h", packets[id].header[15:0], data));
  endfunction

  function automatic void packet_out(logic [31:0] header, logic [31:0] data, bit header_only);
    int position;
    if (trace) begin
      if (header_only) $display("%t trace ring out %h alone", $realtime, header);
      else $display("%t trace ring out %h %h", $realtime, header, data);
    end
    position = find_match(transit_expected, header, data, header_only);
    if (position >= 0) begin
      for (int k = 0; k < position; k++) lose(transit_expected[k]);
      complete(transit_expected[position], header, data);
      for (int k = 0; k <= position; k++) void'(transit_expected.pop_front());
      if (header_only) headers_passed++;
      else transit_passed++;
      return;
    end
    if (header_only) begin
      fail($sformatf("header %h on ring_out was followed by another header", header));
      return;
    end
    position = find_match(own_expected, header, data, header_only);
    if (position >= 0) begin
      for (int k = 0; k < position; k++) lose(own_expected[k]);
      complete(own_expected[position], header, data);
      for (int k = 0; k <= position; k++) void'(own_expected.pop_front());
      own_answered++;
      return;
    end
    fail($sformatf("unexpected packet %h %h on ring_out", header, data));
  endfunction

  function automatic void lose(int id);
    if (!packets[id].maybe_lost) fail($sformatf("packet %h %h was lost", packets[id].header, packets[id].data));
    packets[id].lost = 1'b1;
    packets[id].done = 1'b1;
  endfunction

  // Packets inside the tile when its ring logic is reset may be lost
  function automatic void ring_reset_falls();
    foreach (transit_expected[e]) if (packets[transit_expected[e]].sent) packets[transit_expected[e]].maybe_lost = 1'b1;
    foreach (own_expected[e]) if (packets[own_expected[e]].sent) packets[own_expected[e]].maybe_lost = 1'b1;
  endfunction

  function automatic void drop_lost(ref int expected [$]);
    int kept [$];
    foreach (expected[e]) begin
      if (packets[expected[e]].maybe_lost) lose(expected[e]);
      else kept.push_back(expected[e]);
    end
    expected = kept;
  endfunction

  function automatic void forget(ref int expected [$], input int id);
    int kept [$];
    foreach (expected[e]) if (expected[e] != id) kept.push_back(expected[e]);
    expected = kept;
  endfunction

  // The neighbours are not reset with the tile. The node before it still owes the data flit of a packet whose
  // header the tile took before its reset, and sends it after the release, so the tile must drop that flit.
  // A header that the tile sent without its data is dropped by the node after it at the next header.
  function automatic void ring_reset_ends();
    drop_lost(transit_expected);
    drop_lost(own_expected);
    if (mid_packet && flits.size() > 0 && !flits[0].header && !packets[flits[0].id].lost) begin
      int id;
      id = flits[0].id;
      if (trace) $display("%t trace ring packet %h cut by the reset, its data flit is due", $realtime,
                          packets[id].header);
      forget(transit_expected, id);
      forget(own_expected, id);
      packets[id].lost = 1'b1;
      packets[id].done = 1'b1;
      dropped_in++;
    end
    header_cut = header_held;
    model.clear_errors(5'h1f);
  endfunction

  // Flits taken from ring_out, checked as the next node would frame them
  function automatic void flit_out(logic flag, logic [31:0] data);
    if (flag !== 1'b0 && flag !== 1'b1) begin
      fail("ring_out_header is unknown");
    end else if (flag) begin
      if (header_held && header_cut) begin
        if (trace) $display("%t trace ring out %h dropped, cut by the reset", $realtime, header_received);
        dropped_out++;
      end else if (header_held) begin
        packet_out(header_received, '0, 1'b1);
      end
      header_received = data;
      header_held = 1'b1;
      header_cut = 1'b0;
    end else if (!header_held) begin
      fail($sformatf("data flit %h on ring_out with no header before it", data));
    end else if (header_cut) begin
      fail($sformatf("data flit %h on ring_out after a ring reset, completing header %h from before it", data,
                     header_received));
      header_held = 1'b0;
      header_cut = 1'b0;
    end else begin
      header_held = 1'b0;
      packet_out(header_received, data, 1'b0);
    end
  endfunction

  // Sample at the edge

  always @(posedge clk_ring) begin : sample
    logic ring_low;
    logic core_low;
    logic in_ready;
    logic out_valid;
    logic out_flag;
    logic [31:0] out_data;
    bit in_reset_window;
    cycle++;
    ring_low = (rst_ring_n !== 1'b1);
    core_low = (rst_core_n !== 1'b1);
    in_ready = ring_in_ready;
    out_valid = ring_out_valid;
    out_flag = ring_out_header;
    out_data = ring_out_data;

    if (ring_low && !ring_low_previous) begin
      ring_low_since = cycle;
      ring_reset_falls();
    end
    in_reset_window = ring_low && cycle >= ring_low_since + effect_edge - 1;

    if (checks_on && cycle >= effect_edge) begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("ring_in_ready is unknown");
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (in_reset_window) begin
        if (in_ready !== 1'b0)
          fail($sformatf("ring_in_ready high in reset, edge %0d after the pin fell", cycle - ring_low_since + 1));
        if (out_valid !== 1'b0)
          fail($sformatf("ring_out_valid high in reset, edge %0d after the pin fell", cycle - ring_low_since + 1));
      end
      if (valid_previous === 1'b1 && ready_previous === 1'b0 && !ring_low && !ring_low_previous) begin
        if (out_valid !== 1'b1) fail("ring_out_valid withdrawn before the transfer");
        else if (out_data !== data_previous) fail("ring_out_data changed before the transfer");
        else if (out_flag !== flag_previous) fail("ring_out_header changed before the transfer");
      end
      if (out_valid === 1'b1 && ring_out_ready === 1'b1) flit_out(out_flag, out_data);
    end

    if (!ring_low && ring_low_previous) ring_reset_ends();

    // Flits taken by the tile
    if (ring_in_valid === 1'b1 && in_ready === 1'b1 && flits.size() > 0) begin
      flit_t flit;
      flit = flits.pop_front();
      if (trace) $display("%t trace ring in %s %h", $realtime, flit.header ? "header" : "data", flit.data);
      mid_packet = flit.header;
      if (!flit.header || packets[flit.id].header_only) begin
        packets[flit.id].sent = 1'b1;
        if (ring_low) packets[flit.id].maybe_lost = 1'b1;
      end
    end

    valid_previous = out_valid;
    ready_previous = ring_out_ready;
    data_previous = out_data;
    flag_previous = out_flag;
    ring_low_previous = ring_low;
    core_low_previous = core_low;

    #(DRIVE_DELAY);
    drive(in_ready === 1'b1);
  end

  // Drive after the edge

  // The node before the tile is not reset with it, so a flit on offer stays on offer through the tile's reset
  task automatic drive(bit ready_now);
    bit holding;
    holding = ring_in_valid === 1'b1 && !ready_now;
    ring_out_ready = ($urandom_range(99) < ready_percent);
    if (holding) return;
    if (flits.size() == 0 && transit_percent > 0 && $urandom_range(99) < transit_percent) void'(random_transit());
    if (flits.size() > 0 && !(mid_packet && hold_data) && (mid_packet || $urandom_range(99) >= gap_percent)) begin
      ring_in_valid = 1'b1;
      ring_in_header = flits[0].header;
      ring_in_data = flits[0].data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_header = idle_junk ? 1'($urandom) : 1'b0;
      ring_in_data = idle_junk ? $urandom : '0;
    end
  endtask

  // Register sequences, run by one server process

  typedef enum int {CALL_ACCESS, CALL_WRITE_DESCRIPTOR, CALL_READ_DESCRIPTOR, CALL_CHECK_ERRORS, CALL_WAIT_NOT_BUSY}
    call_kind_t;

  typedef struct {
    int id;
    call_kind_t kind;
    logic [1:0] access_kind;
    logic [15:0] address;
    logic [31:0] data;
    int memory;
    logic [63:0] descriptor;
    string where;
    logic [31:0] value;
    bit error;
    bit lost;
    bit taken;
    bit timed_out;
  } call_t;

  call_t calls [$];
  call_t results [int];
  int next_call = 1;

  task automatic run_access(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                            output bit error, output bit lost);
    int id;
    int waited;
    id = send_packet(1'b1, ring_header(kind, 6'd0, 1'b0, address), kind == KIND_WRITE ? data : 32'($urandom));
    waited = 0;
    while (!packets[id].done) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no response to the access of register %h", address));
        value = '0;
        error = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    value = packets[id].response_data;
    error = packets[id].response_error;
    lost = packets[id].lost;
    if (!lost && kind == KIND_READ && !register_address(address) && value !== '0)
      fail($sformatf("unmapped address %h reads %h", address, value));
  endtask

  task automatic run_wait_not_busy(output bit timed_out);
    logic [31:0] value;
    bit error;
    bit lost;
    timed_out = 1'b0;
    for (int poll = 0; poll < 60; poll++) begin
      run_access(KIND_READ, REG_DESC_COMMAND, '0, value, error, lost);
      if (value[31:1] !== '0) fail($sformatf("DESC_COMMAND reads %h", value));
      if (value[0] === 1'b0) return;
    end
    timed_out = 1'b1;
    fail("descriptor access stayed busy");
  endtask

  task automatic run_write_descriptor(int memory, logic [63:0] descriptor, output bit taken);
    logic [31:0] value;
    bit error;
    bit lost;
    bit timed_out;
    run_access(KIND_WRITE, REG_ERROR, 32'(1 << ERROR_DESC_REFUSED), value, error, lost);
    model.clear_errors(5'(1 << ERROR_DESC_REFUSED));
    post_write(REG_DESC_INDEX, memory);
    post_write(REG_DESC_DATA_LOW, descriptor[31:0]);
    post_write(REG_DESC_DATA_HIGH, descriptor[63:32]);
    post_write(REG_DESC_COMMAND, DESC_COMMAND_WRITE);
    run_wait_not_busy(timed_out);
    run_access(KIND_READ, REG_ERROR, '0, value, error, lost);
    taken = model.write_descriptor(memory, descriptor);
    if (value[ERROR_DESC_REFUSED] !== !taken)
      fail($sformatf("descriptor %h for memory %0d: error bit 3 is %b, model says refused %b", descriptor, memory,
                     value[ERROR_DESC_REFUSED], !taken));
  endtask

  task automatic run_read_descriptor(int memory, output logic [63:0] descriptor);
    logic [31:0] value;
    bit error;
    bit lost;
    bit timed_out;
    post_write(REG_DESC_INDEX, memory);
    post_write(REG_DESC_COMMAND, DESC_COMMAND_READ);
    run_wait_not_busy(timed_out);
    for (int half = 0; half < 2; half++) begin
      run_access(KIND_READ, half == 0 ? REG_DESC_DATA_LOW : REG_DESC_DATA_HIGH, '0, value, error, lost);
      descriptor[32 * half +: 32] = value;
    end
  endtask

  initial begin : server
    forever begin
      call_t call;
      while (calls.size() == 0) @(posedge clk_ring);
      call = calls.pop_front();
      case (call.kind)
        CALL_ACCESS: run_access(call.access_kind, call.address, call.data, call.value, call.error, call.lost);
        CALL_WRITE_DESCRIPTOR: run_write_descriptor(call.memory, call.descriptor, call.taken);
        CALL_READ_DESCRIPTOR: run_read_descriptor(call.memory, call.descriptor);
        CALL_WAIT_NOT_BUSY: run_wait_not_busy(call.timed_out);
        default: begin
          run_access(KIND_READ, REG_ERROR, '0, call.value, call.error, call.lost);
          if (!model.errors_match(call.value))
            fail($sformatf("%s: ERROR reads %h, expected %h (may be set %h)", call.where, call.value, model.error_bits,
                           model.error_maybe));
        end
      endcase
      results[call.id] = call;
    end
  end

  task automatic call_server(inout call_t call);
    call.id = next_call++;
    calls.push_back(call);
    while (!results.exists(call.id)) @(posedge clk_ring);
    call = results[call.id];
    results.delete(call.id);
  endtask

  function automatic call_t new_call(call_kind_t kind);
    call_t call;
    call.id = 0;
    call.kind = kind;
    call.access_kind = KIND_READ;
    call.address = '0;
    call.data = '0;
    call.memory = 0;
    call.descriptor = '0;
    call.where = "";
    call.value = '0;
    call.error = 1'b0;
    call.lost = 1'b0;
    call.taken = 1'b0;
    call.timed_out = 1'b0;
    return call;
  endfunction

  // Register access for tests

  task automatic access(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output bit error, output bit lost);
    call_t call;
    call = new_call(CALL_ACCESS);
    call.access_kind = kind;
    call.address = address;
    call.data = data;
    call_server(call);
    value = call.value;
    error = call.error;
    lost = call.lost;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    bit error;
    bit lost;
    access(KIND_READ, address, '0, value, error, lost);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit error;
    bit lost;
    access(KIND_WRITE, address, data, value, error, lost);
  endtask

  // Packets whose responses are checked when they come
  function automatic int post_write(logic [15:0] address, logic [31:0] data);
    return send_packet(1'b1, ring_header(KIND_WRITE, 6'd0, 1'b0, address), data);
  endfunction

  function automatic int post_read(logic [15:0] address);
    return send_packet(1'b1, ring_header(KIND_READ, 6'd0, 1'b0, address), 32'($urandom));
  endfunction

  task automatic wait_packet(int id);
    int waited;
    waited = 0;
    while (!packets[id].done && waited < 400) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!packets[id].done) fail($sformatf("packet %h %h never came back", packets[id].header, packets[id].data));
  endtask

  task automatic wait_not_busy(output bit timed_out);
    call_t call;
    call = new_call(CALL_WAIT_NOT_BUSY);
    call_server(call);
    timed_out = call.timed_out;
  endtask

  task automatic check_errors(string where);
    call_t call;
    call = new_call(CALL_CHECK_ERRORS);
    call.where = where;
    call_server(call);
  endtask

  task automatic clear_errors(logic [4:0] mask);
    write_register(REG_ERROR, {27'd0, mask});
    model.clear_errors(mask);
  endtask

  // Descriptor write through the access window; returns whether the table took it
  task automatic write_descriptor(int memory, logic [63:0] value, output bit taken);
    call_t call;
    call = new_call(CALL_WRITE_DESCRIPTOR);
    call.memory = memory;
    call.descriptor = value;
    call_server(call);
    taken = call.taken;
  endtask

  task automatic read_descriptor(int memory, output logic [63:0] value);
    call_t call;
    call = new_call(CALL_READ_DESCRIPTOR);
    call.memory = memory;
    call_server(call);
    value = call.descriptor;
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk_ring);
      waited++;
      if (waited > limit) begin
        fail("ring did not go idle");
        return;
      end
    end
  endtask

endmodule
