Busia-BAE interface
===================

Busia-BAE stores the memories of an emulated design for one tile of the
emulator memory board. The emulation fabric reads and writes words of those
memories through the design-side port, the host loads and dumps them through
the backdoor port, and the register ring loads the descriptor table that
says where each memory lives. This document gives what is seen at the ports
and registers, fully enough to verify the tile from. The sizing parameter
``SLICES`` is 4 unless stated otherwise. It may be 2, 3 or 4.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps)
   * - clk_emu
     - in
     - 1
     -
     - emulation clock, 550 MHz, from the same PLL as clk_core, rising edges aligned
   * - clk_host
     - in
     - 1
     -
     - backdoor clock, 400 MHz, asynchronous
   * - clk_ring
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous
   * - rst_core_n, rst_emu_n, rst_host_n, rst_ring_n
     - in
     - 1 each
     - async
     - active-low resets, one per clock domain
   * - emu_req_valid
     - in
     - 1
     - clk_emu
     - design request offered
   * - emu_req_ready
     - out
     - 1
     - clk_emu
     - design request can be taken
   * - emu_req_write
     - in
     - 1
     - clk_emu
     - 1 for a write, 0 for a read
   * - emu_req_memory
     - in
     - 8
     - clk_emu
     - memory number, selects a descriptor
   * - emu_req_index
     - in
     - 23
     - clk_emu
     - word index within the memory
   * - emu_req_wdata
     - in
     - 128
     - clk_emu
     - write word in bits W-1 to 0
   * - emu_rsp_valid
     - out
     - 1
     - clk_emu
     - read data returned
   * - emu_rsp_rdata
     - out
     - 128
     - clk_emu
     - read word in bits W-1 to 0
   * - host_req_valid
     - in
     - 1
     - clk_host
     - backdoor request beat offered
   * - host_req_ready
     - out
     - 1
     - clk_host
     - backdoor request beat can be taken
   * - host_req_command
     - in
     - 1
     - clk_host
     - high with a command beat, low with a data beat
   * - host_req_data
     - in
     - 128
     - clk_host
     - request beat
   * - host_rsp_valid
     - out
     - 1
     - clk_host
     - response beat offered
   * - host_rsp_ready
     - in
     - 1
     - clk_host
     - response beat can be taken
   * - host_rsp_reset
     - out
     - 1
     - clk_host
     - high only with the reset status beat
   * - host_rsp_data
     - out
     - 128
     - clk_host
     - response beat
   * - ring_in_valid, ring_in_ready, ring_in_header, ring_in_data[31:0]
     - in, out, in, in
     -
     - clk_ring
     - flits from the previous ring node; ring_in_header is high with a header flit
   * - ring_out_valid, ring_out_ready, ring_out_header, ring_out_data[31:0]
     - out, in, out, out
     -
     - clk_ring
     - flits to the next ring node; ring_out_header is high with a header flit
   * - scan_mode
     - in
     - 1
     - static
     - test mode: opens every clock gate, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - clk_scan
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 16 each
     - clk_scan
     - scan chain inputs and outputs

Every handshake follows the usual valid/ready rule. A transfer takes place
at a rising edge of the port's clock at which both valid and ready are
high. Once valid is raised, the sender keeps valid and the payload unchanged
until the transfer, except across a reset. The tile never makes valid wait
for ready. In functional mode scan_mode and scan_en are held low, and
scan_out is low.

Memories and descriptors
------------------------

The store holds 8 banks of ``SLICES`` macros of 256 x 64 bits. A bank row
is 64 x SLICES bits (256 bits at SLICES = 4), and there are 8 x 256 = 2,048
global rows. The descriptor table has 256 entries, one per memory number.
An entry is 64 bits.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - width_minus_one
     - word width W minus one, W from 1 to 128
   * - 26:7
     - depth
     - number of words; an index at or above it is out of range
   * - 28:27
     - fold
     - 1: rows rotate over 2 banks, 2: over 4, 3: over 8; 0 is refused
   * - 31:29
     - base_bank
     - bank of the memory's first row
   * - 39:32
     - base_row
     - bank row of the memory's first row
   * - 63:40
     - reserved
     - stored and read back, no effect

For word index i of a memory with width W, fold F (2, 4 or 8 banks) and
row size S = 64 x SLICES bits:

* the bit position is p = i x W,
* the memory row is r = p / S and the bit offset in it is o = p mod S,
* memory row r lies in bank (base_bank + r mod F) mod 8, at bank row
  base_row + r / F.

Bit k of the word (k from 0 to W-1) is bit o + k of the two-row window
made of memory row r (bits 0 to S-1) and memory row r+1 (bits S to 2S-1).
A word straddles two rows when o + W > S. Because F is at least 2, rows r
and r+1 are always in different banks.

Example: W = 24, F = 4, base_bank = 6, base_row = 10, SLICES = 4. Word 21
has p = 504, r = 1, o = 248, so bits 0 to 7 of the word are bits 248 to
255 of memory row 1 (bank 7, bank row 10) and bits 8 to 23 are bits 0 to
15 of memory row 2 (bank 0, bank row 10).

A descriptor write is refused, leaving the old entry in place and setting
error bit 3, when fold is 0 or when the memory's rows would pass bank row
255, that is when depth > 0 and

  base_row + ceil(ceil(depth x W / S) / F) - 1 > 255.

The table does not check that two memories' rows stay apart. Keeping them
apart is the host's work. The descriptor table is not cleared by any reset.
A memory must not be accessed before its descriptor has been written, and
such an access has no defined result.

Design-side port
----------------

A request is taken at a rising clk_emu edge with emu_req_valid and
emu_req_ready high. emu_req_ready is high whenever the tile can take a
request, and then stays high: the design side never sees back-pressure and
can issue one request in every clk_emu cycle. emu_req_ready is low while
the clk_emu or clk_core logic is in reset and until the core has found the
emulation clock's phase after it. A request can be taken at the eighth
rising clk_emu edge after the later of the two resets rises, at the latest.

A read taken at edge n returns its word with emu_rsp_valid high for one
cycle, driven after edge n+6 so that the fabric samples it at edge n+7. The
latency L is exactly 7 clk_emu cycles for every read. Bits W-1 to 0 of
emu_rsp_rdata hold the word and the bits above are zero. emu_rsp_rdata is
zero whenever emu_rsp_valid is low. A write returns nothing. Bits of
emu_req_wdata at W and above are ignored.

An index at or above the memory's depth is out of range. Such a read
returns zero data at the usual time, such a write changes nothing, and both
set error bit 0.

Backdoor port
-------------

The host sends request beats and receives response beats, 128 bits each.
host_req_command is high with command beats and low with data beats. Each
command is followed by its data beats (write burst only) and is answered by
its data beats (read burst only) and then exactly one status beat.

.. list-table:: Command beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - 1 read burst, 2 write burst; any other value is a bad command
   * - 15:8
     - memory
     - memory number
   * - 38:16
     - start
     - index of the first word
   * - 63:40
     - count
     - number of words, 0 allowed (status only)
   * - other
     - reserved
     - ignored

A data beat carries K = floor(128 / W) words. Word j of a burst (j from 0)
is in data beat floor(j / K), at bits (j mod K) x W to (j mod K) x W + W - 1,
and word j goes to or comes from index start + j. A burst of count words has
ceil(count / K) data beats. Unused bits of a write beat are ignored, and
unused bits of a read beat are zero. K follows from the descriptor as it
stands when the command starts. For example, at W = 24, K = 5, and a read
of 12 words returns three data beats holding 5, 5 and 2 words, then the
status beat.

.. list-table:: Status beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - code
     - 0x00 done, 0x01 one or more words out of range, 0x02 bad command, 0x80 reset
   * - 11:8
     - opcode
     - opcode of the command (0 in the reset beat)
   * - 23:16
     - memory
     - memory of the command (0 in the reset beat)
   * - other
     -
     - zero

Out-of-range words of a write burst are skipped and those of a read burst
read as zero. Either sets code 0x01 and error bit 1. A bad command takes no
data beats, gets status 0x02 and sets error bit 2. The status beat of a
write burst is sent once every word of the burst has been written, so a
design read taken after the host has seen that status returns the new data.
Commands are carried out one at a time, in order.

The backdoor makes at most one word access every two clk_core cycles, and
fewer where it yields to the design side on a bank conflict. A design read
can also hold back by one edge the write-back of an earlier backdoor access
in the bank that it reads, and the next backdoor access then waits while
that write-back writes another row of a bank that it needs. With the design
side idle, the backdoor keeps one access every two clk_core cycles, or the
rate at which the host's beats bring words where that is lower, at every
width, fold and slice count.

Ring
----

The ring carries 32-bit flits with a valid/ready handshake on every hop. A
packet is exactly two flits, a header and a data flit, and the tile never
interleaves the flits of two packets on ring_out. The header flag travels
with each flit (ring_in_header, ring_out_header), so that a node can find
the start of a packet whatever its neighbours did before. A header flit
always starts a new packet. A data flit that arrives with no packet open is
dropped, and a header that arrives where a data flit was due ends the open
packet: a packet being passed on then leaves with its header only, and a
request for this tile is not answered. This happens only when a reset cuts
a packet short, in this tile or in a neighbour.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 29:24
     - hops
     - requests: nodes still to pass
   * - 16
     - error
     - responses: the address is not a register
   * - 15:0
     - address
     - register byte address
   * - other
     -
     - zero

A request with hops = 0 is for this tile. The tile answers it with a
response packet on ring_out: the header has kind 2, hops 0, the address of
the request and the error bit, and the data flit is the register's value
for a read, or zero for a write. A request with hops above 0 is passed on
with hops one less. Responses and kind 3 packets are passed on unchanged.
Packets leave in the order in which they arrived, except that the tile's
own responses may pass or follow packets in transit.

The tile carries out a request for itself at one clk_ring edge after the
edge that takes its data flit and before the header of its response leaves
on ring_out. When no earlier response or packet is waiting to leave on
ring_out, it is the next edge.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - CONFIG
     - read
     - bits 7:0 SLICES, bits 15:8 the number of banks (8)
   * - 0x04
     - DESC_INDEX
     - read, write
     - bits 7:0 memory number of the descriptor access
   * - 0x08
     - DESC_DATA_LOW
     - read, write
     - descriptor bits 31:0
   * - 0x0C
     - DESC_DATA_HIGH
     - read, write
     - descriptor bits 63:32
   * - 0x10
     - DESC_COMMAND
     - read, write
     - write 1 to read the descriptor into DESC_DATA, 2 to write DESC_DATA into it, any other value is ignored; reads give bit 0 busy
   * - 0x14
     - ERROR
     - read, write 1 to clear
     - sticky error bits, below
   * - 0x18
     - ERROR_ACCESS
     - read
     - the design access that set error bit 0, below (from release 1.1)

Bits that the table does not name read as zero, and writes to them are
ignored. A write to CONFIG is ignored and answered without the error bit.
While busy is high, writes to DESC_INDEX, DESC_DATA_LOW, DESC_DATA_HIGH and
DESC_COMMAND are ignored. A descriptor access ends by clearing busy. While
rst_core_n is high it does so no later than 7 clk_ring cycles after the
command is carried out. Other addresses read as zero, ignore writes
and set the response's error bit. All registers reset to zero.

.. list-table:: Error bits
   :header-rows: 1

   * - bit
     - set when
   * - 0
     - a design access was out of range
   * - 1
     - a backdoor word was out of range
   * - 2
     - a backdoor command had a bad opcode
   * - 3
     - a descriptor write was refused
   * - 4
     - a descriptor access was cut short by a core reset

Bits 1 and 2 reach ERROR at a clk_ring edge no later than 100 ns after the
status beat of the command is offered. Their events are raised in clk_core
before that status beat enters the response FIFO, and they travel to the
ring side as the events of bit 0 do (below), so the bound is the wait for
the event ahead and the trip of the waiting event, about 85 ns. Bit 3 is set
when the refused DESC_COMMAND write is carried out, before the response to
it leaves.

Apart from rst_ring_n, only a write to ERROR clears error bits, and it
clears the bits that are 1 in its data. When an event sets a bit at the
same clk_ring edge as a write clears it, the bit stays set.

Recorded design access
~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, ERROR_ACCESS tells which design-side access set error
bit 0, so that a wrong memory map can be found from the ring.

.. list-table:: ERROR_ACCESS
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid, always equal to bit 0 of ERROR
   * - 30:23
     - memory number of the recorded access
   * - 22:0
     - word index of the recorded access

While bit 31 is low, the whole register reads as zero. When bit 0 of ERROR
goes from 0 to 1 because of an out-of-range design access, ERROR_ACCESS
takes that access's memory number and index. While bit 0 stays set, later
out-of-range design accesses leave ERROR_ACCESS unchanged. Clearing bit 0
of ERROR clears ERROR_ACCESS with it. Writes to ERROR_ACCESS are ignored
and answered without the error bit. Out-of-range backdoor words (bit 1)
are not recorded.

An out-of-range design access reaches ERROR and ERROR_ACCESS at a clk_ring
edge no later than 100 ns (10 clk_ring cycles) after the clk_emu edge that
took it. The events travel to the ring side one at a time and in the order
of the accesses. An event that cannot leave at once waits, and the events
of later accesses that come while one waits are merged into the waiting
one, so the merged accesses are never recorded. The 100 ns are the wait for
the event ahead (one trip to the ring side and the acknowledge back, about
45 ns), the trip of the waiting event (about 40 ns, synchronizer and load)
and the pipeline to the range check (6 clk_core cycles).

A clearing write to ERROR takes effect at the edge at which the tile
carries it out (Ring). So, once the response has left, ERROR_ACCESS records
the first out-of-range design access whose event arrives after the clear.
That is an access taken no earlier than 100 ns before the data flit was
taken, and no later than the first out-of-range design access taken after
the response left. With no out-of-range design access in that interval, ERROR_ACCESS
records exactly the first one taken after the response left, within
100 ns of it.

For example, take three out-of-range accesses A, B and C, 10 ns apart,
after a long quiet time with bit 0 clear. A's event leaves at once, B's
waits for it, and C is merged into B. A sets bit 0 and is recorded. If the
host clears ERROR after A has arrived and before B arrives, B sets bit 0
again and is recorded, and C is never seen.

Accesses that meet
------------------

Every access reads and writes whole words, and every write changes only its
own word. Two accesses to different words never disturb each other, even in
one row, in adjacent slots or when one straddles two rows.

* Design after design: design accesses take effect in the order in which
  they are taken. A read taken one cycle after a write to the same word
  returns the written word.
* Design and backdoor on one word: each takes effect whole, in an order
  that is free. A read returns either the word before the other port's
  write or after it, never a mix. Each access takes effect at one moment: a
  design access within 8 clk_emu cycles after it is taken, a backdoor word
  after the beat that carries it (the command beat for a read) is taken and
  before its data beat or the status beat is offered. A design access taken
  after the host has seen the status beat of a write burst sees that
  burst's words, and a backdoor read command started after a design write
  was taken sees it.
* Backdoor waiting on a bank: a backdoor access that yields to the design
  side waits and keeps its place, and the backdoor's own accesses take
  effect in command and word order.
* Descriptor rewritten while its memory is in use: each access uses the
  descriptor as it stands when that access reads it, so accesses around the
  rewrite go to the old or the new place, in a free order. The packing of a
  backdoor burst keeps the width read at its start. Hosts are expected not
  to rewrite a descriptor of a memory in use. A host must not change the
  width of a memory while a burst on it is in progress, and if it does, the
  burst's words are undefined.
* Ring and backdoor descriptor uses share the table's backdoor cycle and
  take effect in a free order.

Resets
------

Each reset is active low and asynchronous at the pin. Inside the tile it is
synchronized to its own clock and then delayed by two more register stages,
so that it takes effect at a clock edge. Every clock must run while any
reset is low. The minimum low time covers the synchronizers, the clock-gate
opening and the longest handshake that the reset must clear, in the slowest
clock that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - reaches
     - minimum low time
   * - rst_core_n
     - core, clk_emu port logic, host side of both FIFOs, ring side of the descriptor handshake
     - 8 clk_ring cycles (80 ns)
   * - rst_emu_n
     - clk_emu port logic, design requests in the core pipeline
     - 16 clk_emu cycles (29.1 ns)
   * - rst_host_n
     - host side, core side of both FIFOs, burst engine
     - 16 clk_host cycles (40 ns)
   * - rst_ring_n
     - ring node, core side of the descriptor handshake
     - 8 clk_ring cycles (80 ns)

Reset takes effect at the ports at the third rising edge of the port's
clock after the pin falls, so that from the fourth edge on, until the logic
behind the port is out of reset, the port takes no transfer: its ready is
low and its valid outputs are low. A port may take transfers up to the
third edge, and accesses taken in the 16 cycles before a reset that reaches
them or at those three edges may or may not take effect. Every other stored
word and every descriptor keep their values through any reset. In particular:

* rst_emu_n alone: emu_req_ready falls, reads in flight return no
  response, and emu_req_ready rises again once the phase is known. The
  backdoor and ring carry on.
* rst_core_n alone: every port's logic behind the core is reset. The ring
  keeps passing packets. A descriptor access in progress ends at the third
  clk_ring edge after rst_core_n falls, with busy cleared and error bit 4
  set. It may or may not take effect, and a read may leave DESC_DATA at
  zero. A descriptor command carried out from that edge until the fourth
  clk_ring edge after rst_core_n rises ends at once with busy clear, error
  bit 4 set and no effect (a refused write sets bit 3 instead). The
  backdoor restarts as below. ERROR and ERROR_ACCESS keep their values.
  The error events of accesses taken in the 100 ns before rst_core_n falls
  may or may not arrive, and those of accesses taken after it rises always
  do (from release 1.1).
* rst_host_n alone: the backdoor restarts as below. The design side and the
  ring carry on.
* rst_ring_n alone: the ring registers return to zero, ring_in_ready and
  ring_out_valid are low during the reset, and a descriptor access in
  progress may or may not take effect (a read leaves DESC_DATA at zero).
  Packets inside the tile are lost, and a packet that the tile had half
  sent or half taken is dropped at the next node or here, as described
  under Ring. The design side and the
  backdoor carry on. The error events of accesses taken from 100 ns before
  rst_ring_n falls until it rises may or may not arrive, and those of
  accesses taken after it rises always do.

After any reset that reaches the backdoor (rst_core_n or rst_host_n), both
FIFOs and the burst engine are empty and the results of backdoor accesses
in flight are discarded. The tile then offers one status beat with code
0x80 and host_rsp_reset high, and keeps host_req_ready low until the host
has taken it. The tile offers it within 6 clk_host cycles after the later
of rst_host_n and rst_core_n rises. After that it takes request beats and discards them until one
arrives with host_req_command high, which starts the next command. A host
that was inside a command when it saw host_rsp_reset drops that command and
starts again with a command beat.

Writes cut by a reset
~~~~~~~~~~~~~~~~~~~~~

A write is cut when a reset that reaches it falls before the write is sure
to take effect: a design write taken in the 16 clk_emu cycles before
rst_emu_n or rst_core_n falls or at the three edges after it, and each word
of a backdoor write burst whose status beat the host has not received when
rst_host_n or rst_core_n falls.
A cut write may or may not reach its word, each word on its own, and a write
that is not cut takes effect. A word holds the value of the last write to it
that took effect, or the value that it held before its first write when none
did. So after any sequence of writes to one word, the word holds the value
of its last write that was not cut or of any cut write after that one; when
every write was cut, it holds its value from before the first of them or the
value of any of them. This holds for any number of cut writes and resets: two
bursts that one reset or two resets cut before either reaches a word leave
that word with its earlier value, the first burst's or the second's. A read
returns the word as it stands, and the word keeps that value until a later
write takes effect.

.. list-table:: Word after writes cut by a reset (v0: its value before them)
   :header-rows: 1

   * - writes to the word, in order
     - the word holds, and a read returns, one of
   * - A, cut
     - v0, A
   * - A, not cut
     - A
   * - A not cut, then B cut
     - A, B
   * - A cut, then B not cut
     - B
   * - A and B, cut by one reset
     - v0, A, B
   * - A cut by one reset, then B cut by a later reset, with no read between
     - v0, A, B
   * - A cut, then a read that returns X, then B cut
     - X, B
