// Unit testbench of the backdoor port, with a simple model of the core behind it
`timescale 1ns / 1ps

module host_port_tb;


  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  always #0.4545 clk_core = ~clk_core;
  always #1.25 clk_host = ~clk_host;

  logic         host_reset_n;
  logic         host_core_reset_n;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_command = 1'b0;
  logic [127:0] host_req_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic         host_rsp_reset;
  logic [127:0] host_rsp_data;
  logic         bd_req_valid;
  logic         bd_req_ready = 1'b0;
  logic [1:0]   bd_req_kind;
  logic [7:0]   bd_req_memory;
  logic [22:0]  bd_req_index;
  logic [127:0] bd_req_wdata;
  logic         bd_rsp_valid = 1'b0;
  logic [127:0] bd_rsp_data = '0;
  logic         bd_rsp_range_error = 1'b0;
  logic         bd_flush;
  logic         error_backdoor_command;

  bae_reset_sync u_host_reset (
    .clk           (clk_host),
    .async_reset_n (rst_host_n & rst_core_n),
    .scan_mode     (1'b0),
    .reset_n       (host_reset_n)
  );

  bae_reset_sync u_host_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_host_n & rst_core_n),
    .scan_mode     (1'b0),
    .reset_n       (host_core_reset_n)
  );

  bae_host_port dut (
    .clk_core               (clk_core),
    .clk_host               (clk_host),
    .host_reset_n           (host_reset_n),
    .host_core_reset_n      (host_core_reset_n),
    .scan_mode              (1'b0),
    .host_req_valid         (host_req_valid),
    .host_req_ready         (host_req_ready),
    .host_req_command       (host_req_command),
    .host_req_data          (host_req_data),
    .host_rsp_valid         (host_rsp_valid),
    .host_rsp_ready         (host_rsp_ready),
    .host_rsp_reset         (host_rsp_reset),
    .host_rsp_data          (host_rsp_data),
    .bd_req_valid           (bd_req_valid),
    .bd_req_ready           (bd_req_ready),
    .bd_req_kind            (bd_req_kind),
    .bd_req_memory          (bd_req_memory),
    .bd_req_index           (bd_req_index),
    .bd_req_wdata           (bd_req_wdata),
    .bd_rsp_valid           (bd_rsp_valid),
    .bd_rsp_data            (bd_rsp_data),
    .bd_rsp_range_error     (bd_rsp_range_error),
    .bd_flush               (bd_flush),
    .error_backdoor_command (error_backdoor_command)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // core model

  logic [63:0]  descriptor [256];
  logic [127:0] store [int];
  logic [127:0] shadow [int];

  typedef struct {
    longint       due;
    logic [127:0] data;
    logic         range_error;
  } core_response_t;

  core_response_t core_queue[$];
  longint core_cycle = 0;
  int     core_latency = 9;
  int     outstanding = 0;
  bit     ready_phase = 1'b0;
  bit     core_stalls = 1'b1;
  bit     core_fire = 1'b0;
  bit     core_in_reset = 1'b0;
  longint accept_first = -1;
  longint accept_last = -1;
  int     accept_count = 0;
  int     command_errors = 0;

  function automatic int key(input logic [7:0] memory, input logic [22:0] index);
    return {1'b0, memory, index};
  endfunction

  function automatic logic [127:0] width_mask(input int width);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < width; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  task automatic core_accept();
    core_response_t response;
    logic [63:0] entry;
    int width;
    int depth;
    entry = descriptor[bd_req_memory];
    width = int'(entry[6:0]) + 1;
    depth = int'(entry[26:7]);
    response.due = core_cycle + core_latency;
    response.data = '0;
    response.range_error = 1'b0;
    if (bd_req_kind == 2'd2) begin
      response.data = {64'd0, entry};
    end else if (int'(bd_req_index) >= depth) begin
      response.range_error = 1'b1;
    end else if (bd_req_kind == 2'd1) begin
      if ((bd_req_wdata & ~width_mask(width)) != '0) begin
        fail("write word has bits above W");
      end
      store[key(bd_req_memory, bd_req_index)] = bd_req_wdata & width_mask(width);
    end else begin
      if (store.exists(key(bd_req_memory, bd_req_index))) begin
        response.data = store[key(bd_req_memory, bd_req_index)];
      end
    end
    if (bd_req_kind != 2'd2) begin
      if (accept_first < 0) begin
        accept_first = core_cycle;
      end
      accept_last = core_cycle;
      accept_count++;
    end
    core_queue.push_back(response);
    if (core_queue.size() > 16) begin
      fail("more than 16 backdoor accesses outstanding");
    end
  endtask

  // Ready is high on every other cycle at most, as the core's slots allow.
  always @(negedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_queue.delete();
      core_fire = 1'b0;
    end
    if (core_fire) begin
      core_accept();
    end
    if (core_queue.size() != 0 && core_queue[0].due <= core_cycle) begin
      bd_rsp_valid = 1'b1;
      bd_rsp_data = core_queue[0].data;
      bd_rsp_range_error = core_queue[0].range_error;
      void'(core_queue.pop_front());
    end else begin
      bd_rsp_valid = 1'b0;
      bd_rsp_data = '0;
      bd_rsp_range_error = 1'b0;
    end
    ready_phase = ~ready_phase;
    bd_req_ready = rst_core_n & ready_phase & (!core_stalls || ($urandom_range(3) != 0));
    core_fire = bd_req_valid & bd_req_ready;
    // synchronous reset acts at the first edge with reset_n low
    if (bd_req_valid && !host_core_reset_n && core_in_reset) begin
      fail("bd_req_valid high in reset");
    end
    core_in_reset = !host_core_reset_n;
    if (error_backdoor_command) begin
      command_errors++;
    end
  end

  // host model

  typedef struct {
    logic         command;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic         reset;
    logic [127:0] data;
  } response_t;

  beat_t     send_queue[$];
  response_t expect_queue[$];
  bit        send_fire = 1'b0;
  bit        host_backpressure = 1'b1;
  bit        hold_response = 1'b0;
  bit        await_reset_beat = 1'b0;
  bit        host_in_reset = 1'b0;
  int        received = 0;

  always @(negedge clk_host) begin
    if (send_fire) begin
      void'(send_queue.pop_front());
    end
    if (send_queue.size() != 0) begin
      host_req_valid = 1'b1;
      host_req_command = send_queue[0].command;
      host_req_data = send_queue[0].data;
    end else begin
      host_req_valid = 1'b0;
      host_req_command = 1'b0;
      host_req_data = '0;
    end
    send_fire = host_req_valid & host_req_ready;

    if (!host_reset_n && host_in_reset && (host_rsp_valid || host_req_ready)) begin
      fail("backdoor handshake active in reset");
    end
    host_in_reset = !host_reset_n;
    host_rsp_ready = !hold_response && (!host_backpressure || ($urandom_range(4) != 0));
    if (host_rsp_valid && host_rsp_reset && host_req_ready) begin
      fail("host_req_ready high while the reset beat waits");
    end
    if (host_rsp_valid && host_rsp_ready) begin
      received++;
      if (await_reset_beat && !host_rsp_reset) begin
        // beats that left before the reset are dropped with the command
      end else if (await_reset_beat) begin
        await_reset_beat = 1'b0;
        if (host_rsp_data != 128'h80) begin
          fail($sformatf("reset beat data %h", host_rsp_data));
        end
      end else if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected response %h reset %b", host_rsp_data, host_rsp_reset));
      end else begin
        if (host_rsp_reset !== expect_queue[0].reset || host_rsp_data !== expect_queue[0].data) begin
          fail($sformatf("response %h reset %b, expected %h reset %b", host_rsp_data, host_rsp_reset,
                         expect_queue[0].data, expect_queue[0].reset));
        end
        void'(expect_queue.pop_front());
      end
    end
  end

  // stimulus

  function automatic logic [127:0] command_beat(input logic [3:0] opcode, input logic [7:0] memory,
                                                input logic [22:0] start, input logic [23:0] count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = opcode;
    beat[15:8] = memory;
    beat[38:16] = start;
    beat[63:40] = count;
    return beat;
  endfunction

  function automatic logic [127:0] status_beat(input logic [7:0] code, input logic [3:0] opcode,
                                               input logic [7:0] memory);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = code;
    beat[11:8] = opcode;
    beat[23:16] = memory;
    return beat;
  endfunction

  function automatic logic [127:0] random_word(input int width);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    return word & width_mask(width);
  endfunction

  function automatic void set_descriptor(input logic [7:0] memory, input int width, input int depth);
    descriptor[memory] = '0;
    descriptor[memory][6:0] = 7'(width - 1);
    descriptor[memory][26:7] = 20'(depth);
    descriptor[memory][28:27] = 2'd2;
  endfunction

  function automatic int width_of(input logic [7:0] memory);
    return int'(descriptor[memory][6:0]) + 1;
  endfunction

  function automatic int depth_of(input logic [7:0] memory);
    return int'(descriptor[memory][26:7]);
  endfunction

  // Queue a write burst; its data beats carry floor(128 / W) words each.
  function automatic void write_burst(input logic [7:0] memory, input int start, input int count,
                                      input bit expect_status = 1'b1);
    int width = width_of(memory);
    int per_beat = 128 / width;
    bit out_of_range = 1'b0;
    beat_t beat;
    beat.command = 1'b1;
    beat.data = command_beat(4'd2, memory, 23'(start), 24'(count));
    send_queue.push_back(beat);
    beat.command = 1'b0;
    beat.data = '0;
    for (int j = 0; j < count; j++) begin
      logic [127:0] word = random_word(width);
      beat.data |= word << ((j % per_beat) * width);
      if (start + j < depth_of(memory)) begin
        shadow[key(memory, 23'(start + j))] = word;
      end else begin
        out_of_range = 1'b1;
      end
      if (j % per_beat == per_beat - 1 || j == count - 1) begin
        // unused bits of a write beat are ignored
        beat.data |= ~width_mask(((j % per_beat) + 1) * width) & {$urandom, $urandom, $urandom, $urandom};
        send_queue.push_back(beat);
        beat.data = '0;
      end
    end
    if (expect_status) begin
      expect_queue.push_back('{1'b0, status_beat(out_of_range ? 8'h01 : 8'h00, 4'd2, memory)});
    end
  endfunction

  function automatic void read_burst(input logic [7:0] memory, input int start, input int count);
    int width = width_of(memory);
    int per_beat = 128 / width;
    bit out_of_range = 1'b0;
    beat_t beat;
    logic [127:0] data = '0;
    beat.command = 1'b1;
    beat.data = command_beat(4'd1, memory, 23'(start), 24'(count));
    send_queue.push_back(beat);
    for (int j = 0; j < count; j++) begin
      logic [127:0] word = '0;
      if (start + j < depth_of(memory)) begin
        if (shadow.exists(key(memory, 23'(start + j)))) begin
          word = shadow[key(memory, 23'(start + j))];
        end
      end else begin
        out_of_range = 1'b1;
      end
      data |= word << ((j % per_beat) * width);
      if (j % per_beat == per_beat - 1 || j == count - 1) begin
        expect_queue.push_back('{1'b0, data});
        data = '0;
      end
    end
    expect_queue.push_back('{1'b0, status_beat(out_of_range ? 8'h01 : 8'h00, 4'd1, memory)});
  endfunction

  task automatic wait_idle(input string name);
    int guard = 0;
    while ((send_queue.size() != 0 || expect_queue.size() != 0 || await_reset_beat) && guard < 200000) begin
      @(negedge clk_host);
      guard++;
    end
    repeat (20) @(negedge clk_host);
    if (guard >= 200000) begin
      fail($sformatf("%s: timed out with %0d beats to send and %0d to receive", name,
                     send_queue.size(), expect_queue.size()));
      send_queue.delete();
      expect_queue.delete();
    end
  endtask

  task automatic check_store(input logic [7:0] memory, input int start, input int count);
    for (int j = start; j < start + count && j < depth_of(memory); j++) begin
      if (!store.exists(key(memory, 23'(j))) || store[key(memory, 23'(j))] !== shadow[key(memory, 23'(j))]) begin
        fail($sformatf("memory %0d word %0d not written as sent", memory, j));
        break;
      end
    end
  endtask

  task automatic measure(input logic [7:0] memory, input bit write, input int count);
    real per_word;
    core_stalls = 1'b0;
    host_backpressure = 1'b0;
    accept_first = -1;
    accept_count = 0;
    if (write) begin
      write_burst(memory, 0, count);
    end else begin
      read_burst(memory, 0, count);
    end
    wait_idle("throughput");
    per_word = real'(accept_last - accept_first) / real'(accept_count - 1);
    $display("W = %0d %s burst of %0d words: %0.2f core cycles a word", width_of(memory),
             write ? "write" : "read", count, per_word);
    // At W = 128 a write burst needs a beat a word, and the host sends one
    // every 2.75 core cycles.
    if (per_word > ((write && width_of(memory) > 64) ? 2.8 : 2.05)) begin
      fail("the burst engine limits the backdoor rate");
    end
    core_stalls = 1'b1;
    host_backpressure = 1'b1;
  endtask

  // Reset one side in the middle of a burst, then start again at once.
  task automatic reset_in_burst(input bit core_side, input bit read);
    if (read) begin
      read_burst(8'd6, 0, 150);
    end else begin
      write_burst(8'd9, 0, 200, 1'b0);
    end
    repeat (30) @(negedge clk_host);
    if (core_side) begin
      rst_core_n = 1'b0;
      #80;
      rst_core_n = 1'b1;
    end else begin
      rst_host_n = 1'b0;
      #40;
      rst_host_n = 1'b1;
    end
    send_queue.delete();
    expect_queue.delete();
    await_reset_beat = 1'b1;
    // leftover data beats of the dropped command are discarded
    begin
      beat_t beat;
      beat.command = 1'b0;
      beat.data = {4{32'hdead_beef}};
      send_queue.push_back(beat);
      send_queue.push_back(beat);
    end
    read_burst(8'd1, 0, 20);
    wait_idle(core_side ? "core reset" : "host reset");
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set_descriptor(8'd1, 8, 300);
    set_descriptor(8'd2, 24, 100);
    set_descriptor(8'd3, 128, 40);
    set_descriptor(8'd4, 32, 500);
    set_descriptor(8'd5, 1, 1000);
    set_descriptor(8'd6, 128, 200);
    set_descriptor(8'd9, 8, 4000);

    // reset beat, held back for a while
    hold_response = 1'b1;
    await_reset_beat = 1'b1;
    #30;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (40) @(negedge clk_host);
    if (host_req_ready) begin
      fail("host_req_ready high before the reset beat was taken");
    end
    if (!(host_rsp_valid && host_rsp_reset)) begin
      fail("no reset beat after reset");
    end
    hold_response = 1'b0;

    // data beats before the first command are dropped
    begin
      beat_t beat;
      beat.command = 1'b0;
      beat.data = command_beat(4'd2, 8'd1, 23'd0, 24'd5);
      send_queue.push_back(beat);
      send_queue.push_back(beat);
    end

    // packing at W = 8, 24 and 128, with partial last beats
    write_burst(8'd1, 3, 37);
    read_burst(8'd1, 3, 37);
    write_burst(8'd2, 0, 12);
    read_burst(8'd2, 0, 12);
    write_burst(8'd3, 5, 7);
    read_burst(8'd3, 4, 9);
    write_burst(8'd5, 100, 300);
    read_burst(8'd5, 90, 320);
    wait_idle("packing");
    check_store(8'd1, 3, 37);
    check_store(8'd2, 0, 12);
    check_store(8'd3, 5, 7);
    check_store(8'd5, 100, 300);

    // range errors, a bad opcode and an empty burst
    write_burst(8'd2, 95, 10);
    read_burst(8'd2, 90, 15);
    begin
      beat_t beat;
      beat.command = 1'b1;
      beat.data = command_beat(4'd7, 8'd3, 23'd0, 24'd4);
      send_queue.push_back(beat);
      expect_queue.push_back('{1'b0, status_beat(8'h02, 4'd7, 8'd3)});
      beat.data = command_beat(4'd1, 8'd3, 23'd0, 24'd0);
      send_queue.push_back(beat);
      expect_queue.push_back('{1'b0, status_beat(8'h00, 4'd1, 8'd3)});
    end
    read_burst(8'd3, 0, 3);
    wait_idle("errors");
    check_store(8'd2, 95, 10);
    if (command_errors != 1) begin
      fail($sformatf("%0d command error pulses for one bad opcode", command_errors));
    end

    // a host that stops taking responses in the middle of a long read
    hold_response = 1'b1;
    write_burst(8'd6, 0, 150);
    read_burst(8'd6, 0, 150);
    repeat (3000) @(negedge clk_host);
    hold_response = 1'b0;
    wait_idle("held responses");

    // a slow core, so that the credits run out
    core_latency = 60;
    write_burst(8'd4, 200, 100);
    read_burst(8'd4, 200, 100);
    wait_idle("slow core");
    core_latency = 9;

    // throughput with a core slot every other cycle
    measure(8'd3, 1'b1, 40);
    measure(8'd3, 1'b0, 40);
    measure(8'd4, 1'b1, 120);
    measure(8'd4, 1'b0, 120);
    measure(8'd1, 1'b1, 200);
    measure(8'd1, 1'b0, 200);

    // resets in mid-burst
    reset_in_burst(1'b0, 1'b0);
    reset_in_burst(1'b1, 1'b0);
    reset_in_burst(1'b0, 1'b1);
    reset_in_burst(1'b1, 1'b1);
    read_burst(8'd2, 0, 12);
    wait_idle("after resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
