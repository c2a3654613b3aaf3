// Unit test of the testbench's reference model: the values that a read of one word may return after
// writes that complete or that a reset cuts, against the outcome table of the interface specification
// (Resets, Writes cut by a reset) and its order of accesses (Accesses that meet). Each case names a sequence
// and the values that must be accepted and rejected; the run prints MODEL PASS or MODEL FAIL.
`timescale 1ns / 1ps

module model_tb;
  import bae_model_pkg::*;

  int errors = 0;
  int cases = 0;
  logic [127:0] v0 = 128'h0123_4567_89ab_cdef_0011_2233_4455_6677;
  logic [127:0] v1 = 128'h1111_1111_1111_1111_1111_1111_1111_1111;
  logic [127:0] v2 = 128'h2222_2222_2222_2222_2222_2222_2222_2222;
  logic [127:0] v3 = 128'h3333_3333_3333_3333_3333_3333_3333_3333;
  logic [127:0] never = 128'h7777_7777_7777_7777_7777_7777_7777_7777;

  localparam int MEMORY = 3;
  localparam longint INDEX = 5;

  // A fresh model with one memory of 128-bit words whose word INDEX holds v0
  function automatic void fresh();
    descriptor_t entry;
    model = new(4);
    entry = '0;
    entry.base_row = 8'd0;
    entry.base_bank = 3'd0;
    entry.fold = 2'd1;
    entry.depth = 20'd64;
    entry.width_minus_one = 7'd127;
    void'(model.write_descriptor(MEMORY, entry));
    void'(model.write_word(MEMORY, INDEX, v0));
  endfunction

  // A read of the word, taken now and answered now, as the host agent checks it
  function automatic bit read_accepts(logic [127:0] data);
    logic [127:0] expected;
    logic [127:0] known_bits;
    int ticket;
    model.peek(MEMORY, INDEX, expected, known_bits);
    ticket = model.take_read(MEMORY, INDEX);
    return model.word_matches(MEMORY, INDEX, data, expected, known_bits, 1'b0, '0, ticket);
  endfunction

  function automatic void expect_set(string name, logic [127:0] accepted [$], logic [127:0] rejected [$]);
    cases++;
    foreach (accepted[a])
      if (!read_accepts(accepted[a])) begin
        errors++;
        $display("ERROR %s: %h rejected, which the specification allows", name, accepted[a]);
      end
    foreach (rejected[r])
      if (read_accepts(rejected[r])) begin
        errors++;
        $display("ERROR %s: %h accepted, which the specification rules out", name, rejected[r]);
      end
  endfunction

  // A read taken on one port, then a write on a port that a reset cuts before the read is answered
  function automatic void read_then_cut(string name, int read_port, int write_port, logic [127:0] accepted [$],
                                        logic [127:0] rejected [$]);
    logic [127:0] expected;
    logic [127:0] known_bits;
    int r;
    int b;
    model.peek(MEMORY, INDEX, expected, known_bits);
    r = model.take_read(MEMORY, INDEX, read_port);
    b = model.queue_write(MEMORY, INDEX, v2, write_port);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(b);
    cases++;
    foreach (accepted[k])
      if (!model.word_matches(MEMORY, INDEX, accepted[k], expected, known_bits, 1'b0, '0, r)) begin
        errors++;
        $display("ERROR %s: %h rejected, which the specification allows", name, accepted[k]);
      end
    foreach (rejected[k])
      if (model.word_matches(MEMORY, INDEX, rejected[k], expected, known_bits, 1'b0, '0, r)) begin
        errors++;
        $display("ERROR %s: %h accepted, which the specification rules out", name, rejected[k]);
      end
  endfunction

  initial begin
    int a;
    int b;
    int c;
    int r;

    // No write: the stored value only
    fresh();
    expect_set("no write", '{v0}, '{v1, never});

    // One write cut
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    expect_set("A cut", '{v0, v1}, '{v2, never});

    // One write completed
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.retire(a);
    expect_set("A completed", '{v1}, '{v0, never});

    // A completed, then B cut
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.retire(a);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(b);
    expect_set("A completed, B cut", '{v1, v2}, '{v0, never});

    // A and B queued, one reset cuts both
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(a);
    model.retire(b);
    expect_set("A and B cut by one reset", '{v0, v1, v2}, '{v3, never});

    // A cut by one reset, B queued after it and cut by a second reset
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(b);
    expect_set("A cut, B cut by a second reset", '{v0, v1, v2}, '{v3, never});

    // Three cuts by three resets
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(b);
    c = model.queue_write(MEMORY, INDEX, v3);
    model.cut_write(c, MEMORY, INDEX, v3);
    model.retire(c);
    expect_set("A, B and C cut by three resets", '{v0, v1, v2, v3}, '{never});

    // A cut, then B completed: B rules out the rest
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.retire(b);
    expect_set("A cut, B completed", '{v2}, '{v0, v1, never});

    // A cut, B completed, C cut
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.retire(b);
    c = model.queue_write(MEMORY, INDEX, v3);
    model.cut_write(c, MEMORY, INDEX, v3);
    model.retire(c);
    expect_set("A cut, B completed, C cut", '{v2, v3}, '{v0, v1, never});

    // A cut, a read adopted as v0, B cut: the read rules out A's value
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    model.adopt(MEMORY, INDEX, v0);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(b);
    expect_set("A cut, read v0, B cut", '{v0, v2}, '{v1, never});

    // A read taken while the word is uncertain, answered after a later write was queued: the candidates of the
    // moment the read was taken, and nothing else
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    begin
      logic [127:0] expected;
      logic [127:0] known_bits;
      model.peek(MEMORY, INDEX, expected, known_bits);
      r = model.take_read(MEMORY, INDEX);
      b = model.queue_write(MEMORY, INDEX, v2);
      cases++;
      if (!model.word_matches(MEMORY, INDEX, v0, expected, known_bits, 1'b0, '0, r) ||
          !model.word_matches(MEMORY, INDEX, v1, expected, known_bits, 1'b0, '0, r)) begin
        errors++;
        $display("ERROR read taken before B: a candidate of that moment rejected");
      end
      if (model.word_matches(MEMORY, INDEX, v2, expected, known_bits, 1'b0, '0, r) ||
          model.word_matches(MEMORY, INDEX, never, expected, known_bits, 1'b0, '0, r)) begin
        errors++;
        $display("ERROR read taken before B: a value that was no candidate then accepted");
      end
      model.retire(b);
    end

    // Design-side form: a write taken near a reset, then a write taken after it that the next reset cuts
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX, v1);
    b = model.queue_write(MEMORY, INDEX, v2);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.cut_write(b, MEMORY, INDEX, v2);
    model.retire(a);
    model.retire(b);
    expect_set("design write near a reset, then one cut", '{v0, v1, v2}, '{v3, never});

    // Two words cut by one reset with the same value: each word keeps candidates of its own
    fresh();
    void'(model.write_word(MEMORY, INDEX + 1, v2));
    a = model.queue_write(MEMORY, INDEX + 1, v1);
    b = model.queue_write(MEMORY, INDEX, v1);
    model.cut_write(a, MEMORY, INDEX + 1, v1);
    model.cut_write(b, MEMORY, INDEX, v1);
    model.retire(a);
    model.retire(b);
    expect_set("two words cut with one value", '{v0, v1}, '{v2, never});

    // A later write of the read's own port takes effect after the read, even when a reset cuts it; one of the
    // other port may meet the read
    fresh();
    read_then_cut("design read, then a later design write cut", PORT_DESIGN, PORT_DESIGN, '{v0}, '{v2, never});
    fresh();
    read_then_cut("host read, then a later host write cut", PORT_HOST, PORT_HOST, '{v0}, '{v2, never});
    fresh();
    read_then_cut("design read, then a host write cut", PORT_DESIGN, PORT_HOST, '{v0, v2}, '{never});
    fresh();
    a = model.queue_write(MEMORY, INDEX, v1, PORT_DESIGN);
    model.cut_write(a, MEMORY, INDEX, v1);
    model.retire(a);
    read_then_cut("design read of a cut word, then a later design write cut", PORT_DESIGN, PORT_DESIGN, '{v0, v1},
                  '{v2, never});

    if (errors == 0) $display("MODEL PASS: %0d cases", cases);
    else $display("MODEL FAIL: %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
