// Backdoor port: request and response FIFOs between clk_host and clk_core, and
// the burst engine that turns each command into word accesses to the core.
// A command beat is decoded, the memory's width W is read from the descriptor
// table, and then one word access is offered every other cycle at most, with
// write words cut from the data beats and read words packed into response
// beats, floor(128 / W) to a beat. After a reset the host side first offers a
// reset status beat and drops data beats until the host sends a command beat.
module bae_host_port (
  input  logic         clk_core,
  input  logic         clk_host,
  input  logic         host_reset_n,
  input  logic         host_core_reset_n,
  input  logic         scan_mode,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_command,
  input  logic [127:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_reset,
  output logic [127:0] host_rsp_data,

  output logic         bd_req_valid,
  input  logic         bd_req_ready,
  output logic [1:0]   bd_req_kind,
  output logic [7:0]   bd_req_memory,
  output logic [22:0]  bd_req_index,
  output logic [127:0] bd_req_wdata,
  input  logic         bd_rsp_valid,
  input  logic [127:0] bd_rsp_data,
  input  logic         bd_rsp_range_error,
  output logic         bd_flush,
  output logic         error_backdoor_command
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_QUERY = 2'd2;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_RANGE = 8'h01;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h02;
  localparam logic [7:0] STATUS_RESET = 8'h80;

  // At most this many words between issue and response, counted from the
  // prepare register, so the core never holds more than 16.
  localparam int CREDITS = 16;

  // A read word is issued only while the response FIFO holds at most this many
  // beats. Every word in flight or in the align register can complete one beat,
  // and the push register and the status beat need one more each, so the FIFO
  // never holds more than 44 + 16 + 3 beats.
  localparam logic [6:0] RESPONSE_ROOM = 7'd44;

  // floor(128 / W) - 1 from W - 1
  function automatic logic [6:0] words_per_beat_minus_one(input logic [6:0] width_minus_one);
    logic [7:0] width;
    logic [7:0] words;
    width = {1'b0, width_minus_one} + 8'd1;
    case (width) inside
      8'd1:            words = 8'd128;
      8'd2:            words = 8'd64;
      8'd3:            words = 8'd42;
      8'd4:            words = 8'd32;
      8'd5:            words = 8'd25;
      8'd6:            words = 8'd21;
      8'd7:            words = 8'd18;
      8'd8:            words = 8'd16;
      8'd9:            words = 8'd14;
      8'd10:           words = 8'd12;
      8'd11:           words = 8'd11;
      8'd12:           words = 8'd10;
      [8'd13:8'd14]:   words = 8'd9;
      [8'd15:8'd16]:   words = 8'd8;
      [8'd17:8'd18]:   words = 8'd7;
      [8'd19:8'd21]:   words = 8'd6;
      [8'd22:8'd25]:   words = 8'd5;
      [8'd26:8'd32]:   words = 8'd4;
      [8'd33:8'd42]:   words = 8'd3;
      [8'd43:8'd64]:   words = 8'd2;
      default:         words = 8'd1;
    endcase
    return 7'(words - 8'd1);
  endfunction

  // host side

  logic         request_write_valid;
  logic         request_write_ready;
  logic         response_read_valid;
  logic         response_read_ready;
  logic [127:0] response_read_data;
  logic         running_q;
  logic         reset_beat_q;
  logic         discard_q;
  logic         request_taken;

  // The reset beat goes out before anything else, and data beats are dropped
  // until a command beat, so a host caught inside a command can restart cleanly.
  always_ff @(posedge clk_host) begin
    if (!host_reset_n) begin
      running_q <= 1'b0;
      reset_beat_q <= 1'b1;
      discard_q <= 1'b1;
    end else begin
      running_q <= 1'b1;
      if (running_q && reset_beat_q && host_rsp_ready) begin
        reset_beat_q <= 1'b0;
      end
      if (request_taken && host_req_command) begin
        discard_q <= 1'b0;
      end
    end
  end

  assign host_req_ready = running_q & ~reset_beat_q & request_write_ready;
  assign request_taken = host_req_valid & host_req_ready;
  assign request_write_valid = request_taken & (~discard_q | host_req_command);

  assign host_rsp_valid = running_q & (reset_beat_q | response_read_valid);
  assign host_rsp_reset = running_q & reset_beat_q;
  assign host_rsp_data = reset_beat_q ? {120'd0, STATUS_RESET} : response_read_data;
  assign response_read_ready = running_q & ~reset_beat_q & host_rsp_ready;

  // FIFOs

  logic         request_read_valid;
  logic         request_read_ready;
  logic [127:0] request_read_data;
  logic         response_write_valid;
  logic         response_write_ready;
  logic [127:0] response_write_data;
  logic [6:0]   response_used;
  logic [6:0]   request_used_unused;

  bae_async_fifo u_req_fifo (
    .write_clock  (clk_host),
    .write_reset_n(host_reset_n),
    .write_valid  (request_write_valid),
    .write_ready  (request_write_ready),
    .write_data   (host_req_data),
    .write_used   (request_used_unused),
    .read_clock   (clk_core),
    .read_reset_n (host_core_reset_n),
    .read_valid   (request_read_valid),
    .read_ready   (request_read_ready),
    .read_data    (request_read_data),
    .scan_mode    (scan_mode)
  );

  bae_async_fifo u_rsp_fifo (
    .write_clock  (clk_core),
    .write_reset_n(host_core_reset_n),
    .write_valid  (response_write_valid),
    .write_ready  (response_write_ready),
    .write_data   (response_write_data),
    .write_used   (response_used),
    .read_clock   (clk_host),
    .read_reset_n (host_reset_n),
    .read_valid   (response_read_valid),
    .read_ready   (response_read_ready),
    .read_data    (response_read_data),
    .scan_mode    (scan_mode)
  );

  // engine clock

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_QUERY,
    STATE_SETUP,
    STATE_RUN,
    STATE_DRAIN,
    STATE_STATUS
  } state_t;

  state_t state_q;
  logic   push_valid_q;
  logic   engine_enable;
  logic   engine_clock;

  // The FIFO core sides stay on the free clock. The engine wakes when a beat
  // shows at the request FIFO output and sleeps once its status beat has gone.
  assign engine_enable = ~host_core_reset_n | request_read_valid | (state_q != STATE_IDLE) | push_valid_q;

  bae_clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (engine_enable),
    .test_enable (scan_mode),
    .gated_clk   (engine_clock)
  );

  assign bd_flush = ~host_core_reset_n;

  // command

  logic [3:0]  opcode_q;
  logic [7:0]  memory_q;
  logic [22:0] index_q;
  logic        index_over_q;
  logic [23:0] issue_left_q;
  logic        issue_last_q;
  logic        write_burst_q;
  logic [6:0]  width_minus_one_q;
  logic [6:0]  width_q;
  logic [6:0]  beat_last_slot_q;
  logic [7:0]  status_code_q;
  logic        range_hit_q;
  logic        command_error_q;
  logic [6:0]  inflight_q;
  logic        room_q;

  logic        request_valid_q;
  logic [1:0]  request_kind_q;
  logic [22:0] request_index_q;
  logic [127:0] request_wdata_q;

  logic        prepare_valid_q;
  logic [22:0] prepare_index_q;
  logic [127:0] prepare_wdata_q;
  logic [2:0]  prepare_fine_q;

  logic        response_valid_q;
  logic [127:0] response_data_q;
  logic        response_error_q;

  logic        opcode_good;
  logic        issue;
  logic        issue_last;
  logic        prepare_move;
  logic        request_accept;
  logic        word_response;
  logic        drained;

  assign opcode_good = (opcode_q == OPCODE_READ) | (opcode_q == OPCODE_WRITE);
  assign request_accept = request_valid_q & bd_req_ready;
  assign prepare_move = prepare_valid_q & ~request_valid_q;
  assign word_response = response_valid_q & (state_q != STATE_QUERY);

  // state
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request_read_valid) begin
            state_q <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (!opcode_good || issue_left_q == '0) begin
            state_q <= STATE_STATUS;
          end else begin
            state_q <= STATE_QUERY;
          end
        end
        STATE_QUERY: begin
          if (response_valid_q) begin
            state_q <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          state_q <= STATE_RUN;
        end
        STATE_RUN: begin
          if (issue && issue_last) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            state_q <= STATE_STATUS;
          end
        end
        STATE_STATUS: begin
          if (!push_valid_q) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // command fields
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      opcode_q <= '0;
      memory_q <= '0;
      write_burst_q <= 1'b0;
    end else if (state_q == STATE_IDLE && request_read_valid) begin
      opcode_q <= request_read_data[3:0];
      memory_q <= request_read_data[15:8];
      write_burst_q <= request_read_data[3:0] == OPCODE_WRITE;
    end
  end

  // The index saturates past the 23-bit field, so such words read as out of
  // range instead of wrapping onto index 0.
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      index_q <= '0;
      index_over_q <= 1'b0;
      issue_left_q <= '0;
      issue_last_q <= 1'b0;
    end else if (state_q == STATE_IDLE && request_read_valid) begin
      index_q <= request_read_data[38:16];
      index_over_q <= 1'b0;
      issue_left_q <= request_read_data[63:40];
      issue_last_q <= request_read_data[63:40] == 24'd1;
    end else if (issue) begin
      index_q <= index_q + 23'd1;
      if (index_q == '1) begin
        index_over_q <= 1'b1;
      end
      issue_left_q <= issue_left_q - 24'd1;
      issue_last_q <= issue_left_q == 24'd2;
    end
  end

  // width and words per beat
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      width_minus_one_q <= '0;
      width_q <= 7'd1;
      beat_last_slot_q <= '0;
    end else if (state_q == STATE_QUERY && response_valid_q) begin
      width_minus_one_q <= response_data_q[6:0];
      // W = 128 wraps to 0 here, which is harmless as its beats hold one word.
      width_q <= response_data_q[6:0] + 7'd1;
    end else if (state_q == STATE_SETUP) begin
      beat_last_slot_q <= words_per_beat_minus_one(width_minus_one_q);
    end
  end

  // issue

  logic [6:0]  issue_slot_q;
  logic [6:0]  issue_offset_q;
  logic        beat_end;
  logic        prepare_free;
  logic [127:0] word_mask;

  assign issue_last = issue_last_q;
  assign beat_end = (issue_slot_q == beat_last_slot_q) | issue_last;
  assign prepare_free = ~prepare_valid_q | prepare_move;

  assign issue = (state_q == STATE_RUN)
               & prepare_free
               & (inflight_q < 7'(CREDITS))
               & (write_burst_q ? request_read_valid : room_q);

  // The engine takes the command beat at once and each data beat after its last word.
  assign request_read_ready = ((state_q == STATE_IDLE) & request_read_valid)
                            | (issue & write_burst_q & beat_end);

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      issue_slot_q <= '0;
      issue_offset_q <= '0;
    end else if (state_q == STATE_SETUP) begin
      issue_slot_q <= '0;
      issue_offset_q <= '0;
    end else if (issue && beat_end) begin
      issue_slot_q <= '0;
      issue_offset_q <= '0;
    end else if (issue) begin
      issue_slot_q <= issue_slot_q + 7'd1;
      issue_offset_q <= issue_offset_q + width_q;
    end
  end

  // Prepare register: the index, and the data beat shifted down by whole bytes.
  // The last bits of the shift and the mask follow on the way to the request
  // register, to keep each stage shallow. The data registers load whenever
  // their stage is free, so their enables come straight from valid bits.
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      prepare_valid_q <= 1'b0;
    end else if (issue) begin
      prepare_valid_q <= 1'b1;
    end else if (prepare_move) begin
      prepare_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      prepare_index_q <= '0;
      prepare_fine_q <= '0;
    end else if (prepare_free) begin
      prepare_index_q <= index_over_q ? '1 : index_q;
      prepare_fine_q <= issue_offset_q[2:0];
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      prepare_wdata_q <= '0;
    end else if (prepare_free) begin
      prepare_wdata_q <= request_read_data >> {issue_offset_q[6:3], 3'd0};
    end
  end

  assign word_mask[0] = 1'b1;

  for (genvar i = 1; i < 128; i++) begin : g_mask
    assign word_mask[i] = 7'(i) <= width_minus_one_q;
  end

  // request register toward the core
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      request_valid_q <= 1'b0;
    end else if (state_q == STATE_DECODE && opcode_good && issue_left_q != '0) begin
      request_valid_q <= 1'b1;
    end else if (prepare_move) begin
      request_valid_q <= 1'b1;
    end else if (request_accept) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      request_kind_q <= KIND_QUERY;
    end else if (state_q == STATE_DECODE) begin
      request_kind_q <= KIND_QUERY;
    end else if (prepare_move) begin
      request_kind_q <= write_burst_q ? KIND_WRITE : KIND_READ;
    end
  end

  // A descriptor query carries whatever index and data were loaded last, since
  // the core reads neither.
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      request_index_q <= '0;
      request_wdata_q <= '0;
    end else if (!request_valid_q) begin
      request_index_q <= prepare_index_q;
      request_wdata_q <= (prepare_wdata_q >> prepare_fine_q) & word_mask;
    end
  end

  assign bd_req_valid = request_valid_q;
  assign bd_req_kind = request_kind_q;
  assign bd_req_memory = memory_q;
  assign bd_req_index = request_index_q;
  assign bd_req_wdata = request_wdata_q;

  // credits

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      inflight_q <= '0;
    end else if (issue && !word_response) begin
      inflight_q <= inflight_q + 7'd1;
    end else if (word_response && !issue) begin
      inflight_q <= inflight_q - 7'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= response_used <= RESPONSE_ROOM;
    end
  end

  // responses

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= bd_rsp_valid;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      response_data_q <= '0;
      response_error_q <= 1'b0;
    end else if (bd_rsp_valid) begin
      response_data_q <= bd_rsp_data;
      response_error_q <= bd_rsp_range_error;
    end
  end

  // read word packing
  logic [6:0]   pack_slot_q;
  logic [6:0]   pack_offset_q;
  logic [23:0]  pack_left_q;
  logic         pack_last_q;
  logic [127:0] pack_data_q;
  logic [127:0] pack_next;
  logic         pack_end;
  logic         align_valid_q;
  logic [127:0] align_data_q;
  logic [2:0]   align_fine_q;
  logic         align_end_q;
  logic [127:0] push_data_q;
  logic         pack_push;

  assign pack_end = (pack_slot_q == beat_last_slot_q) | pack_last_q;

  // The slot counters move with each response, the word is shifted up by whole
  // bytes into the align register, and the last bits of the shift are done as
  // it is merged into the beat.
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= word_response & ~write_burst_q;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      align_data_q <= '0;
      align_fine_q <= '0;
      align_end_q <= 1'b0;
    end else if (word_response && !write_burst_q) begin
      align_data_q <= response_data_q << {pack_offset_q[6:3], 3'd0};
      align_fine_q <= pack_offset_q[2:0];
      align_end_q <= pack_end;
    end
  end

  assign pack_next = pack_data_q | (align_data_q << align_fine_q);
  assign pack_push = align_valid_q & align_end_q;

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      pack_slot_q <= '0;
      pack_offset_q <= '0;
      pack_left_q <= '0;
      pack_last_q <= 1'b0;
    end else if (state_q == STATE_IDLE) begin
      pack_slot_q <= '0;
      pack_offset_q <= '0;
      pack_left_q <= request_read_data[63:40];
      pack_last_q <= request_read_data[63:40] == 24'd1;
    end else if (word_response) begin
      pack_left_q <= pack_left_q - 24'd1;
      pack_last_q <= pack_left_q == 24'd2;
      if (pack_end) begin
        pack_slot_q <= '0;
        pack_offset_q <= '0;
      end else begin
        pack_slot_q <= pack_slot_q + 7'd1;
        pack_offset_q <= pack_offset_q + width_q;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      pack_data_q <= '0;
    end else if (align_valid_q) begin
      pack_data_q <= align_end_q ? '0 : pack_next;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      range_hit_q <= 1'b0;
    end else if (state_q == STATE_IDLE) begin
      range_hit_q <= 1'b0;
    end else if (word_response && response_error_q) begin
      range_hit_q <= 1'b1;
    end
  end

  assign drained = ~prepare_valid_q & ~request_valid_q & (inflight_q == '0) & ~response_valid_q
                 & ~align_valid_q & ~push_valid_q;

  // status and push

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      status_code_q <= STATUS_DONE;
    end else if (state_q == STATE_DECODE) begin
      status_code_q <= opcode_good ? STATUS_DONE : STATUS_BAD_COMMAND;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      push_valid_q <= 1'b0;
    end else if (pack_push) begin
      push_valid_q <= 1'b1;
    end else if (state_q == STATE_STATUS && !push_valid_q) begin
      push_valid_q <= 1'b1;
    end else if (response_write_ready) begin
      push_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      push_data_q <= '0;
    end else if (pack_push) begin
      push_data_q <= pack_next;
    end else if (state_q == STATE_STATUS && !push_valid_q) begin
      push_data_q <= {104'd0, memory_q, 4'd0, opcode_q, (range_hit_q ? STATUS_RANGE : status_code_q)};
    end
  end

  assign response_write_valid = push_valid_q;
  assign response_write_data = push_data_q;

  // bad opcode
  always_ff @(posedge engine_clock) begin
    if (!host_core_reset_n) begin
      command_error_q <= 1'b0;
    end else begin
      command_error_q <= (state_q == STATE_DECODE) & ~opcode_good;
    end
  end

  assign error_backdoor_command = command_error_q;

endmodule
