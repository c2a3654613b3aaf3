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

To be completed from the record run.

What was not run
----------------

To be completed.
