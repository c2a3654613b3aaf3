`timescale 1ns/1ps

// Four-state reset check: after the resets, no control output of bae is unknown
module reset_check_tb;

  // Minimum low times of the resets, in ns
  localparam realtime CORE_LOW = 80.0;
  localparam realtime EMU_LOW = 29.1;
  localparam realtime HOST_LOW = 40.0;
  localparam realtime RING_LOW = 80.0;
  localparam realtime LONGEST_LOW = 80.0;

  // Releases are kept off the clock edges, 50 ns apart when staggered
  localparam realtime FIRST = LONGEST_LOW + 0.37;
  localparam realtime STEP = 50.0;
  localparam realtime WATCH = 800.0;

  logic clk_core = 1'b0;
  logic clk_emu = 1'b0;
  logic clk_host = 1'b0;
  logic clk_ring = 1'b0;

  // clk_emu toggles on every rising clk_core edge, so the two stay aligned
  initial begin
    forever begin
      #0.455;
      clk_core = 1'b1;
      clk_emu = !clk_emu;
      #0.454;
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.61;
    forever #1.25 clk_host = !clk_host;
  end

  initial begin
    #2.9;
    forever #5 clk_ring = !clk_ring;
  end

  // Scenarios: all together, each at its own minimum, and staggered in four orders
  reset_scenario #(.NAME("together"), .CORE_RELEASE(FIRST), .EMU_RELEASE(FIRST),
                   .HOST_RELEASE(FIRST), .RING_RELEASE(FIRST), .WATCH_END(FIRST + WATCH))
    u_together (.*);
  reset_scenario #(.NAME("each_at_minimum"), .CORE_RELEASE(CORE_LOW + 0.37), .EMU_RELEASE(EMU_LOW + 0.37),
                   .HOST_RELEASE(HOST_LOW + 0.37), .RING_RELEASE(RING_LOW + 0.37), .WATCH_END(FIRST + WATCH))
    u_each_at_minimum (.*);
  reset_scenario #(.NAME("core_emu_host_ring"), .CORE_RELEASE(FIRST), .EMU_RELEASE(FIRST + STEP),
                   .HOST_RELEASE(FIRST + 2 * STEP), .RING_RELEASE(FIRST + 3 * STEP),
                   .WATCH_END(FIRST + 3 * STEP + WATCH))
    u_core_emu_host_ring (.*);
  reset_scenario #(.NAME("ring_host_emu_core"), .RING_RELEASE(FIRST), .HOST_RELEASE(FIRST + STEP),
                   .EMU_RELEASE(FIRST + 2 * STEP), .CORE_RELEASE(FIRST + 3 * STEP),
                   .WATCH_END(FIRST + 3 * STEP + WATCH))
    u_ring_host_emu_core (.*);
  reset_scenario #(.NAME("emu_ring_core_host"), .EMU_RELEASE(FIRST), .RING_RELEASE(FIRST + STEP),
                   .CORE_RELEASE(FIRST + 2 * STEP), .HOST_RELEASE(FIRST + 3 * STEP),
                   .WATCH_END(FIRST + 3 * STEP + WATCH))
    u_emu_ring_core_host (.*);
  reset_scenario #(.NAME("host_core_ring_emu"), .HOST_RELEASE(FIRST), .CORE_RELEASE(FIRST + STEP),
                   .RING_RELEASE(FIRST + 2 * STEP), .EMU_RELEASE(FIRST + 3 * STEP),
                   .WATCH_END(FIRST + 3 * STEP + WATCH))
    u_host_core_ring_emu (.*);

  initial begin
    #(FIRST + 3 * STEP + WATCH + 20.0);
    $display("RESET done");
    $finish;
  end

endmodule


// One copy of bae from an unknown start, with its own reset releases
module reset_scenario #(
  parameter string   NAME = "",
  parameter realtime CORE_RELEASE = 0.0,
  parameter realtime EMU_RELEASE = 0.0,
  parameter realtime HOST_RELEASE = 0.0,
  parameter realtime RING_RELEASE = 0.0,
  parameter realtime WATCH_END = 0.0
) (
  input logic clk_core,
  input logic clk_emu,
  input logic clk_host,
  input logic clk_ring
);

  localparam realtime WATCH_START = 80.0;
  localparam int REPORTED = 8;

  logic           rst_core_n = 1'b0;
  logic           rst_emu_n = 1'b0;
  logic           rst_host_n = 1'b0;
  logic           rst_ring_n = 1'b0;

  logic           emu_req_ready;
  logic           emu_rsp_valid;
  logic [127:0]   emu_rsp_rdata;
  logic           host_req_valid = 1'b0;
  logic           host_req_ready;
  logic           host_req_command = 1'b0;
  logic [127:0]   host_req_data = '0;
  logic           host_rsp_valid;
  logic           host_rsp_reset;
  logic [127:0]   host_rsp_data;
  logic           ring_in_valid = 1'b0;
  logic           ring_in_ready;
  logic           ring_in_header = 1'b0;
  logic [31:0]    ring_in_data = '0;
  logic           ring_out_valid;
  logic           ring_out_header;
  logic [31:0]    ring_out_data;
  logic [15:0]    scan_out;

  int             unknown = 0;
  int             samples = 0;
  bit             watching = 1'b0;
  bit             host_answered = 1'b0;
  bit             ring_answered = 1'b0;

  bae dut (
    .clk_core         (clk_core),
    .clk_emu          (clk_emu),
    .clk_host         (clk_host),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_emu_n        (rst_emu_n),
    .rst_host_n       (rst_host_n),
    .rst_ring_n       (rst_ring_n),
    .emu_req_valid    (1'b0),
    .emu_req_ready    (emu_req_ready),
    .emu_req_write    (1'b0),
    .emu_req_memory   (8'd0),
    .emu_req_index    (23'd0),
    .emu_req_wdata    (128'd0),
    .emu_rsp_valid    (emu_rsp_valid),
    .emu_rsp_rdata    (emu_rsp_rdata),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_command (host_req_command),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (1'b1),
    .host_rsp_reset   (host_rsp_reset),
    .host_rsp_data    (host_rsp_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_header   (ring_in_header),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b1),
    .ring_out_header  (ring_out_header),
    .ring_out_data    (ring_out_data),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Releases
  initial #(CORE_RELEASE) rst_core_n = 1'b1;
  initial #(EMU_RELEASE) rst_emu_n = 1'b1;
  initial #(HOST_RELEASE) rst_host_n = 1'b1;
  initial #(RING_RELEASE) rst_ring_n = 1'b1;

  // Every reset has been low for its minimum time from the watch start on
  initial begin
    #(WATCH_START);
    watching = 1'b1;
    #(WATCH_END - WATCH_START);
    watching = 1'b0;
    $display("CHECK reset_%s_unknown_samples %0d 0 %s", NAME, unknown, unknown == 0 ? "PASS" : "FAIL");
    $display("note: %s: %0d samples, host status %0s, ring response %0s", NAME, samples,
             host_answered ? "seen" : "missing", ring_answered ? "seen" : "missing");
  end

  function automatic void judge(string port, logic known_bits, realtime now);
    samples++;
    if ($isunknown(known_bits)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("note: %s: %s unknown at %0.3f ns", NAME, port, now);
      end
    end
  endfunction

  // Outputs are read at both edges of their own clock
  always @(clk_emu) begin
    if (watching) begin
      judge("emu_req_ready", emu_req_ready, $realtime);
      judge("emu_rsp_valid", emu_rsp_valid, $realtime);
      judge("emu_rsp_rdata", ^emu_rsp_rdata, $realtime);
      if (emu_rsp_valid === 1'b0 && emu_rsp_rdata !== '0) begin
        judge("emu_rsp_rdata (not zero while emu_rsp_valid is low)", 1'bx, $realtime);
      end
      judge("scan_out", ^scan_out, $realtime);
      if (scan_out !== '0) begin
        judge("scan_out (not zero in functional mode)", 1'bx, $realtime);
      end
    end
  end

  always @(clk_host) begin
    if (watching) begin
      judge("host_req_ready", host_req_ready, $realtime);
      judge("host_rsp_valid", host_rsp_valid, $realtime);
      judge("host_rsp_reset", host_rsp_reset, $realtime);
    end
  end

  always @(clk_ring) begin
    if (watching) begin
      judge("ring_in_ready", ring_in_ready, $realtime);
      judge("ring_out_valid", ring_out_valid, $realtime);
    end
  end

  // Some traffic once every reset is released: a bad backdoor command, which
  // touches no memory, and a ring read of the CONFIG register
  localparam realtime LAST_RELEASE = CORE_RELEASE > EMU_RELEASE ?
      (CORE_RELEASE > HOST_RELEASE ? (CORE_RELEASE > RING_RELEASE ? CORE_RELEASE : RING_RELEASE)
                                   : (HOST_RELEASE > RING_RELEASE ? HOST_RELEASE : RING_RELEASE))
    : (EMU_RELEASE > HOST_RELEASE ? (EMU_RELEASE > RING_RELEASE ? EMU_RELEASE : RING_RELEASE)
                                  : (HOST_RELEASE > RING_RELEASE ? HOST_RELEASE : RING_RELEASE));

  initial begin
    #(LAST_RELEASE + 200.0);
    @(posedge clk_host);
    host_req_valid <= 1'b1;
    host_req_command <= 1'b1;
    host_req_data <= 128'h0f;
    do @(posedge clk_host); while (host_req_ready !== 1'b1 && $realtime < WATCH_END);
    host_req_valid <= 1'b0;
    host_req_command <= 1'b0;
    do @(posedge clk_host); while (!(host_rsp_valid === 1'b1 && host_rsp_reset === 1'b0) && $realtime < WATCH_END);
    host_answered = $realtime < WATCH_END;
  end

  initial begin
    #(LAST_RELEASE + 200.0);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_header <= 1'b1;
    ring_in_data <= 32'h0;
    do @(posedge clk_ring); while (ring_in_ready !== 1'b1 && $realtime < WATCH_END);
    ring_in_header <= 1'b0;
    do @(posedge clk_ring); while (ring_in_ready !== 1'b1 && $realtime < WATCH_END);
    ring_in_valid <= 1'b0;
    do @(posedge clk_ring);
    while (!(ring_out_valid === 1'b1 && ring_out_header === 1'b1 && ring_out_data[31:30] === 2'd2)
           && $realtime < WATCH_END);
    ring_answered = $realtime < WATCH_END;
  end

endmodule
