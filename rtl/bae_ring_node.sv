// Register ring node: passes two-flit packets on toward the next tile, answers
// requests addressed to this tile, and holds the tile's registers. Flits enter
// a two-entry buffer and leave through one output register, which stays with a
// packet until both of its flits are out. A header flit always starts a new
// packet, so a packet cut short by a reset on either side is dropped and the
// framing recovers at the next header. Descriptor accesses cross into
// clk_core by a four-phase request and acknowledge with the data held stable,
// and error events come back from clk_core as toggles.
module bae_ring_node #(
  parameter int SLICES = 4
) (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        ring_reset_n,
  input  logic        ring_abort_reset_n,
  input  logic        ring_core_reset_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_header,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_header,
  output logic [31:0] ring_out_data,

  output logic        desc_req_valid,
  output logic        desc_req_write,
  output logic [7:0]  desc_req_index,
  output logic [63:0] desc_req_wdata,
  input  logic        desc_req_done,
  input  logic [63:0] desc_rsp_rdata,

  input  logic        error_design_range,
  input  logic        error_backdoor_range,
  input  logic        error_backdoor_command
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  localparam logic [15:0] ADDRESS_CONFIG = 16'h0000;
  localparam logic [15:0] ADDRESS_DESC_INDEX = 16'h0004;
  localparam logic [15:0] ADDRESS_DESC_DATA_LOW = 16'h0008;
  localparam logic [15:0] ADDRESS_DESC_DATA_HIGH = 16'h000C;
  localparam logic [15:0] ADDRESS_DESC_COMMAND = 16'h0010;
  localparam logic [15:0] ADDRESS_ERROR = 16'h0014;

  localparam int ROW_BITS = 64 * SLICES;

  // input buffer

  logic [1:0]  in_count_q;
  logic        in_ready_q;
  logic [31:0] in_head_q;
  logic [31:0] in_tail_q;
  logic        in_head_header_q;
  logic        in_tail_header_q;
  logic        in_accept;
  logic        in_pop;
  logic [1:0]  in_count_next;

  assign in_accept = ring_in_valid & in_ready_q;
  assign in_count_next = in_count_q + {1'b0, in_accept} - {1'b0, in_pop};

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      in_count_q <= '0;
      in_ready_q <= 1'b0;
    end else begin
      in_count_q <= in_count_next;
      in_ready_q <= in_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      in_head_q <= '0;
      in_tail_q <= '0;
      in_head_header_q <= 1'b0;
      in_tail_header_q <= 1'b0;
    end else begin
      if (in_pop) begin
        in_head_q <= (in_count_q == 2'd2) ? in_tail_q : ring_in_data;
        in_head_header_q <= (in_count_q == 2'd2) ? in_tail_header_q : ring_in_header;
      end else if (in_accept && in_count_q == 2'd0) begin
        in_head_q <= ring_in_data;
        in_head_header_q <= ring_in_header;
      end
      if (in_accept && in_count_q == (in_pop ? 2'd2 : 2'd1)) begin
        in_tail_q <= ring_in_data;
        in_tail_header_q <= ring_in_header;
      end
    end
  end

  assign ring_in_ready = in_ready_q;

  // packet decode

  logic       head_valid;
  logic       head_is_header;
  logic [1:0] head_kind;
  logic [5:0] head_hops;
  logic       head_request;
  logic       head_local;

  assign head_valid = in_count_q != 2'd0;
  assign head_kind = in_head_q[31:30];
  assign head_hops = in_head_q[29:24];
  assign head_request = (head_kind == KIND_READ) | (head_kind == KIND_WRITE);
  assign head_local = head_request & (head_hops == 6'd0);

  assign head_is_header = in_head_header_q;

  // output

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_FORWARD,
    OUT_RESPONSE
  } out_owner_t;

  out_owner_t  out_owner_q;
  logic        out_valid_q;
  logic        out_header_q;
  logic [31:0] out_data_q;
  logic        out_free;
  logic        response_valid_q;
  logic [31:0] response_header_q;
  logic [31:0] response_data_q;
  logic        local_pending_q;
  logic        local_write_q;
  logic [15:0] local_address_q;
  logic        take_local_header;
  logic        take_local_data;
  logic        send_response_header;
  logic        send_response_data;
  logic        send_forward_header;
  logic        send_forward_data;
  logic        drop_data;
  logic        abandon_forward;
  logic        abandon_local;
  logic [31:0] forward_header;

  assign out_free = ~out_valid_q | ring_out_ready;

  assign take_local_header = head_valid & head_is_header & head_local & ~local_pending_q & ~response_valid_q
                           & (out_owner_q != OUT_FORWARD);
  assign take_local_data = head_valid & ~head_is_header & local_pending_q;

  // Own responses go first at a packet boundary.
  assign send_response_header = out_free & (out_owner_q == OUT_IDLE) & response_valid_q;
  assign send_response_data = out_free & (out_owner_q == OUT_RESPONSE);
  assign send_forward_header = out_free & (out_owner_q == OUT_IDLE) & ~response_valid_q
                             & head_valid & head_is_header & ~head_local & ~local_pending_q;
  assign send_forward_data = out_free & (out_owner_q == OUT_FORWARD) & head_valid & ~head_is_header;

  // Packets cut short by a reset upstream or here
  // A data flit with no open packet is dropped. A header that arrives where a
  // data flit was due closes the open packet: a forwarded one ends after its
  // header, which the next node drops in turn, and a local one is not answered.
  assign drop_data = head_valid & ~head_is_header & ~local_pending_q & (out_owner_q != OUT_FORWARD);
  assign abandon_forward = head_valid & head_is_header & (out_owner_q == OUT_FORWARD);
  assign abandon_local = head_valid & head_is_header & local_pending_q;

  assign in_pop = take_local_header | take_local_data | send_forward_header | send_forward_data | drop_data;

  assign forward_header = head_request ? {in_head_q[31:30], head_hops - 6'd1, in_head_q[23:0]} : in_head_q;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      out_owner_q <= OUT_IDLE;
      out_valid_q <= 1'b0;
      out_header_q <= 1'b0;
      out_data_q <= '0;
    end else if (send_response_header) begin
      out_owner_q <= OUT_RESPONSE;
      out_valid_q <= 1'b1;
      out_header_q <= 1'b1;
      out_data_q <= response_header_q;
    end else if (send_response_data) begin
      out_owner_q <= OUT_IDLE;
      out_valid_q <= 1'b1;
      out_header_q <= 1'b0;
      out_data_q <= response_data_q;
    end else if (send_forward_header) begin
      out_owner_q <= OUT_FORWARD;
      out_valid_q <= 1'b1;
      out_header_q <= 1'b1;
      out_data_q <= forward_header;
    end else if (send_forward_data) begin
      out_owner_q <= OUT_IDLE;
      out_valid_q <= 1'b1;
      out_header_q <= 1'b0;
      out_data_q <= in_head_q;
    end else begin
      if (abandon_forward) begin
        out_owner_q <= OUT_IDLE;
      end
      if (ring_out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_header = out_header_q;
  assign ring_out_data = out_data_q;

  // registers

  logic [7:0]  desc_index_q;
  logic [63:0] desc_data_q;
  logic        busy_q;
  logic [4:0]  error_q;
  logic        request_q;
  logic        request_write_q;
  logic        acknowledge_synced;
  logic [63:0] core_rdata_q;
  logic [2:0]  event_toggle_synced;
  logic [2:0]  event_toggle_seen_q;
  logic [2:0]  event_set;
  logic        refuse;

  logic        register_hit;
  logic [31:0] register_value;
  logic        write_access;
  logic [31:0] write_value;
  logic        command_write;
  logic        start_read;
  logic        start_write;

  always_comb begin
    register_hit = 1'b1;
    case (local_address_q)
      ADDRESS_CONFIG:         register_value = {16'd0, 8'd8, 8'(SLICES)};
      ADDRESS_DESC_INDEX:     register_value = {24'd0, desc_index_q};
      ADDRESS_DESC_DATA_LOW:  register_value = desc_data_q[31:0];
      ADDRESS_DESC_DATA_HIGH: register_value = desc_data_q[63:32];
      ADDRESS_DESC_COMMAND:   register_value = {31'd0, busy_q};
      ADDRESS_ERROR:          register_value = {27'd0, error_q};
      default: begin
        register_value = '0;
        register_hit = 1'b0;
      end
    endcase
  end

  assign write_access = take_local_data & local_write_q;
  assign write_value = in_head_q;
  assign command_write = write_access & (local_address_q == ADDRESS_DESC_COMMAND) & ~busy_q;
  assign start_read = command_write & (write_value == 32'd1);
  assign start_write = command_write & (write_value == 32'd2) & ~refuse;

  // A descriptor write is refused when fold is 0 or when the memory's rows
  // would pass bank row 255. The row test is done without a divider:
  // base_row + ceil(ceil(depth W / S) / F) - 1 > 255 holds exactly when
  // depth W > S F (256 - base_row).
  logic [6:0]  refuse_width_minus_one;
  logic [19:0] refuse_depth;
  logic [1:0]  refuse_fold;
  logic [7:0]  refuse_base_row;
  logic [27:0] refuse_bits;
  logic [27:0] refuse_capacity;

  assign refuse_width_minus_one = desc_data_q[6:0];
  assign refuse_depth = desc_data_q[26:7];
  assign refuse_fold = desc_data_q[28:27];
  assign refuse_base_row = desc_data_q[39:32];
  assign refuse_bits = 28'(refuse_depth) * (28'(refuse_width_minus_one) + 28'd1);
  assign refuse_capacity = (28'(9'd256 - {1'b0, refuse_base_row}) * 28'(ROW_BITS)) << refuse_fold;
  assign refuse = (refuse_fold == 2'd0) | (refuse_bits > refuse_capacity);

  // local request
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      local_pending_q <= 1'b0;
      local_write_q <= 1'b0;
      local_address_q <= '0;
    end else if (take_local_header) begin
      local_pending_q <= 1'b1;
      local_write_q <= head_kind == KIND_WRITE;
      local_address_q <= in_head_q[15:0];
    end else if (take_local_data || abandon_local) begin
      local_pending_q <= 1'b0;
    end
  end

  // response packet
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      response_valid_q <= 1'b0;
      response_header_q <= '0;
      response_data_q <= '0;
    end else if (take_local_data) begin
      response_valid_q <= 1'b1;
      response_header_q <= {KIND_RESPONSE, 6'd0, 7'd0, ~register_hit, local_address_q};
      response_data_q <= local_write_q ? 32'd0 : register_value;
    end else if (send_response_data) begin
      response_valid_q <= 1'b0;
    end
  end

  // descriptor index and data
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      desc_index_q <= '0;
      desc_data_q <= '0;
    end else begin
      if (write_access && !busy_q && local_address_q == ADDRESS_DESC_INDEX) begin
        desc_index_q <= write_value[7:0];
      end
      if (write_access && !busy_q && local_address_q == ADDRESS_DESC_DATA_LOW) begin
        desc_data_q[31:0] <= write_value;
      end
      if (write_access && !busy_q && local_address_q == ADDRESS_DESC_DATA_HIGH) begin
        desc_data_q[63:32] <= write_value;
      end
      if (busy_q && request_q && acknowledge_synced && !request_write_q) begin
        desc_data_q <= core_rdata_q;
      end
    end
  end

  // Descriptor handshake, ring side. A core reset ends an access at once with
  // error bit 4, and the core side of the handshake is reset with it.
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      request_write_q <= 1'b0;
    end else if (!ring_abort_reset_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
    end else if (start_read || start_write) begin
      busy_q <= 1'b1;
      request_q <= 1'b1;
      request_write_q <= start_write;
    end else if (busy_q && request_q && acknowledge_synced) begin
      request_q <= 1'b0;
    end else if (busy_q && !request_q && !acknowledge_synced) begin
      busy_q <= 1'b0;
    end
  end

  // error bits
  assign event_set = (event_toggle_synced ^ event_toggle_seen_q) & {3{ring_abort_reset_n}};

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      event_toggle_seen_q <= '0;
    end else begin
      event_toggle_seen_q <= event_toggle_synced;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      error_q <= '0;
    end else begin
      if (write_access && local_address_q == ADDRESS_ERROR) begin
        error_q <= error_q & ~write_value[4:0];
      end
      if (event_set[0]) begin
        error_q[0] <= 1'b1;
      end
      if (event_set[1]) begin
        error_q[1] <= 1'b1;
      end
      if (event_set[2]) begin
        error_q[2] <= 1'b1;
      end
      if (command_write && write_value == 32'd2 && refuse) begin
        error_q[3] <= 1'b1;
      end
      if (!ring_abort_reset_n && (busy_q || start_read || start_write)) begin
        error_q[4] <= 1'b1;
      end
    end
  end

  // crossings

  logic       request_synced;
  logic       active_q;
  logic       acknowledge_q;
  logic       core_write_q;
  logic [7:0] core_index_q;
  logic [63:0] core_wdata_q;
  logic [2:0] event_pulse;
  logic [2:0] event_toggle_q;
  logic [2:0] event_pending_q;
  logic [2:0] event_echo;

  bae_sync u_request_sync (
    .clk     (clk_core),
    .reset_n (ring_core_reset_n),
    .d       (request_q),
    .q       (request_synced)
  );

  bae_sync u_acknowledge_sync (
    .clk     (clk_ring),
    .reset_n (ring_reset_n),
    .d       (acknowledge_q),
    .q       (acknowledge_synced)
  );

  bae_sync #(.WIDTH(3)) u_event_sync (
    .clk     (clk_ring),
    .reset_n (ring_reset_n),
    .d       (event_toggle_q),
    .q       (event_toggle_synced)
  );

  bae_sync #(.WIDTH(3)) u_event_echo_sync (
    .clk     (clk_core),
    .reset_n (ring_core_reset_n),
    .d       (event_toggle_synced),
    .q       (event_echo)
  );

  // clk_core side

  // The core side copies the held request when the synchronized request rises,
  // and keeps the read data stable until the ring side has taken it.
  always_ff @(posedge clk_core) begin
    if (!ring_core_reset_n) begin
      active_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (request_synced && !active_q && !acknowledge_q) begin
      active_q <= 1'b1;
    end else if (active_q && desc_req_done) begin
      active_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end else if (!request_synced && acknowledge_q) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ring_core_reset_n) begin
      core_write_q <= 1'b0;
      core_index_q <= '0;
      core_wdata_q <= '0;
    end else if (request_synced && !active_q && !acknowledge_q) begin
      core_write_q <= request_write_q;
      core_index_q <= desc_index_q;
      core_wdata_q <= desc_data_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ring_core_reset_n) begin
      core_rdata_q <= '0;
    end else if (active_q && desc_req_done) begin
      core_rdata_q <= desc_rsp_rdata;
    end
  end

  assign desc_req_valid = active_q;
  assign desc_req_write = core_write_q;
  assign desc_req_index = core_index_q;
  assign desc_req_wdata = core_wdata_q;

  // An event bit toggles again only after the ring side has echoed the last
  // toggle back, so events closer together than a round trip merge instead of
  // cancelling out.
  assign event_pulse = {error_backdoor_command, error_backdoor_range, error_design_range};

  always_ff @(posedge clk_core) begin
    if (!ring_core_reset_n) begin
      event_toggle_q <= '0;
      event_pending_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if ((event_pending_q[i] || event_pulse[i]) && event_toggle_q[i] == event_echo[i]) begin
          event_toggle_q[i] <= ~event_toggle_q[i];
          event_pending_q[i] <= 1'b0;
        end else if (event_pulse[i]) begin
          event_pending_q[i] <= 1'b1;
        end
      end
    end
  end

endmodule
