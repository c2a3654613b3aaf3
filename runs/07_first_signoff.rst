First full sign-off, clock skew and the shift-mode ECO
======================================================

The layout of run 06 (finish stage, before any ECO) went through a whole
``signoff run`` (``-j 6``). Function, logic, layout and decks passed: the
twelve bench runs on RTL and on both netlists from four starts, coverage
(99.4% of lines, 98.2% of branches), mutants (30 of 30, and 18 of 20 in
control logic), equivalence and the RTL check, crossings, structure once the
scan lockup latches were listed, placement, routing with no marker, the kit's
DRC deck and LVS. Functional timing passed at every corner:

.. code-block:: text

   setup_slack_func_SS_ns 0.031898   u_address.backdoor_s2_descriptor_q[3] to backdoor_s3_position_q[17]
   hold_slack_func_SS_ns  0.021928
   hold_slack_func_TT_ns  0.013437
   hold_slack_func_FF_ns  0.008198

Four checks failed:

.. code-block:: text

   FAIL  slack  removal/shift/SS: -0.012913 ns, rst_emu_n to u_emu_core_reset.async_stage_q[0]/RESETN
                hold/shift/SS: -0.14002 ns, u_host.u_rsp_fifo.read_gray_q[2] to u_read_gray_sync.stage1_q[2]/D
                output_hold/shift/FF: -0.012582 ns, u_host.u_rsp_fifo.out_data_q[42] to host_rsp_data[42]
   FAIL  electrical  slew/func/SS: 84 pins over; worst scan_out_gate_4/B 1.417 ns (at most 0.32)
   FAIL  ir     drop/VSS 4.8021 % (at most 3), 33.6 mV at clkbuf_4_3__f__012579_ (111.51, 17.82)
                drop/VDD 2.9666 % (at most 3)

The causes:

* In shift mode every domain runs on the scan clock through its own tree,
  and the clk_host tree is about 180 ps shorter than clk_core's, so the
  functional crossings between them, and the host port's outputs, lost
  hold. The flow repairs hold in functional mode only.
* The reset pins kept an input delay in shift mode, which put a removal
  check on the synchronizers' asynchronous pins.
* scan_mode and scan_en are held by case analysis in the flow's SDC, so
  repair passed their nets by: scan_mode drove every clock gate's test pin
  and the 16 scan_out gates from one input buffer.
* The VSS bumps stood half a pitch above the VDD bumps, which left VSS only
  three bump rows over the tile and the bottom bank row 32 um from the
  nearest one.

The fixes: shift.sdc holds the reset pins inactive, as the tester does; a
standing ECO round (``flow/eco_shift.tcl``) times the routed layout in shift
mode, gives scan_mode and scan_en buffer trees and repairs hold; and the
bump map puts VDD and VSS bumps in the same rows, alternating along them.

.. code-block:: text

   eco: before   setup wns   4303.9 ps, tns        0.0 ps, hold wns   -140.0 ps
   eco: 2137 nets rerouted
   eco: after    setup wns   4303.1 ps, tns        0.0 ps, hold wns      7.7 ps

The ECO's incremental route ended with no marker.

The project's clock check on the same layout, with sign-off's extracted
parasitics, found clk_core's skew over the limit once the macros' clock pins
are counted:

.. code-block:: text

   CHECK clock_skew_clk_core_SS_ps 76.4 60 FAIL   (earliest 255.5 ps at u_bank[3].u_slice[2].u_macro/clk)
   CHECK clock_skew_clk_core_TT_ps 63.8 60 FAIL
   CHECK clock_skew_clk_core_FF_ps 55.9 60 PASS
   CHECK clock_insertion_clk_core_SS_ps 331.9 380 PASS
   CHECK clock_insertion_clk_emu_SS_ps 332.1 380 PASS

The earliest sinks are the macros, which the tree leads by 40 ps to save
hold cells on their inputs. We built the tree again with no lead. Routing
then did not close:

.. code-block:: text

   route: extracted setup wns     36.8 ps, tns        0.0 ps, hold wns      8.7 ps
   [WARNING DRT-9910] 11569 violations are left after 9 rounds; this call does not close the route.

The hold cells on the 2,754 macro inputs filled the bank channels, whose
M6 over the macros was already the limit in run 06. The lead stays at 40 ps
and the skew miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - lead 40 ps
     - no lead
   * - router markers
     - 0
     - 11,569
   * - setup WNS at SS, extracted
     - +19.9 ps
     - +36.8 ps
   * - clk_core skew at SS, macros counted
     - 76.4 ps
     - not measured (not routed)
   * - hold buffers, share of cell area
     - 1.80%
     - not measured

Own checks on this layout: SLVT 6.75% of cells with every register and
clock cell on LVT, hold buffers 1.80% of standard-cell area, all 16 scan
chains shifted with their stitched lengths (714 to 283) and no error.
