`timescale 1ns/1ps

// Backdoor host: command and data beats out, response beats checked
module bae_host_agent (
  input  logic         clk_host,
  input  logic         rst_core_n,
  input  logic         rst_host_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_command,
  output logic [127:0] host_req_data,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic         host_rsp_reset,
  input  logic [127:0] host_rsp_data
);
  import bae_model_pkg::*;

  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_BEAT_LIMIT = 160;

  typedef struct {
    bit command;
    logic [127:0] data;
    int owner;
  } beat_t;

  typedef struct {
    int id;
    logic [3:0] opcode;
    int memory;
    longint start;
    longint count;
    int width;
    int per_beat;
    int data_beats;
    logic [7:0] code;
    bit writes;
    logic [127:0] expected [$];
    logic [127:0] known_bits [$];
    int ticket [$];
    int read_ticket [$];
    logic [127:0] after [$];
    bit in_range [$];
    int beats_received;
    logic [127:0] received [$];
    bit done;
    bit aborted;
    logic [7:0] status;
    realtime issued;
    realtime started;
    realtime finished;
  } command_t;

  // Test controls
  int request_gap_percent = 0;
  int response_ready_percent = 100;
  bit checks_on = 1'b1;
  bit idle_junk = 1'b1;
  int effect_edge = 4;
  bit trace = 1'b0;

  // State
  beat_t beats [$];
  command_t commands [int];
  int pending [$];
  int next_id = 1;
  longint cycle = 0;
  int error_count = 0;
  longint reset_beats = 0;
  longint commands_done = 0;
  longint words_moved = 0;
  int orphans = 0;

  logic core_low_previous = 1'b0;
  logic host_low_previous = 1'b0;
  longint core_low_since = 0;
  longint host_low_since = 0;
  bit awaiting_reset_beat = 1'b0;
  int reset_allowance = 0;
  bit reset_beat_due = 1'b0;
  longint release_cycle = 0;
  logic valid_previous = 1'b0;
  logic ready_previous = 1'b0;
  logic reset_flag_previous = 1'b0;
  logic [127:0] data_previous = '0;
  bit withdraw = 1'b0;
  bit offered_is_orphan = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("reset_effect_edge=%d", effect_edge)) effect_edge = 4;
    host_req_valid = 1'b0;
    host_req_command = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b0;
  end

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR backdoor: %s", $realtime, message);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && beats.size() == 0 && !host_req_valid;
  endfunction

  // Commands

  function automatic int add_command(logic [3:0] opcode, int memory, longint start, longint count);
    command_t command;
    command.id = next_id++;
    command.opcode = opcode;
    command.memory = memory;
    command.start = start;
    command.count = count;
    command.width = model.width(memory);
    command.per_beat = words_per_beat(command.width);
    command.data_beats = 0;
    command.code = STATUS_DONE;
    command.writes = 1'b0;
    command.beats_received = 0;
    command.done = 1'b0;
    command.aborted = 1'b0;
    command.status = '0;
    command.issued = $realtime;
    if (trace)
      $display("%t trace backdoor command %0d opcode %0d memory %0d start %0d count %0d", $realtime, command.id, opcode,
               memory, start, count);
    command.started = 0;
    command.finished = 0;
    commands[command.id] = command;
    pending.push_back(command.id);
    return command.id;
  endfunction

  function automatic void push_beat(bit is_command, logic [127:0] data, int owner);
    beat_t beat;
    beat.command = is_command;
    beat.data = data;
    beat.owner = owner;
    beats.push_back(beat);
  endfunction

  // Queues a write burst and applies it to the model at once; the host keeps its words to itself
  function automatic int write_burst(int memory, longint start, logic [127:0] words [$]);
    int id;
    longint count;
    int per_beat;
    id = add_command(OP_WRITE, memory, start, words.size());
    count = words.size();
    per_beat = commands[id].per_beat;
    commands[id].writes = 1'b1;
    push_beat(1'b1, command_beat(OP_WRITE, memory[7:0], start[22:0], count[23:0]), id);
    for (longint j = 0; j < count; j++) begin
      longint index;
      index = start + j;
      if (model.in_range(memory, index)) begin
        commands[id].ticket.push_back(model.queue_write(memory, index, words[j], PORT_HOST));
        commands[id].in_range.push_back(1'b1);
        model.host_pending[model.word_key(memory, index)]++;
      end else begin
        commands[id].ticket.push_back(0);
        commands[id].in_range.push_back(1'b0);
        commands[id].code = STATUS_RANGE;
      end
      commands[id].after.push_back(words[j]);
      if (trace) $display("%t trace backdoor write memory %0d index %0d data %h", $realtime, memory, index, words[j]);
    end
    for (longint b = 0; b * per_beat < count; b++) begin
      logic [127:0] beat;
      int in_beat;
      in_beat = (count - b * per_beat < per_beat) ? int'(count - b * per_beat) : per_beat;
      beat = model.pack_beat(commands[id].width, words, int'(b * per_beat), in_beat);
      beat |= junk_above(in_beat * commands[id].width);
      push_beat(1'b0, beat, id);
    end
    if (commands[id].code == STATUS_RANGE) model.set_error(ERROR_HOST_RANGE);
    return id;
  endfunction

  function automatic logic [127:0] junk_above(int used);
    logic [127:0] junk;
    if (used >= 128) return '0;
    junk = {$urandom, $urandom, $urandom, $urandom};
    return (junk >> used) << used;
  endfunction

  function automatic int read_burst(int memory, longint start, longint count);
    int id;
    id = add_command(OP_READ, memory, start, count);
    commands[id].data_beats = int'((count + commands[id].per_beat - 1) / commands[id].per_beat);
    push_beat(1'b1, command_beat(OP_READ, memory[7:0], start[22:0], count[23:0]), id);
    for (longint j = 0; j < count; j++) begin
      logic [127:0] value;
      logic [127:0] known_bits;
      model.peek(memory, start + j, value, known_bits);
      commands[id].expected.push_back(value);
      commands[id].known_bits.push_back(known_bits);
      commands[id].read_ticket.push_back(model.take_read(memory, start + j, PORT_HOST));
      if (!model.in_range(memory, start + j)) commands[id].code = STATUS_RANGE;
    end
    if (commands[id].code == STATUS_RANGE) model.set_error(ERROR_HOST_RANGE);
    return id;
  endfunction

  // Any command beat; a bad opcode takes no data beats
  function automatic int raw_command(logic [127:0] beat, logic [7:0] code);
    int id;
    id = add_command(beat[3:0], beat[15:8], beat[38:16], beat[63:40]);
    commands[id].code = code;
    if (code == STATUS_BAD_COMMAND) model.set_error(ERROR_HOST_OPCODE);
    push_beat(1'b1, beat, id);
    return id;
  endfunction

  // A data beat that belongs to no command, which the tile must discard
  function automatic void stray_data(logic [127:0] data);
    push_beat(1'b0, data, 0);
  endfunction

  // Responses

  // After the reset beat; a data beat stays offered so that the tile must discard it, a command beat is withdrawn
  function automatic void flush();
    if (host_req_valid === 1'b1 && beats.size() > 0 && !beats[0].command) begin
      beat_t kept;
      kept = beats[0];
      beats.delete();
      beats.push_back(kept);
      offered_is_orphan = 1'b1;
      orphans++;
    end else begin
      beats.delete();
      withdraw = host_req_valid === 1'b1;
    end
  endfunction

  function automatic void abort_all();
    foreach (pending[p]) begin
      int id;
      id = pending[p];
      commands[id].aborted = 1'b1;
      commands[id].done = 1'b1;
      if (commands[id].writes) release_words(id, 1'b1);
      if (commands[id].code == STATUS_RANGE) model.set_error(ERROR_HOST_RANGE, 1'b1);
      if (commands[id].code == STATUS_BAD_COMMAND) model.set_error(ERROR_HOST_OPCODE, 1'b1);
    end
    pending.delete();
  endfunction

  function automatic void release_words(int id, bit uncertain);
    for (longint j = 0; j < commands[id].count; j++) begin
      longint key;
      longint index;
      if (!commands[id].in_range[j]) continue;
      index = commands[id].start + j;
      key = model.word_key(commands[id].memory, index);
      if (model.host_pending.exists(key)) begin
        model.host_pending[key]--;
        if (model.host_pending[key] <= 0) model.host_pending.delete(key);
      end
      if (uncertain) model.cut_write(commands[id].ticket[j], commands[id].memory, index, commands[id].after[j]);
      model.retire(commands[id].ticket[j]);
    end
  endfunction

  function automatic void response(logic is_reset, logic [127:0] data);
    int id;
    if (trace) $display("%t trace backdoor response %s %h", $realtime, is_reset === 1'b1 ? "reset" : "beat", data);
    if (is_reset === 1'b1) begin
      reset_beats++;
      if (data !== status_beat(STATUS_RESET, 4'd0, 8'd0)) fail($sformatf("reset beat carries %h", data));
      if (reset_allowance <= 0) fail("reset beat with no reset");
      else reset_allowance--;
      reset_beat_due = 1'b0;
      awaiting_reset_beat = 1'b0;
      abort_all();
      flush();
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("response beat %h with no command outstanding", data));
      return;
    end
    id = pending[0];
    if (commands[id].beats_received < commands[id].data_beats) begin
      int first;
      int in_beat;
      first = commands[id].beats_received * commands[id].per_beat;
      in_beat = (commands[id].count - first < commands[id].per_beat) ? int'(commands[id].count - first) :
                commands[id].per_beat;
      for (int slot = 0; slot < in_beat; slot++) begin
        logic [127:0] word;
        longint j;
        j = first + slot;
        word = model.unpack_word(commands[id].width, data, slot);
        commands[id].received.push_back(word);
        if (!model.word_matches(commands[id].memory, commands[id].start + j, word, commands[id].expected[j],
                           commands[id].known_bits[j], 1'b0, '0, commands[id].read_ticket[j]))
          fail($sformatf("read of memory %0d index %0d returned %h, expected %h (known %h)", commands[id].memory,
                         commands[id].start + j, word, commands[id].expected[j], commands[id].known_bits[j]));
      end
      if (in_beat * commands[id].width < 128 && (data >> (in_beat * commands[id].width)) !== '0)
        fail($sformatf("unused bits of a read beat are not zero: %h", data));
      commands[id].beats_received++;
      words_moved += in_beat;
      return;
    end
    commands[id].status = data[7:0];
    if (data !== status_beat(commands[id].code, commands[id].opcode, commands[id].memory[7:0]))
      fail($sformatf("status of command %0d (opcode %0d memory %0d) is %h, expected code %h", id, commands[id].opcode,
                     commands[id].memory, data, commands[id].code));
    commands[id].done = 1'b1;
    commands[id].finished = $realtime;
    commands_done++;
    if (commands[id].writes) begin
      release_words(id, 1'b0);
      words_moved += commands[id].count;
    end
    void'(pending.pop_front());
  endfunction

  // Edges since the earlier reset pin of this episode fell, the first edge after the fall being 1
  function automatic longint fall_edge();
    longint since;
    since = cycle;
    if (rst_core_n !== 1'b1 && core_low_since < since) since = core_low_since;
    if (rst_host_n !== 1'b1 && host_low_since < since) since = host_low_since;
    return cycle - since + 1;
  endfunction

  // Sample at the edge

  always @(posedge clk_host) begin : sample
    logic core_low;
    logic host_low;
    logic req_ready;
    logic rsp_valid;
    logic rsp_reset;
    logic [127:0] rsp_data;
    bit in_reset_window;
    cycle++;
    core_low = (rst_core_n !== 1'b1);
    host_low = (rst_host_n !== 1'b1);
    req_ready = host_req_ready;
    rsp_valid = host_rsp_valid;
    rsp_reset = host_rsp_reset;
    rsp_data = host_rsp_data;

    if (core_low && !core_low_previous) begin
      core_low_since = cycle;
      reset_allowance++;
    end
    if (host_low && !host_low_previous) begin
      host_low_since = cycle;
      reset_allowance++;
    end
    if (!core_low && !host_low && (core_low_previous || host_low_previous)) begin
      release_cycle = cycle;
      reset_beat_due = 1'b1;
    end
    in_reset_window = (core_low && cycle >= core_low_since + effect_edge - 1) ||
                      (host_low && cycle >= host_low_since + effect_edge - 1);
    if (in_reset_window) awaiting_reset_beat = 1'b1;

    if (checks_on && cycle >= effect_edge) begin
      if (req_ready !== 1'b0 && req_ready !== 1'b1) fail("host_req_ready is unknown");
      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) fail("host_rsp_valid is unknown");
      if (in_reset_window) begin
        if (req_ready !== 1'b0)
          fail($sformatf("host_req_ready high in reset, edge %0d after the pin fell", fall_edge()));
        if (rsp_valid !== 1'b0)
          fail($sformatf("host_rsp_valid high in reset, edge %0d after the pin fell", fall_edge()));
      end else if (awaiting_reset_beat && req_ready !== 1'b0) begin
        fail("host_req_ready high before the reset beat was taken");
      end
      if (rsp_valid === 1'b0 && rsp_reset !== 1'b0) fail("host_rsp_reset high with host_rsp_valid low");
      if (valid_previous === 1'b1 && ready_previous === 1'b0 && !core_low && !host_low && !core_low_previous &&
          !host_low_previous) begin
        if (rsp_valid !== 1'b1) fail("host_rsp_valid withdrawn before the transfer");
        else if (rsp_data !== data_previous || rsp_reset !== reset_flag_previous)
          fail("response beat changed before the transfer");
      end
      if (reset_beat_due && cycle - release_cycle > RESET_BEAT_LIMIT) begin
        fail($sformatf("no reset beat %0d cycles after the reset ended", RESET_BEAT_LIMIT));
        reset_beat_due = 1'b0;
      end
      if (rsp_valid === 1'b1 && host_rsp_ready === 1'b1) response(rsp_reset, rsp_data);
    end

    if (host_req_valid === 1'b1 && req_ready === 1'b1 && beats.size() > 0) begin
      beat_t beat;
      beat = beats.pop_front();
      if (offered_is_orphan) offered_is_orphan = 1'b0;
      else if (beat.command && commands.exists(beat.owner)) commands[beat.owner].started = $realtime;
    end

    valid_previous = rsp_valid;
    ready_previous = host_rsp_ready;
    reset_flag_previous = rsp_reset;
    data_previous = rsp_data;
    core_low_previous = core_low;
    host_low_previous = host_low;

    #(DRIVE_DELAY);
    drive(req_ready === 1'b1);
  end

  // Drive after the edge

  task automatic drive(bit ready_now);
    bit holding;
    holding = host_req_valid === 1'b1 && !ready_now;
    if (withdraw) begin
      withdraw = 1'b0;
      holding = 1'b0;
      host_req_valid = 1'b0;
    end
    host_rsp_ready = ($urandom_range(99) < response_ready_percent);
    if (holding) return;
    if (beats.size() > 0 && $urandom_range(99) >= request_gap_percent) begin
      host_req_valid = 1'b1;
      host_req_command = beats[0].command;
      host_req_data = beats[0].data;
    end else begin
      host_req_valid = 1'b0;
      host_req_command = idle_junk ? 1'($urandom) : 1'b0;
      host_req_data = idle_junk ? {$urandom, $urandom, $urandom, $urandom} : '0;
    end
  endtask

  // Waits for tests

  task automatic wait_command(int id, int limit = 20000);
    int waited;
    waited = 0;
    while (!commands[id].done) begin
      @(posedge clk_host);
      waited++;
      if (waited > limit) begin
        fail($sformatf("command %0d did not finish", id));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk_host);
      waited++;
      if (waited > limit) begin
        fail($sformatf("backdoor did not go idle, %0d commands and %0d beats left", pending.size(), beats.size()));
        return;
      end
    end
  endtask

  task automatic wait_reset_beat(int limit = 2000);
    int waited;
    waited = 0;
    while (awaiting_reset_beat || reset_beat_due) begin
      @(posedge clk_host);
      waited++;
      if (waited > limit) begin
        fail("reset beat never came");
        return;
      end
    end
  endtask

endmodule
