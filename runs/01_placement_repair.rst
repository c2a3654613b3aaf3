First full-size placement
=========================

The first synthesis of the complete RTL gave 42,484 standard cells of
6,005 um2 and 8,130 registers, with the 37 macros. The floorplan came out at
262.87 x 187.65 um for 63.0% utilization, which leaves a central band of
19.7 um between the bank rows and a west strip of 35.8 um.

The placement stage then ran global placement, port buffers, electrical repair
and legalization, with no setup repair. Four kinds of path missed the core
clock at the slow corner, all of them long wires across the die:

.. code-block:: text

   u_bank[4].u_slice[0].u_macro/rd_out[53] -> u_row_engine.window_q[53]    -127.5 ps
   u_host.memory_q[5] -> u_address.u_descriptors.u_macro/addr_in[5]        -116.2 ps
   u_row_engine.merged_q[299] -> u_bank[7].u_slice[0].u_macro/wd_in[43]    -105.6 ps
   u_emu.egress_valid_q (clk_core) -> u_emu.response_q[105] (clk_emu)      -158.7 ps

The bank read path is the one to watch. A window bit can come from any of the
eight banks, so the read data of the far banks cross up to 200 um of the band
through ten repeaters (about 550 ps after the macro's 258 ps clock-to-output).

We added setup repair on the legal placement, followed by a second
legalization. The functional paths then met, and the scan ports were the only
misses. The scan chains of clk_host and clk_ring ended on scan_out ports that
the functional constraints time on clk_core, a crossing that can never be met.
The interface specification holds scan_out low in functional mode, so the
stitching now drives each scan_out through an AND gate with scan_mode, and the
constraints bound scan_in like a crossing.

.. list-table::
   :header-rows: 1

   * - run
     - worst functional setup (SS)
     - worst setup, all paths
     - TNS
   * - no setup repair
     - -158.7 ps
     - -1049.4 ps
     - -18,173 ps
   * - setup repair on the legal placement
     - +63.9 ps
     - -885.7 ps
     - -1,967 ps
   * - scan_out gated by scan_mode
     - +46.8 ps
     - +46.8 ps
     - 0

Hold was not repaired at this stage, and the figures are on wires estimated
from the placement.
