// Short core smoke test: descriptors over the ring, random design traffic with
// the read latency checked, and one backdoor write and read burst.
module core_smoke_tb;

  localparam int DESIGN_ACCESSES = 600;

  logic           clk_core;
  logic           clk_emu;
  logic           clk_host = 1'b0;
  logic           clk_ring = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_emu_n = 1'b0;
  logic           rst_host_n = 1'b0;
  logic           rst_ring_n = 1'b0;

  logic           emu_req_valid = 1'b0;
  logic           emu_req_ready;
  logic           emu_req_write = 1'b0;
  logic [7:0]     emu_req_memory = '0;
  logic [22:0]    emu_req_index = '0;
  logic [127:0]   emu_req_wdata = '0;
  logic           emu_rsp_valid;
  logic [127:0]   emu_rsp_rdata;

  logic           host_req_valid = 1'b0;
  logic           host_req_ready;
  logic           host_req_command = 1'b0;
  logic [127:0]   host_req_data = '0;
  logic           host_rsp_valid;
  logic           host_rsp_ready = 1'b1;
  logic           host_rsp_reset;
  logic [127:0]   host_rsp_data;

  logic           ring_in_valid = 1'b0;
  logic           ring_in_ready;
  logic           ring_in_header = 1'b0;
  logic [31:0]    ring_in_data = '0;
  logic           ring_out_valid;
  logic           ring_out_ready = 1'b1;
  logic           ring_out_header;
  logic [31:0]    ring_out_data;

  logic [15:0]    scan_out;

  // clocks: clk_emu rises with every other clk_core rising edge
  initial begin
    forever begin
      clk_core = 1'b1;
      #0.455;
      clk_core = 1'b0;
      #0.454;
    end
  end

  initial begin
    forever begin
      clk_emu = 1'b1;
      #0.909;
      clk_emu = 1'b0;
      #0.909;
    end
  end

  always #1.25 clk_host = ~clk_host;
  always #5 clk_ring = ~clk_ring;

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
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // memories under test: number, width, fold code, base bank, base row, depth
  localparam int MEMORIES = 3;
  int unsigned memory_number [MEMORIES] = '{3, 5, 7};
  int unsigned memory_width  [MEMORIES] = '{24, 128, 1};
  int unsigned memory_fold   [MEMORIES] = '{2, 1, 3};
  int unsigned memory_bank   [MEMORIES] = '{6, 0, 2};
  int unsigned memory_row    [MEMORIES] = '{10, 40, 100};
  int unsigned memory_depth  [MEMORIES] = '{1000, 64, 2000};

  // reference contents, keyed by memory and index
  logic [127:0] contents [int unsigned][int unsigned];
  int errors = 0;

  function automatic logic [127:0] width_mask(int unsigned width);
    return (width == 128) ? '1 : ((128'd1 << width) - 128'd1);
  endfunction

  // Words never written hold whatever the macros powered up with, so they are
  // not checked.
  function automatic logic known(int unsigned memory, int unsigned index);
    return contents.exists(memory) && contents[memory].exists(index);
  endfunction

  function automatic logic [127:0] stored(int unsigned memory, int unsigned index);
    return known(memory, index) ? contents[memory][index] : '0;
  endfunction

  // ring
  logic [31:0] ring_received [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid && ring_out_ready) begin
      if (ring_out_header !== (ring_received.size() == 0)) begin
        $error("ring_out_header %b on flit %0d of a response", ring_out_header, ring_received.size());
        errors++;
      end
      ring_received.push_back(ring_out_data);
    end
  end

  // Handshakes are driven and sampled at the falling edge, where the ready
  // registers already show their value for the next rising edge.
  task automatic ring_flit(input logic header, input logic [31:0] flit);
    logic taken;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_header = header;
    ring_in_data = flit;
    do begin
      taken = ring_in_ready;
      @(negedge clk_ring);
    end while (taken !== 1'b1);
    ring_in_valid = 1'b0;
    ring_in_header = 1'b0;
  endtask

  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    ring_flit(1'b1, {write ? 2'd1 : 2'd0, 6'd0, 8'd0, address});
    ring_flit(1'b0, data);
    while (ring_received.size() < 2) begin
      @(posedge clk_ring);
    end
    if (ring_received[0][31:30] != 2'd2 || ring_received[0][16]) begin
      $error("ring response header %h for address %h", ring_received[0], address);
      errors++;
    end
    result = ring_received[1];
    ring_received.delete();
  endtask

  task automatic write_descriptor(input int unsigned slot);
    logic [63:0] descriptor;
    logic [31:0] result;
    descriptor = '0;
    descriptor[6:0] = 7'(memory_width[slot] - 1);
    descriptor[26:7] = 20'(memory_depth[slot]);
    descriptor[28:27] = 2'(memory_fold[slot]);
    descriptor[31:29] = 3'(memory_bank[slot]);
    descriptor[39:32] = 8'(memory_row[slot]);
    ring_access(1'b1, 16'h0004, memory_number[slot], result);
    ring_access(1'b1, 16'h0008, descriptor[31:0], result);
    ring_access(1'b1, 16'h000C, descriptor[63:32], result);
    ring_access(1'b1, 16'h0010, 32'd2, result);
    do begin
      ring_access(1'b0, 16'h0010, 32'd0, result);
    end while (result[0]);
    ring_access(1'b0, 16'h0014, 32'd0, result);
    if (result[3]) begin
      $error("descriptor of memory %0d refused", memory_number[slot]);
      errors++;
    end
  endtask

  // design side: requests and their expected responses
  int unsigned emu_edge = 0;
  int unsigned due_edge [$];
  logic [127:0] due_data [$];
  logic due_known [$];
  logic design_running = 1'b0;
  int design_issued = 0;
  int design_reads = 0;
  int unsigned directed [$];
  logic focus = 1'b0;

  always @(posedge clk_emu) begin
    emu_edge <= emu_edge + 1;

    // taken request
    if (emu_req_valid && emu_req_ready) begin
      int unsigned slot;
      slot = 0;
      for (int s = 0; s < MEMORIES; s++) begin
        if (memory_number[s] == emu_req_memory) begin
          slot = s;
        end
      end
      if (emu_req_write) begin
        contents[emu_req_memory][emu_req_index] = emu_req_wdata & width_mask(memory_width[slot]);
      end else begin
        due_edge.push_back(emu_edge + 7);
        due_data.push_back(stored(emu_req_memory, emu_req_index));
        due_known.push_back(known(emu_req_memory, emu_req_index));
        design_reads++;
      end
    end

    // response check, once the reset has reached the port
    if (due_edge.size() > 0 && due_edge[0] == emu_edge) begin
      if (emu_rsp_valid !== 1'b1 || (due_known[0] && emu_rsp_rdata !== due_data[0])) begin
        $error("read due at emu edge %0d: valid %b data %h, expected %h", emu_edge, emu_rsp_valid,
               emu_rsp_rdata, due_data[0]);
        errors++;
      end
      void'(due_edge.pop_front());
      void'(due_data.pop_front());
      void'(due_known.pop_front());
    end else if (emu_edge >= 3 && (emu_rsp_valid !== 1'b0 || emu_rsp_rdata !== '0)) begin
      $error("unexpected response at emu edge %0d", emu_edge);
      errors++;
    end

    // next request: a narrow index range keeps rows colliding
    if (directed.size() > 0) begin
      emu_req_valid <= 1'b1;
      emu_req_write <= 1'b0;
      emu_req_memory <= 8'd3;
      emu_req_index <= 23'(directed.pop_front());
    end else if (design_running && design_issued < DESIGN_ACCESSES) begin
      int unsigned slot;
      slot = (focus || $urandom_range(4) < 3) ? 0 : $urandom_range(MEMORIES - 1, 1);
      emu_req_valid <= ($urandom_range(7) != 0);
      emu_req_write <= $urandom_range(1);
      emu_req_memory <= 8'(memory_number[slot]);
      if (focus) begin
        emu_req_index <= 23'($urandom_range(59, 54));
      end else begin
        emu_req_index <= 23'($urandom_range(40) + ((slot == 0) ? 19 : 0));
      end
      emu_req_wdata <= {$urandom, $urandom, $urandom, $urandom};
      if (emu_req_valid && emu_req_ready) begin
        design_issued++;
      end
    end else begin
      emu_req_valid <= 1'b0;
    end
  end

  // host side
  logic [127:0] host_received [$];

  always @(posedge clk_host) begin
    if (host_rsp_valid && host_rsp_ready) begin
      if (!host_rsp_reset) begin
        host_received.push_back(host_rsp_data);
      end
    end
  end

  task automatic host_beat(input logic command, input logic [127:0] data);
    logic taken;
    @(negedge clk_host);
    host_req_valid = 1'b1;
    host_req_command = command;
    host_req_data = data;
    do begin
      taken = host_req_ready;
      @(negedge clk_host);
    end while (taken !== 1'b1);
    host_req_valid = 1'b0;
  endtask

  // burst of count words of memory 3 (W = 24, five words a beat) from index start
  task automatic host_burst(input logic write, input int unsigned start, input int unsigned count);
    logic [127:0] beat;
    int unsigned beats;
    int unsigned expected_beats;
    host_beat(1'b1, {64'd0, 24'(count), 1'b0, 23'(start), 8'd3, 4'd0, write ? 4'd2 : 4'd1});
    beats = (count + 4) / 5;
    if (write) begin
      for (int unsigned b = 0; b < beats; b++) begin
        beat = '0;
        for (int unsigned k = 0; k < 5; k++) begin
          if (b * 5 + k < count) begin
            logic [23:0] word;
            word = 24'($urandom);
            beat[k * 24 +: 24] = word;
            contents[3][start + b * 5 + k] = 128'(word);
          end
        end
        host_beat(1'b0, beat);
      end
    end
    expected_beats = write ? 1 : beats + 1;
    while (host_received.size() < expected_beats) begin
      @(posedge clk_host);
    end
    if (!write) begin
      for (int unsigned b = 0; b < beats; b++) begin
        for (int unsigned k = 0; k < 5; k++) begin
          if (b * 5 + k < count && known(3, start + b * 5 + k)
              && host_received[b][k * 24 +: 24] !== 24'(stored(3, start + b * 5 + k))) begin
            $error("backdoor read word %0d: %h, expected %h", b * 5 + k, host_received[b][k * 24 +: 24],
                   stored(3, start + b * 5 + k));
            errors++;
          end
        end
      end
    end
    if (host_received[expected_beats - 1][7:0] != 8'h00) begin
      $error("backdoor status %h", host_received[expected_beats - 1]);
      errors++;
    end
    host_received.delete();
  endtask

  // sequence
  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_emu_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ring_n = 1'b1;

    for (int s = 0; s < MEMORIES; s++) begin
      write_descriptor(s);
    end
    $display("%t descriptors written", $realtime);

    // Design traffic runs beside backdoor bursts into the same rows of
    // memory 3, on words that the design side leaves alone.
    wait (emu_req_ready);
    @(posedge clk_emu);
    design_running <= 1'b1;
    fork
      begin
        wait (design_issued >= DESIGN_ACCESSES);
        @(posedge clk_emu);
        design_running <= 1'b0;
      end
      begin
        repeat (4) begin
          host_burst(1'b1, 60, 12);
          host_burst(1'b0, 60, 16);
        end
      end
    join
    $display("%t design and backdoor traffic done", $realtime);

    // Design words 54 to 59 share a row with the backdoor's words 60 to 63, so
    // the two sides merge into one row in neighbouring slots.
    design_issued = 0;
    focus <= 1'b1;
    design_running <= 1'b1;
    fork
      begin
        wait (design_issued >= DESIGN_ACCESSES / 2);
        @(posedge clk_emu);
        design_running <= 1'b0;
      end
      begin
        repeat (3) begin
          host_burst(1'b1, 60, 12);
        end
        host_burst(1'b0, 60, 16);
      end
    join
    focus <= 1'b0;

    // design reads of the words that the backdoor wrote
    @(posedge clk_emu);
    for (int unsigned index = 50; index < 76; index++) begin
      directed.push_back(index);
    end
    repeat (40) @(posedge clk_emu);

    if (due_edge.size() != 0) begin
      $error("%0d reads never returned", due_edge.size());
      errors++;
    end
    $display("design reads checked %0d", design_reads);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    $error("watchdog");
    $finish;
  end

endmodule
