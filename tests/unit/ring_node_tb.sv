// Unit testbench of the ring node, with a model of the core's descriptor table
`timescale 1ns / 1ps

module ring_node_tb;

  localparam int SLICES = 4;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_ring = ~clk_ring;
  always #0.4545 clk_core = ~clk_core;

  logic        ring_reset_n;
  logic        ring_abort_reset_n;
  logic        ring_core_reset_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic        ring_in_header = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic        ring_out_header;
  logic [31:0] ring_out_data;
  logic        desc_req_valid;
  logic        desc_req_write;
  logic [7:0]  desc_req_index;
  logic [63:0] desc_req_wdata;
  logic        desc_req_done = 1'b0;
  logic [63:0] desc_rsp_rdata = '0;
  logic        error_design_range = 1'b0;
  logic        error_backdoor_range = 1'b0;
  logic        error_backdoor_command = 1'b0;

  bae_reset_sync u_ring_reset (
    .clk           (clk_ring),
    .async_reset_n (rst_ring_n),
    .scan_mode     (1'b0),
    .reset_n       (ring_reset_n)
  );

  bae_reset_sync u_ring_abort_reset (
    .clk           (clk_ring),
    .async_reset_n (rst_core_n),
    .scan_mode     (1'b0),
    .reset_n       (ring_abort_reset_n)
  );

  bae_reset_sync u_ring_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_ring_n & rst_core_n),
    .scan_mode     (1'b0),
    .reset_n       (ring_core_reset_n)
  );

  bae_ring_node #(.SLICES(SLICES)) dut (
    .clk_ring               (clk_ring),
    .clk_core               (clk_core),
    .ring_reset_n           (ring_reset_n),
    .ring_abort_reset_n     (ring_abort_reset_n),
    .ring_core_reset_n      (ring_core_reset_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_ready          (ring_in_ready),
    .ring_in_header         (ring_in_header),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_ready         (ring_out_ready),
    .ring_out_header        (ring_out_header),
    .ring_out_data          (ring_out_data),
    .desc_req_valid         (desc_req_valid),
    .desc_req_write         (desc_req_write),
    .desc_req_index         (desc_req_index),
    .desc_req_wdata         (desc_req_wdata),
    .desc_req_done          (desc_req_done),
    .desc_rsp_rdata         (desc_rsp_rdata),
    .error_design_range     (error_design_range),
    .error_backdoor_range   (error_backdoor_range),
    .error_backdoor_command (error_backdoor_command)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // core model

  logic [63:0] table_entry [256];
  int          core_delay = 4;
  bit          core_hold = 1'b0;
  int          core_wait = 0;
  bit          core_served = 1'b0;
  int          core_accesses = 0;

  always @(negedge clk_core) begin
    desc_req_done = 1'b0;
    if (!desc_req_valid || !ring_core_reset_n) begin
      core_served = 1'b0;
      core_wait = 0;
    end else if (!core_served && !core_hold) begin
      core_wait++;
      if (core_wait >= core_delay) begin
        core_served = 1'b1;
        core_accesses++;
        desc_req_done = 1'b1;
        desc_rsp_rdata = table_entry[desc_req_index];
        if (desc_req_write) begin
          table_entry[desc_req_index] = desc_req_wdata;
        end
      end
    end
  end

  task automatic pulse_error(input int which, input int count);
    repeat (count) begin
      @(negedge clk_core);
      error_design_range = which == 0;
      error_backdoor_range = which == 1;
      error_backdoor_command = which == 2;
    end
    @(negedge clk_core);
    error_design_range = 1'b0;
    error_backdoor_range = 1'b0;
    error_backdoor_command = 1'b0;
  endtask

  // ring model

  // Flits to send carry the header flag in bit 32
  logic [32:0] send_queue[$];
  logic [31:0] transit_queue[$];
  bit          transit_alone[$];
  logic [31:0] local_queue[$];
  bit          send_fire = 1'b0;
  bit          out_backpressure = 1'b1;
  bit          out_second = 1'b0;
  bit          out_cut = 1'b0;
  logic [31:0] out_header;
  longint      ring_cycle = 0;
  longint      last_out_cycle = 0;
  bit          ring_in_reset = 1'b0;

  task automatic packet_out(input logic [31:0] head, input logic [31:0] data, input bit alone);
    // own responses carry register addresses, transit packets addresses from 0x8000
    if (!alone && head[31:30] == 2'd2 && head[15] == 1'b0) begin
      local_queue.push_back(head);
      local_queue.push_back(data);
    end else if (transit_queue.size() < 2) begin
      if (alone) fail($sformatf("unexpected header %h alone", head));
      else fail($sformatf("unexpected packet %h %h", head, data));
    end else begin
      if (alone != transit_alone[0] || head !== transit_queue[0] || (!alone && data !== transit_queue[1])) begin
        fail($sformatf("packet %h %h%s, expected %h %h%s", head, data, alone ? " alone" : "",
                       transit_queue[0], transit_queue[1], transit_alone[0] ? " alone" : ""));
      end
      void'(transit_queue.pop_front());
      void'(transit_queue.pop_front());
      void'(transit_alone.pop_front());
    end
  endtask

  always @(negedge clk_ring) begin
    ring_cycle++;
    if (send_fire) begin
      void'(send_queue.pop_front());
    end
    ring_in_valid = send_queue.size() != 0;
    ring_in_header = ring_in_valid ? send_queue[0][32] : 1'b0;
    ring_in_data = ring_in_valid ? send_queue[0][31:0] : '0;
    send_fire = ring_in_valid & ring_in_ready;

    if (!ring_reset_n && ring_in_reset && (ring_in_ready || ring_out_valid)) begin
      fail("ring handshake active in reset");
    end
    ring_in_reset = !ring_reset_n;

    // A header that the node sent before its reset is dropped at the next header
    if (!ring_reset_n && out_second) begin
      out_cut = 1'b1;
    end

    ring_out_ready = !out_backpressure || ($urandom_range(2) != 0);
    if (ring_out_valid && ring_out_ready) begin
      last_out_cycle = ring_cycle;
      if (ring_out_header === 1'b1) begin
        if (out_second && !out_cut) begin
          packet_out(out_header, '0, 1'b1);
        end
        out_header = ring_out_data;
        out_second = 1'b1;
        out_cut = 1'b0;
      end else if (ring_out_header !== 1'b0) begin
        fail("ring_out_header is unknown");
      end else if (!out_second || out_cut) begin
        fail($sformatf("data flit %h with no header open", ring_out_data));
        out_second = 1'b0;
        out_cut = 1'b0;
      end else begin
        out_second = 1'b0;
        packet_out(out_header, ring_out_data, 1'b0);
      end
    end
  end

  function automatic logic [31:0] header(input int kind, input int hops, input int error, input int address);
    return {2'(kind), 6'(hops), 7'd0, 1'(error), 16'(address)};
  endfunction

  // A packet for a later node, and what the next node must see.
  function automatic void transit(input int kind, input int hops, input int address, input logic [31:0] data);
    send_queue.push_back({1'b1, header(kind, hops, 0, address)});
    send_queue.push_back({1'b0, data});
    transit_queue.push_back(header(kind, (kind < 2) ? hops - 1 : hops, 0, address));
    transit_queue.push_back(data);
    transit_alone.push_back(1'b0);
  endfunction

  // A header whose data flit the previous node never sent; it leaves alone
  function automatic void transit_header(input int kind, input int hops, input int address);
    send_queue.push_back({1'b1, header(kind, hops, 0, address)});
    transit_queue.push_back(header(kind, (kind < 2) ? hops - 1 : hops, 0, address));
    transit_queue.push_back('0);
    transit_alone.push_back(1'b1);
  endfunction

  task automatic wait_sent();
    while (send_queue.size() != 0) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic wait_transit();
    int guard = 0;
    while ((send_queue.size() != 0 || transit_queue.size() != 0) && guard < 2000) begin
      @(negedge clk_ring);
      guard++;
    end
    if (guard >= 2000) begin
      fail("transit packets lost");
      transit_queue.delete();
      transit_alone.delete();
      send_queue.delete();
    end
  endtask

  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] value, output bit error);
    int guard = 0;
    send_queue.push_back({1'b1, header(write ? 1 : 0, 0, 0, address)});
    send_queue.push_back({1'b0, data});
    while (local_queue.size() < 2 && guard < 2000) begin
      @(negedge clk_ring);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("no response to the access of %h", address));
      value = 'x;
      error = 1'b1;
    end else begin
      if (local_queue[0][31:16] != {2'd2, 14'd0} && local_queue[0][31:16] != {2'd2, 14'd1}) begin
        fail($sformatf("response header %h", local_queue[0]));
      end
      if (local_queue[0][15:0] != 16'(address)) begin
        fail($sformatf("response for %h, expected %h", local_queue[0][15:0], address));
      end
      error = local_queue[0][16];
      value = local_queue[1];
      if (write && value != '0) begin
        fail("write response data is not zero");
      end
      void'(local_queue.pop_front());
      void'(local_queue.pop_front());
    end
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    access(1'b0, address, '0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s: read %h error %b, expected %h", what, value, error, expected));
    end
  endtask

  task automatic write(input int address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    access(1'b1, address, data, value, error);
    if (error) begin
      fail($sformatf("write to %h answered with the error bit", address));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    bit error;
    int guard = 0;
    do begin
      access(1'b0, 'h10, '0, value, error);
      guard++;
    end while (value[0] && guard < 50);
    if (guard >= 50) begin
      fail("descriptor access never ends");
    end
  endtask

  function automatic logic [63:0] descriptor(input int width, input int depth, input int fold,
                                             input int base_bank, input int base_row);
    logic [63:0] entry;
    entry = '0;
    entry[6:0] = 7'(width - 1);
    entry[26:7] = 20'(depth);
    entry[28:27] = 2'(fold);
    entry[31:29] = 3'(base_bank);
    entry[39:32] = 8'(base_row);
    entry[63:40] = 24'h5a5a5a;
    return entry;
  endfunction

  task automatic descriptor_write(input int index, input logic [63:0] entry, input bit refused);
    int accesses_before = core_accesses;
    write('h04, index);
    write('h08, entry[31:0]);
    write('h0C, entry[63:32]);
    write('h10, 2);
    wait_not_busy();
    repeat (4) @(negedge clk_ring);
    if (refused) begin
      expect_read('h14, 32'h08, "refusal sets error bit 3");
      write('h14, 32'h08);
      if (core_accesses != accesses_before) begin
        fail("a refused descriptor reached the core");
      end
    end else if (table_entry[index] !== entry) begin
      fail($sformatf("descriptor %0d is %h, expected %h", index, table_entry[index], entry));
    end
  endtask

  int seed = 1;

  initial begin
    logic [31:0] value;
    bit error;
    longint start_cycle;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < 256; i++) begin
      table_entry[i] = {$urandom, $urandom};
    end

    transit(0, 1, 'h8000, 32'h1111_0000);
    #100;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;

    // pass-through
    transit(0, 3, 'h8010, 32'h0000_0001);
    transit(1, 1, 'h8014, 32'h0000_0002);
    transit(2, 0, 'h8018, 32'h0000_0003);
    transit(3, 0, 'h801C, 32'h0000_0004);
    transit(3, 5, 'h8020, 32'h0000_0005);
    wait_transit();

    // registers
    expect_read('h00, {16'd0, 8'd8, 8'(SLICES)}, "CONFIG");
    write('h04, 32'h0000_01a5);
    expect_read('h04, 32'h0000_00a5, "DESC_INDEX");
    write('h08, 32'hdead_beef);
    write('h0C, 32'h0123_4567);
    expect_read('h08, 32'hdead_beef, "DESC_DATA_LOW");
    expect_read('h0C, 32'h0123_4567, "DESC_DATA_HIGH");
    expect_read('h10, 32'h0, "DESC_COMMAND");
    expect_read('h14, 32'h0, "ERROR");
    access(1'b0, 'h18, '0, value, error);
    if (!error || value != '0) begin
      fail("an address that is not a register must answer with the error bit and zero");
    end
    access(1'b1, 'h02, 32'hffff_ffff, value, error);
    if (!error) begin
      fail("a write to an unaligned address must answer with the error bit");
    end
    write('h00, 32'hffff_ffff);
    expect_read('h00, {16'd0, 8'd8, 8'(SLICES)}, "CONFIG after a write");

    // descriptor write and read
    descriptor_write(5, descriptor(24, 1000, 2, 6, 10), 1'b0);
    write('h04, 7);
    write('h10, 1);
    wait_not_busy();
    expect_read('h08, table_entry[7][31:0], "descriptor read, low half");
    expect_read('h0C, table_entry[7][63:32], "descriptor read, high half");

    // refusals: fold 0, then rows one past bank row 255, then the largest that fits
    descriptor_write(9, descriptor(8, 10, 0, 0, 0), 1'b1);
    descriptor_write(9, descriptor(128, 1025, 1, 0, 0), 1'b1);
    descriptor_write(9, descriptor(128, 1024, 1, 0, 0), 1'b0);
    descriptor_write(9, descriptor(24, 1000, 3, 0, 253), 1'b1);
    descriptor_write(9, descriptor(24, 2560, 3, 0, 227), 1'b1);
    descriptor_write(9, descriptor(24, 2560, 3, 0, 226), 1'b0);
    descriptor_write(9, descriptor(1, 0, 2, 0, 255), 1'b0);

    // register writes are ignored while busy
    core_hold = 1'b1;
    write('h04, 11);
    write('h10, 1);
    write('h04, 12);
    write('h08, 32'h1234_5678);
    write('h10, 2);
    expect_read('h04, 32'd11, "DESC_INDEX while busy");
    expect_read('h10, 32'd1, "DESC_COMMAND while busy");
    core_hold = 1'b0;
    wait_not_busy();
    expect_read('h08, table_entry[11][31:0], "descriptor read after a wait");

    // error events, including pulses closer together than a ring cycle
    pulse_error(0, 1);
    repeat (8) @(negedge clk_ring);
    expect_read('h14, 32'h01, "design range error");
    pulse_error(1, 3);
    pulse_error(2, 1);
    repeat (3) @(negedge clk_core);
    pulse_error(2, 1);
    repeat (8) @(negedge clk_ring);
    expect_read('h14, 32'h07, "three error bits");
    write('h14, 32'h02);
    expect_read('h14, 32'h05, "write 1 to clear");
    write('h14, 32'h1f);
    for (int gap = 0; gap < 8; gap++) begin
      pulse_error(1, 1);
      repeat (gap) @(negedge clk_core);
      pulse_error(1, 1);
      repeat (8) @(negedge clk_ring);
      expect_read('h14, 32'h02, $sformatf("error bit after two pulses %0d cycles apart", gap + 1));
      write('h14, 32'h1f);
    end

    // core reset during a descriptor access: busy clears, error bit 4, ring carries on
    core_hold = 1'b1;
    write('h04, 20);
    write('h10, 1);
    expect_read('h10, 32'd1, "busy before the core reset");
    rst_core_n = 1'b0;
    transit(0, 2, 'h8030, 32'h0000_0006);
    #80;
    rst_core_n = 1'b1;
    core_hold = 1'b0;
    wait_transit();
    expect_read('h10, 32'd0, "busy after the core reset");
    expect_read('h14, 32'h10, "error bit 4 after the core reset");
    write('h14, 32'h10);
    repeat (4) @(negedge clk_ring);
    expect_read('h14, 32'h00, "no error after the core reset ends");
    descriptor_write(21, descriptor(16, 64, 1, 2, 3), 1'b0);

    // ring reset alone returns the registers to zero
    write('h04, 33);
    pulse_error(0, 1);
    repeat (8) @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #80;
    rst_ring_n = 1'b1;
    expect_read('h04, 32'd0, "DESC_INDEX after ring reset");
    expect_read('h14, 32'd0, "ERROR after ring reset");
    descriptor_write(22, descriptor(8, 100, 1, 0, 0), 1'b0);

    // request header, ring reset, then its data flit: the flit is dropped, the whole request after it answered
    send_queue.push_back({1'b1, header(1, 0, 0, 'h04)});
    wait_sent();
    rst_ring_n = 1'b0;
    #80;
    rst_ring_n = 1'b1;
    send_queue.push_back({1'b0, header(1, 0, 0, 'h08)});
    expect_read('h0C, 32'd0, "DESC_DATA_HIGH after a request cut by the reset");
    expect_read('h04, 32'd0, "DESC_INDEX after a request cut by the reset");
    expect_read('h08, 32'd0, "DESC_DATA_LOW after a request cut by the reset");

    // packets cut short by a reset of the previous node
    transit_header(1, 3, 'h8040);
    send_queue.push_back({1'b1, header(0, 0, 0, 'h00)});
    transit(2, 0, 'h8044, 32'h0000_0007);
    send_queue.push_back({1'b0, header(0, 0, 0, 'h14)});
    wait_transit();
    expect_read('h04, 32'd0, "DESC_INDEX after cut packets");

    // full rate with no back-pressure
    out_backpressure = 1'b0;
    repeat (4) @(negedge clk_ring);
    start_cycle = ring_cycle;
    for (int i = 0; i < 16; i++) begin
      transit(i % 4, 1 + i % 3, 'h8100 + i, i);
    end
    wait_transit();
    $display("32 transit flits left in %0d ring cycles", last_out_cycle - start_cycle);
    if (last_out_cycle - start_cycle > 36) begin
      fail("pass-through is slower than a flit a cycle");
    end
    out_backpressure = 1'b1;

    // requests and transit packets mixed
    for (int i = 0; i < 6; i++) begin
      transit(0, 4, 'h8200 + i, i);
      expect_read('h00, {16'd0, 8'd8, 8'(SLICES)}, "CONFIG between transit packets");
    end
    wait_transit();

    repeat (10) @(negedge clk_ring);
    if (local_queue.size() != 0) begin
      fail("responses left over");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
