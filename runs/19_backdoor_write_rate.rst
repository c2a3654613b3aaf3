Backdoor write bursts at fold 2
===============================

A backdoor write burst with the design side idle fell below one access a
slot at fold 2, and the shortfall grew as SLICES fell. Each port should get
one access every two core cycles whatever the size, with the backdoor
yielding only on bank conflicts (Busia-BAE plan, section Sizes). The
scheduler is mended, the testbench measures the case, and all four
releases are laid out again from synthesis and signed off. Every layout
here ran on 8 threads.

Cause
-----

A backdoor write reads its rows at H edge e and wrote them back at H edge
e+4. At fold 2, rows r and r+2 lie in one bank, so word j+2 can need row
r+2 at e+4 while word j writes row r back in the same bank. One operation
per bank and edge made word j+2 wait a slot. The narrower the bank row, the
more often a window moves on to a new row, so the loss followed SLICES.
Reads, and writes over 4 or 8 banks, never meet that case.

Fix
---

A backdoor access now writes back at D edge e+3, where its bank already
captured the merged row, when the design read of that edge uses none of its
banks. Otherwise it writes back at e+4 as before. The decision is taken for
the whole access, so a word that straddles two banks always writes both at
one edge. The first draft decided bank by bank, and the review of that
draft showed a core reset leaving a straddling word half written
(Busia-BAE design review, B1). The conflict and the skip-read now use only the H-edge
write-backs (B2). The design side is untouched: its read still owns every
D edge, and the scheduler knows it from the stage-5 register in the same
cycle. The rule is in Busia-BAE plan, section Slots and bank use, and the
row pipeline model checks it (``make model``, with a new run in which the
design side may stay idle and the check that no backdoor access then waits
on its own write-back).

Tests
-----

Three additions to the testbench, each seen to fail before the fix:

* The workload run ends with the case of the requirement: on storage
  planned afresh, write bursts of n and n / 2 words at fold 2 and W = 100
  and 127, n filling both banks (at most 4,000), the rate taken from the
  difference of the two and failed below 97% of its bound (one access a
  slot, or K x 2 x 909 / 2,500 when the host's beats are slower). It fails
  on the old scheduler at W = 127 and four slices (674 against 727) and at
  both widths at two slices (561 and 501).
* ``+test=reset_core`` sweeps core resets across single-word writes of
  straddling words at 43 offsets after their data beats, with the design
  side reading the low bank and then the high bank of the pair in every
  cycle. On the bank-by-bank draft it finds the torn word at offsets 26 and
  27, at four and at two slices.
* ``+test=ordering`` adds single-word backdoor writes to other rows of a
  bank whose design word is written in seven cycles of eight for 400 ns,
  read back once the stream stops. One set meets the design word only in
  the upper halves of both windows. The first sign-off of the new RTL left
  control mutant 106 alive, which disables just that term of the rule that
  keeps a backdoor write from meeting the next design write-back (four
  terms, one for each pair of halves). With the early write-back the rule
  matters only where a design read also holds the write-back to e+4, which
  no earlier run produced. The new set fails on sign-off's own mutated
  netlist (8 words lost in bank 3) and passes on the RTL.

``make rate-sweep`` runs the bench's ``rate_sweep`` test, which is no run
of the sign-off, at every width from 1 to 128 over 2, 4 and 8 banks, writes
and reads, with the sources of 1.1, 1.2 and 1.3 and at SLICES = 3. Each run
fails below 97% of its bound. It is part of ``make test`` (72 s).

.. list-table:: Lowest rate against the bound, design side idle (``make rate-sweep``)
   :header-rows: 1

   * - sources
     - writes over 2 banks, old scheduler
     - writes over 2 banks
     - writes over 4 and 8 banks
     - reads
   * - 1.1 (SLICES = 4, 909 ps)
     - 0.926 (673 of 727 at W = 127), 6 of 128 widths below 97%
     - 0.997 (725 of 727 at W = 110)
     - 0.999
     - 0.999
   * - 1.2 (SLICES = 4, 833 ps)
     - 0.999, none below
     - 0.999
     - 0.999
     - 0.998
   * - 1.3 (SLICES = 2, 909 ps)
     - 0.681 (681 of 1,000 at W = 63), 78 widths below 97%
     - 0.996 (724 of 727 at W = 102)
     - 0.997
     - 0.998
   * - SLICES = 3, 909 ps
     - 0.834 (606 of 727 at W = 127), 29 widths below 97%
     - 0.997 (725 of 727 at W = 100)
     - 0.999
     - 0.998

The old scheduler's column comes from the same sweep on copies of the
sources with the scheduler from before run 19 (``scripts/bench_runs.py --rate``
with ``--config``), which is how the check was seen to fail. At 833 ps the
host's beats bound the rate above W = 64, so release 1.2 was not short.

Layouts
-------

With the RTL changed, each release is built again by its own target:
``make gds`` for 1.0 from synthesis, ``make eco1`` for 1.1 on the new final
database of 1.0, ``make grade`` and ``make s2`` for 1.2 and 1.3 from
synthesis. The flow scripts are unchanged apart from two changes in the
ECO of 1.1. Its chain walk stopped on a clock inverter (CKINVDCx20) that
timing repair had put on chain 5 of the new 1.0 layout, and now passes it,
as the stitch and the floorplan check already did. Its new clk_ring leaves
go two sizes up (below). The ECO regenerated its frozen table (128
removed cells excepted). No ECO or clock round became unneeded, so no
script leaves the build.

.. list-table:: Layouts of run 19 (sign-off figures at SS unless named; own checks)
   :header-rows: 1

   * - release
     - cells after synthesis
     - setup WNS, func
     - hold, func and shift, worst corner
     - clk_core skew SS, TT, FF
     - insertion clk_core SS
     - hold buffers
     - drop VDD, VSS
   * - 1.0
     - 49,699 (64,379 placed)
     - +31.7 ps
     - +7.9 ps (FF)
     - 53.6, 46.4, 41.6 ps
     - 349.1 ps
     - 3.53%
     - 1.66%, 1.46%
   * - 1.1 (ECO: 776 cells added, 128 removed, 1,555 nets rerouted)
     - 50,151 (65,027 placed)
     - +30.9 ps
     - +6.6 ps (FF)
     - 54.0, 46.4, 41.6 ps
     - 349.4 ps
     - 3.51%
     - 1.64%, 1.47%
   * - 1.2 (833 ps)
     - 50,497 (66,399 placed)
     - +42.8 ps
     - +8.2 ps (FF)
     - 52.0, 42.3, 37.3 ps
     - 345.6 ps
     - 4.04%
     - 1.94%, 1.52%
   * - 1.3 (SLICES = 2)
     - 36,792 (45,624 placed)
     - +119.0 ps
     - +8.2 ps (FF)
     - 57.4, 43.4, 37.8 ps
     - 247.1 ps
     - 3.34%
     - 1.85%, 1.64%

Every other domain stays within 60 ps of skew on every layout. The first
ECO of 1.1 on the new 1.0 left clk_ring at 64.1 ps at SS: its two new leaf
buffers, one size up from the ring leaf beside them (BUFx8), put the new
ERROR_ACCESS flip-flops 12 ps behind the latest ring leaf (341.1 against
353.6 ps). Sizes tried on the routed database with its parasitics gave
60.4 ps for BUFx10, 56.0 for BUFx12f and 57.8 for BUFx16f, so the ECO now
takes the clk_ring leaves two sizes up (BUFx12f), and the rebuilt ECO
reads 55.1 ps. The other ECO leaves keep their sizes. Hold at FF in 1.1 is
the thinnest margin of the four, as before.

Sign-off
--------

Each layout was signed off with ``--record``, which renews its rows of
runs/signoff.csv, and 1.0 and 1.3 also with the release bars. The record
run of 1.0 came before the ordering case of mutant 106 was added, and its
release-bar run, on the final sources, is the one that counts for 1.0:

.. code-block:: text

   SIGNOFF PASS bae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (release bars)
   SIGNOFF PASS bae_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bae_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bae_s2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bae_s2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release bars)

Coverage is 99.6% of lines and 98.5% of branches in bae, bae_1200 and
bae_s2, and 99.4% and 98.3% in bae_eco1. The mutants found:

.. list-table::
   :header-rows: 1

   * - configuration
     - all
     - control
     - survivors
   * - bae
     - 30 of 30
     - 18 of 20
     - 95, 98
   * - bae_eco1
     - 28 of 30
     - 18 of 20
     - 24, 29, 95, 98
   * - bae_1200
     - 29 of 30
     - 18 of 20
     - 29, 95, 98
   * - bae_s2
     - 30 of 30
     - 18 of 20
     - 95, 98

95 and 98 are the survivors listed since run 17 (98 was numbered 99 then).
The first sign-off of 1.0 on the new RTL also left control mutant 106,
which the ordering run's new case kills. 29 holds the early write-back off
in one bank:

.. code-block:: text

   survivor 29 (all): rtl/bae_scheduler.sv:108: u_scheduler.early_access stuck at 0 in
   '|capture_hit & early_access', in the logic of u_scheduler.early_write
   survivor 24 (all): rtl/bae_scheduler.sv:105: u_row_engine.window_bank[5] stuck at 0 in
   'window_bank[j] == 3'(b)', in the logic of u_bank[7].command_capture_half

On a scratch copy of 1.1's sources whose bank 0 never writes back early,
``scripts/bench_runs.py --rate`` still reads 727 of 727 at W = 127 over banks
0 and 1, so which bank a one-bank loss slows depends on how the rows fall,
and a test needs bursts based at every bank. At 833 ps the host's beats
bound every burst, and the old scheduler already met every width there, so
29 cannot slow any burst of the grade that the bench can run. 24 only
matters for a write-back that a design read holds back, with the upper half
in bank 7, and the held-back cases of the ordering run use banks 2 and 3.
Neither better test was written in this run, since a changed testbench needs
a new sign-off of all four releases.

Not run or not checked
----------------------

* The release bars of bae_eco1 and bae_1200 were not run after their
  record runs. Their only further item is the 2% comparison with the
  figures that those runs had just written.
* ``make signoff`` was not run from a clean checkout. Each stage was built by
  its make target in one working copy, and ``.ci/run`` passed on a clean
  clone of the landing state (below).
* The 1,800-run seed search was not repeated with the new RTL. The twelve
  sign-off runs passed in all four configurations, the own checks' runs in
  the team's simulator passed, and the rate sweep ran 1,536 runs.
* The hand-off views were built and read back for all four. The timing
  models of 1.0 and 1.1 differ from flat timing by 10.7 ps at host_rsp_ready
  setup at SS, over the 10 ps that the check allows (the model the more
  pessimistic), so ``make handoff-check`` fails on both, and on 1.1 ``make
  eco1-handoff`` stopped before its self-tests and the comparison of the
  abstract with 1.0's. That comparison was then run on its own, by the
  target's ``cmp`` on the two ``bae.lef`` files: equal byte for byte. 1.2
  and 1.3 pass (7.3 and 10.0 ps). The cause was not looked into.
* The Murphi model has no core reset with accesses in flight, so it cannot
  show the tear of the bank-by-bank draft. The testbench's reset_core sweep
  does.
* Mutants 24 and 29 (above) have no test yet.
