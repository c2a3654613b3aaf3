Read chains and bank write-data registers
=========================================

Run 04 showed that the row engine's interface to the banks could not be
routed: about 2,100 nets crossed the die's vertical centre line, where the
router counted about 2,300 tracks. Every bank received both the 512-bit
merged rows and the 512-bit history rows, and every bank's 256-bit read
data ran to one 8:1 select in the band.

We changed the RTL (commit "Run bank read data as OR chains ..."). Read data
now pass through OR chains by column pairs from both die ends toward the
centre, west 7-0-6-1 and east 4-3-5-2, so one 512-bit chain crosses any
vertical cut. A backdoor write-back writes from a 256-bit register in its
bank, loaded at e+3 from the merged rows, so the history rows stay in the
row engine. Behaviour at the ports is unchanged: the twelve bench runs pass,
and a lockstep run against the old RTL showed no difference at the ports or
at any macro pin.

.. code-block:: text

   [WARNING GRT-9012] 34% of the die asks for more than detailed routing can fill,
   up to 140% near (100.3, 50.2) um. With 5105 tracks over 115% and 0 gcell edges
   short of free tracks (0.1 tracks a crowded gcell), most such dies close.
   route: extracted setup wns     17.0 ps, tns        0.0 ps, hold wns      2.1 ps
   [WARNING DRT-9910] 22 violations are left after 9 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - this run
   * - cells after synthesis
     - 43,418
     - 49,774
   * - registers
     - 8,118
     - 10,198
   * - nets across the centre line (count from the RTL)
     - about 2,100
     - about 1,090
   * - gcell edges short of tracks
     - 50,960
     - 0
   * - detailed routing
     - not reached
     - 22 markers
   * - setup WNS at SS, extracted
     - not reached
     - +17.0 ps

All 22 markers lay on M4 at the shared edge of the two macros of a bank
column: the macros stood flush, and the pins next to that edge could be
entered only through the neighbour's obstruction. Run 06 opens a gap there.
