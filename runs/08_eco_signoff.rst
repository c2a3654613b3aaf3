Sign-off after the shift ECO round
==================================

Run 06's routed database went through the standing ECO round of commit
b5e50cf: shift-mode timing, buffer trees on scan_mode and scan_en, a buffer
on each scan_out, hold repair, slew repair and hold again, then an
incremental route.

.. code-block:: text

   eco: before   setup wns   4303.9 ps, tns        0.0 ps, hold wns   -140.0 ps
   eco: 2180 nets rerouted
   eco: after    setup wns   4303.5 ps, tns        0.0 ps, hold wns      7.7 ps

The router left no marker. A whole ``signoff run -j 8 --record`` on that
layout (figures in runs/signoff.csv) gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1036 s
   PASS  clocks       16 of 16 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 1928 s
   FAIL  electrical   9 of 13 items passed, 1026 s
         fail slew/func/SS: 3 pins over; worst load_slew14663/A 0.4427 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst load_slew14663/A 0.3329 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 1602 s
         fail drop/VSS: 3.5796 % (at most 3), 25.1 mV at u_host.u_req_fifo.u_ram[1].u_macro (264.524, 110.592)
   SIGNOFF FAIL bae (not signed off): 26 passed; failed: ir, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (before the ECO)
     - this run
   * - setup WNS, func SS
     - +31.9 ps
     - +25.3 ps
   * - hold WNS, func SS / TT / FF
     - +21.9 / +13.4 / +8.2 ps
     - +21.9 / +13.4 / +8.2 ps
   * - hold WNS, shift SS
     - -140.0 ps
     - met
   * - pins over the slew limit at SS
     - 84
     - 3
   * - scan_out ports without a buffer
     - 16
     - 0
   * - IR drop VDD / VSS
     - 2.97% / 4.80%
     - 2.97% / 3.58%
   * - power at TT, workload
     - 151.5 mW
     - 151.6 mW
   * - hold buffers, share of cell area
     - 1.80%
     - 3.21%

The drop improved once VDD and VSS bumps shared their rows, since VSS then
had four bump rows over the tile instead of three. What remains is on the
east edge: the VSS bump columns stand on every other VSS strap of the M9
grid, and the last one is 34 um from the FIFO macros. The grid's VSS straps
run 3.2 um beside the VDD straps, so the two rails' bump columns cannot
both reach the east edge. The fix is in the power grid (VSS straps half a
strap pitch from VDD, or wider M8 and M9 straps) and was not run.

The three slew pins sit on nets that the ECO's incremental route lengthened
after its slew repair, which works on estimated wires. One try with a 40%
slew margin in that repair changed 3,221 nets and ended with 37 router
markers, so it was dropped; the margin stays at 0.

Own checks on this layout: SLVT 6.60%, hold buffers 3.21%, all 16 chains
shift, idle-to-full standard-cell power 4.80% at TT (1.813 of 37.746 mW),
insertion delay 332.6 ps (clk_core) and 332.0 ps (clk_emu) at SS, and
clk_core skew 77.0, 64.0 and 56.1 ps at SS, TT and FF against 60 ps.
