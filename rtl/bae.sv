// Busia-BAE backdoor access engine tile
module bae #(
  parameter int SLICES = 4
) (
  input  logic           clk_core,
  input  logic           clk_emu,
  input  logic           clk_host,
  input  logic           clk_ring,
  input  logic           rst_core_n,
  input  logic           rst_emu_n,
  input  logic           rst_host_n,
  input  logic           rst_ring_n,

  // design side
  input  logic           emu_req_valid,
  output logic           emu_req_ready,
  input  logic           emu_req_write,
  input  logic [7:0]     emu_req_memory,
  input  logic [22:0]    emu_req_index,
  input  logic [127:0]   emu_req_wdata,
  output logic           emu_rsp_valid,
  output logic [127:0]   emu_rsp_rdata,

  // backdoor
  input  logic           host_req_valid,
  output logic           host_req_ready,
  input  logic           host_req_command,
  input  logic [127:0]   host_req_data,
  output logic           host_rsp_valid,
  input  logic           host_rsp_ready,
  output logic           host_rsp_reset,
  output logic [127:0]   host_rsp_data,

  // register ring
  input  logic           ring_in_valid,
  output logic           ring_in_ready,
  input  logic           ring_in_header,
  input  logic [31:0]    ring_in_data,
  output logic           ring_out_valid,
  input  logic           ring_out_ready,
  output logic           ring_out_header,
  output logic [31:0]    ring_out_data,

  // test
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int ROW_BITS = 64 * SLICES;

  // synchronized resets
  logic core_reset_n;
  logic emu_core_reset_n;
  logic host_core_reset_n;
  logic ring_core_reset_n;
  logic emu_reset_n;
  logic emu_toggle_reset_n;
  logic host_reset_n;
  logic ring_reset_n;
  logic ring_abort_reset_n;

  // phase and design ingress
  logic           mid_cycle_next;
  logic           phase_known;
  logic           ingress_valid;
  logic           ingress_write;
  logic [7:0]     ingress_memory;
  logic [22:0]    ingress_index;
  logic [127:0]   ingress_wdata;
  logic           egress_load;
  logic [127:0]   egress_word;

  // backdoor word accesses
  logic           bd_req_valid;
  logic           bd_req_ready;
  logic [1:0]     bd_req_kind;
  logic [7:0]     bd_req_memory;
  logic [22:0]    bd_req_index;
  logic [127:0]   bd_req_wdata;
  logic           bd_rsp_valid;
  logic [127:0]   bd_rsp_data;
  logic           bd_rsp_range_error;

  // ring descriptor accesses and error events
  logic           desc_req_valid;
  logic           desc_req_write;
  logic [7:0]     desc_req_index;
  logic [63:0]    desc_req_wdata;
  logic           desc_req_done;
  logic [63:0]    desc_rsp_rdata;
  logic           error_design_range;
  logic           error_backdoor_range;
  logic           error_backdoor_command;

  // design access at stages 5 and 6
  logic           design_s5_valid;
  logic           design_s5_write_back;
  logic [1:0][2:0] design_s5_bank;
  logic [1:0][7:0] design_s5_row;
  logic [1:0]     design_s5_use;
  logic           design_s6_valid;
  logic           design_s6_respond;
  logic           design_s6_deliver;
  logic           design_s6_merge;
  logic           design_s6_write_back;
  logic [1:0][2:0] design_s6_bank;
  logic [1:0][7:0] design_s6_row;
  logic [1:0]     design_s6_use;
  logic [7:0]     design_s6_offset;
  logic [6:0]     design_s6_width_minus_one;
  logic [127:0]   design_s6_word;

  // backdoor access waiting for admission
  logic           backdoor_s4_valid;
  logic           backdoor_s4_deliver;
  logic           backdoor_s4_merge;
  logic           backdoor_s4_write_back;
  logic           backdoor_s4_range_error;
  logic [1:0][2:0] backdoor_s4_bank;
  logic [1:0][7:0] backdoor_s4_row;
  logic [1:0]     backdoor_s4_use;
  logic [7:0]     backdoor_s4_offset;
  logic [6:0]     backdoor_s4_width_minus_one;
  logic [127:0]   backdoor_s4_word;
  logic           backdoor_admit;

  // row engine tags
  logic           window_valid;
  logic           window_backdoor;
  logic           window_write_back;
  logic [1:0][2:0] window_bank;
  logic [1:0][7:0] window_row;
  logic [1:0]     window_use;
  logic           merged_valid;
  logic           merged_backdoor;
  logic           merged_write_back;
  logic [1:0][2:0] merged_bank;
  logic [1:0][7:0] merged_row;
  logic [1:0]     merged_use;

  // banks
  logic [7:0]     command_read;
  logic [7:0]     command_write;
  logic [7:0]     command_backdoor_read;
  logic [7:0]     command_read_half;
  logic [7:0]     command_capture;
  logic [7:0]     command_capture_half;
  logic [7:0][7:0] command_address;
  logic [7:0][1:0] command_source;
  logic [2*ROW_BITS-1:0] merged_rows;
  logic [7:0][2*ROW_BITS-1:0] chain_in;

  // Each link of the read chains stays a net of its own. Flat synthesis
  // would otherwise merge the eight banks' data into one OR tree of its own
  // order, which brings the data of both halves of the die together again.
  (* keep *) logic [7:0][2*ROW_BITS-1:0] chain_out;

  logic [2*ROW_BITS-1:0] west_read_data;
  logic [2*ROW_BITS-1:0] east_read_data;

  // reset synchronizers
  bae_reset_sync u_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  bae_reset_sync u_emu_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_emu_n & rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (emu_core_reset_n)
  );

  bae_reset_sync u_host_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_host_n & rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (host_core_reset_n)
  );

  bae_reset_sync u_ring_core_reset (
    .clk           (clk_core),
    .async_reset_n (rst_ring_n & rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (ring_core_reset_n)
  );

  bae_reset_sync u_emu_reset (
    .clk           (clk_emu),
    .async_reset_n (rst_emu_n & rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (emu_reset_n)
  );

  bae_reset_sync u_emu_toggle_reset (
    .clk           (clk_emu),
    .async_reset_n (rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (emu_toggle_reset_n)
  );

  bae_reset_sync u_host_reset (
    .clk           (clk_host),
    .async_reset_n (rst_host_n & rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (host_reset_n)
  );

  bae_reset_sync u_ring_reset (
    .clk           (clk_ring),
    .async_reset_n (rst_ring_n),
    .scan_mode     (scan_mode),
    .reset_n       (ring_reset_n)
  );

  bae_reset_sync u_ring_abort_reset (
    .clk           (clk_ring),
    .async_reset_n (rst_core_n),
    .scan_mode     (scan_mode),
    .reset_n       (ring_abort_reset_n)
  );

  // design port
  bae_emu_port u_emu (
    .clk_emu            (clk_emu),
    .clk_core           (clk_core),
    .scan_mode          (scan_mode),
    .emu_reset_n        (emu_reset_n),
    .emu_toggle_reset_n (emu_toggle_reset_n),
    .core_reset_n       (core_reset_n),
    .emu_core_reset_n   (emu_core_reset_n),
    .emu_req_valid      (emu_req_valid),
    .emu_req_ready      (emu_req_ready),
    .emu_req_write      (emu_req_write),
    .emu_req_memory     (emu_req_memory),
    .emu_req_index      (emu_req_index),
    .emu_req_wdata      (emu_req_wdata),
    .emu_rsp_valid      (emu_rsp_valid),
    .emu_rsp_rdata      (emu_rsp_rdata),
    .mid_cycle_next     (mid_cycle_next),
    .phase_known        (phase_known),
    .ingress_valid      (ingress_valid),
    .ingress_write      (ingress_write),
    .ingress_memory     (ingress_memory),
    .ingress_index      (ingress_index),
    .ingress_wdata      (ingress_wdata),
    .egress_load        (egress_load),
    .egress_word        (egress_word)
  );

  // backdoor port
  bae_host_port u_host (
    .clk_core               (clk_core),
    .clk_host               (clk_host),
    .host_reset_n           (host_reset_n),
    .host_core_reset_n      (host_core_reset_n),
    .scan_mode              (scan_mode),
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
    .bd_flush               (),
    .error_backdoor_command (error_backdoor_command)
  );

  // ring node
  bae_ring_node #(.SLICES(SLICES)) u_ring (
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

  // address unit
  bae_address_unit #(.SLICES(SLICES)) u_address (
    .clk                         (clk_core),
    .design_reset_n              (emu_core_reset_n),
    .backdoor_reset_n            (host_core_reset_n),
    .ring_reset_n                (ring_core_reset_n),
    .scan_mode                   (scan_mode),
    .mid_cycle_next              (mid_cycle_next),
    .phase_known                 (phase_known),
    .ingress_valid               (ingress_valid),
    .ingress_write               (ingress_write),
    .ingress_memory              (ingress_memory),
    .ingress_index               (ingress_index),
    .ingress_wdata               (ingress_wdata),
    .bd_req_valid                (bd_req_valid),
    .bd_req_ready                (bd_req_ready),
    .bd_req_kind                 (bd_req_kind),
    .bd_req_memory               (bd_req_memory),
    .bd_req_index                (bd_req_index),
    .bd_req_wdata                (bd_req_wdata),
    .desc_req_valid              (desc_req_valid),
    .desc_req_write              (desc_req_write),
    .desc_req_index              (desc_req_index),
    .desc_req_wdata              (desc_req_wdata),
    .desc_req_done               (desc_req_done),
    .desc_rsp_rdata              (desc_rsp_rdata),
    .error_design_range          (error_design_range),
    .error_backdoor_range        (error_backdoor_range),
    .design_s5_valid             (design_s5_valid),
    .design_s5_write_back        (design_s5_write_back),
    .design_s5_bank              (design_s5_bank),
    .design_s5_row               (design_s5_row),
    .design_s5_use               (design_s5_use),
    .design_s6_valid             (design_s6_valid),
    .design_s6_respond           (design_s6_respond),
    .design_s6_deliver           (design_s6_deliver),
    .design_s6_merge             (design_s6_merge),
    .design_s6_write_back        (design_s6_write_back),
    .design_s6_bank              (design_s6_bank),
    .design_s6_row               (design_s6_row),
    .design_s6_use               (design_s6_use),
    .design_s6_offset            (design_s6_offset),
    .design_s6_width_minus_one   (design_s6_width_minus_one),
    .design_s6_word              (design_s6_word),
    .backdoor_s4_valid           (backdoor_s4_valid),
    .backdoor_s4_deliver         (backdoor_s4_deliver),
    .backdoor_s4_merge           (backdoor_s4_merge),
    .backdoor_s4_write_back      (backdoor_s4_write_back),
    .backdoor_s4_range_error     (backdoor_s4_range_error),
    .backdoor_s4_bank            (backdoor_s4_bank),
    .backdoor_s4_row             (backdoor_s4_row),
    .backdoor_s4_use             (backdoor_s4_use),
    .backdoor_s4_offset          (backdoor_s4_offset),
    .backdoor_s4_width_minus_one (backdoor_s4_width_minus_one),
    .backdoor_s4_word            (backdoor_s4_word),
    .backdoor_admit              (backdoor_admit)
  );

  // slot scheduler
  bae_scheduler u_scheduler (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .mid_cycle_next        (mid_cycle_next),
    .design_valid          (design_s5_valid),
    .design_write_back     (design_s5_write_back),
    .design_bank           (design_s5_bank),
    .design_row            (design_s5_row),
    .design_use            (design_s5_use),
    .backdoor_valid        (backdoor_s4_valid),
    .backdoor_write_back   (backdoor_s4_write_back),
    .backdoor_bank         (backdoor_s4_bank),
    .backdoor_row          (backdoor_s4_row),
    .backdoor_use          (backdoor_s4_use),
    .window_valid          (window_valid),
    .window_backdoor       (window_backdoor),
    .window_write_back     (window_write_back),
    .window_bank           (window_bank),
    .window_row            (window_row),
    .window_use            (window_use),
    .merged_valid          (merged_valid),
    .merged_backdoor       (merged_backdoor),
    .merged_write_back     (merged_write_back),
    .merged_bank           (merged_bank),
    .merged_row            (merged_row),
    .merged_use            (merged_use),
    .command_read          (command_read),
    .command_write         (command_write),
    .command_backdoor_read (command_backdoor_read),
    .command_read_half     (command_read_half),
    .command_capture       (command_capture),
    .command_capture_half  (command_capture_half),
    .command_address       (command_address),
    .command_source        (command_source),
    .backdoor_admit        (backdoor_admit)
  );

  // storage banks
  bae_bank #(.SLICES(SLICES)) u_bank [7:0] (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .scan_mode             (scan_mode),
    .command_read          (command_read),
    .command_write         (command_write),
    .command_backdoor_read (command_backdoor_read),
    .command_read_half     (command_read_half),
    .command_capture       (command_capture),
    .command_capture_half  (command_capture_half),
    .command_address       (command_address),
    .command_source        (command_source),
    .backdoor_admit        (backdoor_admit),
    .merged_rows           (merged_rows),
    .chain_in              (chain_in),
    .chain_out             (chain_out)
  );

  // Read chains run from each end of the die toward the centre, one column
  // pair at a time, so that a single chain crosses any point of the band.
  assign chain_in[7] = '0;
  assign chain_in[0] = chain_out[7];
  assign chain_in[6] = chain_out[0];
  assign chain_in[1] = chain_out[6];
  assign west_read_data = chain_out[1];

  assign chain_in[4] = '0;
  assign chain_in[3] = chain_out[4];
  assign chain_in[5] = chain_out[3];
  assign chain_in[2] = chain_out[5];
  assign east_read_data = chain_out[2];

  // row engine
  bae_row_engine #(.SLICES(SLICES)) u_row_engine (
    .clk                      (clk_core),
    .reset_n                  (core_reset_n),
    .backdoor_reset_n         (host_core_reset_n),
    .scan_mode                (scan_mode),
    .design_valid             (design_s6_valid),
    .design_respond           (design_s6_respond),
    .design_deliver           (design_s6_deliver),
    .design_merge             (design_s6_merge),
    .design_write_back        (design_s6_write_back),
    .design_bank              (design_s6_bank),
    .design_row               (design_s6_row),
    .design_use               (design_s6_use),
    .design_offset            (design_s6_offset),
    .design_width_minus_one   (design_s6_width_minus_one),
    .design_word              (design_s6_word),
    .backdoor_valid           (backdoor_s4_valid),
    .backdoor_admit           (backdoor_admit),
    .backdoor_deliver         (backdoor_s4_deliver),
    .backdoor_merge           (backdoor_s4_merge),
    .backdoor_write_back      (backdoor_s4_write_back),
    .backdoor_range_error     (backdoor_s4_range_error),
    .backdoor_bank            (backdoor_s4_bank),
    .backdoor_row             (backdoor_s4_row),
    .backdoor_use             (backdoor_s4_use),
    .backdoor_offset          (backdoor_s4_offset),
    .backdoor_width_minus_one (backdoor_s4_width_minus_one),
    .backdoor_word            (backdoor_s4_word),
    .west_read_data           (west_read_data),
    .east_read_data           (east_read_data),
    .window_valid             (window_valid),
    .window_backdoor          (window_backdoor),
    .window_write_back        (window_write_back),
    .window_bank              (window_bank),
    .window_row               (window_row),
    .window_use               (window_use),
    .merged_valid             (merged_valid),
    .merged_backdoor          (merged_backdoor),
    .merged_write_back        (merged_write_back),
    .merged_bank              (merged_bank),
    .merged_row               (merged_row),
    .merged_use               (merged_use),
    .merged_rows              (merged_rows),
    .egress_load              (egress_load),
    .egress_word              (egress_word),
    .bd_rsp_valid             (bd_rsp_valid),
    .bd_rsp_data              (bd_rsp_data),
    .bd_rsp_range_error       (bd_rsp_range_error)
  );

  // Scan chains are stitched after synthesis; the output stays low in
  // functional mode.
  assign scan_out = '0;

endmodule
