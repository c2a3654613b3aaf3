// Two-clock FIFO of 64 beats of 128 bits, stored in two 64 x 64 register files.
// The write and read pointers cross as registered Gray codes through two-stage
// synchronizers. The read side keeps a two-entry output buffer in front of the
// macro's registered read, so the consumer sees valid and data straight from
// registers and can take a beat every cycle.
module bae_async_fifo (
  input  logic         write_clock,
  input  logic         write_reset_n,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [127:0] write_data,
  output logic [6:0]   write_used,

  input  logic         read_clock,
  input  logic         read_reset_n,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,

  input  logic         scan_mode
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [6:0]   write_pointer_q;
  logic [6:0]   write_gray_q;
  logic [6:0]   read_gray_q;
  logic [6:0]   read_gray_synced;
  logic [6:0]   write_gray_synced;
  logic         push;
  logic         ram_read;
  logic [5:0]   read_address;
  logic [127:0] ram_data;

  // storage
  bae_fifo_ram_64x64 u_ram [1:0] (
    .write_clock   (write_clock),
    .write_enable  (push),
    .write_address (write_pointer_q[5:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (ram_read),
    .read_address  (read_address),
    .read_data     (ram_data),
    .scan_mode     (scan_mode)
  );

  // pointer crossings
  bae_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk     (write_clock),
    .reset_n (write_reset_n),
    .d       (read_gray_q),
    .q       (read_gray_synced)
  );

  bae_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk     (read_clock),
    .reset_n (read_reset_n),
    .d       (write_gray_q),
    .q       (write_gray_synced)
  );

  // write side
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray_next;
  logic [6:0] read_pointer_seen_q;
  logic       full_q;
  logic [6:0] used_q;

  assign push = write_valid & ~full_q;
  assign write_pointer_next = write_pointer_q + {6'd0, push};
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // Full and the fill level lag the read side, which only ever frees entries,
  // so both err on the safe side.
  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      read_pointer_seen_q <= '0;
      full_q <= 1'b0;
      used_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_gray_next;
      read_pointer_seen_q <= gray_to_binary(read_gray_synced);
      full_q <= write_gray_next == {~read_gray_synced[6:5], read_gray_synced[4:0]};
      used_q <= write_pointer_next - read_pointer_seen_q;
    end
  end

  assign write_ready = ~full_q;
  assign write_used = used_q;

  // read side
  logic [6:0]   read_pointer_q;
  logic [6:0]   read_pointer_next;
  logic [6:0]   read_gray_next;
  logic         stored_q;
  logic         ram_pending_q;
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         pop;
  logic         out_free;
  logic [1:0]   held;

  assign pop = out_valid_q & read_ready;
  assign out_free = ~out_valid_q | pop;

  // Beats still held after this edge, plus the one on its way out of the macro.
  assign held = {1'b0, out_valid_q & ~pop} + {1'b0, skid_valid_q} + {1'b0, ram_pending_q};
  assign ram_read = stored_q & (held < 2'd2);

  assign read_address = read_pointer_q[5:0];
  assign read_pointer_next = read_pointer_q + {6'd0, ram_read};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      stored_q <= 1'b0;
      ram_pending_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_gray_next;
      stored_q <= read_gray_next != write_gray_synced;
      ram_pending_q <= ram_read;
    end
  end

  // output buffer
  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | ram_pending_q;
      skid_valid_q <= skid_valid_q & ram_pending_q;
    end else if (ram_pending_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      out_data_q <= '0;
    end else if (out_free && skid_valid_q) begin
      out_data_q <= skid_data_q;
    end else if (out_free && ram_pending_q) begin
      out_data_q <= ram_data;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      skid_data_q <= '0;
    end else if (ram_pending_q && (skid_valid_q || !out_free)) begin
      skid_data_q <= ram_data;
    end
  end

  assign read_valid = out_valid_q;
  assign read_data = out_data_q;

endmodule
