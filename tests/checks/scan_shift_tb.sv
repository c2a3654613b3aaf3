`timescale 1ns/1ps

// Shift through every scan chain of a netlist of bae
module scan_shift_tb;

  localparam int CHAINS = 16;

  logic           clk_scan = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic           emu_req_ready;
  logic           emu_rsp_valid;
  logic [127:0]   emu_rsp_rdata;
  logic           host_req_ready;
  logic           host_rsp_valid;
  logic           host_rsp_reset;
  logic [127:0]   host_rsp_data;
  logic           ring_in_ready;
  logic           ring_out_valid;
  logic           ring_out_header;
  logic [31:0]    ring_out_data;

  int             cycles;
  string          shifted_in [CHAINS];
  string          shifted_out [CHAINS];

  // The chip drives the scan clock into all four clock ports, edges aligned
  always #5 clk_scan = !clk_scan;

  bae dut (
    .clk_core         (clk_scan),
    .clk_emu          (clk_scan),
    .clk_host         (clk_scan),
    .clk_ring         (clk_scan),
    .rst_core_n       (1'b1),
    .rst_emu_n        (1'b1),
    .rst_host_n       (1'b1),
    .rst_ring_n       (1'b1),
    .emu_req_valid    (1'b0),
    .emu_req_ready    (emu_req_ready),
    .emu_req_write    (1'b0),
    .emu_req_memory   (8'd0),
    .emu_req_index    (23'd0),
    .emu_req_wdata    (128'd0),
    .emu_rsp_valid    (emu_rsp_valid),
    .emu_rsp_rdata    (emu_rsp_rdata),
    .host_req_valid   (1'b0),
    .host_req_ready   (host_req_ready),
    .host_req_command (1'b0),
    .host_req_data    (128'd0),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (1'b0),
    .host_rsp_reset   (host_rsp_reset),
    .host_rsp_data    (host_rsp_data),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_header   (1'b0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b0),
    .ring_out_header  (ring_out_header),
    .ring_out_data    (ring_out_data),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Inputs change and outputs are read at the falling edge, half a period from
  // every capturing edge. Output bit e is the chain's output after rising edge e,
  // input bit k the value taken at rising edge k + 1.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: no +cycles");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end

    scan_in = $urandom;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = {shifted_in[chain], scan_in[chain] ? "1" : "0"};
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {shifted_out[chain], $sformatf("%b", scan_out[chain])};
      end
      scan_in = $urandom;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain] = {shifted_in[chain], scan_in[chain] ? "1" : "0"};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %0d in %s", chain, shifted_in[chain]);
      $display("SCAN %0d out %s", chain, shifted_out[chain]);
    end
    $display("SCAN done %0d", cycles);
    $finish;
  end

endmodule
