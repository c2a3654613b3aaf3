Busia-BAE plan
==============

Busia-BAE holds the memories of an emulated design for one tile of the
emulator memory board. The board ASIC carries 16 of these tiles. On the west
edge the emulation fabric reads and writes words of those memories at the
emulation clock. On the east edge the host loads and dumps them through the
backdoor, and on the south edge the register ring loads the descriptor table
that says where each memory lives. All three reach one store of 32
single-port 256 x 64 macros through a shared core pipeline at 1.1 GHz.

The tile is hardened as one flat level, and its top module is ``bae``. Port
behaviour, beat formats and registers are given in Busia-BAE interface and
are not repeated here. Figures that rest on the macros' Liberty are marked as
estimates, because the kit ships the fakeram and fakeregfile macros with a
typical view only.

Sizes
-----

The sizing parameter ``SLICES`` is the number of 64-bit macros in a bank. We
plan for 4 and accept 2 to 4. A bank row is one word of each macro side by
side, and the pack/unpack window is two bank rows.

==============  =========================  ==========  ==========  =================
figure          rule                       SLICES = 2  SLICES = 3  SLICES = 4
==============  =========================  ==========  ==========  =================
banks           fixed                      8           8           8
storage macros  8 x SLICES                 16          24          32
bank row S      64 x SLICES bits           128         192         256
window          2 x S                      256         384         512
global rows     8 banks x 256 macro words  2,048       2,048       2,048
capacity        2,048 x S bits             256 Kbit    384 Kbit    512 Kbit (64 KiB)
==============  =========================  ==========  ==========  =================

At the planned size the 16 tiles hold 1 MB. The lower limit on SLICES comes
from the widest word. A word of up to 128 bits must fit in the window at any
offset. The offset in the first row can be as large as S - 1, and we need
S - 1 + 128 <= 2S, that is S >= 127. SLICES = 2 is the smallest size that
meets it. The upper limit is the size that the floorplan is drawn for, where
a bank is a 2 x 2 block of macros. Throughput does not depend on SLICES.
Each port gets one access every two core cycles at any size.

At SLICES = 3 the row size is not a power of two, and the row division in
the address unit becomes a division by 192. SLICES = 4 (releases 1.0 to
1.2) and SLICES = 2 (release 1.3) are timed and signed off. SLICES = 3 is
accepted but neither timed nor signed off.

Descriptors
~~~~~~~~~~~

The descriptor table has 256 entries, one per memory number, and an entry is
one 64-bit word of a 256 x 64 macro (``u_address.u_descriptors``). The
fields take 40 bits:

===============  ====  ==============================
field            bits  why that many
===============  ====  ==============================
width_minus_one  7     W from 1 to 128
depth            20    up to 2^19 one-bit words, the whole store at SLICES = 4
fold             2     2, 4 or 8 banks, and 0 is refused
base_bank        3     8 banks
base_row         8     256 bank rows
===============  ====  ==============================

The remaining 24 bits are stored and read back with no effect.

Addressing
----------

For word index i of a memory with width W, fold F and row size S, the
address unit computes the bit position p = i x W, the memory row r = p / S
and the offset o = p mod S. Memory row r lies in bank (base_bank + r mod F)
mod 8 at bank row base_row + r / F. The window is row r in bits 0 to S-1
and row r+1 in bits S to 2S-1, and the word is window bits o to o + W - 1.
Because F is at least 2, rows r and r+1 are always in different banks and
both are read in one cycle.

As an example, take W = 40, F = 2, base_bank = 3 and base_row = 100 at
SLICES = 4, and word 51:

* p = 51 x 40 = 2,040, so r = 7 and o = 248.
* Row 7 is in bank (3 + 1) mod 8 = 4 at bank row 100 + 3 = 103.
* Row 8 is in bank (3 + 0) mod 8 = 3 at bank row 100 + 4 = 104.
* o + W = 288 is above 256, so the word straddles. Its bits 0 to 7 are bits
  248 to 255 of row 7, and its bits 8 to 39 are bits 0 to 31 of row 8
  (window bits 248 to 287).

An index at or above the depth is out of range. The range check runs in the
same stage as the multiply, and a product of an out-of-range index is not
used. A descriptor write is refused when fold is 0 or when the memory's
last row would pass bank row 255, that is when
base_row + ceil(ceil(depth x W / S) / F) - 1 > 255. With the memory above
and a depth of 1,000 the memory takes 157 rows, 79 bank rows, and ends at
bank row 178, which is accepted. A depth of 4,000 would end at bank row 412
and is refused. The check is made on the ring side before the write is sent
to the core. It keeps a memory inside its banks but does not keep two
memories apart, which is left to the host.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - design port
     - bae_emu_port
     - clk_emu request and response registers, toggle bit, core ingress and
       design egress registers on the mid-cycle edge
   * - backdoor
     - bae_host_port, bae_async_fifo
     - reset beat and command discard on clk_host, a request FIFO and a
       response FIFO (64 x 128, two 64 x 64 macros each), burst engine on
       clk_core
   * - ring node
     - bae_ring_node
     - flit pass-through framed by the header flag, registers and error
       bits, descriptor access handshake into clk_core
   * - slot scheduler
     - bae_scheduler
     - slot phase, bank reservations, backdoor admission
   * - address unit
     - bae_address_unit
     - descriptor reads and writes, i x W, range check, bank, row and
       offset of both rows
   * - bank
     - bae_bank (x8)
     - SLICES macros, the bank clock gate, the command registers for the
       next edge, the 256-bit write-data register for backdoor write-backs,
       one link of a read chain
   * - row engine
     - bae_row_engine, bae_pack, bae_unpack
     - window assembly from the two read chains, row history and
       forwarding, pack and merge of write words, merged rows to the banks,
       unpack of read words
   * - wrappers
     - bae_sram_256x64, bae_fifo_ram_64x64, bae_clock_gate, bae_sync,
       bae_reset_sync
     - the only modules that name kit cells or macros

The burst engine asks the address unit for the memory's descriptor when a
command starts, then turns the command into word accesses, one word per
access and in order. A data beat carries K = floor(128 / W) words, which
lets a burst of narrow words keep the backdoor slots busy. The engine bounds
its outstanding accesses to 16 and reserves response FIFO room for the read
beats that they can fill. The core can then deliver a response in any cycle.

Core pipeline
-------------

Core edges are counted from the clk_emu edge (edge 0) that accepts a design
request. Even edges coincide with clk_emu edges, and odd edges fall in the
middle of the emulation cycle. Each port has its own request stages up to
the bank read, and the row engine from the bank read onwards is shared. A
bank operation belongs to the edge at which the macro captures it.

=========  ==============================
core edge  stage
=========  ==============================
1          core ingress register (mid-cycle edge)
2          descriptor macro captures the memory number
3          descriptor register
4          bit position i x W, range check
5          bank, row and offset of both rows, seen by the scheduler
6          bank address, enables and clock-gate enables, registered beside the banks
7 (R)      bank macros capture the read (a D edge)
8 (R+1)    window register
9 (R+2)    merged row register (forwarding and merge in the cycle before)
10 (R+3)   bank macros capture the design write-back (an H edge), unpack stage 1
11 (R+4)   design egress register, loaded only by design reads
12         clk_emu response register (clk_emu edge 6)
=========  ==============================

The fabric samples the response at clk_emu edge 7. The latency is therefore
L = 12 / 2 + 1 = 7 emulation cycles for all reads, one cycle inside the
limit of 8. A write returns nothing.

The macro read data comes 218 ps after edge 7. With the 27 ps uncertainty
and about 10% derate on the macro, about 600 ps are left for the read chain,
which passes the OR gates of up to three more banks on its way to the
central band, and for the select of older history rows before the window
register. This is an estimate. In the routed layout the worst setup path at
SS is elsewhere, in the backdoor's i x W of the address unit (run
06_macro_gap_channels).

Slots and bank use
------------------

The core alternates design slots and backdoor slots. Design reads are
captured on odd edges (D edges). Everything else that touches a bank is
captured on even edges (H edges). The descriptor macro is read once a cycle,
by the design on even edges and by the backdoor and the ring on odd edges.

Bank use follows four rules:

#. A D edge carries the design read and the early write-back of a backdoor
   access whose banks the design read leaves free.
#. An H edge carries design write-backs, backdoor reads and the backdoor
   write-backs that a design read has held back, with at most one operation
   per bank.
#. A backdoor access that reads at H edge e writes back at D edge e+3 when
   the design read at e+3 uses none of its banks, and at e+4 otherwise, in
   all of its banks alike. It is admitted at e only if no write-back uses a
   bank that it must read at e, and, if it writes, only if the design read
   for e+1 is not a write to a bank that it writes back. The design read for
   e+1 writes back at e+4.
#. An access whose row is being written back at its own read edge does not
   read that bank. It takes the row from the history instead (skip-read).

The scheduler decides admission in the cycle before e from registers only.
It uses the design read's stage-5 register, which for the read at e+1 is
loaded at e-1. A backdoor access that is not admitted waits in its stage for
the next H edge. The backdoor thus stays in order, and the design side
never waits.

For example, a design write to a word in bank 3 reads at edge 7 and writes
back at edge 10. A backdoor write to bank 3 that wants to read at edge 6
would also write back at edge 10. The scheduler sees the design access in
its stage-5 register at edge 5 and holds the backdoor access, which tries
again at edge 8.

Skip-read keeps a backdoor write burst to one row at full rate. Words j,
j+1 and j+2 read at e, e+2 and e+4. When word j writes its row back at e+4,
word j+2 takes the same row from the history instead of waiting a slot.

The early write-back at e+3 keeps a burst at full rate when it moves from
row to row. At fold 2, rows r and r+2 lie in one bank, and word j+2 can
need row r+2 at e+4 while word j writes row r back in the same bank. Word j
writes back at e+3 instead, so the bank is free at e+4. Only a design read
of one of word j's banks at e+3 holds its write-back to e+4, and word j+2
then waits one slot, as it would for a design write-back. A word that
straddles two banks writes both of them at the same edge, so that a core
reset never leaves it half written. With the design side idle a burst
never waits on its own write-backs, at any width, fold and SLICES.

Backdoor share of slots
~~~~~~~~~~~~~~~~~~~~~~~

There is one H edge every two core cycles, 550 million backdoor slots a
second. The host side delivers 400 million beats a second, and each beat
holds K words.

===  ==  ========================  =======================
W    K   words offered per second  share of backdoor slots
===  ==  ========================  =======================
8    16  6.4 G                     1.0 (slot-limited)
32   4   1.6 G                     1.0 (slot-limited)
128  1   400 M                     0.73 (beat-limited)
===  ==  ========================  =======================

The shares are before bank conflicts. Where the design side writes back on
a bank that a backdoor access needs, or its read holds back a backdoor
write-back of another row in such a bank, the backdoor yields that slot.
Nothing bounds how many slots it yields in a row, so a design stream that
writes one bank in every cycle holds off the backdoor accesses to that bank
for as long as it lasts (see Protocol models).

Row history and forwarding
--------------------------

Every access merges on the latest value of its rows. The row engine keeps
the merged rows of the accesses that read at the last four edges, each
tagged with its two (bank, row) pairs and whether it writes back.

Four entries are enough. An access that reads at R can miss only writes of
accesses that read at R-1 to R-3, which write back at R-1 or later. The
fourth entry (R-4) matters when it is a backdoor access whose write-back a
design read held back to R itself, and its row is the one that skip-read
takes. Anything that read at R-5 or earlier has written back by R-1, and
the macro already holds it.

In cycle R+1 each 256-bit half of the window takes the youngest matching
history row, else the macro data, which arrive as the OR of the two read
chains (see Bank interface). The youngest entry is the access that
read at R-1, and its merged row is loaded at R+1, the same edge as our
window register. That gives the one-cycle loop that the architecture fixes:

   merged row register, row compare, 512-bit select, merge, merged row
   register

The compare is made from registered tags, and its select drives 512
multiplexers. Older entries (R-2 to R-4) are ready a cycle earlier and are
selected into the window register at R+1, off the loop. This loop is the
path we expect to limit the core clock.

Where two accesses meet on one word, the one whose bank read comes first
takes effect first. That gives the ordering rules of the interface
specification (Busia-BAE interface, section Accesses that meet).

Bank interface
--------------

Only the merged rows (``merged_q``, 2 x 256 bits) leave the row engine for
the banks. A design write-back at R+3 writes straight from ``merged_q``,
which holds its rows at that edge. A backdoor access has its rows in
``merged_q`` at e+3, and when the design read leaves its banks free they
write straight from it. Otherwise they write back at e+4, when the rows
have already moved on into the history, so each bank has a 256-bit
write-data register (``write_data_q``) under its own clock gate. The bank
loads it from its half of ``merged_q`` at e+3 for every backdoor write, and
its macros write from it at e+4 when the write-back was held back. An access
that writes two rows does this in both banks.

Read data come back to the band through two OR chains, which run by column
pairs from both ends of the die toward its centre:

* west: bank 7, 0, 6, 1, then the band,
* east: bank 4, 3, 5, 2, then the band.

A bank that read at the last edge places its gated macro data into the
window half that its read serves, and passes the rest of the chain on
unchanged. Every other bank adds zeros, so the row engine takes the OR of
the two chain ends as the bank window and needs no bank select. For
example, if row r of a window is in bank 6 and row r+1 in bank 3, bank 6
fills the low half of the west chain, which then passes bank 1, and bank 3
fills the high half of the east chain, which passes banks 5 and 2.

Only one 512-bit chain crosses any vertical cut of the band. The earlier
interface sent the merged rows and the history rows to every bank and ran
all eight banks' read data to one select, and it did not route (run
04_routing_congestion). With the chains and the write-data registers the
wires across the die's centre line fell from about 2,100 to 1,090 by count,
for 2,080 more registers (run 05_read_chains).

Crossings
---------

========  ========  ===========================================  ======================================
from      to        what                                         how
========  ========  ===========================================  ======================================
clk_emu   clk_core  request_q to ingress_q (160 bits and valid)  mid-cycle edge, multicycle hold
clk_core  clk_emu   egress_q to response_q (128 bits and valid)  mid-cycle edge, multicycle hold
clk_emu   clk_core  toggle_q to toggle_sample_q                  all core edges, ordinary timing
clk_core  clk_emu   phase known, into emu_req_ready              static level, ordinary timing
clk_host  clk_core  request FIFO pointers                        Gray code, two-stage synchronizers
clk_core  clk_host  response FIFO pointers                       Gray code, two-stage synchronizers
clk_ring  clk_core  descriptor access                            four-phase handshake, data held stable
clk_core  clk_ring  error events                                 one toggle bit per kind
========  ========  ===========================================  ======================================

Emulation and core clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The 288 data bits between clk_emu and clk_core cross on the core's
mid-cycle edge. The request register is loaded at clk_emu edge 0 and the
ingress register takes it at core edge 1, one core period later. The next
request is loaded at clk_emu edge 2, one core period after edge 1. Each
direction therefore has one core period (909 ps) for setup and one core
period of margin for hold, and the response direction is the same picture
shifted to edges 11 and 12.

Static timing does not know that the core registers load only on odd edges.
It checks hold against the even edge that coincides with the clk_emu edge.
The constraints therefore carry a multicycle hold exception from the clk_emu
request register to the ingress register and from the egress register to
the clk_emu response register, named register by register. An assertion in
the design port, active in every testbench run, checks that both core
registers change only on mid-cycle edges. Every other path between the two
clocks keeps ordinary timing.

The core finds the mid-cycle edge from the clk_emu toggle bit
(``toggle_q``), which inverts at each clk_emu edge. The core samples it at
all core edges. The sample changes only at odd edges, and a change marks
the edge just taken as a D edge. The core's phase bit toggles each
core cycle and is corrected from that, and ``phase_known`` is set at the
first change seen. Note that the toggle path has same-edge hold to meet
between the two trees, and it has no exception.

The toggle bit is reset only with the core. It keeps running through an
emulation reset, and the phase does not change while the core runs. After a
core reset, emu_req_ready waits for ``phase_known``, and no backdoor or
descriptor access starts before it.

Backdoor and ring
~~~~~~~~~~~~~~~~~

The backdoor FIFOs use 7-bit Gray pointers (64 entries and a wrap bit)
through two-stage synchronizers. The data is read only after its pointer
has crossed, and a show-ahead register on the read side presents it. The
pointer round trip is a few cycles, well below the 64 entries of a macro, so
a burst is never throttled by the crossing.

The ring node holds the descriptor request stable, raises a request that the
core synchronizes, and the core copies the data and answers with an
acknowledge that the ring synchronizes back. The four phases, with a
synchronizer each way, keep busy high for about seven ring cycles. The
bound is given in Busia-BAE interface, section Ring.

Every ring hop carries a header flag with its flit (``ring_in_header``,
``ring_out_header``), and the node frames packets by it alone. A header
always starts a packet, a data flit that arrives with no packet open is
dropped, and a header that arrives where a data flit was due ends the open
packet. A packet cut short by a reset, in this tile or in a neighbour, is
therefore dropped at the next node, and the framing is right again from the
next header. Before the flag, the bench's ``reset_ring`` run showed a ring
reset taken while the upstream node was inside a packet, after which that
packet's data flit was paired with the next header.

Error events from the core (design range, backdoor range, bad command)
cross as toggle bits, and the ring side sets the sticky bit on a change. Two
toggles inside one ring cycle would cancel each other. A bit therefore
toggles again only after the ring side has echoed the last toggle back, and
events that come sooner are merged into one pending toggle.

Asynchronous crossings are bounded by a maximum delay without clock latency
and are not checked for hold.

Resets
------

Each domain has an active-low reset pin. All registers except the reset
synchronizers use synchronous reset, because ASAP7 has no scan flip-flop
with an asynchronous reset. A reset synchronizer (``bae_reset_sync``) has
two stages that assert asynchronously and release on the clock, followed by
two plain stages. Assertion therefore reaches logic only at a clock edge,
and no D input or clock-gate enable changes between edges. Release comes 4
edges after the pin rises. In scan mode the synchronizer is bypassed.

Because a synchronous reset needs clock edges, each domain's reset also
forces the clock gates of that domain open (enable or not reset). A reset that is
asserted between edges 0 and 1 of a clock is low at the logic from edge 2,
the gates open for edge 3, and the whole domain is reset at edge 3. A port
can therefore still take a transfer at edge 3, the edge that clears its
registers, and it is closed from the fourth rising edge of its clock after
the pin falls, as the interface specification states.

==================  ========  =========================  ==============================
copy                clock     from                       resets
==================  ========  =========================  ==============================
core_reset_n        clk_core  rst_core_n                 scheduler, banks, row engine, address unit
emu_core_reset_n    clk_core  rst_emu_n and rst_core_n   design-side state inside the core
host_core_reset_n   clk_core  rst_host_n and rst_core_n  core sides of both FIFOs, burst engine
ring_core_reset_n   clk_core  rst_ring_n and rst_core_n  core side of the descriptor handshake
emu_reset_n         clk_emu   rst_emu_n and rst_core_n   design port registers, emu_req_ready
emu_toggle_reset_n  clk_emu   rst_core_n                 the toggle bit
host_reset_n        clk_host  rst_host_n and rst_core_n  host sides of both FIFOs, reset beat
ring_reset_n        clk_ring  rst_ring_n                 ring node
ring_abort_reset_n  clk_ring  rst_core_n                 aborts a descriptor access (error bit 4)
==================  ========  =========================  ==============================

Where a copy combines two pins, the AND is taken before the synchronizer.
A reset thereby reaches both sides of every FIFO and handshake that its
domain shares, and no pointer pair is left half reset.

The descriptor table and the stored words are not cleared by any reset. What
each reset does at the ports, and the restart of the backdoor with its
reset status beat, are given in Busia-BAE interface, section Resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low long enough for the clocks that it reaches to take
it, for the gates to open, and for the handshakes behind it to settle. We
count in the slowest clock that the reset reaches:

* 1 cycle for the pin's arbitrary phase against that clock,
* 2 cycles until the reset is at the logic, with the gates opening for the
  third edge,
* the cycles that the longest crossing or pipeline behind it needs to
  settle.

.. list-table::
   :header-rows: 1

   * - reset
     - slowest clock
     - settling behind it
     - cycles needed
     - minimum
   * - rst_core_n
     - clk_ring
     - acknowledge of the descriptor handshake seen on the ring side, 2
     - 5
     - 8 clk_ring cycles (80 ns)
   * - rst_emu_n
     - clk_emu
     - design pipeline emptied, 12 core edges (6 clk_emu cycles)
     - 9
     - 16 clk_emu cycles (29.1 ns)
   * - rst_host_n
     - clk_host
     - FIFO pointers through the synchronizers, 2, and backdoor accesses
       leaving the core pipeline, about 14 core cycles (6 clk_host cycles)
     - 11
     - 16 clk_host cycles (40 ns)
   * - rst_ring_n
     - clk_ring
     - request of the descriptor handshake seen on the core side, 1
     - 4
     - 8 clk_ring cycles (80 ns)

We let rst_emu_n and rst_host_n outlast the accesses of their port that are
already in the core, so that nothing from before the reset is still moving
when the port reopens. Every minimum leaves at least three cycles of
margin. rst_core_n also reaches clk_host, where its 80 ns cover the 11
clk_host cycles (27.5 ns) that the FIFOs need. Every clock must run while
any reset is low.

After a reset that reaches clk_emu or clk_core, emu_req_ready rises once
the phase is known. After rst_core_n the core copy is released 4 core edges
after the pin (2 clk_emu cycles). The toggle bit leaves reset at the fourth
clk_emu edge after rst_core_n rises and changes at the fifth, the core sets
the phase at the sixth, emu_req_ready rises after the seventh, and the first
request is taken at the eighth. That is the eighth edge that the interface
specification allows, with no edge to spare.

Protocol models
---------------

Two Murphi models check the backdoor messages and the rules of the row
pipeline at small sizes. ``make model`` runs both in about four minutes,
outside CI. Each model can also be built with one rule removed, and ``make
model-broken`` shows every check failing on its removed rule.

.. list-table::
   :header-rows: 1

   * - model
     - covers
     - size
     - states
   * - backdoor messages
     - host, request and response FIFOs, burst engine, backdoor accesses in
       the row pipeline, core and host resets at any point, also during a
       reset. Checks one status beat per command, no data beat run as a
       command, host and tile agreeing on the next command after a reset,
       no FIFO overflow and no deadlock.
     - FIFOs of 2, bursts of 0 to 3 beats, 2 commands outstanding, 2
       accesses in the pipeline
     - 187,448
   * - row pipeline
     - D and H edges from the stage-5 register to the end of the history,
       bank reservations, admission from registers, early and held-back
       write-backs, the four-entry history and skip-read. Checks one
       operation per bank and edge, the value of a watched word in every
       merged row, request order, no deadlock, and, with the design side
       idle, that no backdoor access waits on its own write-back.
     - 2 bank rows of 3 one-bit cells, words of 2 cells; runs main (2
       banks, 2 design writes, 2 backdoor accesses), burst (2, 1, 3), wide
       (3 banks, 1, 2), phase (after a core reset, phase unknown) and idle
       (2, 1, 3, with empty design slots)
     - 0.90 to 8.2 million per run

Both pass. The backdoor model leaves out the Gray pointers and
synchronizers, the packing of K words in a beat, the status codes other than
done, bad command and reset, and the ring. The row pipeline model leaves out
the address arithmetic, SLICES, pack and unpack, accesses out of range, the
emulation reset and the ring's descriptor cycles. Its liveness check rules
out a deadlock but not starvation.

The models found these points, and the design settles them as follows:

* Design writes can hold the backdoor off indefinitely. A design stream that
  writes a bank in every cycle blocks backdoor accesses to other rows of
  that bank, whose rows are then written back at their read edge, and
  backdoor writes to that bank, because of the design write for e+1. This
  plan sets no bound on that wait, and the host sees only back-pressure. The
  backdoor moves on as soon as that design traffic pauses. In the bench's
  ``ordering`` run, backdoor bursts to other banks finish within 3 us while
  a design word is written in every cycle. A bound would need a new rule,
  for example a design slot given up after a number of refusals.
* host_req_command has no place in the 128-bit request FIFO. The flag is
  therefore used on the clk_host side, before the FIFO: after a reset, beats
  are dropped there until one arrives with host_req_command high. The burst
  engine is empty after every reset and takes the beats behind that command
  in order.
* Read words that are still in the pipeline at a host reset must not reach
  the response FIFO. The row engine's backdoor response register is held in
  reset with the core side of the backdoor, and the rule is met through the
  reset length: an access leaves the pipeline within six core edges of its
  read, and the shortest host reset lasts about 44 core cycles. The model
  checks the rule without timing.
* A backdoor read is issued only while the response FIFO has more free
  entries than there are backdoor reads in flight, because the pipeline
  cannot hold a read word back.
* The fourth history entry serves only the backdoor write-back that a
  skipped read meets, and it cannot be dropped.
* The phase rule holds only if the phase bit is never corrected outside the
  window after a core reset. The phase bit may change only while the phase
  is not known, and no backdoor access is admitted before it is.

Clock structure and idle power
------------------------------

Clock gates sit next to each root, one per branch.

===========================  ==================  ==============================
branch                       clock               contents
===========================  ==================  ==============================
u_bank[0..7]                 clk_core            the bank's macros, command registers and write-data register
row engine                   clk_core            window, history, merge and unpack registers
address unit                 clk_core            descriptor macro and address stages
design port, core side       clk_core            ingress and egress registers
design port, emulation side  clk_emu             request data register, response register
backdoor, core side          clk_core            burst engine and FIFO core-side logic
FIFO macros                  clk_host, clk_core  write and read clocks, gated by their enables
===========================  ==================  ==============================

Each gate is enabled one cycle ahead from registers that are themselves
clocked while the gate is closed. It stays open one edge after its last use,
which lets the last stage behind it clear. The valid bits that drive the
enables, and the other control registers, are not gated. A bank gate for the read at edge 7, for example, is enabled from the
stage-6 register. Because the gate sits at the root and its enable comes
from a register at a leaf, the enable path loses the insertion delay (up to
380 ps) from its 909 ps, and it is placed and timed as a real path.

The clk_emu request data register is the exception. Its gate is enabled
straight from emu_req_valid, because nothing inside the tile knows of a
request sooner. emu_req_valid arrives 820 ps into the 1,818 ps cycle, and
with the 55 ps uncertainty about 940 ps remain to reach the gate.

The root gates of clk_core and clk_emu are built alike and balanced to one
insertion delay, at most 380 ps at SS. clk_host and clk_ring have no
insertion limit, but in shift the scan clock enters all four trees, so the
tree step gives each tree pairs of inverters at its root until it is within
10 ps of the latest one (about 300 ps at SS). Pairs delay both edges alike,
where a row of buffers delayed the falling edge, on which the lockup latches
open, by 5 ps a stage more than the rising one. Every level of the trees
above the registers' own nets is routed with the wide rule, because long
trunks behind a clock gate at minimum width came late by 15 to 25 ps
(runs/10_scan_balance_outline.rst). Skew within each domain is held to
60 ps with the macros' clock pins counted. The macros hang on the register
tree beside the registers that drive them, and the tree is asked for a 40 ps
lead on the macros' clk_core pins, which saves the delay cell that most
macro inputs would otherwise need for their 50 ps hold. On routed wires the
lead comes out larger and uneven, so a first ECO round, timed in functional
mode, puts delay buffers beside each macro clock pin that arrives more than
53 ps ahead of the latest register and then repairs hold on the macro
inputs (runs/09_grid_clock_rounds.rst). Aiming the macro pins in the tree
stage instead, with no round after routing, gave better skew but four times
the hold cells and a crowded route (runs/11_tree_stage_aim.rst). Synthesis
adds register-level gates below the root gates.

Idle means no design request, the backdoor and the ring quiet, and every
clock running, because a board sits halted through most of a debug session.
In idle only the clock roots, the gates and a few hundred control registers
toggle. The banks, the row engine, the address unit and the port data
registers see no clock. The limit is idle standard-cell power at most 15% of
full load. Macro power is not part of it.

Hold
----

Hold is the known risk of the tile. It has four sources:

* the 2,754 macro inputs with their 50 ps hold,
* the toggle bit's same-edge hold between the clk_emu and clk_core trees,
* branches behind different root gates, whose latencies part at FF,
* scan paths, which in shift see the whole difference between branches.

The macro inputs are counted as 33 x 74 on the 256 x 64 macros (address,
enable, write enable, write data) and 4 x 78 on the FIFO macros (both
addresses, both enables, write data). The FIFO write masks are tied high and
need no hold buffer. At FF a register that drives a macro pin
(a few fF) has a clock-to-output delay near 40 ps. Against the 50 ps hold
and the 8 ps uncertainty, a pin is about 18 ps short when register and macro
see the same clock arrival. One small hold buffer (HB1xp67 to HB2xp67, 12
to 20 ps at FF) would cover most pins, 160 to 200 um2 over all of them. The
lead on the macro clock pins (Clock structure and idle power) takes the
place of that buffer on most pins. These figures are estimates, because the
50 ps comes from the macros' typical Liberty.

The other sources are smaller. The toggle bit is a single path and needs a
buffer or two at most. Paths between branches see what the tree leaves of
the 60 ps skew. Scan paths are direct connections from an output to the
next scan input with almost no delay, and they need buffers where
neighbours in a chain see different clock arrivals. Lockup latches take
care of the changes of branch.

Hold buffers must stay under 7% of standard-cell area, shared out as below
for the 7,750 um2 of cells with scan.

============  ============  ==========
share         of cell area  allowed
============  ============  ==========
macro inputs  3%            233 um2
scan paths    2%            155 um2
the rest      2%            155 um2
total         7%            543 um2
============  ============  ==========

Hold is met at SS, TT and FF. The flow repairs hold at all three corners
together after the clock tree, and the routed layout meets hold at SS on
extracted wires (see Floorplan).

Scan
----

All registers but the reset synchronizers are scan flip-flops, 10,188 of
them in release 1.0, in 16 chains stitched by placement. The longest chain
sets the shift cycles of every pattern, so no chain is longer than the
mean rounded up, 637. clk_core has 9,287 flip-flops and 13 chains of its own.
clk_emu, clk_host and clk_ring have 296, 322 and 283, fewer than a balanced
chain, so
each of their chains starts in its own domain and runs on into the clk_core
flip-flops nearest its last one. Inside clk_core a chain keeps to one gated
branch where its length allows.

Within a branch the flip-flops are taken in bands 5 um wide along the
columns of the die, up one band and down the next. Over the bank rows the
macros block M1 to M4, and M6 is the only horizontal signal layer there, so
a hop from one channel to the next would cross a macro on M6; bands along
the columns keep the hops inside the channels and the band. The first
stitching was meant to run along the rows, but it sorted by the position
along the band after the band, so each branch ran in x order over the whole
height of the die: 216,000 um of hops, mostly across the bank rows. That was
the congestion at the macro pin edges that left router markers in run 12.
In bands along the columns the hops total 32,000 um, and global routing has
free tracks on every gcell edge (run 13_scan_order).

In shift the chip drives the 100 MHz scan clock into all four clock ports,
and each branch runs through its own tree. A lockup latch sits at each
change of branch or domain along a chain, clocked by the launching side and
open while its clock is low. It turns the tree difference into half a scan
period of hold margin. The three hops from clk_emu, clk_host and clk_ring
into clk_core carry shift data only. In functional mode the scan inputs
behind them are not selected, so the constraints bound the clk_host and
clk_ring hops like a crossing, to one clk_core period from the lockup
latch with hold unchecked, and the clk_emu hop is timed as an ordinary
clk_emu to clk_core path. Shift mode times all three with the one scan
clock.

The chains of release 1.0 as delivered (run 19_backdoor_write_rate, traced
in the final netlist):

=====  ==========  ================  ======  =======
chain  scan_in     domains           length  lockups
=====  ==========  ================  ======  =======
0      0           clk_core          637     0
1      1           clk_core          637     1
2      2           clk_core          637     2
3      3           clk_core          637     3
4      4           clk_core          637     1
5      5           clk_core          637     0
6      6           clk_core          633     2
7      7           clk_core          637     0
8      8           clk_core          637     0
9      9           clk_core          637     2
10     10          clk_core          637     0
11     11          clk_core          637     0
12     12          clk_core          637     1
13     13          clk_emu (296),    637     6
                   clk_core (341)
14     14          clk_host (322),   637     4
                   clk_core (315)
15     15          clk_ring (283),   637     6
                   clk_core (354)
=====  ==========  ================  ======  =======

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The mean is 636.75
flip-flops and the longest chain is 0.04% over it, against about 12% (715)
when each chain stayed in one domain. A chain never ends on a synchronizer's
first stage.

``scan_mode`` high opens every clock gate and bypasses the reset
synchronizers, and ``scan_en`` high selects the scan inputs.

Floorplan
---------

The outline is frozen at RTL freeze, since chip integration places the
block by it: a die of 269.784 x 193.32 um (52,154.6 um2) and a core of
267.624 x 191.16 um, 1.08 um inside the die on every side. The floorplan
settings hold these figures, and a later netlist is placed into the same
outline. ``make check-floorplan`` fails on any other outline and reports the
utilization that the netlist gives in it.

The figures came from the netlist at freeze. Utilization is measured as
sign-off measures it, standard cells and macros over the core area, on the
scan netlist before the clock tree. The macros take 24,110.2 um2 (33 x 16.72
x 42.0 um and 4 x 8.36 x 28.0 um), and the synthesized standard cells took
7,749.9 um2 with scan. The core was sized from these at 63% and 1.4:1, in
whole rows of 0.27 um and sites of 0.054 um (708 rows of 4,956 sites).

=============================================  ==================================
figure                                         value
=============================================  ==================================
cells with scan, taps and macros               about 32,230 um2
core at 63.01%, 1.40:1                         267.624 x 191.16 um
bank block width (2 x 16.72 + 12)              45.44 um
bank block height (2 x 42 + 0.54)              84.54 um
four banks and three 5 um gaps                 196.8 um
width left for the strips, shared 45 to 52     70.9 um (west 32.9 um, east 38.0 um)
central band (core height less two banks)      22.1 um
=============================================  ==================================

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row
     - banks 0 to 3, west to east
   * - south row
     - banks 7 to 4, west to east, so bank 3 sits over bank 4 and bank 7
       under bank 0
   * - central band, 22.1 um
     - row engine, between the two bank rows, over the full width
   * - west strip, 32.9 um
     - design port at the edge, descriptor macro and address unit beside
       the band's west end, ring node at the south
   * - east strip, 38.0 um
     - four FIFO macros stacked on the east edge with pins facing west,
       burst engine

The first floorplan had 10 um bank channels and 4 um gaps, and the plan
named a fallback for a crowded band: channels narrowed to 6 um, with the
unpack stages and the backdoor response path moved into the strips. Routing
showed that the band itself was not the limit, and the fallback was not
used. Once the read chains had brought global
routing to zero short gcell edges (run 05_read_chains), detailed routing
left 22 markers, all on M4 at the shared edge of the two macros of a bank
column, whose pins could be entered only through the neighbour's
obstruction. With a 0.54 um gap between those macros and the band at
22.1 um, 4,094 markers were left, 72% of them on M6 over the bank rows of
columns 1 to 3. Over the macros M6 is the only horizontal signal layer, and
the bank logic that did not fit its 10 um channel had spilled into the gaps
between banks and reached the macro pins over the neighbouring macros. We
therefore widened the channels to 12 um and the gaps to 5 um. The 11 um
comes out of the strips, which were half empty. The route then closed with
no marker and no unrouted net, at a setup WNS of +19.9 ps and a hold WNS of
+7.7 ps at SS on extracted wires (run 06_macro_gap_channels).

Bank blocks
~~~~~~~~~~~

A bank is a 2 x 2 block of macros, 45.44 x 84.54 um. The macros have their
pins on the west edge. The west column is mirrored (MY) and the east column
is not (R0), so all four pin edges face the 12 um channel inside the block.
The two macros of a column stand 0.54 um apart, because their pins reach to
within 0.05 um of the top and bottom edges and must be entered from the
gap. The channel holds the bank's clock gate, its command registers, the
write-data register and the bank's link of a read chain. Its wires leave
toward the central band on M5 and M7 over the macros, which block M1 to M4
only. A bank at the inside of a chain takes about 1,550 such wires (512
merged bits in, 512 chain bits in and 512 out, 17 command bits), and the two
banks that start a chain (7 and 4) about 1,040. The block's width offers
some 900 M5 and 700 M7 tracks. The descriptor macro is mirrored so that its
pins face the band, and the FIFO macros are R0 with their pins facing west.

Pins
~~~~

=====  ==========================================  ====  =====
edge   interface                                   pins  layer
=====  ==========================================  ====  =====
west   design side, clk_emu, rst_emu_n             293   M4
east   backdoor, clk_host, rst_host_n              264   M6
south  ring, clk_ring, rst_ring_n                  72    M5
north  scan, clk_core (at the centre), rst_core_n  36    M5
=====  ==========================================  ====  =====

The pins of an edge are spread over the middle 80% of it. The west edge is
the busiest, at 293 pins on 155 um, one pin every 0.53 um or about eleven
M4 tracks a pin.

Signals are routed on M2 to M7. M8 and M9 carry power only.

Power grid
----------

M1 and M2 follow the standard-cell rows. M5 and M6 straps reach the macros'
M4 supply rails, M7 steps up, and M8 and M9 form the top mesh. Power enters
from the package bumps above the tile, one bump per rail every 50 um in both
directions. VDD and VSS bumps share their rows and alternate along them 25 um
apart, and the pattern is centred on the die. Each bump lands on a 16 um pad,
which feeds every M9 strap of its net that lies under it. These landing
points are sign-off's power sources, 24 pads on VDD and 20 on VSS on this
outline, generated from the final DEF by scripts/power_sources.py.

M8 and M9 are thin for top layers (0.4 ohm a square in the kit's
extraction), so the mesh carries most of the drop between the bumps. Its
straps are 1.8 um wide, just under the deck's 2 um maximum, with one strap of
each net every 12.5 um. That gives each net 14% of both layers, against 6.4%
with the 1.6 um straps every 25 um of the first layouts, and one or two
straps of its net under every pad.

The static IR drop must stay within 3% on each rail (19 mV at the SS supply
of 0.63 V). The tile is one level and takes the whole 3%. The
analysis takes 2.0 mW for each 256 x 64 macro and 1.2 mW for each FIFO
macro, 70.8 mW of macro power in all, together with the standard-cell power
from the workload run.

Budgets
-------

================  ==========================================================================
item              budget
================  ==========================================================================
setup             SS, 0.63 V, 100 C, 5% OCV, uncertainty 3% of each period
hold              SS, TT and FF, 8 ps uncertainty
hold buffers      under 7% of standard-cell area (macro inputs 3%, scan 2%, the rest 2%)
clock             skew 60 ps per domain, insertion delay at most 380 ps on clk_core and clk_emu
design side port  820 ps input and output delay on clk_emu
backdoor port     1,375 ps input and output delay on clk_host
ring port         4 ns input and output delay on clk_ring
scan ports        40% of the period each way
Vt                SLVT at most 32% of cells, flip-flops and clock buffers LVT
idle power        standard-cell power in idle at most 15% of full load
cells             no size to reach, the count follows the RTL at SLICES = 4 (see Status), ceiling 100,000
design side       one access per clk_emu cycle, read latency at most 8 clk_emu cycles
================  ==========================================================================

The setup uncertainty comes to 27 ps on clk_core, 55 ps on clk_emu, 75 ps on
clk_host and 300 ps on clk_ring and clk_scan.

Port delays are taken from the mean clock arrival, and the insertion delay
does not come out of them. On the design side the 820 ps leave about
940 ps of the 1,818 ps cycle for the path between pin and register in each
direction. The backdoor keeps about 1,050 ps of its 2,500 ps.

The 1,200 MHz grade of release 1.2 keeps every port budget in absolute
time, so the design side keeps about 796 ps of its 1,666 ps cycle and the
scan ports 333.2 ps of delay (40% of 833 ps). A clock gate's enable has
less than a register's share, because the gate sits above most of the tree
and its own setup comes off too. The request data gate, enabled straight
from emu_req_valid, keeps about 526 ps of the 796 after 214 ps of insertion
below it and 56 ps of gate setup, for a path of about 160 ps. The bounds on
the FIFOs' Gray pointers and on the reset pins become 833 ps, because each
must stay within one clk_core period. Those of the ring handshake, the error
events, the scan inputs and the scan hops keep 909 ps, since none of them
depends on the period. The budgets were recomputed at these periods before
the grade was built (design review, G1 to G3).

Sign-off
--------

The one level is ``bae``. Its sign-off configuration (``signoff/bae.toml``)
includes the locked limits (``signoff/bae.limits.toml``) and has two modes,
``func`` and ``shift``. The functional constraints create clk_core (909 ps)
and clk_emu (1,818 ps) from their ports and time them together, with
clk_host (2.5 ns) and clk_ring (10 ns) asynchronous. The shift constraints
create only clk_scan (10 ns) on all four clock ports. Both are in ps and fF
and arranged by clock and by interface (``constraints/func.sdc`` and
``constraints/shift.sdc``).

The sign-off command does not measure every target of the specification,
so short scripts of our own cover the rest. ``make checks`` runs them on the
latest saved stage of the flow. Each prints one line per figure, in the form
``CHECK name value limit PASS|FAIL``, and fails when a figure misses its
limit or when the check cannot run. ``make checks-selftest`` shows each of
them failing on a faulty input kept in tests/checks/, and ``make
gate-selftest`` does the same for the routing gate.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
   * - ``check-reset``
     - unknown control outputs after the resets, in a four-state RTL simulation with the resets together, each at its minimum and in four release orders
     - 0 samples
   * - ``check-scan``
     - length and content of each of the 16 chains, shifted through the latest netlist
     - stitched length, 0 errors
   * - ``check-vt``
     - SLVT share of cells, and registers, clock gates and clock-path cells on LVT
     - 32%
   * - ``check-hold``
     - area of the hold repair's buffers against the standard-cell area
     - under 7%
   * - ``check-clock``
     - insertion delay and skew of each domain at SS, TT and FF, macro clock pins counted
     - 380 ps (clk_core, clk_emu), 60 ps
   * - ``check-power``
     - idle to full-load standard-cell power at TT, on the windows that the workload run prints
     - 15%
   * - ``check-backdoor``
     - backdoor slots, accesses and yields at the scheduler in the RTL workload run, over the run and the full-load window
     - at most one access per slot, and a waiting access held back only by a bank conflict
   * - ``check-floorplan``
     - the frozen outline with its aspect and the utilization in it, keep-outs, macro places and orientation, pin sides, routing layers, chains and their balance
     - the die of RTL freeze, longest chain at most 10% over the mean
   * - ``handoff-check``
     - each hand-off view read back, abstract and models on a wrapper, SPEF annotation and SDC names on the netlist, model against flat port timing
     - no missing pin, arc or annotation, no unmatched name, 10 ps
   * - ``gate``
     - router markers, setup and hold slack and unrouted nets of the routed layout, less what ``signoff/pending`` lists
     - 0
   * - ``model-test``
     - the testbench's model alone (``tests/unit/model_tb.sv``) against the interface specification's table of writes cut by a reset, then two damaged copies of the model
     - every case as the table says, each damaged copy failing
   * - ``bench-seeds``
     - the bench runs of ``tests/bench/seeds.txt`` in Verilator, from zero and random starts: every run that the seed search of run 16_bench_model found failing on the earlier testbench
     - every run passing
   * - ``rate-sweep``
     - backdoor write and read bursts with the design side idle at every width from 1 to 128 over 2, 4 and 8 banks, in the sources of 1.1, 1.2 and 1.3 and at SLICES = 3, in Verilator
     - 97% of one access a slot, or of the host's beat rate where that is lower

The clock check takes out the OCV derates, because its limits hold for the
tree itself. The scan shift runs without delays, so it proves the chains'
connections and clocking but not their hold timing, which sign-off's shift
mode times. The backdoor check reads the scheduler from a monitor beside the
bench, because the bench itself does not look inside the tile. Its yields
include waits on the backdoor's own write-back of another row in the bank,
which the log counts apart from the yields to the design side. The command
lines of these checks are in tools/checks.mk.

The workload run of the testbench prints the design-side throughput
(accepted requests per 1,000 clk_emu cycles with a request offered every
cycle, at least 1,000), the largest read latency (at most 8), the backdoor
accesses per 1,000 backdoor slots, and the idle and full-load windows for
the power figures. It ends with backdoor write bursts at fold 2 (W = 100 and
127), which fail the run below 97% of their bound.

Two-slice derivative
--------------------

Release 1.3 is release 1.1's function at SLICES = 2, the low end of the
accepted range, for boards that need half the storage. The sources are
1.1's with only the top's default of ``SLICES`` set to 2
(``scripts/slices_source.py``), and the constraints, clocks, port sides and
targets are 1.1's. CONFIG reads 2 in its slice field, which is how the
testbench and the chip tell the two tiles apart.

=================  ==========  ==========
figure             SLICES = 2  SLICES = 4
=================  ==========  ==========
storage macros     16          32
bank row           128 bits    256 bits
window             256 bits    512 bits
capacity           256 Kbit    512 Kbit
all macros         21          37
=================  ==========  ==========

Synthesis
~~~~~~~~~

The planned size was about 33,000 cells. Synthesis at SLICES = 2 gave
36,785 standard cells of 5,208.6 um2 with 7,768 registers and 1.7% SLVT when
the outline was derived (run 18_derivative), so the planned size is
corrected to about 37,000. The ceiling of 66,000 stays
as the specification gives it. The row engine and the banks scale with the
row, while the host port, the address unit, the design port and the ring
node keep their size, because their widths follow the 128-bit word and the
ports.

=============  ======  ==========  ===============
unit           cells   area (um2)  SLICES = 4 area
=============  ======  ==========  ===============
row engine     13,385  1,811.5     2,900.2
banks (8)      6,378   892.5       1,664.7
host port      7,205   1,020.5     1,020.1
address unit   5,187   804.8       793.4
design port    2,012   319.0       318.5
ring node      2,181   314.9       265.7
scheduler      94      13.7        13.5
other          343     32.0        31.7
total          36,785  5,208.6     7,007.8
=============  ======  ==========  ===============

The SLICES = 4 column is release 1.0's synthesis of the same time. The ring
node has grown by release 1.1's ERROR_ACCESS register.

Outline
~~~~~~~

The core is sized as 1.0's was, from the scan netlist at 63% and 1.4:1 in
whole rows of 0.27 um and sites of 0.054 um. With scan the standard cells
take 5,773.6 um2, the macros 12,874.4 um2 (17 x 16.72 x 42.0 um and
4 x 8.36 x 28.0 um) and the taps about 222 um2, 18,870 um2 in all.

========================================  ==================================
figure                                    value
========================================  ==================================
core at 62.94%, 1.40:1 (542 rows)         204.876 x 146.34 um (29,981.6 um2)
die, 1.08 um margin                       207.036 x 148.5 um (30,744.8 um2)
bank block (2 x 16.72 + 12 by 42)         45.44 x 42.0 um
four banks and three 5 um gaps            196.76 um
width left beside the bank rows           8.1 um (west 3.8, east 4.3)
central band (core height less two rows)  62.34 um
========================================  ==================================

541 rows would give 63.16%, and 542 rows come nearer to 63%. The die is a
goal of the derivative's sign-off until the outline is frozen.

Floorplan
~~~~~~~~~

At two slices a bank is one row of two macros, so the bank rows are 42 um
high and the central band grows to 62 um. The four bank columns take
196.8 um of the 204.9 um core, which leaves no room for the side strips of
release 1.0. The descriptor and FIFO macros therefore move into the band.

* North row: banks 0 to 3, west to east, flush with the core's top edge.
  South row: banks 7 to 4, flush with the bottom. In each bank the west
  macro is mirrored and the east one is not, so both pin edges face the
  12 um channel.
* Central band, west end: the design port at the edge, then the descriptor
  macro 33.5 um in from the core edge, under bank 0's east macro, mirrored
  so that its pins face east to the address unit. The mouths of the
  channels of banks 0 and 7 (20.5 to 32.5 um) open into the band west of
  it. The ring node sits near the band's south-west.
* Central band, middle: the row engine, between the two bank rows.
* Central band, east end: the four FIFO macros in two columns of two, pins
  facing west. The request FIFOs stand at the edge, and the response FIFOs
  26 um further west, under bank 3's west macro, so that the mouths of the
  channels of banks 3 and 4 (171.8 to 183.8 um) open into the space
  between the columns, where the burst engine sits.
* Pins: the design side (293 pins, M4) and the backdoor (264 pins, M6) keep
  to the band's stretch of the west and east edges, because the bank rows
  block M1 to M4 and their wires would otherwise have to go round the
  macros. The ring (72 pins, M5) stays on the south edge and the scan
  ports and clk_core (36 pins, M5) on the north edge, spread over 80% of
  the width, and reach the band on M5 and M7 over the macros.

The floorplan script is release 1.0's. It reads the slice count, takes the
outline of that count from the settings and places the side macros by the
setting ``side_macros``.

Clocks, power and scan
~~~~~~~~~~~~~~~~~~~~~~

The clock structure is 1.0's: root gates next to each clock pin, one branch
per bank, the macros on the register tree with the 40 ps lead, inverter
pairs at the roots of clk_host and clk_ring, and the same two ECO rounds.
The trees are shorter because the die is 77% as wide and high.

The grid is 1.0's on the smaller core, with the bumps in the same 50 um
pattern centred on the die. The macros dissipate 38.8 mW (17 x 2.0 and
4 x 1.2 mW) on 30,745 um2, against 70.8 mW on 52,155 um2 in release 1.1.

The 16 scan ports are in the RTL, so the derivative keeps 16 chains:
13 in clk_core and one starting in each of clk_emu, clk_host and clk_ring.
The 7,758 scan flip-flops give chains of 483 to 485, with 20 lockup
latches (run 19_backdoor_write_rate).

The derivative's plan section was reviewed on its own before the floorplan
was fixed (design review, D1 to D12), and the macros stand where the
review's findings put them (run 18_derivative).

Status
------

The RTL of release 1.0 synthesizes at SLICES = 4 to 49,699 standard cells
of 7,016.2 um2 beside the 37 macros, with 10,206 registers and 1.4% of the
cells SLVT (run 19_backdoor_write_rate).

=============  ======  ==========
unit           cells   area (um2)
=============  ======  ==========
row engine     21,174  2,897.5
banks (8)      11,966  1,681.7
host port      7,143   1,016.3
address unit   5,141   789.5
design port    2,016   319.9
ring node      1,799   262.4
scheduler      116     17.1
other          344     32.1
total          49,699  7,016.2
=============  ======  ==========

The other cells are the reset synchronizers and the port buffers. The
planned size was corrected at RTL freeze to about 50,000 cells, with a
ceiling of 100,000, since synthesis at SLICES = 4, the largest value that
the design accepts, gave 49,737 then and the units need no more for their
function. Nothing is padded or cut to move the count. With scan the cells
take 7,749.9 um2, which gave the frozen core of 267.624 x 191.16 um at
63.01% described under Floorplan. The flow runs through detailed routing
with no router marker (run 06_macro_gap_channels).

The first full pass reached GDS and a whole sign-off in both modes (run
08_eco_signoff), and RTL freeze was declared on that RTL at commit b5e50cf.
The frozen outline is a die of 269.784 x 193.32 um (52,154.6 um2) and a
core of 267.624 x 191.16 um (51,159.0 um2), with 49,737 cells after
synthesis at freeze. An RTL change from then on needs a reason from a
report, a review finding or a failing test. Two have been made: release
1.1's ERROR_ACCESS register (interface, Recorded design access; design
review, E1 to E6), and the backdoor's early write-back (Slots and bank use;
design review, B1 to B3), without which backdoor write bursts at fold 2
fall below one access a slot.

Release 1.0 is laid out from synthesis by ``make gds``. Release 1.1 is a
functional ECO on the final database of release 1.0, so that 1.0's RTL,
scripts and outline stay as they are: the patch in ``eco/`` is applied to
a copy of the sources, its cones are copied into the database with the new
flip-flops on leaf buffers of their own and in segments of the existing
chains, and the ECO's layout is signed off with its own configuration and
a frozen table (run 14_eco1). Release 1.2, the 1,200 MHz grade, is 1.1's
sources retimed and laid out from synthesis by the same stage scripts (run
15_grade). Release 1.3 is 1.1's function at two slices in an outline of its
own (Two-slice derivative). All four are laid out from the current sources
and each passes sign-off and every own check of ``make checks`` (run
19_backdoor_write_rate). The README, section Status and releases, gives
each release's verdict and what is open.

Sign-off's RTL check passes with a note on every release: it compares with
scan_en low only, and its 31 compare points of
``u_address.backdoor_s3_position_q`` (29 at two slices), the backdoor's
i x W product, rest on random cycles rather than on a proof. The equivalence proof of each layout netlist against its
RTL (``make equiv`` for 1.0, and the ``-equiv`` target of each other
release) covers them, since it proves that the netlist's outputs and macro
inputs follow the RTL's for every input sequence.

In releases 1.0 and 1.1 the worst functional setup path at SS and TT is a
test path, from the scan input scan_in[14] into a scan data pin of a
synchronizer of the host request FIFO, which the constraints bound like a
crossing (see Scan), and at FF a read of that FIFO's macro. The function's
own worst path is found with scan_en low and the scan inputs and scan data
pins left out (``make function-paths``, ``make eco1-function-paths``,
``make grade-paths`` and ``make s2-paths``, which time it beside the worst
of all at each corner on sign-off's parasitics).
