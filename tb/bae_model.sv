`timescale 1ns/1ps

// Transaction-level reference model of the Busia-BAE storage, descriptors and ports
package bae_model_pkg;

  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int GLOBAL_ROWS = BANKS * BANK_ROWS;
  localparam int ENTRIES = 256;
  localparam int MAX_ROW_BITS = 256;

  // Read latency in clk_emu cycles
  localparam int READ_LATENCY = 7;

  // Ring registers
  localparam logic [15:0] REG_CONFIG = 16'h0000;
  localparam logic [15:0] REG_DESC_INDEX = 16'h0004;
  localparam logic [15:0] REG_DESC_DATA_LOW = 16'h0008;
  localparam logic [15:0] REG_DESC_DATA_HIGH = 16'h000C;
  localparam logic [15:0] REG_DESC_COMMAND = 16'h0010;
  localparam logic [15:0] REG_ERROR = 16'h0014;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [31:0] DESC_COMMAND_READ = 32'd1;
  localparam logic [31:0] DESC_COMMAND_WRITE = 32'd2;

  // Backdoor opcodes and status codes
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_RANGE = 8'h01;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h02;
  localparam logic [7:0] STATUS_RESET = 8'h80;

  // Sticky error bits
  localparam int ERROR_DESIGN_RANGE = 0;
  localparam int ERROR_HOST_RANGE = 1;
  localparam int ERROR_HOST_OPCODE = 2;
  localparam int ERROR_DESC_REFUSED = 3;
  localparam int ERROR_DESC_ABORTED = 4;

  typedef struct packed {
    logic [23:0] reserved;
    logic [7:0] base_row;
    logic [2:0] base_bank;
    logic [1:0] fold;
    logic [19:0] depth;
    logic [6:0] width_minus_one;
  } descriptor_t;

  typedef struct {
    int bank_low;
    int row_low;
    int bank_high;
    int row_high;
    int offset;
  } location_t;

  // Ports of the accesses that the model orders
  localparam int PORT_ANY = 0;
  localparam int PORT_DESIGN = 1;
  localparam int PORT_HOST = 2;

  // One value that a word may hold: the bits of value that known marks must match, the others may be anything.
  // A value that a cut write left keeps the write's port and ticket; port is PORT_ANY for any other value.
  typedef struct {
    logic [127:0] value;
    logic [127:0] known;
    int port;
    int ticket;
  } candidate_t;

  // Who may touch a memory's words in random traffic
  typedef enum int {OWNER_DESIGN, OWNER_HOST, OWNER_SPLIT} owner_t;

  typedef struct {
    int memory;
    int width;
    int depth;
    owner_t owner;
  } plan_entry_t;

  // Beat and flit formats

  function automatic logic [127:0] command_beat(logic [3:0] opcode, logic [7:0] memory, logic [22:0] start,
                                                logic [23:0] count);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = opcode;
    beat[15:8] = memory;
    beat[38:16] = start;
    beat[63:40] = count;
    return beat;
  endfunction

  function automatic logic [127:0] status_beat(logic [7:0] code, logic [3:0] opcode, logic [7:0] memory);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = code;
    beat[11:8] = opcode;
    beat[23:16] = memory;
    return beat;
  endfunction

  function automatic logic [31:0] ring_header(logic [1:0] kind, logic [5:0] hops, logic error, logic [15:0] address);
    logic [31:0] header;
    header = '0;
    header[31:30] = kind;
    header[29:24] = hops;
    header[16] = error;
    header[15:0] = address;
    return header;
  endfunction

  function automatic int fold_banks(logic [1:0] fold);
    return 1 << fold;
  endfunction

  function automatic logic [127:0] width_mask(int width);
    logic [127:0] mask;
    mask = '0;
    for (int k = 0; k < width; k++) mask[k] = 1'b1;
    return mask;
  endfunction

  function automatic int words_per_beat(int width);
    return 128 / width;
  endfunction

  class bae_model;
    int slices = 4;
    int row_bits = 256;

    logic [MAX_ROW_BITS-1:0] rows [GLOBAL_ROWS];
    logic [MAX_ROW_BITS-1:0] known [GLOBAL_ROWS];

    logic [63:0] descriptors [ENTRIES];
    bit described [ENTRIES];

    // Words whose value is one of a set after a reset cut their write short
    candidate_t candidates [longint][$];

    // The values that a queued or recent write's word may hold before it, under a ticket of the write, and the
    // values that a word could hold when a read of it was taken, under a ticket of the read
    candidate_t saved [int][$];
    int next_ticket = 1;
    int ticket_port [int];

    // Sticky error bits: expected value and bits that may or may not be set
    logic [4:0] error_bits = '0;
    logic [4:0] error_maybe = '0;

    plan_entry_t plan [$];

    // Host words with a write burst queued and its status not yet seen
    int host_pending [longint];

    bit row_used [GLOBAL_ROWS];

    function new(int slices_value = 4);
      set_slices(slices_value);
      for (int g = 0; g < GLOBAL_ROWS; g++) begin
        rows[g] = '0;
        known[g] = '0;
      end
      for (int m = 0; m < ENTRIES; m++) begin
        descriptors[m] = '0;
        described[m] = 1'b0;
      end
      foreach (row_used[g]) row_used[g] = 1'b0;
    endfunction

    function void set_slices(int slices_value);
      slices = slices_value;
      row_bits = 64 * slices_value;
    endfunction

    // Descriptors

    function int width(int memory);
      descriptor_t entry;
      entry = descriptors[memory];
      return int'(entry.width_minus_one) + 1;
    endfunction

    function int depth(int memory);
      descriptor_t entry;
      entry = descriptors[memory];
      return int'(entry.depth);
    endfunction

    function bit refused(logic [63:0] value);
      descriptor_t entry;
      longint bits;
      longint memory_rows;
      longint bank_rows;
      int fold;
      entry = value;
      if (entry.fold == 2'd0) return 1'b1;
      if (entry.depth == 0) return 1'b0;
      fold = fold_banks(entry.fold);
      bits = longint'(entry.depth) * (longint'(entry.width_minus_one) + 1);
      memory_rows = (bits + row_bits - 1) / row_bits;
      bank_rows = (memory_rows + fold - 1) / fold;
      return longint'(entry.base_row) + bank_rows - 1 > 255;
    endfunction

    // Returns 1 when the entry is taken
    function bit write_descriptor(int memory, logic [63:0] value);
      if (refused(value)) begin
        error_bits[ERROR_DESC_REFUSED] = 1'b1;
        return 1'b0;
      end
      descriptors[memory] = value;
      described[memory] = 1'b1;
      return 1'b1;
    endfunction

    // Address arithmetic

    function bit in_range(int memory, longint index);
      return index < depth(memory);
    endfunction

    function location_t locate(int memory, longint index);
      descriptor_t entry;
      location_t place;
      longint position;
      longint memory_row;
      int fold;
      entry = descriptors[memory];
      fold = fold_banks(entry.fold);
      position = index * width(memory);
      memory_row = position / row_bits;
      place.offset = int'(position % row_bits);
      place.bank_low = int'((entry.base_bank + memory_row % fold) % BANKS);
      place.row_low = int'((entry.base_row + memory_row / fold) % BANK_ROWS);
      place.bank_high = int'((entry.base_bank + (memory_row + 1) % fold) % BANKS);
      place.row_high = int'((entry.base_row + (memory_row + 1) / fold) % BANK_ROWS);
      return place;
    endfunction

    function int global_row(int bank, int row);
      return bank * BANK_ROWS + row;
    endfunction

    function longint word_key(int memory, longint index);
      return (longint'(memory) << 32) | index;
    endfunction

    // Bit k of the word sits at window bit offset + k
    function void window_bit(location_t place, int k, output int row_index, output int bit_index);
      int position;
      position = place.offset + k;
      if (position < row_bits) begin
        row_index = global_row(place.bank_low, place.row_low);
        bit_index = position;
      end else begin
        row_index = global_row(place.bank_high, place.row_high);
        bit_index = position - row_bits;
      end
    endfunction

    // Stored word with bits above W zero; known marks the bits the model is sure of
    function void peek(int memory, longint index, output logic [127:0] data, output logic [127:0] known_bits);
      location_t place;
      int row_index;
      int bit_index;
      data = '0;
      known_bits = '1;
      if (!in_range(memory, index)) return;
      place = locate(memory, index);
      for (int k = 0; k < width(memory); k++) begin
        window_bit(place, k, row_index, bit_index);
        data[k] = rows[row_index][bit_index];
        known_bits[k] = known[row_index][bit_index];
      end
    endfunction

    function void poke(int memory, longint index, logic [127:0] data, bit is_known = 1'b1);
      location_t place;
      int row_index;
      int bit_index;
      if (!in_range(memory, index)) return;
      place = locate(memory, index);
      for (int k = 0; k < width(memory); k++) begin
        window_bit(place, k, row_index, bit_index);
        rows[row_index][bit_index] = data[k];
        known[row_index][bit_index] = is_known;
      end
    endfunction

    // A definite write; returns the word as it stood before
    function logic [127:0] write_word(int memory, longint index, logic [127:0] data);
      logic [127:0] prior;
      logic [127:0] known_prior;
      peek(memory, index, prior, known_prior);
      poke(memory, index, data & width_mask(width(memory)));
      candidates.delete(word_key(memory, index));
      return prior;
    endfunction

    // Every value that the word may hold now: its candidates, or its stored value on the bits the model knows
    function void possible(int memory, longint index, ref candidate_t values [$]);
      candidate_t value;
      logic [127:0] mask;
      values.delete();
      if (!in_range(memory, index)) return;
      if (candidates.exists(word_key(memory, index))) begin
        values = candidates[word_key(memory, index)];
        return;
      end
      mask = width_mask(width(memory));
      peek(memory, index, value.value, value.known);
      value.value &= mask;
      value.known &= mask;
      value.port = PORT_ANY;
      value.ticket = 0;
      values.push_back(value);
    endfunction

    // Adds a candidate, unless one already covers it for every read that the new one would serve
    function void add_candidate(longint key, candidate_t value);
      foreach (candidates[key][c])
        if (((candidates[key][c].value ^ value.value) & candidates[key][c].known) === '0 &&
            (value.known & candidates[key][c].known) === candidates[key][c].known &&
            (candidates[key][c].port == PORT_ANY ||
             (candidates[key][c].port == value.port && candidates[key][c].ticket <= value.ticket))) return;
      candidates[key].push_back(value);
    endfunction

    // A write queued or taken now, which later completes or is cut by a reset. The word takes the new value for
    // what follows, and the ticket keeps every value that it may hold before the write, for a cut.
    function int queue_write(int memory, longint index, logic [127:0] data, int port = PORT_ANY);
      int ticket;
      candidate_t values [$];
      ticket = next_ticket++;
      ticket_port[ticket] = port;
      possible(memory, index, values);
      saved[ticket] = values;
      void'(write_word(memory, index, data));
      return ticket;
    endfunction

    // The write of the ticket took effect, or can no longer be cut
    function void retire(int ticket);
      saved.delete(ticket);
      ticket_port.delete(ticket);
    endfunction

    // The write of the ticket may or may not have reached its word; the ticket stays until retired. A word that
    // this reset already made uncertain, through an earlier write queued ahead of this one, keeps its candidates
    // and adds the new value. Any other word may hold what it could hold before the write, or the new value.
    function void cut_write(int ticket, int memory, longint index, logic [127:0] after);
      longint key;
      candidate_t value;
      if (!in_range(memory, index)) return;
      key = word_key(memory, index);
      if (!candidates.exists(key)) begin
        if (saved.exists(ticket)) candidates[key] = saved[ticket];
        else candidates[key] = {};
      end
      value.value = after & width_mask(width(memory));
      value.known = width_mask(width(memory));
      value.port = ticket_port.exists(ticket) ? ticket_port[ticket] : PORT_ANY;
      value.ticket = ticket;
      add_candidate(key, value);
      poke(memory, index, after, 1'b0);
    endfunction

    // A write that may or may not have taken effect, from a word whose value the caller knows
    function void uncertain_write(int memory, longint index, logic [127:0] prior, logic [127:0] after);
      longint key;
      logic [127:0] mask;
      candidate_t value;
      if (!in_range(memory, index)) return;
      mask = width_mask(width(memory));
      key = word_key(memory, index);
      value.known = mask;
      value.port = PORT_ANY;
      value.ticket = 0;
      if (!candidates.exists(key)) begin
        value.value = prior & mask;
        candidates[key] = {};
        candidates[key].push_back(value);
      end
      value.value = after & mask;
      add_candidate(key, value);
      poke(memory, index, after, 1'b0);
    endfunction

    // A read taken now gets a ticket, which orders it among the writes of its port and, when the word is
    // uncertain, keeps the values that the word may hold
    function int take_read(int memory, longint index, int port = PORT_ANY);
      int ticket;
      candidate_t values [$];
      ticket = next_ticket++;
      if (port != PORT_ANY) ticket_port[ticket] = port;
      if (!uncertain(memory, index)) return ticket;
      possible(memory, index, values);
      saved[ticket] = values;
      return ticket;
    endfunction

    // The word is now what was read back
    function void adopt(int memory, longint index, logic [127:0] data);
      poke(memory, index, data & width_mask(width(memory)));
      candidates.delete(word_key(memory, index));
    endfunction

    function bit uncertain(int memory, longint index);
      return candidates.exists(word_key(memory, index));
    endfunction

    function bit among(logic [127:0] data, candidate_t values [$], logic [127:0] mask);
      foreach (values[c]) if (((data ^ values[c].value) & values[c].known & mask) === '0) return 1'b1;
      return 1'b0;
    endfunction

    // The candidates that a read of the ticket may meet. A write of the read's own port that came after the
    // read takes effect after it (Accesses that meet), so its value is left out even when a reset cut it.
    function void meeting(candidate_t values [$], int read_ticket, ref candidate_t kept [$]);
      int port;
      kept.delete();
      port = ticket_port.exists(read_ticket) ? ticket_port[read_ticket] : PORT_ANY;
      foreach (values[c])
        if (port == PORT_ANY || values[c].port != port || values[c].ticket < read_ticket) kept.push_back(values[c]);
    endfunction

    // Checks a read word against the model; alternative is a second value that is also accepted. A read taken
    // while its word was uncertain (read_ticket from take_read) accepts the candidates of that moment, and any
    // other read its expected bits. A word that is uncertain now also accepts those of its present candidates
    // that the read may meet.
    function bit word_matches(int memory, longint index, logic [127:0] data, logic [127:0] expected,
                         logic [127:0] known_bits, bit has_alternative = 1'b0, logic [127:0] alternative = '0,
                         int read_ticket = 0);
      longint key;
      logic [127:0] mask;
      bit taken_uncertain;
      if (!in_range(memory, index)) return data === '0;
      mask = width_mask(width(memory));
      if ((data & ~mask) !== '0) return 1'b0;
      if (has_alternative && data === (alternative & mask)) return 1'b1;
      key = word_key(memory, index);
      taken_uncertain = read_ticket != 0 && saved.exists(read_ticket);
      if (taken_uncertain && among(data, saved[read_ticket], mask)) return 1'b1;
      if (!taken_uncertain && ((data ^ expected) & known_bits & mask) === '0) return 1'b1;
      if (candidates.exists(key)) begin
        candidate_t met [$];
        meeting(candidates[key], read_ticket, met);
        return among(data, met, mask);
      end
      return 1'b0;
    endfunction

    function bit fully_known(int memory, longint index);
      logic [127:0] data;
      logic [127:0] known_bits;
      peek(memory, index, data, known_bits);
      return known_bits === '1 && !uncertain(memory, index);
    endfunction

    // Backdoor beat packing

    function logic [127:0] pack_beat(int width_value, logic [127:0] words [$], int first, int count);
      logic [127:0] beat;
      logic [127:0] mask;
      beat = '0;
      mask = width_mask(width_value);
      for (int j = 0; j < count; j++) beat |= (words[first + j] & mask) << (j * width_value);
      return beat;
    endfunction

    function logic [127:0] unpack_word(int width_value, logic [127:0] beat, int slot);
      return (beat >> (slot * width_value)) & width_mask(width_value);
    endfunction

    // Errors

    function void set_error(int bit_index, bit maybe = 1'b0);
      if (maybe) error_maybe[bit_index] = 1'b1;
      else error_bits[bit_index] = 1'b1;
    endfunction

    function void clear_errors(logic [4:0] mask);
      error_bits &= ~mask;
      error_maybe &= ~mask;
    endfunction

    function bit errors_match(logic [31:0] value);
      if (value[31:5] !== '0) return 1'b0;
      return ((value[4:0] ^ error_bits) & ~error_maybe) === '0;
    endfunction

    // Storage plan

    // Finds the lowest free bank rows for a memory and returns its descriptor, or zero when full
    function logic [63:0] allocate(int width_value, int depth_value, int fold_field, int base_bank);
      descriptor_t entry;
      int fold;
      int memory_rows;
      int bank_rows;
      fold = fold_banks(fold_field);
      memory_rows = (depth_value * width_value + row_bits - 1) / row_bits;
      bank_rows = (memory_rows + fold - 1) / fold;
      for (int base_row = 0; base_row + bank_rows <= BANK_ROWS; base_row++) begin
        bit free;
        free = 1'b1;
        for (int r = 0; r < memory_rows && free; r++)
          if (row_used[global_row((base_bank + r % fold) % BANKS, base_row + r / fold)]) free = 1'b0;
        if (!free) continue;
        for (int r = 0; r < memory_rows; r++)
          row_used[global_row((base_bank + r % fold) % BANKS, base_row + r / fold)] = 1'b1;
        entry.reserved = 24'($urandom);
        entry.base_row = 8'(base_row);
        entry.base_bank = 3'(base_bank);
        entry.fold = 2'(fold_field);
        entry.depth = 20'(depth_value);
        entry.width_minus_one = 7'(width_value - 1);
        return entry;
      end
      return '0;
    endfunction

    // Frees every bank row for a new plan. The stored words stay as they are.
    function void release_plan();
      foreach (row_used[g]) row_used[g] = 1'b0;
      plan.delete();
    endfunction

    function void plan_memory(int memory, owner_t owner);
      plan_entry_t entry;
      entry.memory = memory;
      entry.width = width(memory);
      entry.depth = depth(memory);
      entry.owner = owner;
      plan.push_back(entry);
    endfunction

    // Split memories give the design groups of eight words and the host the groups between
    function bit design_owns(int plan_index, longint index);
      case (plan[plan_index].owner)
        OWNER_DESIGN: return 1'b1;
        OWNER_HOST: return 1'b0;
        default: return ((index / 8) % 2) == 0;
      endcase
    endfunction

  endclass

  bae_model model;

endpackage
