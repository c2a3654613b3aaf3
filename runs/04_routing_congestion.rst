Global routing congestion
=========================

The first routing run stopped in global routing with congestion:

.. code-block:: text

   [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill, up to 293%
   near (145.9, 33.1) um.
   [WARNING GRT-1285] 3936 nets must cross the edge of the area from (0.0, 0.0) to
   (114.6, 189.8) um, but at these settings the router counts 2267 tracks across it

The overflow is on the horizontal layers (M2, M4 and M6 together hold 98% of
it), in the channels of banks 1, 2, 5 and 6 and in the middle of the band.
Over the bank rows the macros block M1 to M4, so M6 is the only horizontal
signal layer there, and a vertical cut through the middle of the die offers
about 3,900 horizontal tracks on M2 to M7 before any derating. The row engine
exchanges about 3,000 bits with the eight banks (2,048 bits of read data into
the window select, 512 merged and 512 history bits into every bank's write
select), so the cut is short of room whatever the placement.

We tried four changes at placement and compared the global routes (derating
0.2 on M2 to M4 and 0.05 on M5 to M7, congestion allowed):

.. list-table::
   :header-rows: 1

   * - placement
     - die over 115%
     - worst gcell
     - gcell edges short of tracks
   * - as in the flow
     - 39%
     - 277%
     - 50,960
   * - routability-driven global placement
     - 39%
     - 277%
     - 50,960
   * - bank channels closed to cells
     - 50%
     - 201%
     - 13,634
   * - channels at 25% density, M6 straps every 16.2 um
     - 60%
     - 225%
     - 13,756
   * - each bank's registers and gates fenced to its block
     - 69%
     - 286%
     - 145,672

Fencing the write select into each bank's channel was the worst, because it
brings the whole 1,024-bit row bus to every bank. Keeping the channels free of
logic helped most but leaves half of the die over capacity. None of these
reaches a routable die, so the flow stops after the clock tree until the
floorplan or the row engine's interface to the banks changes. The setup slack
after placement stayed between +29 and +52 ps in every trial.

Routing, finish and the GDS merge were not run to the end. The detailed
router, the fill and the KLayout stream are unchecked.
