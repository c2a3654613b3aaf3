Scan chains in column order
===========================

Run 12 left 54 router markers at the pin edges of the west macros of bank
columns 1 and 2, over the south bank rows. This record follows the cause to
the order in which the scan chains were stitched, and then to the hold cells
that the shift round put on three scan inputs.

Diagnosis
---------

In run 12's global routing, 31% of the die was over the demand that
detailed routing can meet (139% at worst, at (112.9, 66.1) um), 5,353
tracks were over 115%, and 13,062 gcells were over their capacity after the
repair round. Detailed routing took 1,411 s and left 93 markers. Over the bank rows
the macros block M1 to M4, so M6 is the only horizontal signal layer there.
Counting the nets of run 12's routed database whose pins lie on both sides
of a macro of the south row, 599 to 744 nets crossed each macro of columns
1 and 2.

A first attempt to keep the scan hops off the macros ordered each branch in
bands along the columns, by swapping the coordinates in the stitch. Its
global routing was far worse (44% of the die over the demand that detailed
routing can meet, 315% at worst, 118,089 gcell edges short of tracks), and it was stopped
at that point. Measuring the scan hops of both placements showed why:

.. code-block:: text

   placement                    scan hops   of it horizontal
   run 12 (rows, as stitched)   216,281 um  10,112 um
   first attempt (columns)      263,696 um  255,638 um

The serpentine sorted the flip-flops by band, and then again by their
position along the band, so the second sort undid the first: each branch
ran in order of that position over the whole die. In run 12 that was x
order, with every hop running up or down across the bank rows and the band
(21 um on average), which is the vertical and pin-edge congestion that the
markers sat in.

Fix
---

The stitch now sorts by the position along the band first and by band last,
in bands 5 um wide along the columns (commit c315775). The chains keep their
lengths (16 of 637, one of 625) and their balance.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (6bcd8c5)
     - column order (c315775)
   * - scan hops
     - 216,281 um
     - 31,971 um (14,778 um horizontal)
   * - global routing
     - 31% of the die over what detailed routing can meet, 5,353 tracks over 115%
     - free tracks on every gcell edge
   * - detailed routing
     - 1,411 s, 93 markers
     - 32 s, 0 markers
   * - wire length, vias
     - 1,378,833 um, 1,077,609
     - 1,066,681 um, 858,718
   * - clk_core mean latency at the tree, SS
     - 312.2 ps
     - 303.5 ps
   * - hold cells after the tree
     - 1,579
     - 1,665
   * - setup WNS at SS, extracted, after routing
     - +35.3 ps
     - +60.8 ps

Two more runs on the same placement, on 4 threads, were made beside it:
one with routability-driven global placement asked for explicitly, which
placed every cell exactly as before (the placer already does so) and was
stopped, and one with the router allowed to route between tracks, which
also closed with no marker and was not kept, since the order alone closes.

Sign-off of c315775
-------------------

``make signoff SIGNOFF_MODE=--record`` from a clean checkout of c315775 on
8 threads built a layout with no router marker and ran the whole sign-off:

.. code-block:: text

   SIGNOFF FAIL bae (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical;
   fail pending/rules/*: nothing fails under the pending row bae:routing:rules/*: remove the row
   fail pending/rule/*: nothing fails under the pending row bae:drc:rule/*: remove the row
   fail pending/shorts: nothing fails under the pending row bae:lvs:shorts: remove the row
   fail pending/slew/*/SS: nothing fails under the pending row bae:electrical:slew/*/SS: remove the row
   fail setup/func/SS: -0.036414 ns (at least 0), scan_in[14] to
     u_host.u_rsp_fifo.skid_data_q[66]$_DFFE_PP_/SI; 2 of 23171 endpoints miss

Routing, DRC, LVS and the slew limit now pass, and failed only on their open
rows. The slack miss is functional-mode setup on two of the three scan
inputs whose chains start on clk_host and clk_ring, which the constraints
bound like a crossing to one clk_core period behind their 363.6 ps input
delay. The shift round had put four hold cells on scan_in[14] (and four
and three on scan_in[13] and [15]): the repair pads ends that meet hold
narrowly for coupling, which sign-off does not count, and left them 38 to
50 ps of shift hold slack by its own timing, and +58.8 ps at FF by
sign-off's extraction. The shift round now takes those hold cells off
again, one at a time, while shift hold stays at least 10 ps at every corner
(commit 8ace49f):

.. code-block:: text

   eco: scan_in[13] to u_emu.response_q[14]/SI, 2 of 4 hold cells taken off, shift hold 37.8 ps before and 15.0 ps after
   eco: scan_in[14] to u_host.u_rsp_fifo.skid_data_q[66]/SI, 3 of 4 hold cells taken off, shift hold 49.3 ps before and 10.3 ps after
   eco: scan_in[15] to u_ring.out_data_q[10]/SI, 2 of 3 hold cells taken off, shift hold 49.7 ps before and 16.5 ps after

On that layout, rebuilt with the round on 4 threads, sign-off's slack check
passed in both modes at every corner (setup +48.4 ps, hold +7.5 ps).

The own checks of the same run stopped at check-scan: the shift round's
repair had built the scan_mode tree from inverters and buffers, and the
trace followed buffers only, so it stopped at every scan-out gate. The trace
now follows inverters and counts them; on a copy of the netlist with one
inverter of that tree made a buffer it broke 8 chains, as it must. With it
every own check passed on that layout.

Sign-off of 9be22a5
-------------------

``make signoff SIGNOFF_MODE=--record`` from a clean checkout of 9be22a5 on
8 threads, with nothing left in ``signoff/pending``, built the layout again
from an empty build folder and passed:

.. code-block:: text

   SIGNOFF PASS bae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   routing/opens      0 of 68180 signal nets open
   routing/rules      0 violations
   routing/shorts     0 shorts
   drc/deck           ran 258 rules
   lvs/shorts         0 shorts
   slew/func/SS       0 pins over; worst u_row_engine.u_pack.window_data[468]$_DFFE_PP_/SE 0.3028 ns (at most 0.32)
   drop/VDD           1.6571 % (at most 3), 11.6 mV at clkbuf_leaf_12__012579_ (81, 43.47)

Every own check passed on the same layout, and ``make checks-selftest``
saw each of them fail on its bad input. ``make signoff``, with the release
bars, then ran on the same build and passed as well, its figures equal to
the record:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks and their self-tests passed again. ``make handoff``,
``make handoff-check`` and ``make handoff-selftest`` ran on a copy of that
build: every view was read back, the models came within 6.2, 4.6 and 3.4 ps
of flat timing at SS, TT and FF, and each read-back failed on its damaged
view.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (6bcd8c5)
     - run 13 (9be22a5)
   * - verdict
     - SIGNOFF FAIL (4 checks)
     - SIGNOFF PASS
   * - setup WNS func SS
     - +25.6 ps
     - +48.4 ps
   * - hold WNS func SS / TT / FF
     - +24.5 / +13.8 / +8.2 ps
     - +23.0 / +14.2 / +7.5 ps
   * - hold WNS shift SS / TT / FF
     - +24.5 / +13.8 / +8.2 ps
     - +21.8 / +14.2 / +7.5 ps
   * - design-port input hold, FF
     - +12.6 ps
     - +26.5 ps (emu_req_wdata[67] into u_emu.request_q)
   * - clk_core skew SS / TT / FF
     - 53.1 / 40.1 / 36.5 ps
     - 51.7 / 38.8 / 31.9 ps
   * - clk_core insertion SS
     - 342.2 ps
     - 317.0 ps
   * - clk_host skew SS
     - 53.8 ps
     - 52.4 ps
   * - hold buffers
     - 3.31%
     - 3.44% (3,989 cells)
   * - static drop VDD / VSS
     - 1.58% / 1.30%
     - 1.66% / 1.30%
   * - power at TT
     - 152.0 mW
     - 148.3 mW
   * - placed cells
     - 66,037
     - 65,229
   * - wire length
     - 1,380,640 um
     - 1,068,656 um
   * - router markers, final
     - 54
     - 0

The design-port input hold was timed in OpenROAD on sign-off's FF
parasitics, with the budgets counted from sign-off's reference register; the other figures are sign-off's and the own
checks'. Hold at FF (+7.5 ps) and clk_core skew at SS (8.3 ps left) are
now the thinnest margins.
