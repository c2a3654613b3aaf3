// Small four-clock block with one storage macro and one clock gate, for trying
// the clock tree check on a built tree before bae has one
module clock_case (
  input  logic        clk_core,
  input  logic        clk_emu,
  input  logic        clk_host,
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] seed,
  output logic [15:0] core_out,
  output logic [15:0] emu_out,
  output logic [15:0] host_out,
  output logic [15:0] ring_out,
  output logic [63:0] read_data
);

  logic        gated_clk;
  logic [15:0] gated_value;
  logic [63:0] write_data;

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clk_core),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  clock_case_counter u_core (.clk(clk_core), .rst_n(rst_n), .seed(seed), .value(core_out));
  clock_case_counter u_gated (.clk(gated_clk), .rst_n(rst_n), .seed(~seed), .value(gated_value));
  clock_case_counter u_emu (.clk(clk_emu), .rst_n(rst_n), .seed(seed), .value(emu_out));
  clock_case_counter u_host (.clk(clk_host), .rst_n(rst_n), .seed(seed), .value(host_out));
  clock_case_counter u_ring (.clk(clk_ring), .rst_n(rst_n), .seed(seed), .value(ring_out));

  always_ff @(posedge gated_clk) begin
    write_data <= {4{core_out ^ gated_value}};
  end

  fakeram_256x64 u_memory (
    .clk     (clk_core),
    .ce_in   (enable),
    .we_in   (core_out[0]),
    .addr_in (core_out[8:1]),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule


module clock_case_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] seed,
  output logic [15:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= seed;
    end else begin
      value <= {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
  end

endmodule
