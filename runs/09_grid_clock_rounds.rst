Top mesh, slew and clock rounds in the ECO
==========================================

Run 08 left three misses: the VSS drop (3.58% against 3%), four pins over
the slew limit, and clk_core's skew with the macros' clock pins counted
(77.0 ps at SS against 60). This record follows four layouts of the frozen
RTL, each rebuilt from the commit named, and a whole ``signoff run -j 8``
on each of the last three.

Top mesh
--------

Most of the drop lay across the M8 and M9 mesh, whose 1.6 um straps every
25 um gave each net 6.4% of two layers at 0.4 ohm a square. The straps are
now 1.8 um wide (the deck allows 2 um) and 12.5 um apart for each net, and
each bump pad feeds every strap of its net under it.

.. code-block:: text

   run 08   FAIL  drop/VSS: 3.5796 % (at most 3), 25.1 mV at u_host.u_req_fifo.u_ram[1].u_macro
            PASS  drop/VDD: 2.9724 %
   806d115  PASS  drop/VDD: 1.5586 % (at most 3), 10.9 mV at u_bank[5].u_slice[0].u_macro
            PASS  drop/VSS: 1.4093 % (at most 3), 9.87 mV at clkbuf_4_8__f__012579_

With the denser mesh, the incremental global route after timing repair
kept the repaired nets' first paths and ended with 30,287 gcell edges short
of tracks, and detailed routing stopped at 3,567 markers. A full global
route after the repair ends with 17 such edges, and detailed routing closes
with no marker.

Slew in the ECO
---------------

Run 08's slew pins sat on nets that the ECO's incremental route made far
longer than their pins lie apart (one BUFx2 drove 35 fF of wire to a pin
24 um away). Repair sizes on wire estimates and passes them by. After its
edits the ECO now extracts the wires, gives each driver of a pin over the
limit a faster Vt (same layout, no routing), and then runs up to three
rounds of upsizing and repair with the nets beside a changed cell
rerouted. On the layout of 806d115 no pin was over the limit. On that of
fa8e003 two were, both on the scan_mode tree, which the ECO had counted
with scan_mode under case analysis, where its timer does not judge slew.
The ECO now counts with the test inputs' case analysis lifted.

Setup on the scan inputs and the shift hold cells
-------------------------------------------------

Two functional setup misses came from the shift round's hold cells:

.. code-block:: text

   806d115  FAIL  setup/func/SS: -0.037961 ns, scan_in[7] to u_bank[3].write_data_q[220]/SI
   fa8e003  FAIL  setup/func/SS: -0.026054 ns, u_ring_core_reset.plain_stage_q[1] to u_ring.core_index_q[6]/D

The first was the functional bound on scan_in, one clk_core period that
counted the launch reference's clock latency but not the capture's, which
left 232 ps for a port with a 40% input delay. The clk_core chains' inputs
now keep the ordinary port budget (fa8e003). The second was a D input with
eight hold cells (330 ps at SS), which the shift round put there because
clk_ring's tree (144 ps at SS) launched into clk_core's (298 ps) on the
same scan clock. The tree step now balances all four trees to the latest
at their roots (15 buffers), and shift hold before the ECO went from
-130.6 ps to +1.0 ps.

Skew with the macros counted
----------------------------

The macros are led on the tree so that their inputs need few hold cells.
On routed wires the lead came out larger and uneven: on 806d115 the macros
arrived at 251 to 271 ps at SS and the registers at 304 to 343 ps, a skew
of 91.6 ps. Three ways were tried:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - a lead of 20 ps asked of the tree
     - detailed routing still had 10,491 markers in its sixth iteration,
       most of them M6 shorts over the banks, and was stopped
   * - the router's tree repair on the routed layout, three rounds
     - skew 92.1 to 77.4 ps at SS, hold slack 8.5 to 3.6 ps, insertion
       371.4 ps
   * - delay buffers on the macro clock pins in a functional ECO round
     - skew 57.3, 44.1 and 38.0 ps at SS, TT and FF on a trial (the
       router's extraction), 805 hold cells on the macro inputs, no marker

The third is the clock round of the flow (a8d49c5): each macro clock pin
that arrives more than 53 ps ahead of the latest register gets BUFx12f
buffers beside the macro, about 15 ps each at SS, and hold repair then
meets the macro inputs. Their read paths keep over 100 ps of setup slack
at SS, so the later clock costs them nothing.

Results
-------

The layout built from commit 33c14fa (both ECO rounds, with an upsized
driver freed for placement after an earlier try left it on a tap cell) went
through a whole ``signoff run -j 8 --record`` (figures in runs/signoff.csv):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 124 s
   PASS  electrical  13 of 13 items passed, 827 s
   PASS  slack       39 of 39 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  clocks      19 of 19 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 1830 s
   SIGNOFF PASS bae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock round gave 71 buffers on the 35 clk_core macro clock pins and
1,005 hold cells, the shift round 595 hold cells, and both routed with no
marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - setup WNS, func SS
     - +25.3 ps
     - +31.0 ps (u_bank[7].u_slice[3].u_macro/rd_out[62] to u_row_engine.window_q[254])
   * - hold WNS, func SS / TT / FF
     - +21.9 / +13.4 / +8.2 ps
     - +20.1 / +9.3 / +1.8 ps (emu_req_wdata into u_emu.request_q)
   * - hold WNS, shift SS / TT / FF
     - met
     - +25.4 / +15.3 / +8.3 ps
   * - pins over the slew limit, SS / TT
     - 3 / 1
     - 0 / 0
   * - IR drop VDD / VSS
     - 2.97% / 3.58%
     - 1.69% / 1.51%
   * - clk_core skew SS / TT / FF, macros counted
     - 77.0 / 64.0 / 56.1 ps
     - 53.4 / 44.1 / 39.2 ps
   * - insertion delay clk_core / clk_emu at SS
     - 332.6 / 332.0 ps
     - 338.4 / 322.8 ps
   * - skew clk_emu / clk_host / clk_ring at SS
     - 45.7 / 55.4 / 17.1 ps
     - 46.9 / 54.9 / 18.4 ps
   * - hold buffers, share of cell area
     - 3.21%
     - 3.03% (3,533 buffers, 276.3 of 9,130.0 um2)
   * - SLVT share of cells
     - 6.60%
     - 6.04%
   * - idle to full standard-cell power at TT
     - 4.80%
     - 4.98% (1.884 of 37.849 mW)
   * - power at TT, workload
     - 151.6 mW
     - 151.7 mW

The own checks ran on the same layout with sign-off's parasitics: the
clock check, the 16 chains shifted with their stitched lengths (714 to
283) and no error, the reset check with no unknown sample, and the
figures above. Hold at FF on the design port's inputs is the thinnest
margin left (+1.8 ps).

The 20 ps lead and the router's tree repair were tried on the flow of
806d115 only, and the clock round's trial ran on the layout of fa8e003
before the round joined the flow. Neither of the first two went on to
sign-off.
