Clock tree and hold repair
==========================

The first clock tree runs repaired hold with well over ten thousand cells and
still left hold failing. Two causes were found and mended.

Macro clock pins
----------------

We first took the macros' clock pins off their nets while the tree was built
and hung them on the nearest leaf afterwards. Four macros on one leaf made its
edge 841 ps slow, and the bank 1 macros were clocked at 669 ps against about
255 ps at the registers that drive them. Giving each macro a buffer of its own
from the net above the leaf still clocked the macros late, because the tree
builder had put the bank gates deep in the tree to balance their few
registers, and the FIFO macros' own gates drove them over long wires (156 ps
late). Hold at their inputs then needed several cells each.

Left as ordinary sinks, the macros came out between 19 ps later and 50 ps
earlier than the row engine's registers, depending on the corner. The flow now
keeps them on the register tree and asks for a 40 ps lead on their clock pins,
which the tree builder builds as skew. The lead measured on the final tree is
8 to 25 ps on the clk_core macros and 28 to 31 ps on the FIFO macros. It saves
the delay cell that most macro inputs would otherwise need for their 50 ps
hold.

Timing aim
----------

With the macros on the tree, 2,003 endpoints missed hold before repair, by
under 15 ps in most cases, yet hold repair used 13,313 cells. The layout tool's
default sign-off aim counts a share for crosstalk on early edges, which our
sign-off (Liberty tables on extracted wires) does not, so the repair kept
padding ends that sign-off sees as met. The flow now uses the plain aim in
placement, clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - hold WNS
     - setup WNS (SS)
   * - macros hung on the nearest leaf
     - 13,622 (cap reached)
     - -356.8 ps
     - -335.8 ps
   * - a buffer of its own per macro
     - 13,540 (cap reached)
     - -153.9 ps
     - -331.6 ps
   * - macros on the tree, 40 ps lead
     - 13,313
     - +0.3 ps
     - -98.4 ps
   * - as above, plain aim
     - 1,168
     - +5.8 ps
     - +5.6 ps
   * - flow as committed (placement on the plain aim too)
     - 863
     - +5.3 ps
     - -2.2 ps

The setup WNS of the first two rows includes the scan ports, which were timed
across clocks until scan_out was gated. clk_core and clk_emu are balanced by
buffers at the earlier root: 302.8 and 301.6 ps mean insertion at SS, under
the 380 ps limit. Hold was repaired at SS, TT and FF together on wires
estimated from the placement. Skew per domain with the macros counted is not
measured yet.
