Two-slice derivative (release 1.3)
==================================

Release 1.3 is release 1.1's function at SLICES = 2: 16 storage macros,
a 128-bit bank row, a 256-bit window and 256 Kbit of storage, laid out from
synthesis in an outline of its own at 1.1's clocks, port sides and targets
(doc/plan.rst, Two-slice derivative). ``make s2`` builds it in
``build/bae_s2`` from release 1.1's patched sources, in which
``scripts/slices_source.py`` changes the top's default of SLICES and
nothing else. Every run here is on 8 threads.

.. image:: 18_derivative.png
   :width: 480
   :alt: floorplan of the two-slice derivative, macros and standard cells by unit

The picture is the final layout's floorplan (``scripts/floorplan_picture.py``
on ``build/bae_s2/7_eco.def``), coloured as the README's: row engine orange,
banks blue, host port green, address unit purple, design port red, ring
node yellow.

Synthesis by unit
-----------------

Synthesis gives 36,785 standard cells of 5,208.6 um2 with 7,768 registers,
against a planned size of about 33,000, so the plan now says about 37,000.
The ceiling stays at the specification's 66,000. The row engine and the
banks scale with the row, and the host port, address unit, design port and
ring node keep their size (table in the plan). The synthesis estimate met
909 ps with 2 ps to spare.

Outline
-------

With scan the standard cells take 5,773.6 um2 and the macros 12,874.4 um2.
Taps add about 222 um2. At 1.4:1 in whole rows of 0.27 um and sites of
0.054 um, 542 rows give 62.94% and 541 rows 63.16%, so the core is 542 rows
of 3,794 sites, 204.876 x 146.34 um, and the die 207.036 x 148.5 um
(30,744.8 um2). The die area is a goal of ``signoff/bae_s2.toml`` (30,744
to 30,745 um2) until the outline is frozen.

Review and floorplan
--------------------

The four bank columns of release 1.0 take 196.8 um, so no side strips are
left at this width. Bank rows of one macro pair each stand on the north and
south edges, and the descriptor and FIFO macros move into the 62.3 um
central band. Before the floorplan was fixed, the plan's section was
reviewed on its own against the requirements (design review, D1 to D12).
Two findings moved macros. The first layout, built as the plan stood,
routed with no marker, and the second took the fixes:

.. list-table::
   :header-rows: 1

   * - layout
     - descriptor, response FIFOs
     - placement WNS
     - hold cells after the tree
     - route WNS, hold (extracted)
     - short gcell edges after repair
     - markers
   * - first (as reviewed)
     - 24 um in, 6 um channel
     - +79.5 ps
     - 2,065
     - +100.7, +8.5 ps
     - 17, 7 of them at the descriptor
     - 0
   * - second (D1, D2)
     - 33.5 um in, 26 um channel
     - +52.1 ps
     - 1,730
     - +105.3, +6.9 ps
     - 47, each one over, none at the descriptor
     - 0

The short gcell edges of the second layout are single tracks scattered
over the band, and detailed routing cleared them. Wire length is 491,727 um
against 492,347.

Closure rounds
--------------

The stages are release 1.0's. No round needed a fix of its own.

=================  ============  ===============================================
round              WNS, hold     worst setup path after the round
=================  ============  ===============================================
placement          +52.1 ps      u_address.backdoor_s3_fold_q[0] to backdoor_s4_row_q[15]
clock tree         +33.2, +4.2   u_row_engine.window_bank_q[0] to u_bank[5].source_q[1]
routing            +105.3, +6.9  u_host.push_valid_q to u_host.u_rsp_fifo.used_q[6]
clock round        +105.3, +8.4  5 macro clock pins delayed by one buffer each
shift round        +7.2 shift    one hold cell off each of scan_in[13] to [15]
=================  ============  ===============================================

The clock round found the latest clk_core register at 259.8 ps at SS and
delayed the five macro clock pins that arrived more than 53 ps before it.
The shift round met shift hold (-3.4 ps before it, +7.2 ps after) and took
one hold cell off each of scan_in[13] to scan_in[15], which kept 13.9 ps
or more of shift hold.

Bench at two slices
-------------------

The first sign-off of the second layout failed coverage, gate-level
simulation, power and drop on one cause, a testbench fault at two slices:

.. code-block:: text

   ERROR coverage  run test=workload of bae_tb does not pass: BENCH FAIL, after:
                   9356777 ERROR no room for memory 12
   FAIL  gatesim   final/test=workload: fails from seed1, seed2, seed3, ones

The workload defined its 128-bit memory with 512 words, which at
128-bit rows needs 64 free rows in every bank after the standard plan, and
at some seeds they were not there. The memory now has 128 x SLICES words,
512 at four slices as before, so 1.0 to 1.2 draw the same traffic (run 17,
Two slices). The workload then passed from random starts with seeds 1 to 8
in Verilator at two slices.

Sign-off
--------

``signoff run signoff/bae_s2.toml --record`` on the second layout, after
the bench change:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS bae_s2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =================================================================
item                   figure
=====================  =================================================================
setup, func SS         +113.3 ps, u_host.push_valid_q to u_host.u_rsp_fifo.used_q[6]
hold, func SS/TT/FF    +26.2, +15.2, +8.5 ps
hold, shift SS/TT/FF   +11.4, +5.0, +7.9 ps (scan_in[15] to u_ring.in_ready_q)
static drop            VDD 1.80% at u_host.u_req_fifo.u_ram[1], VSS 1.67% at u_bank[7].u_slice[0]
power, TT full load    85.74 mW
mutants                30 of 30, control 18 of 20 (95 and 99, run 17)
coverage               99.156% of lines, 97.985% of branches
cells                  36,682 in sign-off's count (36,785 after synthesis)
=====================  =================================================================

The own checks on the same layout (``make s2-checks``) all pass: scan shift
through the 16 chains, SLVT 0.63%, hold buffers 3.49%, clk_core skew 59.3,
43.0 and 34.8 ps at SS, TT and FF with 264.7 ps of insertion at SS,
clk_emu 35.5 ps, idle ratio 8.25%, the backdoor's slot use, and the
floorplan check on the floorplan, the placement and the final layout.
``make s2-equiv`` proves the final netlist equal to the RTL at two slices
(2,213 of 2,213 compare points). ``make s2-handoff`` built the views, read
each one back and saw each read-back fail on its damaged view, with the
models within 5.9, 4.1 and 3.2 ps of flat timing at SS, TT and FF.

The floorplan check was seen failing once on a bad input: run with the
outline of four slices on the derivative's final layout, it failed on the
die, the core and two FIFO places, which is how ``make s2-checks`` ran it
before the target passed the slice count.

Clean checkout
--------------

``make signoff THREADS=8`` ran on a clean clone of e882a21 with an empty
build folder, pulled to 8f7bdac (which adds only the derivative's record
in runs/signoff.csv) before it reached the derivative. While the grade was
being signed off, ``make s2`` ran in the same clone to build the
derivative's stages ahead (5.5 minutes), and ``make signoff`` then found
them up to date. The testbench is run 17's in all four configurations.

=============  =======================  ==============================  ==================
configuration  verdict, release bars    mutants (control), coverage     layout
=============  =======================  ==============================  ==================
bae            PASS, 29 passed          30/30 (18/20), 99.356/98.191%   DEF, netlist as run 16
bae_eco1       PASS, 30 passed          30/30 (18/20), 99.367/98.237%   DEF, netlist as run 16
bae_1200       PASS, 30 passed          30/30 (18/20), 99.578/98.489%   DEF, netlist as run 16
bae_s2         PASS, 29 passed          30/30 (18/20), 99.156/97.985%   as the record run
=============  =======================  ==============================  ==================

``make`` exited 0 after 3 h 56 min. Every own check passed on all four
layouts, and the equivalence proofs of 1.1, 1.2 and 1.3 passed (3,413,
3,413 and 2,213 compare points). The own power and backdoor figures of 1.0 and 1.1 are run 16's
(idle 5.33% and 5.67%), since the testbench draws the same traffic there.

The test command (``.ci/run``, with an empty HOME) passed on a clean clone
of aff2728 in 22.5 minutes, with the derivative's lock, design and bench
and the mutant proof added; the commits after it change documents only.

What was not run
----------------

The outline was not frozen, so the die area stays a goal. clk_core skew at
SS leaves 0.7 ps and shift hold at TT 5.0 ps; no round was spent on them.
The first layout was not signed off. At two slices the bench ran the
twelve sign-off runs from a zero and an all-ones start and a search of 140
runs before the workload change (run 17), and the workload from eight
random starts after it, in Verilator. The 1,800-run seed search of run 16
was not extended to two slices.
