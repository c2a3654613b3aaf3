Macro gap and wider bank channels
=================================

Run 05 left 22 router markers at the shared edge of the two macros of each
bank column. The macros' pins reach to within 0.05 um of their top and bottom
edges, so with the macros flush a pin next to the shared edge could be
entered only through the neighbour's M1 to M4 obstruction.

A gap between the stacked macros comes out of the central band, because the
core height follows from the area at 63% and 1.4:1. We tried two gaps with
the bank channels at 10 um and 4 um between banks:

.. code-block:: text

   gap 1.08 um, band 21.0 um:
   [WARNING GRT-9012] 29% of the die asks for more than detailed routing can fill,
   up to 139% near (100.3, 38.8) um. With 5995 tracks over 115% and 4 gcell edges
   short of free tracks
   [ERROR GRT-0116] Global routing finished with congestion.

   gap 0.54 um, band 22.1 um, congestion allowed into detailed routing:
   [WARNING DRT-9910] 4094 violations are left after 7 rounds; this call does not close the route.

The 4,094 markers were 72% on M6 and lay over the bank rows of columns 1 to
3, not in the band: over the macros M6 is the only horizontal signal layer,
and the bank logic that did not fit its 10 um channel spilled into the 4 um
gaps between banks and reached the macro pins over the neighbouring macros.
We widened each bank channel to 12 um and the gaps to 5 um, which takes 11
um from the strips (they were half empty in the placement picture), and
kept the 0.54 um gap.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (flush, 10 um)
     - gap 1.08 um
     - gap 0.54 um
     - gap 0.54 um, 12 um channels
   * - central band
     - 23.2 um
     - 21.0 um
     - 22.1 um
     - 22.1 um
   * - global routing
     - 0 edges short
     - 4 edges short, stopped
     - 25 edges short
     - closes
   * - router markers
     - 22
     - not reached
     - 4,094
     - 0
   * - setup WNS at SS, extracted
     - +17.0 ps
     - not reached
     - +1.7 ps
     - +19.9 ps
   * - hold WNS, extracted
     - +2.1 ps
     - not reached
     - +4.6 ps
     - +7.7 ps
   * - unrouted nets
     - not counted
     - not reached
     - 0
     - 0

A run with flush macros and 12 um channels was started beside it for
comparison and stopped once the 0.54 um run had closed; it had 14,420
markers left after four rounds.

The finish stage then stopped on the filler step, because the rows hold
cells of three Vt flavours and only LVT fillers were named; the fillers of
all three are now named.
